# Timing model arc centring

import argparse
import re
import sys


def fail(reason):
    print(f"views_centre: ERROR {reason}", flush=True)
    sys.exit(1)


def group_end(text, start):
    """The index just past the brace that closes the group opened at start."""
    depth, index = 0, start
    while index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    fail(f"an unclosed group at character {start}")


def groups(text, pattern, start=0, end=None):
    """(head start, body start, group end) of each group whose head matches."""
    end = len(text) if end is None else end
    found = []
    for match in re.compile(pattern + r"\s*\{").finditer(text, start, end):
        close = group_end(text, match.end() - 1)
        found.append((match.start(), match.end(), close))
    return found


def shift_values(body, table, shift):
    """Subtract the shift from every value of the named table in the body."""
    tables = groups(body, r"\b" + table + r"\s*\([^)]*\)")
    if len(tables) != 1:
        fail(f"{len(tables)} {table} tables in one arc")
    head, inner, close = tables[0]
    values = re.search(r'values\s*\(([^)]*)\)', body[inner:close])
    if not values or '"' not in values.group(1):
        fail(f"a {table} table without values")

    def moved(row):
        try:
            numbers = [float(value) - shift for value in row.group(1).split(",")]
        except ValueError:
            fail(f"cannot parse the {table} values '{row.group(1)}'")
        return '"' + ",".join(f"{number:.5f}" for number in numbers) + '"'

    rows = re.sub(r'"([^"]*)"', moved, values.group(1))
    start, stop = inner + values.start(1), inner + values.end(1)
    return body[:start] + rows + body[stop:]


def main():
    parser = argparse.ArgumentParser(description="Centre the clocked output arcs of a timing model")
    parser.add_argument("liberty", help="the model, rewritten in place")
    parser.add_argument("shifts", help="table of port, edge, latest and earliest clock-to-output in ns")
    arguments = parser.parse_args()

    # Read the clock-to-output spreads
    spread = {}
    with open(arguments.shifts) as stream:
        header = stream.readline().split()
        if header != ["port", "edge", "late_ns", "early_ns"]:
            fail(f"{arguments.shifts}: unexpected header {header}")
        for line in stream:
            fields = line.split()
            if len(fields) != 4 or fields[1] not in ("rise", "fall"):
                fail(f"{arguments.shifts}: cannot parse '{line.strip()}'")
            late, early = float(fields[2]), float(fields[3])
            if early > late:
                fail(f"{fields[0]} {fields[1]}: earliest {early} after latest {late}")
            spread[(fields[0], fields[1])] = late - early
    ports = sorted({port for port, _ in spread})
    if not ports:
        fail(f"{arguments.shifts} names no clocked output")

    # Move each clocked arc down by half its spread
    text = open(arguments.liberty).read()
    moved = 0
    largest = 0.0
    for port in ports:
        pins = groups(text, r'\bpin\s*\(\s*"?' + re.escape(port) + r'"?\s*\)')
        if len(pins) != 1:
            fail(f"{len(pins)} pins {port} in {arguments.liberty}")
        _, inner, close = pins[0]
        body = text[inner:close]
        clocked = [arc for arc in groups(body, r"\btiming\s*\(\s*\)")
                   if re.search(r"timing_type\s*:\s*(rising|falling)_edge\s*;", body[arc[1]:arc[2]])]
        if len(clocked) != 1:
            fail(f"{port} has {len(clocked)} clocked arcs, not one")
        _, arc_inner, arc_close = clocked[0]
        arc = body[arc_inner:arc_close]
        for edge in ("rise", "fall"):
            half = spread[(port, edge)] / 2
            arc = shift_values(arc, "cell_" + edge, half)
            largest = max(largest, half)
        body = body[:arc_inner] + arc + body[arc_close:]
        text = text[:inner] + body + text[close:]
        moved += 1

    # Write the model back
    with open(arguments.liberty, "w") as stream:
        stream.write(text)
    print(f"views_centre: {moved} clocked output arcs moved down by up to {largest * 1000:.1f} ps")


if __name__ == "__main__":
    main()
