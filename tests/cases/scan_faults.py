#!/usr/bin/env python3
"""Write a copy of a netlist and its chains file with known scan faults, as a
bad input for the scan shift simulation. In the netlist the scan inputs of a
flop on chain 0 and one on chain 1 are swapped and one flop on chain 2 has its
scan input cut. The chains file moves the last flop of chain 3 to the end of
chain 4, and all but one flop of chain 5 to the end of chain 6, which leaves
chain 6 beyond the length limit while the chains hold about 520 flops each."""

import argparse
import re
import sys

IDENTIFIER = re.compile(r"^[A-Za-z_][\w$]*$")


def fail(message):
    sys.exit(f"scan_faults: {message}")


def scan_input(text, name):
    """Span of the net inside the .SI( ) of the named instance."""
    plain = name.replace("\\", "")
    written = re.escape(plain) if IDENTIFIER.match(plain) else re.escape("\\" + plain) + r"\s"
    head = re.search(r"\s" + written + r"\s*\(", text)
    if not head:
        fail(f"no instance {plain}")
    end = text.index(";", head.end())
    pin = re.compile(r"\.SI\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)").search(text, head.end(), end)
    if not pin:
        fail(f"{plain} has no SI pin")
    return pin.start(1), pin.end(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out-netlist", required=True)
    parser.add_argument("--out-chains", required=True)
    parser.add_argument("--out-failing", required=True, help="file for the chains that must fail")
    args = parser.parse_args()

    chains = {}
    lines = [line.split() for line in open(args.chains) if line.strip()]
    for chain, position, name in lines:
        chains.setdefault(int(chain), []).append(name)
    if len(chains) < 7:
        fail(f"{args.chains} has fewer than 7 chains")

    swap_a = chains[0][len(chains[0]) // 5]
    swap_b = chains[1][3 * len(chains[1]) // 5]
    cut = chains[2][len(chains[2]) // 2]

    text = open(args.netlist).read()
    spans = {name: scan_input(text, name) for name in (swap_a, swap_b, cut)}
    nets = {name: text[start:end] for name, (start, end) in spans.items()}
    replacement = {swap_a: nets[swap_b], swap_b: nets[swap_a], cut: ""}
    for name in sorted(spans, key=lambda n: spans[n][0], reverse=True):
        start, end = spans[name]
        text = text[:start] + replacement[name] + text[end:]
    open(args.out_netlist, "w").write(text)

    moved = chains[3].pop()
    chains[4].append(moved)
    merged = chains[5][1:]
    del chains[5][1:]
    chains[6].extend(merged)
    with open(args.out_chains, "w") as handle:
        for chain in sorted(chains):
            for position, name in enumerate(chains[chain]):
                handle.write(f"{chain} {position} {name}\n")

    with open(args.out_failing, "w") as handle:
        handle.write("".join(f"{chain}\n" for chain in range(7)))
    print(f"scan_faults: SI of {swap_a} and {swap_b} swapped, SI of {cut} cut, "
          f"{moved} moved from chain 3 to chain 4, {len(merged)} flops from chain 5 to chain 6 "
          f"({len(chains[6])} flops)")


if __name__ == "__main__":
    main()
