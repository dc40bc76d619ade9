#!/usr/bin/env python3
"""Write a copy of a netlist in which the gate that drives one output bit has
the opposite function, as a bad input for the equivalence check."""

import argparse
import re
import sys

# inverting and non-inverting partners with the same pins
PARTNERS = {
    "INV": "BUFx2", "BUF": "INVx2",
    "NAND2": "AND2x2", "AND2": "NAND2x1",
    "NOR2": "OR2x2", "OR2": "NOR2x1",
    "XOR2": "XNOR2x2", "XNOR2": "XOR2x2",
}
CELL = re.compile(r"^(INV|BUF|NAND2|AND2|NOR2|OR2|XNOR2|XOR2)x\w*?(_ASAP7_75t_\w+)$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|[\w$]+)\s*\((.*)\)\s*$", re.S)
OUTPUT_PIN = re.compile(r"\.Y\s*\(\s*(\\?[\w$\[\]]+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--net", default="child0_in_credit[0]",
                        help="output bit whose driver is swapped")
    args = parser.parse_args()

    text = open(args.netlist).read()
    wanted = {args.net, "\\" + args.net}
    for statement in re.finditer(r"[^;]*;", text):
        match = INSTANCE.match(statement.group(0).rstrip(";"))
        if not match:
            continue
        pin = OUTPUT_PIN.search(match.group(3))
        cell = CELL.match(match.group(1))
        if not pin or pin.group(1) not in wanted:
            continue
        if not cell:
            sys.exit(f"swap_gate: {args.net} is driven by {match.group(1)}, which has no partner")
        partner = PARTNERS[cell.group(1)] + cell.group(2)
        start = statement.start() + match.start(1)
        text = text[:start] + partner + text[start + len(match.group(1)):]
        open(args.output, "w").write(text)
        print(f"swap_gate: {match.group(2).strip()} {match.group(1)} -> {partner}, driving {args.net}")
        return
    sys.exit(f"swap_gate: no cell drives {args.net}")


if __name__ == "__main__":
    main()
