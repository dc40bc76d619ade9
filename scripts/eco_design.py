"""Writes the design file of an ECO copy with its paths taken from the
project's root, so that sign-off, run from the root, reads the copy's RTL,
bench, model and specification.

usage: eco_design.py COPY/design.json COPY OUT.json
"""
import json
import os
import sys


def prefixed(value, copy):
    if isinstance(value, list):
        return [prefixed(item, copy) for item in value]
    path = os.path.join(copy, value)
    if not os.path.exists(path):
        sys.exit(f"eco_design: {value} is not in {copy}")
    return path


def main():
    source, copy, out = sys.argv[1:]
    design = json.load(open(source))
    for key in ("files", "inc", "spec", "model"):
        if key in design:
            design[key] = prefixed(design[key], copy)
    for key in ("files", "inc", "data"):
        if key in design.get("bench", {}):
            design["bench"][key] = prefixed(design["bench"][key], copy)
    for key in ("config", "sdc"):
        if key in design.get("flow", {}):
            design["flow"][key] = prefixed(design["flow"][key], copy)
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


main()
