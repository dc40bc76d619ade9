#!/usr/bin/env python3
"""Write the netlist-specific part of the scan shift testbench: the chain
lengths and inversions, a wrapper that holds every functional input of the
design at 0 and brings out every chained flop's output."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\\\S+\s|[\w$]+)\s*$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w$\[\]]+)\s*=\s*(\\\S+\s|[\w$\[\]']+)\s*$", re.S)
KEYWORDS = {"module", "endmodule", "wire", "input", "output", "inout", "assign", "reg", "supply0", "supply1"}
IDENTIFIER = re.compile(r"^[A-Za-z_][\w$]*$")

# buffers and inverters that repair may put on a scan net, and whether they invert
PASS_CELLS = [("BUF", False), ("HB", False), ("INV", True)]


def fail(message):
    sys.exit(f"scan_bench: {message}")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def reference(name):
    return name if IDENTIFIER.match(name) else "\\" + name + " "


def read_netlist(path, top):
    text = open(path).read()
    body = re.search(rf"^\s*module\s+{re.escape(top)}\s*\(.*?\);(.*?)^\s*endmodule", text, re.S | re.M)
    if not body:
        fail(f"no module {top} in {path}")
    ports = []
    instances = {}
    aliases = {}
    for statement in body.group(1).split(";"):
        if not statement.strip():
            continue
        match = PORT.match(statement)
        if match:
            width = None
            if match.group(2):
                width = (int(match.group(3)), int(match.group(4)))
            ports.append((match.group(1), plain(match.group(5)), width))
            continue
        match = ASSIGN.match(statement)
        if match:
            aliases[plain(match.group(1))] = plain(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if match and match.group(1) not in KEYWORDS:
            pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3)) if net.strip()}
            instances[plain(match.group(2))] = (match.group(1), pins)
            continue
        first = statement.split()[0]
        if first not in KEYWORDS:
            fail(f"unparsed statement in {path}: {statement.strip()[:80]}")
    return ports, instances, aliases


def read_chains(path):
    chains = collections.defaultdict(dict)
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: expected 'chain position flop', got '{line.strip()}'")
        chain, position = int(fields[0]), int(fields[1])
        if position in chains[chain]:
            fail(f"{path}:{number}: chain {chain} position {position} given twice")
        chains[chain][position] = fields[2].replace("\\", "")
    if not chains or sorted(chains) != list(range(len(chains))):
        fail(f"{path}: chains are not numbered from 0 without gaps")
    ordered = []
    for chain in range(len(chains)):
        positions = chains[chain]
        if sorted(positions) != list(range(len(positions))):
            fail(f"{path}: chain {chain} has gaps in its positions")
        ordered.append([positions[p] for p in range(len(positions))])
    return ordered


def shift_period_ns(path):
    text = open(path).read()
    unit = re.search(r"set_units\b[^\n]*-time\s+(\w+)", text)
    scale = {"ps": 0.001, "ns": 1.0}.get(unit.group(1) if unit else "ns")
    if scale is None:
        fail(f"{path}: time unit {unit.group(1)} not understood")
    clock = re.search(r"create_clock\b[^\n]*-period\s+([\d.]+)[^\n]*get_ports\s+clk\]", text)
    if not clock:
        fail(f"{path}: no create_clock on port clk")
    return float(clock.group(1)) * scale


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--sdc", required=True, help="shift mode constraints, for the clock period")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="SystemVerilog file to write")
    args = parser.parse_args()

    ports, instances, aliases = read_netlist(args.netlist, args.top)
    chains = read_chains(args.chains)
    period = shift_period_ns(args.sdc)

    port_width = {name: width for _, name, width in ports}
    for name in ("clk", "scan_en", "scan_in", "scan_out"):
        if name not in port_width:
            fail(f"{args.netlist}: no port {name}")
    low, high = sorted(port_width["scan_in"] or (0, 0))
    if high - low + 1 != len(chains):
        fail(f"{len(chains)} chains in {args.chains}, {high - low + 1} scan_in bits in the netlist")

    # every flop with a scan input must be on exactly one chain
    scan_flops = {name for name, (cell, pins) in instances.items() if "SI" in pins or cell.startswith("SDF")}
    listed = [name for chain in chains for name in chain]
    repeated = [name for name, count in collections.Counter(listed).items() if count > 1]
    if repeated:
        fail(f"{len(repeated)} flops on more than one chain, first {repeated[0]}")
    unknown = [name for name in listed if name not in instances]
    if unknown:
        fail(f"{len(unknown)} chained flops not in the netlist, first {unknown[0]}")
    unchained = sorted(scan_flops - set(listed))
    if unchained:
        fail(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
    for name in listed:
        cell = instances[name][0]
        if not cell.startswith("SDFH"):
            fail(f"chained {name} is a {cell}, not a rising-edge scan flop")

    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin in ("Y", "QN", "Q"):
            if pin in pins:
                drivers[pins[pin]] = (name, cell, pin)

    # inversions between a net and the flop or port behind it
    def inversions_to(net):
        count = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in aliases:
                net = aliases[net]
                continue
            if net not in drivers:
                break
            name, cell, pin = drivers[net]
            kind = next((inverts for prefix, inverts in PASS_CELLS if cell.startswith(prefix)), None)
            if kind is None or pin != "Y":
                return count, name
            count += kind
            net = instances[name][1].get("A")
        return count, net

    lengths = []
    flop_invert = []
    chain_invert = []
    notes = []
    for index, chain in enumerate(chains):
        inverted = 0
        masks = []
        source = f"scan_in[{index}]"
        for position, name in enumerate(chain):
            cell, pins = instances[name]
            count, driver = inversions_to(pins.get("SI"))
            if driver is None:
                notes.append(f"chain {index} position {position}: SI of {name} is not connected")
            elif driver != source:
                notes.append(f"chain {index} position {position}: SI of {name} comes from {driver}, not {source}")
            # the kit's scan flops have QN alone
            inverted += count + 1
            masks.append(inverted % 2)
            source = name
        count, driver = inversions_to(f"scan_out[{index}]")
        if driver != source:
            notes.append(f"chain {index}: scan_out[{index}] comes from {driver}, not {source}")
        lengths.append(len(chain))
        flop_invert.append(masks)
        chain_invert.append((inverted + count) % 2)

    for note in notes[:20]:
        print(f"scan_bench: note: {note}")
    if len(notes) > 20:
        print(f"scan_bench: note: {len(notes) - 20} more")

    longest = max(lengths)
    out = []
    out.append(f"// written by scripts/scan_bench.py from {args.netlist} and {args.chains}")
    out.append("package scan_chains_pkg;")
    out.append(f"  localparam int CHAINS = {len(chains)};")
    out.append(f"  localparam int LONGEST = {longest};")
    out.append(f"  localparam real SHIFT_PERIOD_NS = {period:g};")
    out.append("  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(n) for n in lengths) + "};")
    out.append("  localparam bit CHAIN_INVERT [CHAINS] = '{" + ", ".join(f"1'b{b}" for b in chain_invert) + "};")
    out.append("  localparam bit [LONGEST-1:0] FLOP_INVERT [CHAINS] = '{")
    rows = []
    for masks in flop_invert:
        value = sum(bit << position for position, bit in enumerate(masks))
        rows.append(f"    {longest}'h{value:x}")
    out.append(",\n".join(rows))
    out.append("  };")
    out.append("endpackage")
    out.append("")

    out.append("module scan_dut (")
    out.append("  input  logic clk,")
    out.append("  input  logic scan_en,")
    out.append(f"  input  logic [{len(chains) - 1}:0] scan_in,")
    out.append(f"  output logic [{len(chains) - 1}:0] scan_out,")
    out.append("  output wire [scan_chains_pkg::LONGEST-1:0] state [scan_chains_pkg::CHAINS]")
    out.append(");")
    out.append("")
    connections = []
    for direction, name, width in ports:
        if name in ("clk", "scan_en", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    out.append(f"  {args.top} dut (")
    out.append(",\n".join("    " + c for c in connections))
    out.append("  );")
    out.append("")
    out.append("  // output of every chained flop, by chain and position")
    for index, chain in enumerate(chains):
        for position, name in enumerate(chain):
            out.append(f"  assign state[{index}][{position}] = dut.{reference(name)}.QN;")
    out.append("")
    out.append("endmodule")

    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"scan_bench: {len(chains)} chains of {min(lengths)} to {longest} flops, "
          f"{sum(chain_invert)} inverting, {len(notes)} notes, wrote {args.out}")


if __name__ == "__main__":
    main()
