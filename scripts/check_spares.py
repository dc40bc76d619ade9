#!/usr/bin/env python3
"""Hold the spare cells of a DEF to the list that the spare cell stage wrote."""

import argparse
import collections
import re
import sys

# database orientations as DEF writes them
ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}


def statements(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        return None
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    components = {}
    body = statements(text, "COMPONENTS")
    if body is None:
        sys.exit(f"FAIL: no COMPONENTS in {path}")
    for item in body:
        fields = item.split()
        name, master = fields[1], fields[2]
        placed = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?", item)
        if not placed:
            sys.exit(f"FAIL: no placement for component {name}")
        status, x, y, orient = placed.groups()
        components[name] = (master, status, x and int(x), y and int(y), orient)
    nets = {}
    body = statements(text, "NETS")
    if body is None:
        sys.exit(f"FAIL: no NETS in {path}")
    for item in body:
        head = item.split("+", 1)[0]
        name = head.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return components, nets


def read_spares(path):
    spares = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        name, master, region, x, y, orient = line.split()
        spares[name] = (master, region, int(x), int(y), ORIENT.get(orient, orient))
    if not spares:
        sys.exit(f"FAIL: no spare cells listed in {path}")
    return spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True, help="spare_cells.txt of the spare cell stage")
    parser.add_argument("--used", help="spares that an ECO connected, one name a line")
    args = parser.parse_args()

    components, nets = read_def(args.def_path)
    spares = read_spares(args.spares)
    used = set()
    if args.used:
        used = {line.split()[0] for line in open(args.used) if line.strip() and not line.startswith("#")}
        unknown = used - set(spares)
        if unknown:
            sys.exit(f"FAIL: used cells that are no spares: {' '.join(sorted(unknown))}")

    misses = []
    regions = collections.defaultdict(collections.Counter)
    for name, (master, region, x, y, orient) in sorted(spares.items()):
        if name not in components:
            misses.append(f"{name} is missing")
            continue
        found = components[name]
        if found[0] != master:
            misses.append(f"{name} is {found[0]}, listed as {master}")
        if found[1] != "FIXED":
            misses.append(f"{name} is {found[1]}, not FIXED")
        if (found[2], found[3], found[4]) != (x, y, orient):
            misses.append(f"{name} moved from ({x}, {y}) {orient} to ({found[2]}, {found[3]}) {found[4]}")
        regions[region][master] += 1
        regions[region]["used" if name in used else "free"] += 1

    # every pin of a free spare on its group's tie net, and that net holds
    # nothing but the group
    on_nets = collections.defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst in spares:
                on_nets[inst].append((net, pin))
    for net, pins in nets.items():
        members = {inst for inst, pin in pins}
        spare_members = members & set(spares)
        if not spare_members:
            continue
        free_members = spare_members - used
        if not free_members:
            continue
        regions_on_net = {spares[inst][1] for inst in free_members}
        ties = [inst for inst in spare_members if spares[inst][0].startswith("TIE")]
        others = sorted(members - set(spares))
        if others:
            misses.append(f"net {net} joins spare {sorted(free_members)[0]} to logic ({others[0]})")
        if len(ties) != 1 or len(regions_on_net) != 1:
            misses.append(f"net {net} of spare {sorted(free_members)[0]} is not one group's tie net")
    for name in sorted(set(spares) - used):
        master = spares[name][0]
        for net, pin in on_nets.get(name, []):
            if not master.startswith("TIE") and pin in ("Y", "QN", "Q"):
                misses.append(f"output {name}/{pin} is connected (net {net})")
        if not master.startswith("TIE") and not on_nets.get(name):
            misses.append(f"{name} has no tied input")

    unlisted = sorted(name for name in components if name.startswith("spare_") and name not in spares)
    for name in unlisted:
        misses.append(f"{name} is not in the spare list")

    total = collections.Counter()
    print(f"{'region':<12} {'cells':>5} {'free':>5} {'used':>5}  masters")
    for region in sorted(regions):
        counts = regions[region]
        cells = counts["free"] + counts["used"]
        total["cells"] += cells
        total["used"] += counts["used"]
        masters = ", ".join(f"{master.split('_')[0]} {count}" for master, count in sorted(counts.items())
                            if master not in ("free", "used"))
        print(f"{region:<12} {cells:>5} {counts['free']:>5} {counts['used']:>5}  {masters}")
    design = sum(1 for name, (master, *_) in components.items()
                 if name not in spares and not master.startswith(("FILLER", "TAPCELL"))
                 and not master.startswith("fakeregfile"))
    print(f"spare cells {total['cells']} in {len(regions)} groups, {total['used']} used; "
          f"design instances {design} (all but spares, fill and taps); spares {100.0 * total['cells'] / design:.2f}%")
    for miss in misses[:20]:
        print(f"FAIL  {miss}")
    if misses:
        print(f"FAIL: {len(misses)} spare cell faults")
        return 1
    print("spare cells: all in place, unconnected but for their tie nets" + (" and the used ones" if used else ""))
    return 0


sys.exit(main())
