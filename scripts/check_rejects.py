# Bad inputs that each check must reject

import argparse
import os
import sys

from run_check import run_tool, verdict_line

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests/cases")
SCRIPTS = os.path.join(ROOT, "scripts")


def openroad(script):
    return ["openroad", "-no_init", "-no_splash", "-exit", script]


def make_case(command, environment, log):
    status, lines = run_tool(command, 600, log, environment=environment)
    if status != 0:
        return f"making the case ended with status {status}"
    return None


def judge(name, command, expected, timeout, log, environment=None):
    """Run one check on its bad input, and return an empty string when it
    failed for the expected reason."""
    status, lines = run_tool(command, timeout, log, environment=environment)
    verdict = verdict_line(name, lines) or ""
    if status in ("missing", "timeout"):
        return f"the check could not run ({status})"
    if status == 0 or not verdict.startswith("CHECK FAIL"):
        return f"the check did not fail: {verdict or 'no verdict'}"
    if expected not in verdict:
        return f"the check failed for another reason: {verdict}"
    return ""


def main():
    parser = argparse.ArgumentParser(description="Show that every check fails on a bad input")
    parser.add_argument("--results", default=os.path.join(ROOT, "build/flow/results/ihp-sg13g2/cfm/base"))
    parser.add_argument("--odb", help="database with scan chains, default: RESULTS/3_place.odb")
    parser.add_argument("--gds", help="layout, default: RESULTS/6_final.gds")
    parser.add_argument("--views", default=os.path.join(ROOT, "build/views"), help="hand-off views")
    parser.add_argument("--views-odb", help="database of the views, default: RESULTS/6_final.odb")
    parser.add_argument("--cell-lefs", nargs="+", required=True, help="LEFs of the cells, for the antenna figures")
    parser.add_argument("--top-layer", required=True, help="top routing layer, for the antenna figures")
    parser.add_argument("--sdc-expect", required=True,
                        help="port slacks of the project's functional SDC, for the delivered SDC's check")
    parser.add_argument("--output", default=os.path.join(ROOT, "build/checks/rejects"))
    arguments = parser.parse_args()
    results = os.path.abspath(arguments.results)
    odb = os.path.abspath(arguments.odb or os.path.join(results, "3_place.odb"))
    gds = os.path.abspath(arguments.gds or os.path.join(results, "6_final.gds"))
    floorplan = os.path.join(results, "2_floorplan.odb")
    netlist = os.path.join(results, "1_2_yosys.v")
    output = os.path.abspath(arguments.output)
    os.makedirs(output, exist_ok=True)
    python = sys.executable
    layout_python = os.environ.get("PYTHON_EXE", python)
    for path in (odb, gds, floorplan, netlist):
        if not os.path.isfile(path):
            print(f"CHECK FAIL rejects: cannot read {path}")
            sys.exit(1)

    def log(name):
        return os.path.join(output, f"{name}.log")

    outcomes = []

    # exclusions: a register decode's default arm that no run reached
    outcomes.append(("exclusions", judge(
        "exclusions", [python, os.path.join(SCRIPTS, "check_exclusions.py"), "--coverage",
                       os.path.join(CASES, "exclusions_decode_unreached.dat")],
        "rtl/cfm_apb.sv:85", 600, log("exclusions"))))

    # pins: one east pin a track off its west pin
    moved = os.path.join(output, "pins_moved.odb")
    problem = make_case(openroad(os.path.join(CASES, "pins_moved.tcl")),
                        {"CASE_INPUT": odb, "CASE_OUTPUT": moved}, log("pins_make"))
    outcomes.append(("pins", problem or judge("pins", openroad(os.path.join(SCRIPTS, "check_pins.tcl")),
                                              "bit 37", 600, log("pins"), {"CHECK_ODB": moved})))

    # outline: a macro that the outline was not sized for
    crowded = os.path.join(output, "outline_extra_macro.odb")
    problem = make_case(openroad(os.path.join(CASES, "outline_extra_macro.tcl")),
                        {"CASE_INPUT": floorplan, "CASE_OUTPUT": crowded}, log("outline_make"))
    outcomes.append(("outline", problem or judge("outline", openroad(os.path.join(SCRIPTS, "check_outline.tcl")),
                                                 "utilization", 600, log("outline"), {"CHECK_ODB": crowded})))

    # outline: a die eight sites wider than its height over 1.5
    wide = os.path.join(output, "outline_wide_die.odb")
    problem = make_case(openroad(os.path.join(CASES, "outline_wide_die.tcl")),
                        {"CASE_INPUT": floorplan, "CASE_OUTPUT": wide}, log("outline_die_make"))
    outcomes.append(("outline-die", problem or judge(
        "outline", openroad(os.path.join(SCRIPTS, "check_outline.tcl")),
        "die width", 600, log("outline_die"), {"CHECK_ODB": wide})))

    # scan: one chain cut in the database
    cut = os.path.join(output, "scan_cut.odb")
    problem = make_case(openroad(os.path.join(CASES, "scan_cut.tcl")),
                        {"CASE_INPUT": odb, "CASE_OUTPUT": cut}, log("scan_make"))
    outcomes.append(("scan", problem or judge(
        "scan", [python, os.path.join(SCRIPTS, "check_scan.py"), "--odb", cut,
                 "--output", os.path.join(output, "scan")],
        "0 scan loads", 3600, log("scan"))))

    # xsim: the flip-flop behind pslverr without reset
    unreset = os.path.join(output, "xsim_unreset.v")
    problem = make_case([python, os.path.join(CASES, "xsim_unreset.py"), netlist, unreset], {}, log("xsim_make"))
    outcomes.append(("xsim", problem or judge(
        "xsim", [python, os.path.join(SCRIPTS, "check_xsim.py"), "--netlist", unreset,
                 "--output", os.path.join(output, "xsim")],
        "X or Z", 1800, log("xsim"))))

    # clock: the placed database, which has no clock tree
    outcomes.append(("clock", judge(
        "clock", [python, os.path.join(SCRIPTS, "check_clock.py"), "--odb", os.path.join(results, "3_place.odb"),
                  "--output", os.path.join(output, "clock")],
        "no clock tree", 3600, log("clock"))))

    # tm2: one TopMetal2 rectangle
    marked = os.path.join(output, "tm2_rectangle.gds")
    problem = make_case([layout_python, os.path.join(CASES, "tm2_rectangle.py"), gds, marked], {}, log("tm2_make"))
    outcomes.append(("tm2", problem or judge("tm2", [layout_python, os.path.join(SCRIPTS, "check_tm2.py"), marked],
                                             "shapes on TopMetal2", 1200, log("tm2"))))

    # model: one clock-to-output table of the slow model 10% slower
    views = os.path.abspath(arguments.views)
    views_odb = os.path.abspath(arguments.views_odb or os.path.join(results, "6_final.odb"))
    scaled = os.path.join(output, "model_scaled_arc.lib")
    problem = make_case([python, os.path.join(CASES, "model_scaled_arc.py"), os.path.join(views, "cfm_slow.lib"), scaled],
                        {}, log("model_make"))
    outcomes.append(("model", problem or judge(
        "model", [python, os.path.join(SCRIPTS, "check_model.py"), "--odb", views_odb, "--views", views,
                  "--corners", "slow", "--model", f"slow={scaled}", "--output", os.path.join(output, "model")],
        "pass_out[37]", 3600, log("model"))))

    # antenna figures of the abstract: one input without its port diode
    undiode = os.path.join(output, "antenna_no_diode.odb")
    problem = make_case(openroad(os.path.join(CASES, "antenna_no_diode.tcl")),
                        {"CASE_INPUT": views_odb, "CASE_OUTPUT": undiode}, log("antenna_make"))
    abstract = os.path.join(output, "antenna")
    os.makedirs(abstract, exist_ok=True)
    outcomes.append(("antenna-figures", problem or judge(
        "antenna-figures", openroad(os.path.join(ROOT, "flow/scripts/views_layout.tcl")),
        "presetn reaches no diode", 1800, log("antenna"),
        {"VIEWS_ODB": undiode, "VIEWS_DIR": abstract, "VIEWS_CELL_LEFS": " ".join(arguments.cell_lefs),
         "VIEWS_TOP_LAYER": arguments.top_layer})))

    # delivered SDC: the core clock's budgets from another register
    moved = os.path.join(output, "sdc_moved_reference.sdc")
    problem = make_case([python, os.path.join(CASES, "sdc_moved_reference.py"), os.path.join(views, "cfm_func.sdc"),
                         moved], {}, log("sdc_make"))
    outcomes.append(("views-sdc", problem or judge(
        "views-sdc", openroad(os.path.join(ROOT, "flow/scripts/views_sdc.tcl")),
        "port slacks differ", 1800, log("sdc"),
        {"VIEWS_ODB": views_odb, "VIEWS_SDC_CHECK": moved, "VIEWS_SDC_EXPECT": arguments.sdc_expect})))

    # report
    missed = [name for name, problem in outcomes if problem]
    for name, problem in outcomes:
        print(f"rejects: {name}: " + (problem if problem else "failed as expected"))
    if missed:
        print(f"CHECK FAIL rejects: {', '.join(missed)} did not fail as expected")
        sys.exit(1)
    print("CHECK PASS rejects")


if __name__ == "__main__":
    main()
