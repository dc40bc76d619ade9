#!/usr/bin/env python3
"""Instances of a placed or routed DEF by the stage that made them."""
import argparse
import re
import sys

# name prefixes that the layout flow gives its cells, first match wins
CLASSES = [
    ("fill", r"FILLER|DECAP"),
    ("spare cells", r"spare_"),
    ("taps", r"TAP_"),
    ("clock tree", r"clkbuf_|sram_tap_|sram_clock_|clk_"),
    ("hold buffers", r"hold\d|eco_hold"),
    ("port buffers", r"input\d|output\d"),
    ("gates of ECO S6", r"eco_s6_"),
    ("timing and slew repair", r"rebuffer|load_slew|split|remap|gate_sizer|eco_"),
]
MACRO = "fakeregfile_128x64"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()
    text = open(args.def_file).read()
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not body:
        print("FAIL: no COMPONENTS section")
        return 1
    counts = {name: 0 for name, _ in CLASSES}
    counts["macros"] = 0
    counts["logic from synthesis"] = 0
    for match in re.finditer(r"^\s*- (\S+) (\S+)", body.group(1), re.M):
        name, master = match.groups()
        name = name.replace("\\", "")
        if master == MACRO:
            counts["macros"] += 1
            continue
        for cls, pattern in CLASSES:
            if re.match(pattern, name):
                counts[cls] += 1
                break
        else:
            counts["logic from synthesis"] += 1
    total = sum(counts.values())
    fill = counts["fill"]
    spares = counts["spare cells"]
    order = ["logic from synthesis", "timing and slew repair", "clock tree", "hold buffers",
             "port buffers", "gates of ECO S6", "taps", "macros"]
    print(f"{'class':<24} {'instances':>10}")
    for cls in order:
        print(f"{cls:<24} {counts[cls]:>10}")
    print(f"{'design, all but fill':<24} {total - fill - spares:>10}")
    print(f"{'spare cells':<24} {spares:>10}")
    print(f"{'fill':<24} {fill:>10}")
    print(f"{'all but fill':<24} {total - fill:>10}")
    print(f"{'all':<24} {total:>10}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
