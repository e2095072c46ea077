# Core clock insertion delay and skew at each stage of the flow

import argparse
import os
import re
import subprocess
import sys

CHECK = "clock-stages"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ROW = re.compile(r"^(func|shift)\s+(slow|fast)\s+(\d+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(.*)$")


def fail(reason):
    print(f"CHECK FAIL {CHECK}: {reason}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="check_clock.py on every stage's database")
    parser.add_argument("--flow-build", required=True)
    parser.add_argument("--stages", nargs="+", required=True,
                        help="STAGE=DATABASE[:SLOW_SPEF:FAST_SPEF]; no SPEF means the check's default")
    parser.add_argument("--output", default=os.path.join(ROOT, "build/checks/clock_stages"))
    arguments = parser.parse_args()

    os.makedirs(arguments.output, exist_ok=True)
    table = []
    for entry in arguments.stages:
        stage, _, rest = entry.partition("=")
        parts = rest.split(":")
        odb = parts[0]
        if not os.path.isfile(odb):
            fail(f"{stage}: no database {odb}")
        command = [sys.executable, os.path.join(ROOT, "scripts/check_clock.py"), "--odb", odb,
                   "--output", os.path.join(arguments.output, stage)]
        if len(parts) == 3:
            for path in parts[1:]:
                if not os.path.isfile(path):
                    fail(f"{stage}: no parasitics {path}")
            command += ["--spef-slow", parts[1], "--spef-fast", parts[2]]
        elif len(parts) != 1:
            fail(f"cannot read the stage entry '{entry}'")
        print(f"clock-stages: {stage}: {' '.join(command[1:])}", flush=True)
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(os.path.join(arguments.output, f"{stage}.log"), "w") as stream:
            stream.write(result.stdout)
        rows = [ROW.match(line) for line in result.stdout.splitlines()]
        rows = [row for row in rows if row]
        if len(rows) != 4:
            fail(f"{stage}: check_clock.py gave {len(rows)} of 4 mode and corner rows (status "
                 f"{result.returncode}), see {arguments.output}/{stage}.log")
        verdict = "pass" if result.returncode == 0 else "miss"
        for row in rows:
            table.append((stage, row.group(1), row.group(2), float(row.group(5)), float(row.group(7)),
                          verdict, row.group(8).strip()))

    lines = [f"{'stage':8} {'mode':6} {'corner':6} {'insertion ns':>12} {'skew ns':>8}  check  parasitics"]
    for stage, mode, corner, latest, skew, verdict, parasitics in table:
        lines.append(f"{stage:8} {mode:6} {corner:6} {latest:12.3f} {skew:8.3f}  {verdict:5}  {parasitics}")
    summary = os.path.join(arguments.output, "clock_stages.txt")
    with open(summary, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"clock-stages: table in {summary}; 'miss' marks a stage over 2.7 ns or 0.6 ns")
    print(f"CHECK PASS {CHECK}")


if __name__ == "__main__":
    main()
