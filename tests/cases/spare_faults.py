#!/usr/bin/env python3
"""Write a copy of a DEF in which one spare inverter is one site off its
place and has its output on a net of the design, as a bad input for the
spare cell check."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.def_file).read()
    component = re.search(r"^(\s*- (spare_\w+_invx1_\d+) \S+ \+ FIXED \( )(-?\d+)( -?\d+ \) \S+)", text, re.M)
    if not component:
        sys.exit("spare_faults: no spare inverter in the DEF")
    inverter = component.group(2)
    text = (text[:component.start()] + component.group(1) + str(int(component.group(3)) + 54)
            + component.group(4) + text[component.end():])
    nets = re.search(r"^NETS \d+ ;", text, re.M)
    net = re.compile(r"^(\s*- (?!spare_)\S+)( \()", re.M).search(text, nets.end())
    if not net:
        sys.exit("spare_faults: no design net in the DEF")
    text = text[:net.end(1)] + f" ( {inverter} Y )" + text[net.end(1):]
    open(args.output, "w").write(text)
    print(f"spare_faults: {inverter} moved by one site, its output on net {net.group(1).split()[-1]}")


main()
