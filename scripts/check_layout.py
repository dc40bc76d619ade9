#!/usr/bin/env python3
"""Hold a placed ft_node DEF and the layout settings to the floorplan and scan targets of its level."""

import argparse
import collections
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PORT_NAMES = ["child0", "child1", "child2", "child3", "parent0", "parent1"]
# DEF orientation of the low and high macro of a pair
MACRO_ORIENT = {"child": ("FN", "N"), "parent": ("S", "FS")}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
RESET_PORTS = ["rst_n", "s_axi_aresetn"]
EPSILON = 0.001
# the outline of each level: ft_node's frozen with the RTL, the compact
# derivative's bounded by its limits
LEVELS = {
    "ft_node": {"die": (230.094, 115.020), "utilization": 0.48},
    "ft_node_compact": {"die_area": 21300.0, "utilization": 0.60},
}


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, ok, text):
        print(("ok    " if ok else "FAIL  ") + text)
        if not ok:
            self.misses += 1


def read_settings(paths):
    sources = "".join(f"source {{{path}}}\n" for path in paths)
    script = sources + "foreach name [lsort [info vars]] {\n" \
             "  if {[array exists $name]} continue\n  puts \"$name\\t[set $name]\"\n}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            welltap = re.search(r"CLASS CORE WELLTAP", match.group(2))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), bool(welltap))
    return sizes


def lef_pin_rows(path, macro):
    """Centre heights of the macro's signal pins, in its own frame."""
    text = open(path).read()
    body = re.search(rf"^MACRO {macro}(.*?)^END {macro}", text, re.S | re.M).group(1)
    rows = {}
    for match in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
        if re.search(r"USE (POWER|GROUND)", match.group(2)):
            continue
        rect = re.search(r"LAYER (\S+) ;\s*RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", match.group(2))
        if rect:
            rows[match.group(1)] = (rect.group(1), (float(rect.group(3)) + float(rect.group(5))) / 2)
    return rows


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x) / units, int(y) / units, orient)
    pins = {}
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"- (\S+)", entry)
        layer = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if name and layer and place:
            pins[name.group(1)] = (layer.group(1), int(place.group(1)) / units, int(place.group(2)) / units)
    nets = {}
    routed_layers = collections.Counter()
    for entry in section(text, "NETS").split(";"):
        name = re.search(r"- (\S+)", entry)
        if not name:
            continue
        nets[name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry)
        routed_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d)", entry))
    special_layers = collections.Counter(re.findall(r"(?:ROUTED|NEW) (M\d)", section(text, "SPECIALNETS")))
    tracks, columns = {}, {}
    for match in re.finditer(r"^TRACKS Y (-?\d+) DO \d+ STEP (\d+) LAYER (\S+) ;", text, re.M):
        tracks.setdefault(match.group(3), (int(match.group(1)), int(match.group(2))))
    for match in re.finditer(r"^TRACKS X (-?\d+) DO \d+ STEP (\d+) LAYER (\S+) ;", text, re.M):
        columns.setdefault(match.group(3), (int(match.group(1)), int(match.group(2))))
    blockages = []
    for match in re.finditer(r"- PLACEMENT[^;]*?RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", section(text, "BLOCKAGES")):
        blockages.append([int(v) / units for v in match.groups()])
    return dict(die=die, rows=rows, components=components, pins=pins, nets=nets, units=units, tracks=tracks, columns=columns,
                routed_layers=routed_layers, special_layers=special_layers, blockages=blockages)


