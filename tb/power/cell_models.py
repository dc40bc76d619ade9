#!/usr/bin/env python3
"""Verilog models of the cells that a netlist uses, for its simulation.

The kit models the R cells alone, so the L and SL cells are renamed copies of
them. Clock gates take the project's own model, renamed to each size.
"""
import argparse
import re
import sys
from pathlib import Path

KIT_FILES = ["asap7sc7p5t_*_RVT_*.v"]
SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit", required=True, help="the kit's verilog/stdcell folder")
    parser.add_argument("--clock-gate", required=True, help="model of ICGx1_ASAP7_75t_R")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Path(args.netlist).read_text()
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", netlist, re.M))

    bodies = {}
    primitives = []
    for pattern in KIT_FILES:
        for path in sorted(Path(args.kit).glob(pattern)):
            text = path.read_text()
            for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
                bodies[match.group(1)] = match.group(0)
            for match in re.finditer(r"^`ifdef\s+_udp_def_\w+.*?^`endif", text, re.M | re.S):
                primitives.append(match.group(0))
    gate_model = Path(args.clock_gate).read_text()

    out = ["`timescale 1ns/1ps", "`celldefine"]
    out.extend(primitives)
    missing = []
    for name in sorted(used):
        base, vt = SUFFIX.match(name).groups()
        if base.startswith("ICG"):
            out.append(re.sub(r"\bICGx1_ASAP7_75t_R\b", name, gate_model))
        elif base in bodies:
            out.append(re.sub(rf"\b{base}_ASAP7_75t_R\b", name, bodies[base], count=1))
        elif not re.match(r"(TAPCELL|FILLER|DECAP)", base):
            missing.append(name)
    out.append("`endcelldefine")
    if missing:
        print(f"cell models failed: no model of {', '.join(missing)}", file=sys.stderr)
        return 1
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"{len(used)} cells modelled in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
