#!/usr/bin/env python3
"""Copy the read-back's session results with one figure raised (by default
one of the timing model's), as a bad input for the comparison."""

import argparse
import os
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("results")
    parser.add_argument("out")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--key", default="port_hold/s_axi_bready")
    parser.add_argument("--file", help="session result to change (default model_CORNER.tsv)")
    parser.add_argument("--shift", type=float, default=60.0, help="ps added to the slack")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for name in os.listdir(args.results):
        if name.endswith(".tsv"):
            shutil.copy(os.path.join(args.results, name), args.out)

    path = os.path.join(args.out, args.file or f"model_{args.corner}.tsv")
    lines = open(path).read().splitlines()
    changed = 0
    for number, line in enumerate(lines):
        fields = line.split("\t")
        if fields[0] == args.key and fields[1] != "none":
            fields[1] = f"{float(fields[1]) + args.shift:.2f}"
            lines[number] = "\t".join(fields)
            changed += 1
    if changed != 1:
        print(f"{path}: {changed} lines named {args.key}, expected 1")
        return 1
    open(path, "w").write("\n".join(lines) + "\n")
    print(f"raised {args.key} in {os.path.basename(path)} by {args.shift:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
