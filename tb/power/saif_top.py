#!/usr/bin/env python3
"""Copy a SAIF file with only one of its top-level instances.

Verilator writes an instance for each package beside the testbench, and the
timer reads a single top-level instance only.
"""
import argparse
import re
import sys

PAREN = re.compile(r"(?<!\\)[()]")


def depth_change(line):
    return sum(1 if mark == "(" else -1 for mark in PAREN.findall(line))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="instance to keep, such as ft_node_tb")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    depth = 0
    keeping = False
    found = False
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            before = depth
            depth += depth_change(line)
            if before == 1:
                match = re.match(r"\s*\(INSTANCE\s+(\S+)", line)
                if match:
                    keeping = match.group(1) == args.top
                    found = found or keeping
                    if keeping:
                        target.write(line)
                    continue
                if not keeping and not line.lstrip().startswith("(INSTANCE"):
                    target.write(line)
                    continue
            if before == 0 or keeping:
                target.write(line)
            if depth == 1:
                keeping = False
    if not found:
        print(f"saif top failed: no instance {args.top} in {args.source}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
