#!/usr/bin/env python3
"""Read the hand-off views of ft_node back and hold them to the routed DEF and
to the sign-off run of the same layout."""

import argparse
import csv
import json
import os
import re
import sys

import klayout.db as db

TOP = "ft_node"
PIN_LAYERS = {"M4", "M5"}
SUPPLY_LAYERS = {"M8", "M9"}
# port budgets of the specification, max delay in ps by mode and port group
BUDGETS = {
    "func": [("child", 400), ("parent", 550), ("s_axi_", 900), ("", 400)],
    "shift": [("", 4000)],
}
PERIODS = {"func": {"clk": 1000.0, "axi_clk": 2000.0}, "shift": {"clk": 10000.0}}
SDC_COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock",
    "set_clock_uncertainty", "set_clock_latency", "set_clock_transition", "set_propagated_clock",
    "set_input_delay", "set_output_delay", "set_driving_cell", "set_input_transition",
    "set_load", "set_case_analysis", "set_timing_derate", "set_max_transition",
    "set_max_capacitance", "set_max_fanout",
}


class Report:
    def __init__(self, title):
        self.misses = 0
        print(f"== {title}")

    def check(self, ok, text):
        print(("ok    " if ok else "FAIL  ") + text)
        if not ok:
            self.misses += 1

    def note(self, text):
        print("note  " + text)

    def close(self):
        print(f"-- {self.misses} failed")
        return 1 if self.misses else 0


def listed(names, count=5):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


# abstract against the routed DEF

