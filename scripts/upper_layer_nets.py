#!/usr/bin/env python3
"""Nets of a routed DEF that have wires or vias on the given layers, as a Tcl list."""
import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file")
parser.add_argument("output")
parser.add_argument("layers", help="metal layers, such as M6-M7; a via counts on the layers it joins")
args = parser.parse_args()

low, high = (int(name.lstrip("M")) for name in args.layers.split("-"))
held = {f"M{number}" for number in range(low, high + 1)}
found = set()
net = None
in_nets = False
with open(args.def_file) as source:
    for line in source:
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        words = line.split()
        if words[:1] == ["-"]:
            net = words[1]
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+[^;]*?(?:\)\s+(\S+)\s*$|$)", line):
            layer, via = match.group(1), match.group(2)
            joined = {layer}
            if via:
                numbers = re.findall(r"\d", via.replace("VIA", ""))
                joined |= {"M" + digit for digit in numbers}
            if joined & held:
                found.add(net)
if net is None:
    raise SystemExit(f"{args.def_file}: no routed net read")

with open(args.output, "w") as out:
    out.write(f"# Nets of {args.def_file} with wiring on {args.layers}, written by scripts/upper_layer_nets.py\n")
    out.write("set held_layer_nets {\n")
    for name in sorted(found):
        out.write("  {" + name + "}\n")
    out.write("}\n")
print(f"{len(found)} nets with wiring on {args.layers}")
