#!/usr/bin/env python3
"""Compares the start and ECO DEFs of the compact status ECO: cells, nets, wiring, channels."""
import json
import math
import re
import sys

start_def, eco_def, out_path = sys.argv[1:4]
lef_files = sys.argv[4:]
fill = re.compile(r"^(FILLER|DECAP)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    cells, nets = {}, {}
    section = None
    current = None
    for line in open(path):
        if line.startswith("COMPONENTS"):
            section = "cells"
            continue
        if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
            section = None
            continue
        if line.startswith("NETS"):
            section = "nets"
            continue
        if section == "cells":
            words = line.split()
            if words[:1] == ["-"]:
                point = line.index("(")
                x, y = line[point + 1:].split(")")[0].split()
                orient = line.split(")")[1].split()[0]
                cells[words[1]] = (words[2], int(x) / 1000, int(y) / 1000, orient)
        elif section == "nets":
            if line.startswith("    - ") or line.startswith("- "):
                name = line.split()[1]
                current = {"text": []}
                nets[name] = current
            if current is not None:
                current["text"].append(line.strip())
                if line.rstrip().endswith(";"):
                    current = None
    for net in nets.values():
        text = " ".join(net["text"])
        head = text.split(" + ")[0]
        net["pins"] = sorted(re.findall(r"\( (\S+) (\S+) \)", head))
        net["wires"] = text[len(head):]
    return cells, nets


def wire_lengths(wires):
    lengths = {}
    for segment in re.split(r"\+ ROUTED|NEW", wires):
        words = segment.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        points = []
        index = 1
        while index < len(words):
            if words[index] == "(":
                close = words.index(")", index)
                coords = words[index + 1:close]
                if len(coords) >= 2 and words[index - 1] != "RECT":
                    x = points[-1][0] if coords[0] == "*" and points else coords[0]
                    y = points[-1][1] if coords[1] == "*" and points else coords[1]
                    points.append((int(x), int(y)))
                index = close + 1
            elif words[index] == "RECT":
                index = words.index(")", index) + 1
            else:
                index += 1
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            lengths[layer] = lengths.get(layer, 0) + (abs(x1 - x0) + abs(y1 - y0)) / 1000
    return lengths


def route_points(wires):
    return [(int(x) / 1000, int(y) / 1000) for x, y in re.findall(r"\( (\d+) (\d+)", wires)]


sizes = read_sizes(lef_files)
start_cells, start_nets = read_def(start_def)
eco_cells, eco_nets = read_def(eco_def)


def centre(cells, name):
    master, x, y, _ = cells[name]
    width, height = sizes.get(master, (0, 0))
    return x + width / 2, y + height / 2


report = {}

# cells
logic = lambda cells: {n for n, c in cells.items() if not fill.match(c[0])}
added = sorted(logic(eco_cells) - logic(start_cells))
removed = sorted(logic(start_cells) - logic(eco_cells))
moved = sorted(n for n in logic(eco_cells) & logic(start_cells) if eco_cells[n][1:] != start_cells[n][1:])
report["added"] = [(n, eco_cells[n][0]) for n in added]
report["removed"] = [(n, start_cells[n][0]) for n in removed]
report["moved"] = moved
report["fillers"] = (sum(1 for c in start_cells.values() if fill.match(c[0])),
                     sum(1 for c in eco_cells.values() if fill.match(c[0])))

# nets
new_nets = sorted(set(eco_nets) - set(start_nets))
gone_nets = sorted(set(start_nets) - set(eco_nets))
pins_changed = sorted(n for n in set(eco_nets) & set(start_nets) if eco_nets[n]["pins"] != start_nets[n]["pins"])
rewired = sorted(n for n in set(eco_nets) & set(start_nets)
                 if eco_nets[n]["pins"] == start_nets[n]["pins"] and eco_nets[n]["wires"] != start_nets[n]["wires"])
report["new_nets"] = new_nets
report["gone_nets"] = gone_nets
report["pins_changed"] = pins_changed
report["rewired_same_pins"] = rewired

# loads and distances of the new cells
sinks = {}
for name, net in eco_nets.items():
    for inst, pin in net["pins"]:
        sinks.setdefault(inst, []).append(name)
new_cells = {}
for name in added:
    cx, cy = centre(eco_cells, name)
    loads = []
    for net_name in sinks.get(name, []):
        pins = eco_nets[net_name]["pins"]
        driver = [p for p in pins if p[0] == name and p[1] in ("Y", "QN", "Q", "CON", "SN")]
        if not driver:
            continue
        for inst, pin in pins:
            if inst != name and inst != "PIN" and inst in eco_cells:
                lx, ly = centre(eco_cells, inst)
                loads.append((inst, pin, net_name, round(abs(lx - cx) + abs(ly - cy), 1)))
    # occupancy in the plan's window: 3 um either side, two rows below, three above
    x0, x1 = cx - 3.0, cx + 3.0
    y0, y1 = eco_cells[name][2] - 2 * 0.27, eco_cells[name][2] + 4 * 0.27
    busy = 0.0
    for other, (master, ox, oy, _) in eco_cells.items():
        if fill.match(master) or not (x0 - 5 < ox < x1 and y0 - 1 < oy < y1):
            continue
        width, height = sizes.get(master, (0, 0))
        overlap_x = max(0.0, min(ox + width, x1) - max(ox, x0))
        overlap_y = max(0.0, min(oy + height, y1) - max(oy, y0))
        busy += overlap_x * overlap_y
    new_cells[name] = {"master": eco_cells[name][0], "x": eco_cells[name][1], "y": eco_cells[name][2],
                       "loads": loads, "occupancy": round(busy / ((x1 - x0) * (y1 - y0)), 3)}
report["new_cells"] = new_cells

# SRAM row and its channels
srams = sorted((c[1], c[2], n) for n, c in eco_cells.items() if c[0].startswith("fakeram"))
width, height = sizes[eco_cells[srams[0][2]][0]]
channels = []
for (xa, ya, na), (xb, yb, nb) in zip(srams, srams[1:]):
    if xb - (xa + width) > 1.0:
        channels.append({"between": [na, nb], "x0": round(xa + width, 3), "x1": round(xb, 3),
                         "y0": ya, "y1": round(ya + height, 3)})
report["srams"] = [(n, x, y) for x, y, n in srams]
report["sram_size"] = (width, height)
report["channels"] = channels

# wiring of the touched nets and the channels each one enters
touched = {}
for name in new_nets + pins_changed + rewired:
    wires = eco_nets[name]["wires"]
    points = route_points(wires)
    entered = [i for i, ch in enumerate(channels)
               if any(ch["x0"] <= x <= ch["x1"] and y <= ch["y1"] for x, y in points)]
    xs = [p[0] for p in points] or [0]
    ys = [p[1] for p in points] or [0]
    before = start_nets.get(name)
    touched[name] = {"pins": eco_nets[name]["pins"],
                     "lengths": {k: round(v, 2) for k, v in wire_lengths(wires).items()},
                     "before": {k: round(v, 2) for k, v in wire_lengths(before["wires"]).items()} if before else None,
                     "bbox": [min(xs), min(ys), max(xs), max(ys)], "channels": entered}
report["touched"] = touched

json.dump(report, open(out_path, "w"), indent=1)
print("added", len(added), "removed", len(removed), "moved", len(moved), "fillers", report["fillers"])
print("nets new", len(new_nets), "gone", len(gone_nets), "pins changed", len(pins_changed), "rewired with the same pins", len(rewired))
print("channels", [(c["x0"], c["x1"], c["y0"], c["y1"]) for c in channels])
