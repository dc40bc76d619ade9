#!/usr/bin/env python3
"""Power of the workload run by group of instances, from the reports of power_groups.tcl."""
import argparse
import csv
import gzip
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from instance_classes import CLASSES  # noqa: E402

VT_SUFFIX = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}
ROWS = [
    ("clock buffers, core tree", "clock"),
    ("clock buffers, SRAM branch", "clock"),
    ("clock gates, less clock pin", "clock"),
    ("clock pins of clock gates", "clock"),
    ("clock pins of flip-flops", "flop"),
    ("flip-flops, less clock pin", "flop"),
    ("logic from synthesis", "logic"),
    ("timing and slew repair", "logic"),
    ("hold buffers", "logic"),
    ("port buffers", "logic"),
    ("gates of ECO S6", "logic"),
    ("spare cells", "logic"),
    ("SRAM macros, Liberty", "sram"),
    ("SRAM macros, added power", "sram"),
]


class Failure(Exception):
    pass


def vt_of(master):
    for suffix, vt in VT_SUFFIX.items():
        if master.endswith(suffix):
            return vt
    return "macro"


def read_power(path):
    powers = {}
    line_pattern = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")
    lines = Path(path).read_text().splitlines()
    if len(lines) < 4 or "Internal" not in lines[0]:
        raise Failure(f"{path}: not a power report")
    for line in lines[3:]:
        match = line_pattern.match(line)
        if not match:
            raise Failure(f"{path}: line not understood: {line!r}")
        internal, switching, leakage, _ = (float(value) for value in match.groups()[:4])
        powers[match.group(5).replace("\\", "")] = (switching, internal, leakage)
    return powers


def read_tsv(path):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:]]


def name_class(name):
    for cls, pattern in CLASSES:
        if re.match(pattern, name):
            return cls
    return "logic from synthesis"


def cell_leakage(libraries):
    """Mean of each cell's state-dependent leakage values, in W."""
    leakage = {}
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', text)
        scale = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}.get(unit.group(1) if unit else "")
        if scale is None:
            raise Failure(f"{path}: no leakage unit")
        starts = list(re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M))
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            values = [float(value) for value in
                      re.findall(r"leakage_power\s*\(\s*\)\s*\{[^}]*?value\s*:\s*([0-9.eE+-]+)", body)]
            if values:
                leakage[match.group(1)] = scale * sum(values) / len(values)
    return leakage


def stem(name):
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def unit_of(name):
    match = re.match(r"(g_port\[\d\]\.u_\w+|u_\w+)", name)
    return re.sub(r"\[\d\]", "[*]", match.group(1)) if match else "top"


