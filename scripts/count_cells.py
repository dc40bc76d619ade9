#!/usr/bin/env python3
"""Count off-list instances and the SLVT share of a Verilog netlist or a DEF."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "logic",
            "assign", "supply0", "supply1", "tri", "parameter", "localparam", "defparam"}
INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(", re.S)
SLVT_SUFFIX = "_ASAP7_75t_SL"


def read_names(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip() and not line.startswith("#")}


def verilog_masters(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = set(re.findall(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)", text))
    masters = Counter()
    for statement in text.split(";"):
        statement = re.sub(r"^\s*endmodule\b", "", statement).strip()
        match = INSTANCE.match(statement)
        if match and match.group(1) not in KEYWORDS and match.group(1) not in modules:
            masters[match.group(1)] += 1
    return masters


def def_masters(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit("count_cells: no COMPONENTS section in the DEF")
    return Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--approved", type=Path, default=Path("build/cells/approved.txt"))
    parser.add_argument("--physical", type=Path, default=Path("build/cells/physical.txt"))
    parser.add_argument("--macro", action="append", default=[], help="macro cell that is allowed")
    parser.add_argument("--max-slvt-pct", type=float, default=32.0)
    args = parser.parse_args()

    approved = read_names(args.approved)
    physical = read_names(args.physical)
    text = args.design.read_text(errors="replace")
    masters = def_masters(text) if args.design.suffix == ".def" else verilog_masters(text)
    if not masters:
        sys.exit(f"count_cells: no instances found in {args.design}")

    off_list = {m: n for m, n in masters.items() if m not in approved and m not in args.macro}
    functional = sum(n for m, n in masters.items() if m not in physical)
    slvt = sum(n for m, n in masters.items() if m.endswith(SLVT_SUFFIX) and m not in physical)
    share = 100.0 * slvt / functional if functional else 0.0

    print(f"instances: {sum(masters.values())} ({functional} with a function)")
    print(f"off-list instances: {sum(off_list.values())}")
    for master, count in sorted(off_list.items()):
        print(f"  {master}: {count}")
    print(f"SLVT share: {share:.1f}% ({slvt} of {functional}, limit {args.max_slvt_pct:g}%)")

    failed = False
    if off_list:
        print("FAIL: off-list instances present")
        failed = True
    if share > args.max_slvt_pct:
        print("FAIL: SLVT share over the limit")
        failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
