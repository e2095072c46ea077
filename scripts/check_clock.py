# Core clock insertion delay and skew

import argparse
import os
import re
import sys

from run_check import run_tool

CHECK = "clock"
MAX_INSERTION_NS = 2.7
MAX_SKEW_NS = 0.6
MODES = {"func": "constraints/cfm_func.sdc", "shift": "constraints/cfm_shift.sdc"}
CORNERS = ["slow", "fast"]
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def fail(reason):
    print(f"CHECK FAIL {CHECK}: {reason}", flush=True)
    sys.exit(1)


def figures_of(lines):
    for line in reversed(lines):
        if line.startswith("clock-figures "):
            return dict(field.split("=", 1) for field in line.split()[1:])
    return None


def sram_figures(table):
    """Latest arrivals of the SRAM clock pins and of the other sinks, and the
    SRAM clock pins' slew, from a session's table."""
    srams, registers, slews = [], [], []
    try:
        with open(table) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            if header != ["pin", "cell", "late_ns", "early_ns", "slew_ns"]:
                fail(f"{table}: unexpected header {header}")
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5:
                    fail(f"{table}: cannot parse '{line.strip()}'")
                if fields[2] == "none":
                    continue
                late, slew = float(fields[2]), float(fields[4])
                if fields[1].startswith("RM_IHPSG13_"):
                    srams.append(late)
                    slews.append(slew)
                else:
                    registers.append(late)
    except (OSError, ValueError) as error:
        fail(f"cannot read {table}: {error}")
    if not srams or not registers:
        fail(f"{table}: no SRAM or no register sink with an arrival")
    return min(srams), max(srams), min(registers), max(registers), max(slews)


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and skew of clk_core")
    parser.add_argument("--odb", default=os.environ.get("CHECK_ODB", ""))
    parser.add_argument("--spef", default=os.environ.get("CHECK_SPEF", ""),
                        help="parasitics for both corners; default: 6_final.spef beside a 6_final.odb")
    parser.add_argument("--spef-slow", default="", help="parasitics of the slow corner, with maximum RC")
    parser.add_argument("--spef-fast", default="", help="parasitics of the fast corner, with minimum RC")
    parser.add_argument("--output", default=os.path.join(ROOT, "build/checks/clock"))
    parser.add_argument("--timeout", type=float, default=1200.0, help="seconds for each session")
    arguments = parser.parse_args()

    # inputs
    if not arguments.odb:
        fail("no database given")
    odb = os.path.abspath(arguments.odb)
    if not os.path.isfile(odb):
        fail(f"cannot read {odb}")
    spef = arguments.spef
    beside = re.sub(r"\.odb$", ".spef", odb)
    if not spef and odb.endswith("6_final.odb") and os.path.isfile(beside):
        spef = beside
    corner_spef = {"slow": arguments.spef_slow or spef, "fast": arguments.spef_fast or spef}
    for corner, path in corner_spef.items():
        if path and not os.path.isfile(path):
            fail(f"cannot read {path}")
        print(f"clock: {corner} parasitics " + (f"from {path}" if path else "estimated"), flush=True)
    os.makedirs(arguments.output, exist_ok=True)
    for name in ("PDK_ROOT", "FLOW_HOME"):
        if not os.environ.get(name):
            fail(f"{name} is not set")

    # hold the test controls by case analysis
    if os.environ.pop("CFM_TEST_FREE", None) is not None:
        print("clock: CFM_TEST_FREE removed from the environment", flush=True)

    # one session for each mode and corner, so that no corner's latency
    # mixes into another's
    results = []
    for mode, sdc in MODES.items():
        for corner in CORNERS:
            table = os.path.join(arguments.output, f"{mode}_{corner}.tsv")
            environment = dict(CHECK_ODB=odb, CHECK_MODE=mode, CHECK_CORNER=corner,
                               CHECK_SDC=os.path.join(ROOT, sdc), CHECK_TSV=table, CHECK_SPEF=corner_spef[corner])
            command = ["openroad", "-no_init", "-no_splash", "-threads", "3", "-exit",
                       os.path.join(ROOT, "scripts/check_clock.tcl")]
            log = os.path.join(arguments.output, f"{mode}_{corner}.log")
            status, lines = run_tool(command, arguments.timeout, log, environment=environment)
            if status == "missing":
                fail(f"cannot start openroad: {lines[-1]}")
            if status == "timeout":
                fail(f"{mode} {corner} timed out after {arguments.timeout:.0f} s")
            figures = figures_of(lines)
            if status != 0 or figures is None:
                fail(f"{mode} {corner} ended with status {status} without figures, see {log}")
            figures["table"] = table
            results.append(figures)

    # judge every mode and corner
    misses = []
    print(f"{'mode':6} {'corner':6} {'sinks':>6} {'srams':>5} {'max ns':>7} {'min ns':>7} {'skew ns':>7}  parasitics")
    for figures in results:
        try:
            latest = float(figures["max_ns"])
            earliest = float(figures["min_ns"])
            skew = float(figures["skew_ns"])
            sinks = int(figures["sinks"])
            sram_sinks = int(figures["sram_sinks"])
            sram_pins = int(figures["sram_pins"])
            unreached = int(figures["unreached"])
            tree = figures["tree"]
            widest = int(figures["widest_fanout"])
        except (KeyError, ValueError) as error:
            fail(f"cannot parse the figures of {figures.get('mode')} {figures.get('corner')}: {error}")
        where = f"{figures['mode']} {figures['corner']}"
        print(f"{figures['mode']:6} {figures['corner']:6} {sinks:6d} {sram_sinks:5d} {latest:7.3f} "
              f"{earliest:7.3f} {skew:7.3f}  {figures['parasitics']}")
        if tree != "yes":
            misses.append(f"{where}: no clock tree, a clock net drives {widest} sinks")
        if unreached:
            misses.append(f"{where}: {unreached} sinks without a clk_core arrival")
        if sram_sinks != sram_pins or not sram_pins:
            misses.append(f"{where}: {sram_sinks} of {sram_pins} SRAM clock pins are sinks")
        if latest > MAX_INSERTION_NS:
            misses.append(f"{where}: insertion delay {latest:.3f} ns over {MAX_INSERTION_NS} ns")
        if skew > MAX_SKEW_NS:
            misses.append(f"{where}: skew {skew:.3f} ns over {MAX_SKEW_NS} ns")
    # where the SRAM clock pins sit in the registers' window, for the record;
    # without a tree the check fails above, and there is nothing to place
    for figures in results:
        if figures["tree"] != "yes":
            continue
        first, last, earliest, latest, slew = sram_figures(figures["table"])
        print(f"clock: {figures['mode']} {figures['corner']}: SRAM clock pins at {first:.3f} to {last:.3f} ns, "
              f"other sinks at {earliest:.3f} to {latest:.3f} ns; SRAM clock slew up to {slew:.3f} ns")
    if not all(corner_spef.values()):
        print("clock: parasitics were estimated from placement where no SPEF was given")
    print(f"clock: sinks and their insertion delays in {arguments.output}/MODE_CORNER.tsv")
    for miss in misses:
        print(f"clock: MISS {miss}")
    if misses:
        tree_misses = [miss for miss in misses if "no clock tree" in miss]
        fail(tree_misses[0] if tree_misses else misses[0] + (f" and {len(misses) - 1} more" if len(misses) > 1 else ""))
    print(f"CHECK PASS {CHECK}")


if __name__ == "__main__":
    main()