def mw(value):
    return f"{value * 1e3:8.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder written by power_groups.tcl")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--record", help="recorded sign-off figures (name,figure,value)")
    source.add_argument("--report", help="report.json of the sign-off run")
    parser.add_argument("--tolerance", type=float, default=0.01)
    parser.add_argument("--bound", action="append", default=[], metavar="PART=MW",
                        help="upper bound of a part (total, sram, logic); fails above it")
    args = parser.parse_args()
    reports = Path(args.reports)

    instances = read_tsv(reports / "instances.tsv")
    full = read_power(reports / "power_instances.rpt")
    held = read_power(reports / "power_clock_pins.rpt")
    pins = read_tsv(reports / "pins.tsv")
    libraries = (reports / "libraries.txt").read_text().split()
    limits = tomllib.loads(Path(args.limits).read_text())
    macro_mw = limits.get("power", {}).get("macro_mw")
    if not isinstance(macro_mw, dict) or not macro_mw:
        raise Failure(f"{args.limits}: no [power] macro_mw")
    bounds = {}
    for text in args.bound:
        part, _, value = text.partition("=")
        if part not in ("total", "sram", "logic") or not value:
            raise Failure(f"bound {text}: expected total, sram or logic with a value in mW")
        bounds[part] = float(value)
    signoff_mw = None
    if args.record:
        with open(args.record, newline="") as handle:
            for row in csv.DictReader(handle):
                if row.get("figure") == "power_mw":
                    signoff_mw = float(row["value"])
    else:
        signoff_mw = json.loads(Path(args.report).read_text()).get("figures", {}).get("power_mw")
    if signoff_mw is None:
        raise Failure(f"{args.record or args.report}: no power_mw figure")

    activity = defaultdict(dict)
    for row in pins:
        activity[row["instance"]][row["pin"]] = (float(row["density"]), float(row["duty"]))

    # rows of the breakdown
    table = {name: [0.0, 0.0, 0.0] for name, _ in ROWS}
    leakage_vt = {name: defaultdict(float) for name, _ in ROWS}
    counts = defaultdict(int)
    members = defaultdict(list)
    sram_clock_pins = 0.0
    missing = []
    for inst in instances:
        name, master, kind = inst["instance"], inst["master"], inst["kind"]
        if name not in full:
            missing.append(name)
            continue
        switching, internal, leakage = full[name]
        pin_internal = held[name][1] if kind in ("register", "clock_gate", "macro") else 0.0
        if kind == "clock_buffer":
            row = "clock buffers, SRAM branch" if name.startswith("sram_") else "clock buffers, core tree"
        elif kind == "clock_gate":
            row = "clock gates, less clock pin"
            table["clock pins of clock gates"][1] += pin_internal
            internal -= pin_internal
        elif kind == "register":
            row = "flip-flops, less clock pin"
            table["clock pins of flip-flops"][1] += pin_internal
            internal -= pin_internal
        elif kind == "macro":
            row = "SRAM macros, Liberty"
            added = macro_mw.get(master)
            if added is None:
                raise Failure(f"no macro_mw for {master}")
            table["SRAM macros, added power"][1] += added * 1e-3
            counts["SRAM macros, added power"] += 1
            sram_clock_pins += pin_internal
        else:
            row = name_class(name)
            if row in ("fill", "taps", "clock tree"):
                raise Failure(f"{name} ({master}) is of class {row} but carries power off the clock net")
        table[row][0] += switching
        table[row][1] += internal
        table[row][2] += leakage
        leakage_vt[row][vt_of(master)] += leakage
        counts[row] += 1
        members[row].append(inst)
        if kind == "register":
            counts["clock pins of flip-flops"] += 1
        if kind == "clock_gate":
            counts["clock pins of clock gates"] += 1
    if missing:
        raise Failure(f"{len(missing)} instances without power, first {missing[0]}")

    # held pins must leave leakage alone and switching at zero
    for inst in instances:
        if inst["kind"] in ("register", "clock_gate", "macro"):
            name = inst["instance"]
            if held[name][0] != 0.0:
                raise Failure(f"{name}: switching {held[name][0]} with its data pins held")
            if abs(held[name][2] - full[name][2]) > 0.02 * full[name][2] + 1e-12:
                raise Failure(f"{name}: leakage moved from {full[name][2]} to {held[name][2]}")

    total = sum(sum(table[name]) for name, _ in ROWS)
    print("# power of the bench run by group, TT, mW (leakage by threshold voltage in uW)")
    print(f"{'group':<30} {'count':>6} {'switch':>8} {'intern':>8} {'leak':>8} {'total':>8} {'share':>6}"
          f" {'RVT uW':>8} {'LVT uW':>8} {'SLVT uW':>8}")
    for name, _ in ROWS:
        switching, internal, leakage = table[name]
        vt = leakage_vt[name]
        print(f"{name:<30} {counts[name]:>6} {mw(switching)} {mw(internal)} {mw(leakage)}"
              f" {mw(switching + internal + leakage)} {100 * (switching + internal + leakage) / total:5.1f}%"
              f" {vt['RVT'] * 1e6:8.3f} {vt['LVT'] * 1e6:8.3f} {vt['SLVT'] * 1e6:8.3f}")
    sums = [sum(table[name][index] for name, _ in ROWS) for index in range(3)]
    print(f"{'total':<30} {'':>6} {mw(sums[0])} {mw(sums[1])} {mw(sums[2])} {mw(total)}")
    print(f"of the SRAM macros' Liberty power, clock pins {mw(sram_clock_pins)}")

    # summary by kind of power
    by_kind = defaultdict(float)
    for name, kind in ROWS:
        by_kind[kind] += sum(table[name])
    print("# power by part, mW")
    for kind, label in [("clock", "clock tree and clock gates"), ("flop", "flip-flops"),
                        ("logic", "logic, repair, hold and port buffers"), ("sram", "SRAM macros")]:
        print(f"{label:<40} {mw(by_kind[kind])}")
    liberty_sram = sum(table["SRAM macros, Liberty"])
    print(f"{'SRAM on its own Liberty view':<40} {mw(liberty_sram)}")
    print(f"{'SRAM power added by the limits':<40} {mw(sum(table['SRAM macros, added power']))}")
    print(f"{'logic (all but SRAM macros)':<40} {mw(total - by_kind['sram'])}")

    deviation = (total * 1e3 - signoff_mw) / signoff_mw
    print(f"total {total * 1e3:.3f} mW, sign-off power_mw {signoff_mw:.3f} mW, difference {100 * deviation:+.3f}%")

    # clock gates
    gate_of = {inst["instance"]: inst["gate"] for inst in instances if inst["kind"] == "register"}
    registers = [inst for inst in instances if inst["kind"] == "register"]
    gates = [inst for inst in instances if inst["kind"] == "clock_gate"]
    behind = defaultdict(int)
    for name, gate in gate_of.items():
        behind[gate] += 1
    gated = sum(count for gate, count in behind.items() if gate != "-")
    print("# clock gates: flip-flops behind each, and how often the gate is open")
    print(f"flip-flops {len(registers)}, behind a gate {gated} ({100 * gated / len(registers):.1f}%)")
    print(f"{'gate group':<40} {'gates':>5} {'flops':>6} {'open min':>8} {'mean':>6} {'max':>6} {'enable':>7}")
    groups = defaultdict(list)
    for inst in gates:
        name = inst["instance"]
        clock_density = activity[name]["CLK"][0]
        open_share = activity[name]["GCLK"][0] / clock_density if clock_density else 0.0
        group = re.sub(r"\.g_entry\[\d+\].*", ".g_entry[*]", name)
        group = re.sub(r"\.u_clock_gate\.u_icg$", "", group)
        groups[group].append((behind[name], open_share, activity[name]["ENA"][1]))
    for group in sorted(groups):
        rows = groups[group]
        shares = [share for _, share, _ in rows]
        print(f"{group:<40} {len(rows):>5} {sum(count for count, _, _ in rows):>6} {100 * min(shares):7.1f}%"
              f" {100 * sum(shares) / len(shares):5.1f}% {100 * max(shares):5.1f}%"
              f" {100 * sum(duty for _, _, duty in rows) / len(rows):6.1f}%")

    # flip-flops by unit and gating
    print("# flip-flops by unit, mW; toggles are output transitions per clock cycle")
    print(f"{'unit':<24} {'gated':>5} {'flops':>6} {'clk pin':>8} {'rest':>8} {'toggles':>8}")
    units = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for inst in registers:
        name = inst["instance"]
        key = (unit_of(name), "yes" if gate_of[name] != "-" else "no")
        pin_internal = held[name][1]
        units[key][0] += 1
        units[key][1] += pin_internal
        units[key][2] += sum(full[name]) - pin_internal
        units[key][3] += output_toggles(activity[name])
    for (unit, is_gated), (count, pin_power, rest, toggles) in sorted(units.items()):
        print(f"{unit:<24} {is_gated:>5} {count:>6} {mw(pin_power)} {mw(rest)} {toggles / count:8.3f}")

    # ungated registers that hold most cycles
    print("# ungated registers of 16 bits or more: clock pin power and the largest output toggle rate of a bit")
    print(f"{'register':<44} {'bits':>5} {'clk pin':>8} {'max toggles':>11}")
    words = defaultdict(list)
    for inst in registers:
        name = inst["instance"]
        if gate_of[name] == "-":
            words[re.sub(r"g_port\[\d\]", "g_port[*]", stem(name))].append(name)
    ranked = []
    for word, names in words.items():
        if len(names) < 16:
            continue
        pin_power = sum(held[name][1] for name in names)
        busiest = max(output_toggles(activity[name]) for name in names)
        ranked.append((pin_power, word, len(names), busiest))
    for pin_power, word, bits, busiest in sorted(ranked, reverse=True):
        print(f"{word:<44} {bits:>5} {mw(pin_power)} {busiest:11.3f}")

    # leakage if every LVT and SLVT cell took its RVT twin
    leakage = cell_leakage(libraries)
    saved = 0.0
    swapped = 0
    for inst in instances:
        master = inst["master"]
        vt = vt_of(master)
        if vt not in ("LVT", "SLVT"):
            continue
        twin = re.sub(r"_(L|SL)$", "_R", master)
        if master in leakage and twin in leakage and leakage[master] > 0:
            saved += full[inst["instance"]][2] * (1 - leakage[twin] / leakage[master])
            swapped += 1
    print(f"# every LVT and SLVT cell to RVT: {swapped} cells, leakage {saved * 1e6:.3f} uW less")

    # hold buffers and clock buffers by cell
    for row in ("hold buffers", "clock buffers, core tree", "clock buffers, SRAM branch"):
        cells = defaultdict(lambda: [0, 0.0])
        for inst in members[row]:
            cells[inst["master"]][0] += 1
            cells[inst["master"]][1] += sum(full[inst["instance"]])
        print(f"# {row} by cell, mW")
        for master, (count, power) in sorted(cells.items()):
            print(f"{master:<24} {count:>6} {mw(power)} {power / count * 1e6:8.2f} uW each")

    # clock buffers ahead of and behind the clock gates
    print("# clock buffers by branch, mW")
    branches = defaultdict(lambda: [0, 0.0, 0.0])
    for inst in instances:
        if inst["kind"] == "clock_buffer":
            key = "behind a gate" if inst["gate"] != "-" else "free clock"
            switching, internal, _ = full[inst["instance"]]
            branches[key][0] += 1
            branches[key][1] += switching
            branches[key][2] += internal
    sinks = sum(1 for inst in instances if inst["kind"] in ("register", "clock_gate", "macro") and inst["gate"] == "-")
    for key, (count, switching, internal) in sorted(branches.items()):
        print(f"{key:<16} {count:>5} switching {mw(switching)} internal {mw(internal)}")
    free = branches["free clock"]
    print(f"free clock sinks {sinks}, buffer power per sink {(free[1] + free[2]) / sinks * 1e6:.3f} uW")

    # SRAM enables
    # the free clock's rate, from the busiest register clock pin
    clock = max(activity[inst["instance"]].get("CLK", (0.0, 0.0))[0] for inst in registers) / 2
    if clock == 0:
        raise Failure("no register clock pin toggles")
    print("# SRAM enables and clock: transitions per clock cycle and share of time high")
    for inst in instances:
        if inst["kind"] == "macro":
            pins_of = activity[inst["instance"]]
            print(f"{inst['instance']:<40} ren {pins_of['ren_in'][0] / clock:.3f} {pins_of['ren_in'][1]:.3f}"
                  f"  wen {pins_of['wen_in'][0] / clock:.3f} {pins_of['wen_in'][1]:.3f}"
                  f"  rclk pulses {pins_of['rclk'][0] / 2 / clock:.3f}")

    failed = False
    if abs(deviation) > args.tolerance:
        print(f"FAIL  total differs from sign-off by {100 * deviation:+.2f}%")
        failed = True
    figures = {"total": total, "sram": liberty_sram, "logic": total - by_kind["sram"]}
    labels = {"total": "all", "sram": "SRAM macros, own view", "logic": "all but the SRAM macros"}
    for part, bound in bounds.items():
        value = figures[part] * 1e3
        verdict = "ok  " if value <= bound else "FAIL"
        failed |= value > bound
        print(f"{verdict}  {labels[part]}: {value:.3f} mW, bound {bound:g} mW")
    return 1 if failed else 0


def output_toggles(pins_of):
    clock = pins_of["CLK"][0] / 2
    output = pins_of.get("QN", pins_of.get("Q"))
    if clock == 0 or output is None:
        return 0.0
    return output[0] / clock


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"power groups failed: {error}", file=sys.stderr)
        sys.exit(1)
