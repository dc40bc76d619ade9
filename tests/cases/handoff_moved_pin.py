#!/usr/bin/env python3
"""Write a copy of the block's LEF abstract in which one pin sits one pin pitch
east of its place in the DEF, as a bad input for the hand-off read-back."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--pin", default="child0_in_flit[5]")
    parser.add_argument("--shift", type=float, default=0.192, help="um, east")
    args = parser.parse_args()

    text = open(args.lef).read()
    pattern = re.compile(rf"(^\s*PIN {re.escape(args.pin)}\s*$)(.*?)(^\s*END {re.escape(args.pin)}\s*$)", re.S | re.M)
    match = pattern.search(text)
    if not match:
        print(f"no pin {args.pin} in {args.lef}")
        return 1

    def move(rect):
        x1, y1, x2, y2 = (float(v) for v in rect.groups())
        return f"RECT  {x1 + args.shift:.3f} {y1:g} {x2 + args.shift:.3f} {y2:g} ;"

    body, count = re.subn(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", move, match.group(2))
    if count == 0:
        print(f"pin {args.pin} has no shape")
        return 1
    with open(args.out, "w") as handle:
        handle.write(text[:match.start(2)] + body + text[match.end(2):])
    print(f"moved {count} shapes of {args.pin} by {args.shift} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
