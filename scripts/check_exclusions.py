# Coverage exclusions against their reasons

import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Sign-off selects a point by the text of its own line alone, so an exclusion
# can take arms that read the same as the ones its reason names. Each
# exclusion is listed here with the case expressions whose arms its reason
# names; every other point that it takes must still be reached by the benches.
NAMED_CASES = {
    ("cfm_apb", "default: begin"): {"settings_state", "status_state"},
    ("cfm_writer", "default: begin"): {"state"},
}

CASE_START = re.compile(r"^(unique\s+|priority\s+)?case[zx]?\s*\((.*)\)")


def fail(reason):
    print(f"CHECK FAIL exclusions: {reason}")
    sys.exit(1)


def read_points(folder):
    """Sum the hits of each point over every run, by file, line and module."""
    files = [folder] if os.path.isfile(folder) else sorted(glob.glob(os.path.join(folder, "*.dat")))
    if not files:
        fail(f"no coverage data in {folder}")
    points = {}
    for path in files:
        with open(path, errors="replace") as stream:
            for number, line in enumerate(stream, 1):
                if line.startswith("#") or not line.strip():
                    continue
                match = re.match(r"^C '(.*)' (\d+)$", line.rstrip("\n"))
                if not match:
                    fail(f"cannot read line {number} of {path}")
                fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if item)
                if not {"f", "l", "page"} <= fields.keys():
                    fail(f"line {number} of {path} has no file, line or page")
                module = fields["page"].split("/", 1)[-1]
                key = (fields["f"], int(fields["l"]), module)
                points[key] = points.get(key, 0) + int(match.group(2))
        print(f"exclusions: read {os.path.basename(path)}")
    return points


def source_lines(path, cache):
    if path not in cache:
        full = path if os.path.isabs(path) else os.path.join(ROOT, path)
        if not os.path.isfile(full):
            fail(f"cannot read the source {path}")
        with open(full) as stream:
            cache[path] = stream.read().split("\n")
    return cache[path]


def enclosing_case(lines, number):
    """Return the expression of the innermost case around a line, or None."""
    depth = 0
    for text in reversed(lines[:number - 1]):
        text = text.strip()
        if text.startswith("endcase"):
            depth += 1
        match = CASE_START.match(text)
        if match:
            if depth == 0:
                return match.group(2).strip()
            depth -= 1
    return None


def main():
    parser = argparse.ArgumentParser(description="Hold each coverage exclusion to the arms that its reason names")
    parser.add_argument("--coverage", required=True,
                        help="coverage data of one run (.dat), or the folder of every run's")
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff/cfm.toml"))
    arguments = parser.parse_args()

    with open(arguments.config, "rb") as stream:
        exclusions = tomllib.load(stream).get("coverage", {}).get("exclude", [])
    if not exclusions:
        fail(f"no coverage exclusion in {arguments.config}")
    points = read_points(arguments.coverage)
    cache = {}

    # match each exclusion as sign-off does, and sort what it takes
    problems = []
    for exclusion in exclusions:
        module = exclusion.get("module", "")
        for text in exclusion.get("text", []):
            named = NAMED_CASES.get((module, text))
            if named is None:
                fail(f"exclusion '{text}' in {module} has no named arms here")
            seen = set()
            for (path, number, point_module), hits in sorted(points.items()):
                if not fnmatch.fnmatchcase(point_module, module):
                    continue
                lines = source_lines(path, cache)
                if number > len(lines) or text.strip() not in lines[number - 1].strip():
                    continue
                case = enclosing_case(lines, number)
                where = f"{os.path.relpath(path, ROOT) if os.path.isabs(path) else path}:{number}"
                if case in named:
                    seen.add(case)
                    print(f"exclusions: {module} '{text}' {where} (case {case}): named by the reason, left out")
                elif hits > 0:
                    print(f"exclusions: {module} '{text}' {where} (case {case}): "
                          f"not named by the reason, reached {hits} times")
                else:
                    print(f"exclusions: {module} '{text}' {where} (case {case}): "
                          f"not named by the reason and never reached")
                    problems.append(f"{where} (case {case})")
            for case in sorted(named - seen):
                fail(f"exclusion '{text}' in {module} takes no arm of case ({case})")

    if problems:
        fail("left out of coverage, neither named by the reason nor reached: " + ", ".join(problems))
    print("CHECK PASS exclusions")


if __name__ == "__main__":
    main()
