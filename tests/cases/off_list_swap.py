#!/usr/bin/env python3
"""Copy a netlist with one NAND2x1 instance swapped for an off-list NAND2xp5."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
match = re.search(r"^(\s*)NAND2x1_ASAP7_75t_R (\S+) \(", text, re.MULTILINE)
if not match:
    sys.exit(f"{source}: no NAND2x1_ASAP7_75t_R instance to swap")
start = match.start() + len(match.group(1))
text = text[:start] + text[start:].replace("NAND2x1_ASAP7_75t_R", "NAND2xp5_ASAP7_75t_R", 1)
open(target, "w").write(text)
print(f"swapped {match.group(2)} to NAND2xp5_ASAP7_75t_R in {target}")