def check_settings(settings, level, report):
    target = LEVELS[level]
    report.check(abs(float(settings["core_utilization"]) - target["utilization"]) < 1e-6,
                 f"settings: starting utilization {100 * target['utilization']:.0f}%")
    width, height = float(settings["die_width"]), float(settings["die_height"])
    report.check(abs(float(settings["die_aspect"]) - 2.0) < 1e-6 and abs(width / height - 2.0) < 0.01,
                 "settings: die twice as wide as tall")
    if "die" in target:
        report.check((width, height) == target["die"], "settings: die %.3f x %.3f um, the frozen outline" % target["die"])
    else:
        report.check(width * height <= target["die_area"],
                     f"settings: die {width:.3f} x {height:.3f} um, {width * height:.1f} um2, at most {target['die_area']:.0f}")
    report.check(settings["macro_pair_order"].split() == ["child0", "child1", "parent0", "parent1", "child2", "child3"],
                 "settings: macro pairs child0 child1 parent0 parent1 child2 child3")
    low, top = LAYERS.index(settings["signal_bottom_layer"]), LAYERS.index(settings["signal_top_layer"])
    report.check(0 <= low <= top <= LAYERS.index("M7"), "settings: signals within M1 to M7")
    report.check(settings["power_layers"].split() == ["M8", "M9"] and settings["power_pin_layer"] == "M9",
                 "settings: M8 and M9 for power, supply pins on M9")
    report.check(int(settings["scan_chains"]) == 32, "settings: 32 scan chains")
    report.check(int(settings["scan_max_length"]) <= 800 and float(settings["scan_balance"]) <= 0.05,
                 "settings: chains at most 800 flops, balanced within 5%")


def check_outline(design, settings, level, sizes, report):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    target = LEVELS[level]
    if "die" in target:
        die = target["die"]
        report.check(abs(width - die[0]) < 5e-4 and abs(height - die[1]) < 5e-4,
                     f"die {width:.3f} x {height:.3f} um, frozen at {die[0]:.3f} x {die[1]:.3f} um")
    else:
        report.check(width * height <= target["die_area"] + 1e-6,
                     f"die {width:.3f} x {height:.3f} um, {width * height:.1f} um2, at most {target['die_area']:.0f}")
        report.check(abs(width - float(settings["die_width"])) < 5e-4 and abs(height - float(settings["die_height"])) < 5e-4,
                     f"die as in the settings, {float(settings['die_width']):.3f} x {float(settings['die_height']):.3f} um")
    report.check(abs(width / height - 2.0) < 0.01, f"outline {width:.2f} x {height:.2f} um, ratio {width / height:.3f}")
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for master, *_ in design["components"].values():
        w, h, _ = sizes.get(master, (0, 0, False))
        if not master.startswith(("FILLER", "DECAP")):
            used += w * h
    utilization = used / core_area
    low = float(settings["core_utilization"])
    high = float(settings["max_placed_utilization"])
    report.check(low - 0.01 <= utilization <= high,
                 f"placed utilization {100 * utilization:.1f}% (from {100 * low:.0f}%, at most {100 * high:.0f}%)")
    return core


