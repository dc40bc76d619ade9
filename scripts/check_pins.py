#!/usr/bin/env python3
"""Compare a layout's pin table and outline with a reference pin table.

The reference is a pin table as the hand-off writes it, with comment lines
ahead of it, one of which gives the outline ('# outline W x H um'). The layout
is read from its pin table, its LEF abstract (SIZE) and its DEF (DIEAREA).
Every pin must stand in the same row: edge, name, direction, layer and
centre, in the same order. Any difference fails, as does an input that can't
be read.
"""

import argparse
import re
import sys


def read_table(path):
    outline = None
    rows = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("#"):
                match = re.match(r"# outline ([0-9.]+) x ([0-9.]+) um", line)
                if match:
                    outline = (float(match.group(1)), float(match.group(2)))
                continue
            if line:
                rows.append(line.split(","))
    if not rows or rows[0] != ["edge", "pin", "direction", "layer", "x_um", "y_um"]:
        raise ValueError(f"{path}: no pin table header")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 6:
            raise ValueError(f"{path}: row {number} has {len(row)} fields")
    return outline, rows[1:]


def lef_size(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", line)
            if match:
                return float(match.group(1)), float(match.group(2))
    raise ValueError(f"{path}: no SIZE")


def def_die(path):
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                if units is None:
                    raise ValueError(f"{path}: DIEAREA before UNITS")
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                if (x0, y0) != (0, 0):
                    raise ValueError(f"{path}: die does not start at the origin")
                return x1 / units, y1 / units
    raise ValueError(f"{path}: no DIEAREA")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--pins", required=True, help="the layout's pin table")
    parser.add_argument("--lef", required=True, help="the layout's LEF abstract")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's final DEF")
    args = parser.parse_args()

    try:
        outline, reference = read_table(args.reference)
        _, pins = read_table(args.pins)
        size = lef_size(args.lef)
        die = def_die(args.def_path)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1
    if outline is None:
        print(f"FAIL  {args.reference}: no outline line")
        return 1

    failures = 0
    for name, value in (("LEF SIZE", size), ("DEF DIEAREA", die)):
        if abs(value[0] - outline[0]) > 5e-4 or abs(value[1] - outline[1]) > 5e-4:
            print(f"FAIL  outline: {name} {value[0]:.3f} x {value[1]:.3f} um, reference {outline[0]:.3f} x {outline[1]:.3f} um")
            failures += 1
        else:
            print(f"ok    outline: {name} {value[0]:.3f} x {value[1]:.3f} um, as the reference")

    if len(pins) != len(reference):
        print(f"FAIL  {len(pins)} pins, reference {len(reference)}")
        failures += 1
    differ = 0
    for index in range(max(len(pins), len(reference))):
        ours = pins[index] if index < len(pins) else None
        theirs = reference[index] if index < len(reference) else None
        if ours != theirs:
            differ += 1
            if differ <= 10:
                print(f"FAIL  row {index + 1}: {','.join(ours) if ours else 'none'}; reference {','.join(theirs) if theirs else 'none'}")
    if differ:
        print(f"FAIL  {differ} of {len(reference)} rows differ from the reference")
        failures += 1
    else:
        print(f"ok    pins: {len(pins)} rows, the same edge, name, direction, layer, centre and order as the reference")

    print("pin table and outline: " + ("FAILED" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
