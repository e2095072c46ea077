# Worst setup and hold paths of a sign-off run, as a short excerpt

import argparse
import os
import re
import sys

ROW = re.compile(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def fail(reason):
    print(f"worst-paths: FAIL {reason}", flush=True)
    sys.exit(1)


def paths_of(report):
    """Each path of an OpenSTA report as a dict."""
    try:
        with open(report) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {report}: {error}")
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end = next((line.split()[1] for line in lines if line.startswith("Endpoint: ")), None)
        group = next((line.split(":", 1)[1].strip() for line in lines if line.startswith("Path Group:")), "")
        slack = next((SLACK.match(line) for line in lines if SLACK.match(line)), None)
        if end is None or slack is None:
            fail(f"{report}: cannot read the path from {start}")
        # the data path: from the startpoint's pin to the data arrival
        cells, units, launch, arrival = [], [], None, None
        in_data = start.endswith("(in)") or False
        for line in lines:
            if "data arrival time" in line:
                break
            row = ROW.match(line)
            if not row:
                continue
            pin, cell = row.group(4), row.group(5)
            time = float(row.group(2))
            name = pin.rsplit("/", 1)[0]
            if not in_data and (name == start or pin == start):
                in_data = True
                launch = time
                continue
            if in_data:
                arrival = time
                if "/" in pin:
                    cells.append(cell)
                    top = name.split(".")[0]
                    if top.startswith("u_") and (not units or units[-1] != top):
                        units.append(top)
        start_top = start.split(".")[0]
        end_top = end.split(".")[0]
        paths.append(dict(start=start, end=end, group=group, slack=float(slack.group(1)),
                          cells=len(cells), data=(arrival - launch) if launch is not None and arrival else 0.0,
                          units=" > ".join([u for u in [start_top] + units + [end_top]
                                            if u.startswith("u_") or u == start_top or u == end_top])))
    if not paths:
        fail(f"{report}: no path")
    return paths


def squeeze(units):
    out = []
    for unit in units.split(" > "):
        if not out or out[-1] != unit:
            out.append(unit)
    return " > ".join(out)


def main():
    parser = argparse.ArgumentParser(description="The worst setup and hold paths of each mode")
    parser.add_argument("--run", required=True, help="a sign-off run's folder")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    sections = []
    for mode in ("func", "shift"):
        for check, corner, report in (("setup", "slow_1p08V_125C", "setup.rpt"),
                                      ("hold", "fast_1p32V_m40C", "hold.rpt")):
            path = os.path.join(arguments.run, "timing", mode, corner, report)
            paths = sorted(paths_of(path), key=lambda p: p["slack"])[:arguments.count]
            lines = [f"{mode} {check}, {corner} ({os.path.relpath(path, arguments.run)})",
                     f"{'slack ns':>9} {'data ns':>8} {'cells':>5}  group / startpoint -> endpoint / units"]
            for p in paths:
                lines.append(f"{p['slack']:9.3f} {p['data']:8.3f} {p['cells']:5d}  {p['group']}: "
                             f"{p['start']} -> {p['end']}")
                lines.append(f"{'':25}units: {squeeze(p['units'])}")
            sections.append("\n".join(lines))
    with open(arguments.output, "w") as stream:
        stream.write("\n\n".join(sections) + "\n")
    print("\n\n".join(sections))


if __name__ == "__main__":
    main()