def check_macros(design, settings, sizes, pin_rows, report):
    macro = settings["macro_master"]
    halo_x, halo_y = float(settings["macro_halo_x"]), float(settings["macro_halo_y"])
    found = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master != macro:
            continue
        match = re.search(r"g_port\\?\[(\d)\\?\].*u_sram_(low|high)", name)
        if not match:
            report.check(False, f"macro {name} belongs to no input unit")
            continue
        port = PORT_NAMES[int(match.group(1))]
        half = match.group(2)
        found[(port, half)] = (x, y, orient)
        kind = "parent" if port.startswith("parent") and settings["parent_macro_flip"] == "1" else "child"
        expected = MACRO_ORIENT[kind][0 if half == "low" else 1]
        report.check(orient == expected, f"macro {port} {half} at ({x:.3f}, {y:.3f}) faces {orient}, expected {expected}")
    report.check(len(found) == 12, f"{len(found)} of 12 macros found")
    if len(found) != 12:
        return []
    order = sorted({port for port, _ in found}, key=lambda p: found[(p, "low")][0])
    report.check(order == settings["macro_pair_order"].split(), "macro pairs west to east: " + " ".join(order))
    row_bottom = float(settings["macro_row_bottom"])
    # pins are brought onto the M4 tracks by up to macro_track_search rows
    reach = int(settings["macro_track_search"]) * 0.27 + EPSILON
    report.check(all(abs(y - row_bottom) <= reach for x, y, _ in found.values()),
                 f"macro row within {reach:.2f} um of {row_bottom} um")
    width, height, _ = sizes[macro]
    off_track = []
    units = design["units"]
    for (port, half), (x, y, orient) in found.items():
        for pin, (layer, centre) in pin_rows.items():
            start, step = design["tracks"].get(layer, (0, 1))
            flipped = orient in ("S", "FS")
            at = round((y + (height - centre if flipped else centre)) * units)
            if (at - start) % step:
                off_track.append(f"{port} {half} {pin}")
    report.check(not off_track, f"macro pins on their layer's tracks ({len(off_track)} off)"
                 + (": " + ", ".join(off_track[:3]) if off_track else ""))
    # the M5 track nearest inside the pin edge, which the router reaches the pins by
    least, most = (round(float(v) * units) for v in settings["macro_pin_inset"].split())
    start, step = design["columns"].get("M5", (0, 1))
    bad_inset = []
    for (port, half), (x, y, orient) in found.items():
        if orient in ("N", "FS"):
            inset = (step - (round(x * units) - start) % step) % step
        else:
            inset = (round((x + width) * units) - start) % step
        if not least <= inset <= most:
            bad_inset.append(f"{port} {half} {inset}")
    report.check(not bad_inset, f"an M5 track {least} to {most} nm inside each macro's pin edge"
                 + (": " + ", ".join(bad_inset) if bad_inset else ""))
    keepouts = [(x - halo_x, y - halo_y, x + width + halo_x, y + height + halo_y) for x, y, _ in found.values()]
    intruders = []
    for name, (master, x, y, _) in design["components"].items():
        if master == macro or master not in sizes:
            continue
        w, h, _ = sizes[master]
        for kx0, ky0, kx1, ky1 in keepouts:
            if x < kx1 - EPSILON and x + w > kx0 + EPSILON and y < ky1 - EPSILON and y + h > ky0 + EPSILON:
                intruders.append(name)
    report.check(not intruders, f"no cell inside a macro keep-out ({len(intruders)} found)")
    channels = 0
    for port in order:
        channel_x0 = found[(port, "low")][0] + width
        channel_x1 = found[(port, "high")][0]
        channels += any(b[0] <= channel_x0 + 0.06 and b[2] >= channel_x1 - 0.06 for b in design["blockages"])
    report.check(channels == 6, f"{channels} of 6 pair channels carry a placement blockage")
    return keepouts


def check_pins(design, settings, report):
    x0, y0, x1, y1 = design["die"]
    width = x1 - x0
    row_y0 = float(settings["macro_row_bottom"])
    row_y1 = row_y0 + 33.6
    misses = []
    for name, (layer, x, y) in design["pins"].items():
        if name in ("VDD", "VSS"):
            if layer != settings["power_pin_layer"]:
                misses.append(f"{name} on {layer}")
            continue
        edge = "south" if y <= y0 + 0.5 else "north" if y >= y1 - 0.5 else "west" if x <= x0 + 0.5 else "east"
        match = re.match(r"(child|parent)(\d)_", name)
        if match and match.group(1) == "child":
            index = int(match.group(2))
            ok = edge == "south" and index * width / 4 <= x <= (index + 1) * width / 4
        elif match:
            index = int(match.group(2))
            ok = edge == "north" and index * width / 2 <= x <= (index + 1) * width / 2
        else:
            ok = edge == "west" and not (row_y0 <= y <= row_y1)
        if not ok:
            misses.append(f"{name} on the {edge} edge at ({x:.2f}, {y:.2f})")
    signal_pins = len([p for p in design["pins"] if p not in ("VDD", "VSS")])
    report.check(not misses, f"{signal_pins} pins on their edges and spans" + (": " + ", ".join(misses[:5]) if misses else ""))


def check_layers(design, settings, report):
    top = LAYERS.index(settings["signal_top_layer"])
    high = {layer: n for layer, n in design["routed_layers"].items() if LAYERS.index(layer) > top}
    report.check(not high, "no signal wire above " + settings["signal_top_layer"] + (f": {high}" if high else ""))
    report.check(all(design["special_layers"][layer] > 0 for layer in settings["power_layers"].split()),
                 "supply mesh on " + settings["power_layers"])