def read_lef(path):
    text = open(path).read()
    match = re.search(rf"^MACRO {TOP}\b(.*?)^END {TOP}\b", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no MACRO {TOP}")
    body = match.group(1)
    size = tuple(float(v) for v in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        name = pin.group(1).replace("\\", "")
        direction = re.search(r"DIRECTION (\w+)", pin.group(2))
        use = re.search(r"USE (\w+)", pin.group(2))
        shapes = set()
        for port in re.finditer(r"PORT(.*?)END", pin.group(2), re.S):
            layer = None
            for token in re.finditer(r"LAYER (\S+) ;|RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", port.group(1)):
                if token.group(1):
                    layer = token.group(1)
                else:
                    box = tuple(round(float(v) * 1000) for v in token.groups()[1:])
                    shapes.add((layer, box))
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    blockages = {}
    obs = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M)
    if obs:
        layer = None
        for token in re.finditer(r"LAYER (\S+) ;|RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", obs.group(1)):
            if token.group(1):
                layer = token.group(1)
                blockages.setdefault(layer, [])
            else:
                blockages[layer].append(tuple(round(float(v) * 1000) for v in token.groups()[1:]))
    return size, pins, blockages


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else None


def transform(box, origin, orient):
    x1, y1, x2, y2 = box
    ox, oy = origin
    corners = {
        "N": [(x1, y1), (x2, y2)], "S": [(-x1, -y1), (-x2, -y2)],
        "FN": [(-x1, y1), (-x2, y2)], "FS": [(x1, -y1), (x2, -y2)],
    }[orient]
    xs = [ox + x for x, _ in corners]
    ys = [oy + y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = 1000 / units
    die = tuple(round(int(v) * scale) for v in
                re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    pins = {}
    for entry in re.split(r"\n\s*- ", section(text, "PINS"))[1:]:
        name = entry.split()[0].replace("\\", "")
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = set()
        for port in re.split(r"\+ PORT", entry)[1:] if "+ PORT" in entry else [entry]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                continue
            origin = (int(place.group(1)), int(place.group(2)))
            for layer in re.finditer(r"\+ LAYER (\S+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                box = transform(tuple(int(v) for v in layer.groups()[1:]), origin, place.group(3))
                shapes.add((layer.group(1), tuple(round(v * scale) for v in box)))
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)", section(text, "COMPONENTS"), re.M):
        components[match.group(1).replace("\\", "")] = match.group(2)
    wiring = {}
    for name in ("SPECIALNETS", "NETS"):
        body = section(text, name) or ""
        for match in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+) (M\d+) (?:\d+ )?(?:\+ \w+ \w+ )*((?:\( [-\d*]+ [-\d*]+(?: [-\d]+)? \) ?)+)", body):
            layer = match.group(1)
            points = re.findall(r"\( ([-\d*]+) ([-\d*]+)", match.group(2))
            xs = [int(x) for x, _ in points if x != "*"]
            ys = [int(y) for _, y in points if y != "*"]
            if not xs or not ys:
                continue
            box = (min(xs), min(ys), max(xs), max(ys))
            old = wiring.get(layer)
            wiring[layer] = box if old is None else (min(old[0], box[0]), min(old[1], box[1]),
                                                     max(old[2], box[2]), max(old[3], box[3]))
    wiring = {layer: tuple(round(v * scale) for v in box) for layer, box in wiring.items()}
    return die, pins, components, wiring


def netlist_instances(path):
    text = open(path).read()
    module = re.search(rf"^module {TOP}\b(.*?)^endmodule", text, re.S | re.M).group(1)
    instances = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", module, re.M):
        if match.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        instances[match.group(2).lstrip("\\")] = match.group(1)
    return instances


def covers(box, inner):
    return box[0] <= inner[0] and box[1] <= inner[1] and box[2] >= inner[2] and box[3] >= inner[3]


def abstract(args):
    report = Report(f"abstract {args.lef} against {args.def_file}")
    size, lef_pins, blockages = read_lef(args.lef)
    die, def_pins, components, wiring = read_def(args.def_file)

    # outline
    width, height = (die[2] - die[0]) / 1000, (die[3] - die[1]) / 1000
    report.check(die[:2] == (0, 0) and abs(size[0] - width) < 0.0005 and abs(size[1] - height) < 0.0005,
                 f"size {size[0]:.3f} x {size[1]:.3f} um, die {width:.3f} x {height:.3f} um")

    # pins
    missing = set(def_pins) - set(lef_pins)
    extra = set(lef_pins) - set(def_pins)
    report.check(not missing and not extra,
                 f"pins: {len(lef_pins)} in the LEF, {len(def_pins)} in the DEF"
                 + (f"; not in the LEF: {listed(missing)}" if missing else "")
                 + (f"; not in the DEF: {listed(extra)}" if extra else ""))
    common = set(lef_pins) & set(def_pins)
    for key in ("direction", "use", "shapes"):
        differ = [name for name in common if lef_pins[name][key] != def_pins[name][key]]
        report.check(not differ, f"pin {key}: {len(common) - len(differ)} of {len(common)} agree"
                     + (f"; differ: {listed(differ)}" if differ else ""))
    moved = [name for name in common if lef_pins[name]["shapes"] != def_pins[name]["shapes"]][:3]
    for name in moved:
        print(f"      {name}: LEF {sorted(lef_pins[name]['shapes'])} DEF {sorted(def_pins[name]['shapes'])}")

    # pin layers
    layers = {}
    for name, pin in lef_pins.items():
        use = "supply" if pin["use"] in ("POWER", "GROUND") else "signal"
        for layer, _ in pin["shapes"]:
            layers.setdefault(use, {}).setdefault(layer, 0)
            layers[use][layer] += 1
    for use, allowed in (("signal", PIN_LAYERS), ("supply", SUPPLY_LAYERS)):
        found = layers.get(use, {})
        report.check(found and set(found) <= allowed, f"{use} pin shapes by layer: "
                     + ", ".join(f"{layer} {count}" for layer, count in sorted(found.items())))
    supplies = {name: pin for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    report.check(sorted(supplies) == ["VDD", "VSS"], "supply pins: " + ", ".join(
        f"{name} ({supplies[name]['use'].lower()}, {len(supplies[name]['shapes'])} shapes)" for name in sorted(supplies)))

    # blockages
    for layer in sorted(wiring, key=lambda name: int(name[1:])):
        ok = any(covers(box, wiring[layer]) for box in blockages.get(layer, []))
        report.check(ok, f"blockage on {layer} covers the DEF's wiring there "
                     f"({', '.join(f'{v / 1000:.3f}' for v in wiring[layer])})")
    report.note("blockage layers: " + ", ".join(sorted(blockages)))

    # pin order file
    if args.pins:
        rows = list(csv.DictReader(open(args.pins)))
        listed_pins = {row["pin"]: row for row in rows}
        signal = {name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
        report.check(set(listed_pins) == signal,
                     f"pin order: {len(listed_pins)} pins listed, {len(signal)} signal pins in the DEF")
        wrong = []
        for name, row in listed_pins.items():
            shapes = def_pins.get(name, {}).get("shapes", set())
            centres = {(layer, round((b[0] + b[2]) / 2), round((b[1] + b[3]) / 2)) for layer, b in shapes}
            if (row["layer"], round(float(row["x_um"]) * 1000), round(float(row["y_um"]) * 1000)) not in centres:
                wrong.append(name)
        report.check(not wrong, f"pin order: layer and centre of {len(listed_pins) - len(wrong)} of "
                     f"{len(listed_pins)} pins as in the DEF" + (f"; differ: {listed(wrong)}" if wrong else ""))
        unordered = []
        for edge in ("south", "north", "west", "east"):
            along = [float(row["x_um"] if edge in ("south", "north") else row["y_um"])
                     for row in rows if row["edge"] == edge]
            if along != sorted(along):
                unordered.append(edge)
        report.check(not unordered, "pin order: every edge listed in order along it"
                     + (f"; out of order: {', '.join(unordered)}" if unordered else ""))

    # layout stream: outline, pin labels and placed cells
    if args.gds:
        layout = db.Layout()
        layout.read(args.gds)
        tops = [cell.name for cell in layout.top_cells()]
        report.check(tops == [TOP], f"stream: top cells {', '.join(tops)}")
        if tops == [TOP]:
            top = layout.top_cells()[0]
            box = top.bbox()
            scale = layout.dbu * 1000
            report.check((round(box.left * scale), round(box.bottom * scale), round(box.right * scale),
                          round(box.top * scale)) == die,
                         f"stream: outline {box.width() * layout.dbu:.3f} x {box.height() * layout.dbu:.3f} um")
            labels = {}
            for index in layout.layer_indexes():
                for shape in top.shapes(index).each(db.Shapes.STexts):
                    text = shape.text
                    labels.setdefault(text.string, []).append(
                        (round(text.x * scale), round(text.y * scale)))
            signal = {name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
            unlabelled = [name for name in signal if not any(
                covers(box, (x, y, x, y)) for x, y in labels.get(name, []) for _, box in def_pins[name]["shapes"])]
            report.check(not unlabelled, f"stream: {len(signal) - len(unlabelled)} of {len(signal)} signal pins "
                         "labelled on their DEF shape" + (f"; not: {listed(unlabelled)}" if unlabelled else ""))
            report.check({"VDD", "VSS"} <= set(labels), "stream: supply labels "
                         + ", ".join(f"{name} {len(labels.get(name, []))}" for name in ("VDD", "VSS")))
            placed = {}
            for master in components.values():
                placed[master] = placed.get(master, 0) + 1
            streamed = {}
            for instance in top.each_inst():
                name = layout.cell(instance.cell_index).name
                if name in placed:
                    streamed[name] = streamed.get(name, 0) + instance.size()
            differ = [name for name in placed if streamed.get(name, 0) != placed[name]]
            report.check(not differ, f"stream: {sum(streamed.values())} cell instances of "
                         f"{len(placed)} masters, as placed in the DEF" + (f"; differ: {listed(differ)}" if differ else ""))

    # netlist against the placed instances
    if args.netlist:
        instances = netlist_instances(args.netlist)
        placed = {name for name, master in components.items() if not master.startswith(("TAPCELL", "FILLER"))}
        missing = placed - set(instances)
        extra = set(instances) - placed
        report.check(not missing and not extra,
                     f"netlist: {len(instances)} instances, {len(placed)} placed in the DEF without taps and fillers"
                     + (f"; not in the netlist: {listed(missing)}" if missing else "")
                     + (f"; not in the DEF: {listed(extra)}" if extra else ""))
        fillers = sum(1 for master in instances.values() if master.startswith("FILLER"))
        if fillers:
            report.note(f"netlist holds {fillers} filler instances, which have no Liberty view")
    return report.close()


# constraints that stand alone

def port_groups(mode, name):
    for prefix, budget in BUDGETS[mode]:
        if name.startswith(prefix):
            return prefix, budget
    raise ValueError(name)


def netlist_ports(path):
    text = open(path).read()
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?);", text, re.M):
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def sdc_clocks(lines):
    clocks = {}
    for line in lines:
        match = re.match(r"create_clock -name (\S+) -period ([\d.]+)", line)
        if match:
            clocks[match.group(1)] = float(match.group(2))
        match = re.match(r"create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{(\S+)\}\] "
                         r"-edges \{(\d+) (\d+) (\d+)\}", line)
        if match and match.group(2) in clocks:
            first, _, last = (int(v) for v in match.groups()[2:])
            clocks[match.group(1)] = clocks[match.group(2)] * (last - first) / 2
    return clocks


def sdc(args):
    report = Report(f"constraints {args.sdc}, mode {args.mode}")
    lines = open(args.sdc).read().splitlines()
    build = os.path.realpath(args.build)
    commands = {}
    strange = []
    outside = []
    variables = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        word = line.split()[0]
        commands[word] = commands.get(word, 0) + 1
        if word not in SDC_COMMANDS:
            strange.append(f"{number}: {word}")
        bare = re.sub(r"\{[^{}]*\}", "", line)
        if re.search(r"(^|[\s\[\"])/\w", bare) or "build/" in line or build in line:
            outside.append(str(number))
        if "$" in bare:
            variables.append(str(number))
    report.check("source" not in commands, f"no source command ({commands.get('source', 0)} found)")
    report.check(not outside, "no absolute path and no path into the build folder"
                 + (f"; lines {listed(outside)}" if outside else ""))
    report.check(not variables, "no Tcl variable" + (f"; lines {listed(variables)}" if variables else ""))
    report.check(not strange, f"only plain constraint commands ({len(lines)} lines)"
                 + (f"; others: {listed(strange)}" if strange else ""))
    if "set_units" not in commands:
        report.note("no set_units: times are in the unit of the first Liberty read (ps for the kit)")

    # clocks
    clocks = sdc_clocks(lines)
    report.check(clocks == PERIODS[args.mode],
                 "clocks: " + ", ".join(f"{name} {period:g} ps" for name, period in sorted(clocks.items())))

    # port delays against the budgets
    ports = netlist_ports(args.netlist)
    delays = {}
    for line in lines:
        match = re.match(r"set_(input|output)_delay ([-\d.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{(\S+)\}\]$", line)
        if match:
            kind, value, clock, bound, port = match.groups()
            delays.setdefault(port, {})[bound] = (float(value), clock)
    constrained = [name for name in ports if name != "clk"]
    bad = []
    for name in constrained:
        _, budget = port_groups(args.mode, name)
        found = delays.get(name, {})
        if found.get("max", (None,))[0] != budget or found.get("min", (None,))[0] != 0:
            bad.append(name)
    report.check(not bad, f"port delays: {len(constrained) - len(bad)} of {len(constrained)} ports "
                 "have the budget as max and 0 as min" + (f"; others: {listed(bad)}" if bad else ""))

    # reference registers named by the port delays
    instances = netlist_instances(args.netlist)
    references = set(re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", "\n".join(lines)))
    unknown = [pin for pin in references if pin.rsplit("/", 1)[0] not in instances]
    report.check(references and not unknown, f"reference pins in the netlist: {listed(references, 3)}"
                 + (f"; not found: {listed(unknown)}" if unknown else ""))
    return report.close()


# timing of the netlist and of the model against sign-off

def read_result(path):
    values = {}
    if not os.path.exists(path):
        return None
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        values.setdefault(fields[0], []).append(fields[1:])
    return values if "complete" in values else None


def signoff_facts(folder, mode, corner):
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    references = {}
    ports = {}
    ends = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "reference":
            references[fields[1]] = float(fields[3]) * 1000
        elif fields[0] == "slack":
            _, delay, check, to_port, slack, end, start = fields[:7]
            port = end if to_port == "1" else start
            check = "setup" if delay == "max" else "hold"
            ports[(port, check)] = min(ports.get((port, check), float("inf")), float(slack) * 1000)
            ends[(end, check)] = min(ends.get((end, check), float("inf")), float(slack) * 1000)
    return references, ports, ends


def signoff_internal(folder, mode, corner, check):
    """Slacks of sign-off's endpoint paths that neither start nor end at a port."""
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    slacks = []
    if not os.path.exists(path):
        return slacks
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack":
            _, delay, _, to_port, slack, end, start = fields[:7]
            if (delay == "max") == (check == "setup") and to_port == "0" and "/" in end and "/" in start:
                slacks.append(float(slack) * 1000)
    return slacks


def prepare(args):
    report = Report("model inputs")
    ports = netlist_ports(args.netlist)
    with open(os.path.join(args.out, "wrapper.v"), "w") as handle:
        buses = {}
        for name, direction in ports.items():
            base = name.split("[")[0]
            buses.setdefault(base, [direction, []])
            if "[" in name:
                buses[base][1].append(int(name.split("[")[1].rstrip("]")))
        handle.write(f"module {TOP}_top ({', '.join(buses)});\n")
        for base, (direction, bits) in buses.items():
            width = f"[{max(bits)}:{min(bits)}] " if bits else ""
            handle.write(f"  {direction} {width}{base};\n")
        connections = ",\n    ".join(f".{base}({base})" for base in buses)
        handle.write(f"  {TOP} u_node (\n    {connections});\nendmodule\n")

    lines = open(args.sdc).read().splitlines()
    text = "\n".join(lines)
    clocks = sdc_clocks(lines)
    period = clocks["clk"]
    setup_uncertainty = re.search(r"set_clock_uncertainty -setup ([\d.]+) clk", text).group(1)
    hold_uncertainty = re.search(r"set_clock_uncertainty -hold ([\d.]+) clk", text).group(1)
    derates = dict(re.findall(r"^set_timing_derate (?:-cell_delay )?-(early|late) ([\d.]+)$", text, re.MULTILINE))
    report.check(set(derates) == {"early", "late"},
                 "cell derates of the whole design: " + ", ".join(f"{k} {v}" for k, v in sorted(derates.items())))
    rows = []
    for port in args.ports:
        found = {}
        for line in lines:
            if line.endswith(f"[get_ports {{{port}}}]"):
                match = re.match(r"set_(input|output)_delay ([-\d.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max)", line)
                if match:
                    found[match.group(4)] = float(match.group(2))
                    found["clock"] = match.group(3)
                match = re.match(r"set_driving_cell -lib_cell (\S+)", line)
                if match:
                    found["driver"] = match.group(1)
                match = re.match(r"set_load -pin_load ([\d.]+)", line)
                if match:
                    found["load"] = match.group(1)
        complete = {"max", "min", "clock"} <= set(found) and port in ports
        report.check(complete, f"{port}: " + ", ".join(f"{k} {v}" for k, v in sorted(found.items())))
        if not complete:
            continue
        clock = found["clock"]
        cycles = round(clocks[clock] / period)
        row = {
            "port": port, "direction": ports[port], "clock": clock, "max": found["max"], "min": found["min"],
            "driver": found.get("driver", "BUFx4_ASAP7_75t_R"), "load": found.get("load", "0"),
            "cycles": cycles, "period": period,
            "setup_uncertainty": setup_uncertainty, "hold_uncertainty": hold_uncertainty,
            "derate_early": derates.get("early"), "derate_late": derates.get("late"),
        }
        rows.append(row)
    with open(os.path.join(args.out, "ports.tsv"), "w") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]), delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    return report.close()


def timing(args):
    report = Report(f"timing read back, tolerance {args.tolerance:g} ps")
    summary = json.load(open(os.path.join(args.signoff, "report.json")))
    figures = summary["figures"]
    if args.def_digest:
        digest = summary.get("inputs", {}).get(args.def_path)
        if digest is None:
            report.check(False, f"sign-off report lists no input {args.def_path}")
        else:
            report.check(digest == args.def_digest, f"sign-off report is of this DEF (sha256 {digest[:12]})")

    def bounded(label, readback, signoff):
        if readback is None or signoff is None:
            report.check(False, f"{label}: {readback} against {signoff}, not comparable")
            return
        difference = readback - signoff
        ok = difference <= args.tolerance and (readback >= 0) == (signoff >= 0)
        report.check(ok, f"{label}: {readback:+.1f} against {signoff:+.1f}, "
                     f"difference {difference:+.1f} ps, at most {args.tolerance:+g} (no credit at ports)")

    def compare(label, readback, signoff):
        if readback is None or signoff is None:
            report.check(False, f"{label}: {readback} against {signoff}, not comparable")
            return
        difference = readback - signoff
        ok = abs(difference) <= args.tolerance and (readback >= 0) == (signoff >= 0)
        report.check(ok, f"{label}: {readback:+.1f} against {signoff:+.1f}, "
                     f"difference {difference:+.1f} ps")

    # whole netlist, one session a corner and mode
    for corner in args.corners:
        for mode in args.modes:
            result = read_result(os.path.join(args.results, f"netlist_{corner}_{mode}.tsv"))
            if result is None:
                report.check(False, f"netlist {corner} {mode}: session did not complete")
                continue
            unannotated = int(result["unannotated_drivers"][0][0])
            report.check(unannotated == 0, f"netlist {corner} {mode}: {unannotated} loaded nets without "
                         f"parasitics ({result['unloaded_drivers'][0][0]} unannotated outputs drive no load)")
            lines = int(result["check_setup_lines"][0][0])
            report.check(lines == 0, f"netlist {corner} {mode}: check_setup reports {lines} lines")
            for check, key in (("setup", "setup_slack"), ("hold", "hold_slack")):
                signoff = figures.get(f"{key}_{mode}_{corner}_ns")
                if mode == "func":
                    compare(f"netlist {corner} {mode} {check} WNS", float(result[f"{check}_wns"][0][0]),
                            None if signoff is None else signoff * 1000)
                else:
                    # Shift mode is timed by the router's timer, which gives a
                    # port path no reconvergence credit: there the whole
                    # netlist's figure may only read worse than sign-off's,
                    # and the paths between cells must agree.
                    bounded(f"netlist {corner} {mode} {check} WNS", float(result[f"{check}_wns"][0][0]),
                            None if signoff is None else signoff * 1000)
                    internal = signoff_internal(args.signoff, mode, corner, check)
                    found = result.get(f"internal_{check}")
                    compare(f"netlist {corner} {mode} {check} WNS between cells, ports left out",
                            None if not found or found[0][0] == "none" else float(found[0][0]),
                            min(internal) if internal else None)
                    if found and found[0][0] != "none":
                        report.note(f"netlist {corner} {mode} worst {check} between cells: "
                                    f"{found[0][1]} to {found[0][2]}")
                path = result[f"{check}_path"][0]
                report.note(f"netlist {corner} {mode} worst {check}: {path[1]} to {path[2]}")
            for clock in result.get("clock", []):
                report.note(f"netlist {corner} {mode} clock {clock[0]}: {clock[1]} registers, mean arrival "
                            f"{clock[2]} early, {clock[3]} late, from {clock[4]} to {clock[5]} ps")
            for clock, pin, early, late in result.get("reference", []):
                report.note(f"netlist {corner} {mode} reference register of {clock}: {pin}, "
                            f"{early} early, {late} late")

    # Ports: the netlist against sign-off, and the Liberty model against the
    # netlist's same path with and without reconvergence credit, which a
    # model of the whole block may or may not hold.
    def figure(result, key):
        found = result.get(key)
        return None if not found or found[0][0] == "none" else float(found[0][0])

    for corner in args.corners:
        references, signoff_ports, signoff_ends = signoff_facts(args.signoff, "func", corner)
        for clock, arrival in sorted(references.items()):
            report.note(f"sign-off {corner} func reference arrival of {clock}: {arrival:.1f}")
        flat = read_result(os.path.join(args.results, f"netlist_{corner}_func.tsv")) or {}
        model = read_result(os.path.join(args.results, f"model_{corner}.tsv"))
        if model is None:
            report.check(False, f"model {corner}: session did not complete")
            model = {}
        for port in args.ports:
            for check in ("setup", "hold"):
                netlist = figure(flat, f"port_{check}/{port}")
                plain = figure(flat, f"plain_{check}/{port}")
                value = figure(model, f"port_{check}/{port}")
                signoff = signoff_ports.get((port, check))
                if signoff is None and flat.get(f"end_{check}/{port}"):
                    # sign-off keeps the worst path of each endpoint, which may
                    # start elsewhere: compare that endpoint instead
                    endpoint = flat[f"end_{check}/{port}"][0][2]
                    compare(f"netlist {corner} {port} {check}, endpoint {endpoint}, against sign-off",
                            figure(flat, f"end_{check}/{port}"), signoff_ends.get((endpoint, check)))
                else:
                    compare(f"netlist {corner} {port} {check} against sign-off", netlist, signoff)
                # A one-cell model can hold the credit or not: it must read
                # between the netlist's figures without and with the credit.
                if None in (value, netlist, plain):
                    report.check(False, f"model {corner} {port} {check}: {value} against {plain} and "
                                 f"{netlist}, not comparable")
                else:
                    low, high = min(plain, netlist), max(plain, netlist)
                    ok = low - args.tolerance <= value <= high + args.tolerance and (value >= 0) == (low >= 0)
                    side = "without" if abs(value - plain) <= abs(value - netlist) else "with"
                    report.check(ok, f"model {corner} {port} {check}: {value:+.1f}, netlist {plain:+.1f} "
                                 f"without and {netlist:+.1f} with credit, nearest {side}")
                if None not in (netlist, plain, value):
                    report.note(f"{corner} {port} {check}: reconvergence credit {netlist - plain:.1f}, "
                                f"model {value:+.1f}, netlist {netlist:+.1f}"
                                + ("" if signoff is None else f", sign-off {signoff:+.1f}"))
    return report.close()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("abstract")
    command.add_argument("--lef", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--pins")
    command.add_argument("--netlist")
    command.add_argument("--gds")
    command.set_defaults(run=abstract)

    command = commands.add_parser("sdc")
    command.add_argument("--sdc", required=True)
    command.add_argument("--mode", required=True, choices=sorted(BUDGETS))
    command.add_argument("--netlist", required=True)
    command.add_argument("--build", required=True)
    command.set_defaults(run=sdc)

    command = commands.add_parser("prepare")
    command.add_argument("--sdc", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--ports", nargs="+", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=prepare)

    command = commands.add_parser("timing")
    command.add_argument("--signoff", required=True)
    command.add_argument("--results", required=True)
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--modes", nargs="+", required=True)
    command.add_argument("--ports", nargs="+", required=True)
    command.add_argument("--tolerance", type=float, required=True)
    command.add_argument("--def-digest")
    command.add_argument("--def-path", default="build/layout/ft_node_final.def",
                         help="the DEF as the sign-off report names it among its inputs")
    command.set_defaults(run=timing)

    args = parser.parse_args()
    try:
        return args.run(args)
    except (OSError, ValueError, KeyError, AttributeError, IndexError) as error:
        print(f"FAIL  could not read: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