def check_chains(design, settings, chain_path, report):
    chains = collections.defaultdict(list)
    for line in open(chain_path):
        fields = line.split()
        if len(fields) == 3:
            chains[int(fields[0])].append((int(fields[1]), fields[2]))
    lengths = [len(chains[c]) for c in sorted(chains)]
    count = int(settings["scan_chains"])
    report.check(len(chains) == count, f"{len(chains)} chains, expected {count}")
    if not lengths:
        return
    longest, shortest = max(lengths), min(lengths)
    report.check(longest <= int(settings["scan_max_length"]), f"longest chain {longest} flops")
    report.check(longest - shortest <= float(settings["scan_balance"]) * longest,
                 f"chains of {shortest} to {longest} flops, within {100 * float(settings['scan_balance']):.0f}%")

    components = design["components"]
    scan_flops = {n for n, c in components.items() if c[0].startswith("SDFH")}
    listed = [name for chain in chains.values() for _, name in chain]
    report.check(set(listed) == scan_flops and len(listed) == len(scan_flops),
                 f"{len(listed)} chained flops, {len(scan_flops)} scan flops in the layout")

    pin_net = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
    first_stages = set()
    for port in RESET_PORTS:
        nets, seen = [pin_net.get(("PIN", port))], set()
        while nets:
            net = nets.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in design["nets"][net]:
                master = components.get(inst, ("",))[0]
                if master.startswith("SDFH") and pin == "D":
                    first_stages.add(inst)
                elif master.startswith(("BUF", "INV", "HB")) and pin == "A":
                    nets.append(pin_net.get((inst, "Y")))
    # repair may have put buffers or inverter pairs on the scan nets
    def reached(source):
        sinks, nets, seen = set(), [pin_net.get(source)], set()
        while nets:
            net = nets.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in design["nets"][net]:
                master = components.get(inst, ("",))[0]
                if master.startswith(("BUF", "INV", "HB")) and pin == "A":
                    nets.append(pin_net.get((inst, "Y")))
                else:
                    sinks.add((inst, pin))
        return sinks

    broken = []
    for index, chain in sorted(chains.items()):
        names = [name for _, name in sorted(chain)]
        sources = [("PIN", f"scan_in[{index}]")] + [(name, "QN") for name in names]
        for source, flop in zip(sources, names):
            if (flop, "SI") not in reached(source):
                broken.append(f"chain {index} at {flop}")
                break
        if ("PIN", f"scan_out[{index}]") not in reached((names[-1], "QN")):
            broken.append(f"chain {index} does not reach scan_out[{index}]")
        if names[-1] in first_stages:
            broken.append(f"chain {index} ends on synchroniser stage {names[-1]}")
    report.check(not broken, "chains stitched from scan_in to scan_out as listed" + (": " + "; ".join(broken[:5]) if broken else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", nargs="+", default=[os.path.join(ROOT, "flow", "settings.tcl")],
                        help="settings files, sourced in order")
    args = parser.parse_args()

    report = Report()
    settings = read_settings(args.settings)
    lefs = [settings["tech_lef"], settings["macro_lef"]] + settings["cell_lefs"].split()
    sizes = lef_sizes(lefs)
    design = read_def(args.def_file)

    level = settings.get("level", "")
    if level not in LEVELS:
        print(f"FAIL: the settings name level '{level}', which has no targets here")
        sys.exit(1)
    print(f"level {level}")
    check_settings(settings, level, report)
    check_outline(design, settings, level, sizes, report)
    check_macros(design, settings, sizes, lef_pin_rows(settings["macro_lef"], settings["macro_master"]), report)
    check_pins(design, settings, report)
    check_layers(design, settings, report)
    check_chains(design, settings, args.chains, report)

    if report.misses:
        print(f"FAIL: {report.misses} layout targets missed")
        sys.exit(1)
    print("PASS: layout targets met")


if __name__ == "__main__":
    main()
