#!/usr/bin/env python3
"""Where the static IR drop of a routed layout comes from: worst nodes, instances, units and tiles."""
import argparse
import csv
import hashlib
import math
import os
import re
import sys
import tomllib

from collections import Counter, defaultdict

RAILS = ("VDD", "VSS")
STANDARD_CELL = re.compile(r"_ASAP7_75t_([A-Z]+)$")
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_SINK_PINS = {"CLK", "clk"}
VOLTAGE_COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")
CURRENT_COLUMNS = ("Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current")
POWER_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

# Nets wider than this (scan enable, resets, clock roots) tie many units
# together, so they are left out when a unit is inferred from the nets.
UNIT_NET_LIMIT = 40
UNIT_ROUNDS = 8


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def flavor_of(master):
    match = STANDARD_CELL.search(master)
    if match is None:
        return "SRAM"
    return FLAVORS.get(match.group(1), match.group(1))


def unit_of(name):
    first = name.split(".")[0]
    return first if first.startswith("u_") and "." in name else "top"


def need_file(path):
    if not os.path.isfile(path):
        raise InputError("missing file: %s" % path)
    if os.path.getsize(path) == 0:
        raise InputError("empty file: %s" % path)
    return path


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise InputError("%s:%d: cannot read '%s' as a number" % (path, line, text)) from None


def table_rows(path, columns, delimiter=","):
    """Yield (line, fields) with the required columns in the given order."""
    with open(need_file(path), newline="") as file:
        reader = csv.reader(file, delimiter=delimiter)
        header = next(reader, None)
        if header is None:
            raise InputError("%s: no header" % path)
        header = [field.strip() for field in header]
        missing = [column for column in columns if column not in header]
        if missing:
            raise InputError("%s: missing column(s) %s" % (path, ", ".join(missing)))
        index = [header.index(column) for column in columns]
        count = 0
        for fields in reader:
            if len(fields) != len(header):
                raise InputError("%s:%d: %d fields where the header has %d"
                                 % (path, reader.line_num, len(fields), len(header)))
            count += 1
            yield reader.line_num, [fields[position] for position in index]
        if count == 0:
            raise InputError("%s: no rows" % path)


# Inputs

def read_power(path):
    power = {}
    for line, (name, cell, internal, switching, leakage, total) in table_rows(path, POWER_COLUMNS, "\t"):
        for text in (internal, switching, leakage):
            number(text, path, line)
        power[plain(name)] = (cell, number(total, path, line))
    return power


def read_voltage(path, rail, supply):
    nodes = {}
    for line, (name, terminal, layer, x, y, volts) in table_rows(path, VOLTAGE_COLUMNS):
        if terminal != rail:
            raise InputError("%s:%d: terminal %s on the %s map" % (path, line, terminal, rail))
        volts = number(volts, path, line)
        drop = supply - volts if rail == "VDD" else volts
        name = plain(name)
        node = (layer, number(x, path, line), number(y, path, line), drop)
        if name not in nodes or drop > nodes[name][3]:
            nodes[name] = node
    return nodes


def read_log(path):
    text = open(need_file(path)).read()
    fields = {}
    for key, pattern in (("total_w", r"Total power\s*:\s*(\S+) W"),
                         ("supply_v", r"Supply voltage\s*:\s*(\S+) V"),
                         ("worst_v", r"Worstcase IR drop\s*:\s*(\S+) V"),
                         ("percent", r"Percentage drop\s*:\s*(\S+) %")):
        match = re.search(pattern, text)
        if match is None:
            raise InputError("%s: no '%s' line" % (path, pattern.split("\\")[0]))
        fields[key] = float(match.group(1))
    match = re.search(r"^.*(connected|disconnected|unconnected).*$", text, re.M)
    fields["connectivity"] = match.group(0).strip() if match else "no connectivity line in the log"
    return fields


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(need_file(path)):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_sources(path):
    with open(need_file(path), "rb") as file:
        try:
            data = tomllib.load(file)
        except tomllib.TOMLDecodeError as error:
            raise InputError("%s: %s" % (path, error)) from None
    sources = {}
    for rail in RAILS:
        points = data.get("power", {}).get("sources", {}).get(rail)
        if not points:
            raise InputError("%s: no power.sources.%s list" % (path, rail))
        for point in points:
            if len(point) != 3:
                raise InputError("%s: feed point %r of %s is not [layer, x, y]" % (path, point, rail))
        sources[rail] = [(layer, float(x), float(y)) for layer, x, y in points]
    return sources


def def_statements(lines, path, end):
    """Join the lines of one DEF section into statements ending in ';'."""
    statement = []
    for number_, line in lines:
        stripped = line.strip()
        if stripped.startswith(end):
            if statement:
                raise InputError("%s:%d: statement not closed before %s" % (path, number_, end))
            return
        statement.append(stripped)
        if stripped.endswith(";"):
            yield number_, " ".join(statement)
            statement = []
    raise InputError("%s: no %s" % (path, end))


def read_def(path):
    layout = {"components": {}, "nets": [], "clock_cells": set(), "special": {}}
    with open(need_file(path)) as file:
        lines = enumerate(file, 1)
        for number_, line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                values = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(values) != 4:
                    raise InputError("%s:%d: DIEAREA is not a rectangle" % (path, number_))
                layout["die"] = values
            elif words[0] == "COMPONENTS":
                read_components(def_statements(lines, path, "END COMPONENTS"), path, layout)
            elif words[0] == "SPECIALNETS":
                read_special(def_statements(lines, path, "END SPECIALNETS"), path, layout)
            elif words[0] == "NETS":
                read_nets(def_statements(lines, path, "END NETS"), path, layout)
    for key, section in (("units", "UNITS"), ("die", "DIEAREA")):
        if key not in layout:
            raise InputError("%s: no %s" % (path, section))
    if not layout["components"]:
        raise InputError("%s: no placed components" % path)
    if not layout["special"]:
        raise InputError("%s: no special nets" % path)
    units = layout["units"]
    layout["die"] = [value / units for value in layout["die"]]
    for name, (master, x, y, orient) in layout["components"].items():
        layout["components"][name] = (master, x / units, y / units, orient)
    for rail in layout["special"].values():
        rail["m7"] = [(x / units, low / units, high / units, width / units)
                      for x, low, high, width in rail["m7"]]
    return layout


def read_components(statements, path, layout):
    pattern = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    for number_, text in statements:
        match = pattern.match(text)
        if match is None:
            raise InputError("%s:%d: unplaced or unread component: %s" % (path, number_, text[:80]))
        name, master, x, y, orient = match.groups()
        layout["components"][plain(name)] = (master, float(x), float(y), orient)


def read_special(statements, path, layout):
    wire = re.compile(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \)(?: \( (\S+) (\S+) \))?(?: (?!NEW\b)(\S+))?")
    for number_, text in statements:
        head = re.match(r"^- (\S+)", text)
        if head is None:
            raise InputError("%s:%d: unread special net" % (path, number_))
        digest = hashlib.sha1()
        rail = {"wires": Counter(), "vias": Counter(), "m7": []}
        for match in wire.finditer(text):
            layer, width, shape, x0, y0, x1, y1, via = match.groups()
            digest.update(match.group(0).encode())
            if x1 is not None:
                rail["wires"][layer] += 1
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                if layer == "M7" and x0 == x1:
                    low, high = sorted((float(y0), float(y1)))
                    rail["m7"].append((float(x0), low, high, float(width)))
            if via is not None and via != ";":
                rail["vias"][via] += 1
        rail["digest"] = digest.hexdigest()
        layout["special"][head.group(1)] = rail


def read_nets(statements, path, layout):
    pin = re.compile(r"\( (\S+) (\S+) \)")
    for number_, text in statements:
        if not text.startswith("- "):
            raise InputError("%s:%d: unread net" % (path, number_))
        connections = [(plain(name), port) for name, port in pin.findall(text) if name != "PIN"]
        if "+ USE CLOCK" in text:
            for name, port in connections:
                if port not in CLOCK_SINK_PINS:
                    layout["clock_cells"].add(name)
        if 1 < len(connections) <= UNIT_NET_LIMIT:
            layout["nets"].append(sorted({name for name, _ in connections}))


def read_currents(path, feeds):
    """Resistor counts by layer pair, the largest currents and the current out of each feed box."""
    counts = Counter()
    largest = []
    feed_current = [0.0] * len(feeds)
    by_x = defaultdict(list)
    for index, (layer, x, y, half) in enumerate(feeds):
        by_x[(layer, round(x, 3))].append((y, half, x, index))

    def feed_of(layer, x, y):
        for y_feed, half, x_feed, index in by_x.get((layer, round(x, 3)), ()):
            if abs(y - y_feed) <= half and abs(x - x_feed) <= half:
                return index
        return None

    for line, fields in table_rows(path, CURRENT_COLUMNS):
        layer0, layer1 = fields[0], fields[3]
        x0, y0 = number(fields[1], path, line), number(fields[2], path, line)
        x1, y1 = number(fields[4], path, line), number(fields[5], path, line)
        current = abs(number(fields[6], path, line))
        counts[(layer0, layer1)] += 1
        if len(largest) < 5 or current > largest[-1][0]:
            largest.append((current, layer0, x0, y0, layer1, x1, y1))
            largest.sort(reverse=True)
            del largest[5:]
        inside0 = feed_of(layer0, x0, y0)
        inside1 = feed_of(layer1, x1, y1)
        if inside0 is not None and inside1 is None:
            feed_current[inside0] += current
        elif inside1 is not None and inside0 is None:
            feed_current[inside1] += current
    return counts, largest, feed_current


# Analysis

def footprint(master, x, y, orient, sizes):
    if master not in sizes:
        raise InputError("no size for macro %s; pass its LEF with --lef" % master)
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return width * height if width > 0 and height > 0 else 0.0


def infer_units(names, nets):
    units = {name: unit_of(name) for name in names if unit_of(name) != "top"}
    known = set(units)
    for _ in range(UNIT_ROUNDS):
        votes = defaultdict(Counter)
        for members in nets:
            present = Counter(units[name] for name in members if name in units)
            if not present:
                continue
            for name in members:
                if name not in units and name in names:
                    votes[name].update(present)
        if not votes:
            break
        for name, tally in votes.items():
            units[name] = max(tally.items(), key=lambda item: (item[1], item[0]))[0]
    return {name: (units.get(name, "top"), name not in known) for name in names}


def analyse(ir_dir, power_path, def_path, sizes, sources, tile, supply, sram_mw):
    power = read_power(power_path)
    layout = read_def(def_path)
    logs = {rail: read_log(os.path.join(ir_dir, "%s.log" % rail)) for rail in RAILS}
    nodes = {rail: read_voltage(os.path.join(ir_dir, "%s.voltage.csv" % rail), rail, supply)
             for rail in RAILS}

    # Cross-check the three inputs
    components = layout["components"]
    for name in power:
        if name not in components:
            raise InputError("%s: instance %s is not in %s" % (power_path, name, def_path))
    for rail in RAILS:
        for name in nodes[rail]:
            if name not in power:
                raise InputError("%s.voltage.csv: instance %s has no power in %s" % (rail, name, power_path))
        for name, (cell, watts) in power.items():
            if watts > 0 and name not in nodes[rail]:
                raise InputError("%s draws %.3g W but has no node on the %s map" % (name, watts, rail))

    # Macros and their footprints
    die = layout["die"]
    macros = {}
    for name, (cell, _) in power.items():
        if flavor_of(cell) == "SRAM":
            master, x, y, orient = components[name]
            macros[name] = footprint(master, x, y, orient, sizes)
    counted = {}
    for name, (cell, watts) in power.items():
        counted[name] = watts + (sram_mw * 1e-3 if name in macros else 0.0)

    units = infer_units(set(power), layout["nets"])
    clock_cells = layout["clock_cells"]
    result = {"power": power, "layout": layout, "logs": logs, "nodes": nodes, "macros": macros,
              "counted": counted, "units": units, "clock": clock_cells, "tile": tile,
              "supply": supply, "sram_mw": sram_mw, "die": die}

    # Totals
    totals = Counter()
    for name, (cell, watts) in power.items():
        flavor = flavor_of(cell)
        totals[flavor] += watts
        if name in clock_cells and flavor != "SRAM":
            totals["clock"] += watts
    totals["cells"] = sum(totals[flavor] for flavor in ("RVT", "LVT", "SLVT"))
    totals["SRAM counted"] = sum(counted[name] for name in macros)
    totals["counted"] = sum(counted.values())
    result["totals"] = totals

    # Feed points and their currents
    result["feeds"] = {}
    for rail in RAILS:
        stripes = layout["special"].get(rail, {}).get("m7", [])
        if not stripes:
            raise InputError("%s: no M7 stripes on %s" % (def_path, rail))
        half = stripes[0][3] / 2
        feeds = [(layer, x, y, half) for layer, x, y in sources[rail]]
        counts, largest, currents = read_currents(
            os.path.join(ir_dir, "%s.current.csv" % rail), feeds)
        off_strap = [(x, y) for _, x, y, _ in feeds
                     if not any(abs(x - sx) <= width / 2 and low <= y <= high
                                for sx, low, high, width in stripes)]
        per_stripe = Counter()
        for _, x, y, _ in feeds:
            for sx, low, high, width in stripes:
                if abs(x - sx) <= width / 2 and low <= y <= high:
                    per_stripe[sx] += 1
        result["feeds"][rail] = {"points": feeds, "currents": currents, "counts": counts,
                                 "largest": largest, "off_strap": off_strap,
                                 "bare_stripes": [sx for sx, _, _, _ in stripes if per_stripe[sx] == 0],
                                 "stripes": len(stripes),
                                 "rows": sorted({round(y, 3) for _, _, y, _ in feeds})}

    # Worst node and instances per rail
    result["worst"] = {}
    for rail in RAILS:
        ranked = sorted(nodes[rail].items(), key=lambda item: (-item[1][3], -counted[item[0]], item[0]))
        worst_name, (layer, x, y, drop) = ranked[0]
        feeds = result["feeds"][rail]["points"]
        distance, feed = min((math.hypot(x - fx, y - fy), (fx, fy)) for _, fx, fy, _ in feeds)
        farthest = max(min(math.hypot(nx - fx, ny - fy) for _, fx, fy, _ in feeds)
                       for _, nx, ny, _ in sample_nodes(nodes[rail]))
        drawing = [item for item in ranked if counted[item[0]] > 0][:20]
        result["worst"][rail] = {"name": worst_name, "layer": layer, "x": x, "y": y, "drop": drop,
                                 "feed": feed, "distance": distance, "farthest": farthest,
                                 "instances": drawing,
                                 "mean": sum(node[3] for node in nodes[rail].values()) / len(nodes[rail]),
                                 "sram_worst": max((nodes[rail][name][3], name) for name in macros)
                                 if macros else None}

    result["tiles"] = tiles_of(result)
    result["by_unit"] = by_unit(result)
    return result


def sample_nodes(nodes):
    """One node in every 0.5 um square, enough to bound the distance to a feed."""
    seen = {}
    for node in nodes.values():
        seen.setdefault((round(node[1] * 2), round(node[2] * 2)), node)
    return seen.values()


def tiles_of(result):
    die, tile = result["die"], result["tile"]
    columns = max(1, math.ceil((die[2] - die[0]) / tile - 1e-9))
    rows = max(1, math.ceil((die[3] - die[1]) / tile - 1e-9))
    tiles = {}
    for column in range(columns):
        for row in range(rows):
            box = (die[0] + column * tile, die[1] + row * tile,
                   min(die[2], die[0] + (column + 1) * tile), min(die[3], die[1] + (row + 1) * tile))
            tiles[(column, row)] = {"box": box, "area": (box[2] - box[0]) * (box[3] - box[1]),
                                    "power": Counter(), "units": Counter(),
                                    "worst": {rail: (0.0, None) for rail in RAILS}}

    def key_of(x, y):
        column = min(columns - 1, max(0, int((x - die[0]) // tile)))
        row = min(rows - 1, max(0, int((y - die[1]) // tile)))
        return column, row

    power, layout = result["power"], result["layout"]
    for name, (cell, watts) in power.items():
        if name in result["macros"]:
            box = result["macros"][name]
            area = (box[2] - box[0]) * (box[3] - box[1])
            for entry in tiles.values():
                share = overlap(box, entry["box"]) / area
                if share > 0:
                    entry["power"]["SRAM"] += result["counted"][name] * share
                    entry["power"]["SRAM area"] += share * area
            continue
        if watts == 0:
            continue
        _, x, y, _ = layout["components"][name]
        entry = tiles[key_of(x, y)]
        entry["power"]["cells"] += watts
        entry["power"][flavor_of(cell)] += watts
        if name in result["clock"]:
            entry["power"]["clock"] += watts
        entry["units"][result["units"][name][0]] += watts
    for rail in RAILS:
        for name, (_, x, y, drop) in result["nodes"][rail].items():
            entry = tiles[key_of(x, y)]
            if drop > entry["worst"][rail][0]:
                entry["worst"][rail] = (drop, name)
    return {"columns": columns, "rows": rows, "cells": tiles}


def by_unit(result):
    table = defaultdict(lambda: {"power": 0.0, "SLVT": 0.0, "cells": 0,
                                 "worst": {rail: 0.0 for rail in RAILS}})
    for name, (cell, watts) in result["power"].items():
        if PHYSICAL_ONLY.match(cell):
            continue
        unit = result["units"][name][0]
        entry = table[unit]
        entry["power"] += result["counted"][name]
        entry["cells"] += 1
        if flavor_of(cell) == "SLVT":
            entry["SLVT"] += watts
        for rail in RAILS:
            node = result["nodes"][rail].get(name)
            if node:
                entry["worst"][rail] = max(entry["worst"][rail], node[3])
    return table


def window(result, x, y, side):
    """Standard-cell power in a square of the given side around (x, y), over its area outside the macros."""
    die = result["die"]
    box = (max(die[0], x - side / 2), max(die[1], y - side / 2),
           min(die[2], x + side / 2), min(die[3], y + side / 2))
    area = (box[2] - box[0]) * (box[3] - box[1])
    area -= sum(overlap(box, macro) for macro in result["macros"].values())
    power = Counter()
    for name, (cell, watts) in result["power"].items():
        if watts == 0 or name in result["macros"]:
            continue
        _, cx, cy, _ = result["layout"]["components"][name]
        if box[0] <= cx < box[2] and box[1] <= cy < box[3]:
            power["cells"] += watts
            power[flavor_of(cell)] += watts
            power["unit " + result["units"][name][0]] += watts
            if name in result["clock"]:
                power["clock"] += watts
    return {"box": box, "area": area, "power": power,
            "density": 1e6 * power["cells"] / area if area > 0 else 0.0}


# Report

def mv(volts):
    return 1e3 * volts


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def sram_density(result):
    area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in result["macros"].values())
    return 1e6 * result["totals"]["SRAM counted"] / area if area else 0.0, area


def logic_density(result):
    die = result["die"]
    area = (die[2] - die[0]) * (die[3] - die[1])
    area -= sum((box[2] - box[0]) * (box[3] - box[1]) for box in result["macros"].values())
    return 1e6 * result["totals"]["cells"] / area


def unit_label(result, name):
    unit, inferred = result["units"][name]
    return unit + (" (nets)" if inferred else "")


def headline(result, label, lines):
    totals, supply = result["totals"], result["supply"]
    lines.append("%s" % label)
    for rail in RAILS:
        worst, log = result["worst"][rail], result["logs"][rail]
        lines.append("  %s worst drop %.3f mV (%.3f%% of %.2f V), sign-off log %.2f mV (%.2f%%), mean %.3f mV"
                     % (rail, mv(worst["drop"]), percent(worst["drop"], supply), supply,
                        mv(log["worst_v"]), log["percent"], mv(worst["mean"])))
    lines.append("  standard cells %.3f mW (SLVT %.3f mW, %.1f%%), SRAM own %.3f mW, SRAM counted %.3f mW"
                 % (1e3 * totals["cells"], 1e3 * totals["SLVT"], percent(totals["SLVT"], totals["cells"]),
                    1e3 * totals["SRAM"], 1e3 * totals["SRAM counted"]))
    lines.append("  power for the drop %.3f mW, sign-off log %.3f mW"
                 % (1e3 * totals["counted"], 1e3 * result["logs"]["VDD"]["total_w"]))


def report(primary, compare, options):
    lines = []
    tile = primary["tile"]
    supply = primary["supply"]
    lines.append("Static IR drop by region")
    lines.append("=" * 24)
    lines.append("")
    lines.append("Drop map: %s" % options.ir)
    lines.append("Power:    %s" % options.power)
    lines.append("Layout:   %s" % options.def_path)
    if compare:
        lines.append("Against:  %s" % options.compare_ir)
        lines.append("          %s" % options.compare_power)
        lines.append("          %s" % options.compare_def)
    lines.append("Supply %.2f V. Every SRAM is counted at its own power plus %.1f mW, as sign-off does."
                 % (supply, primary["sram_mw"]))
    lines.append("Drop is the supply less the node voltage on VDD and the node voltage on VSS.")
    lines.append("")
    headline(primary, "Headline", lines)
    totals = primary["totals"]
    if abs(totals["counted"] - primary["logs"]["VDD"]["total_w"]) > 0.01 * primary["logs"]["VDD"]["total_w"]:
        lines.append("  WARNING: the power counted here differs from the sign-off log by more than 1%")
    lines.append("")

    # Worst node per rail
    lines.append("Worst node")
    lines.append("----------")
    lines.append("%-4s %-5s %8s %8s %9s %7s  %-34s %-22s %-5s %-20s %s"
                 % ("rail", "layer", "x um", "y um", "drop mV", "drop %", "instance", "cell", "flav",
                    "unit", "nearest feed"))
    for rail in RAILS:
        worst = primary["worst"][rail]
        cell = primary["power"][worst["name"]][0]
        lines.append("%-4s %-5s %8.3f %8.3f %9.3f %7.3f  %-34s %-22s %-5s %-20s (%.2f, %.2f) at %.2f um"
                     % (rail, worst["layer"], worst["x"], worst["y"], mv(worst["drop"]),
                        percent(worst["drop"], supply), worst["name"][:34], cell, flavor_of(cell),
                        unit_label(primary, worst["name"]), worst["feed"][0], worst["feed"][1],
                        worst["distance"]))
    for rail in RAILS:
        worst = primary["worst"][rail]
        rows = primary["feeds"][rail]["rows"]
        lines.append("%s feed rows at y = %s um; no node is farther than %.2f um from a feed."
                     % (rail, ", ".join("%.1f" % row for row in rows), worst["farthest"]))
        if worst["sram_worst"]:
            lines.append("%s worst SRAM node %.3f mV (%s)." % (rail, mv(worst["sram_worst"][0]), worst["sram_worst"][1]))
    lines.append("")

    # Worst instances
    for rail in RAILS:
        lines.append("Worst %s instances that draw power" % rail)
        lines.append("-" * len(lines[-1]))
        lines.append("%-46s %-22s %-14s %-22s %-5s %9s %9s %8s %8s"
                     % ("instance", "cell", "unit", "unit by nets", "flav", "own uW", "drop mV", "x um", "y um"))
        for name, (_, x, y, drop) in primary["worst"][rail]["instances"]:
            cell = primary["power"][name][0]
            inferred, guessed = primary["units"][name]
            lines.append("%-46s %-22s %-14s %-22s %-5s %9.3f %9.3f %8.3f %8.3f"
                         % (name[:46], cell, unit_of(name), inferred if guessed else "-", flavor_of(cell),
                            1e6 * primary["counted"][name], mv(drop), x, y))
        lines.append("")

    # By unit
    lines.append("Power and drop by unit")
    lines.append("----------------------")
    lines.append("Cells without a hierarchical name take the unit that most of their nets lead to.")
    lines.append("%-16s %8s %10s %8s %10s %10s" % ("unit", "cells", "power mW", "SLVT %", "VDD mV", "VSS mV"))
    table = primary["by_unit"]
    for unit in sorted(table, key=lambda name: -table[name]["power"]):
        entry = table[unit]
        lines.append("%-16s %8d %10.3f %8.1f %10.3f %10.3f"
                     % (unit, entry["cells"], 1e3 * entry["power"], percent(entry["SLVT"], entry["power"]),
                        mv(entry["worst"]["VDD"]), mv(entry["worst"]["VSS"])))
    lines.append("")

    # Tiles
    tiles = primary["tiles"]
    lines.append("Tiles of %.0f um" % tile)
    lines.append("-" * len(lines[-1]))
    lines.append("Density is the tile's power over its area, SRAMs counted by their overlap. SLVT and SRAM")
    lines.append("are their shares of the tile's power; clock is the share of clock buffers and gates.")
    lines.append("")
    for rail in RAILS:
        lines.append("Worst %s drop by tile, mV (north at the top, x from %.0f um)" % (rail, primary["die"][0]))
        lines.extend(tile_map(tiles, lambda key, entry: "%5.2f" % mv(entry["worst"][rail][0])))
        lines.append("")
    lines.append("Power density by tile, uW/um2")
    lines.extend(tile_map(tiles, lambda key, entry: "%5.2f" % tile_density(entry)))
    lines.append("")
    for rail in RAILS:
        lines.append("Worst %s tiles" % rail)
        lines.extend(tile_table(primary, compare, sorted(
            tiles["cells"], key=lambda key: -tiles["cells"][key]["worst"][rail][0])[:8], rail))
        lines.append("")
    lines.append("Densest tiles of standard cells")
    lines.extend(tile_table(primary, compare, sorted(
        tiles["cells"], key=lambda key: -cell_density(tiles["cells"][key]))[:8], "VDD"))
    lines.append("")

    # Around the worst node
    lines.append("Standard cells around the worst node")
    lines.append("------------------------------------")
    density, sram_area = sram_density(primary)
    lines.append("SRAM row: %.3f mW counted over %.1f um2, %.3f uW/um2. Standard cells over the rest of"
                 % (1e3 * primary["totals"]["SRAM counted"], sram_area, density))
    lines.append("the die: %.3f uW/um2." % logic_density(primary))
    lines.append("%-4s %6s %10s %10s %8s %8s %8s  %s"
                 % ("rail", "side", "power uW", "uW/um2", "SLVT %", "clock %", "/SRAM", "units (uW)"))
    for rail in RAILS:
        worst = primary["worst"][rail]
        for side in (tile / 2, tile):
            area = window(primary, worst["x"], worst["y"], side)
            lines.append(window_line(rail, side, area, density))
    lines.append("")

    # Feeds and grid
    lines.append("Feed points and grid")
    lines.append("--------------------")
    grid_lines(primary, compare, lines)
    lines.append("")

    if compare:
        comparison(primary, compare, lines)
    return lines


def tile_density(entry):
    return 1e6 * (entry["power"]["cells"] + entry["power"]["SRAM"]) / entry["area"]


def cell_density(entry):
    area = entry["area"] - entry["power"]["SRAM area"]
    return 1e6 * entry["power"]["cells"] / area if area > 1.0 else 0.0


def tile_map(tiles, text_of):
    lines = []
    for row in reversed(range(tiles["rows"])):
        box = tiles["cells"][(0, row)]["box"]
        lines.append("  y %6.1f |%s" % (box[1], " ".join(text_of((column, row), tiles["cells"][(column, row)])
                                                       for column in range(tiles["columns"]))))
    return lines


def tile_table(primary, compare, keys, rail):
    lines = ["%-24s %8s %8s %8s %8s %7s %7s %7s  %-26s %s"
             % ("tile x0-x1, y0-y1 um", "VDD mV", "VSS mV", "uW/um2", "cells", "SLVT %", "SRAM %",
                "clock %", "top unit", "against (VDD, VSS, cells uW/um2)")]
    for key in keys:
        entry = primary["tiles"]["cells"][key]
        box, power = entry["box"], entry["power"]
        total = power["cells"] + power["SRAM"]
        unit = max(entry["units"].items(), key=lambda item: item[1])[0] if entry["units"] else "-"
        against = ""
        if compare:
            other = compare["tiles"]["cells"][key]
            against = "%.2f, %.2f, %.2f" % (mv(other["worst"]["VDD"][0]), mv(other["worst"]["VSS"][0]),
                                             cell_density(other))
        lines.append("%-24s %8.3f %8.3f %8.3f %8.3f %7.1f %7.1f %7.1f  %-26s %s"
                     % ("%.0f-%.0f, %.0f-%.0f" % (box[0], box[2], box[1], box[3]),
                        mv(entry["worst"]["VDD"][0]), mv(entry["worst"]["VSS"][0]),
                        tile_density(entry), cell_density(entry), percent(power["SLVT"], total),
                        percent(power["SRAM"], total), percent(power["clock"], total), unit, against))
    return lines


def window_line(rail, side, area, sram):
    power = area["power"]
    units = sorted(((key[5:], value) for key, value in power.items() if key.startswith("unit ")),
                   key=lambda item: -item[1])[:4]
    return ("%-4s %6.1f %10.1f %10.3f %8.1f %8.1f %8.2f  %s"
            % (rail, side, 1e6 * power["cells"], area["density"], percent(power["SLVT"], power["cells"]),
               percent(power["clock"], power["cells"]), area["density"] / sram if sram else 0.0,
               ", ".join("%s %.0f" % (unit, 1e6 * value) for unit, value in units)))


def grid_lines(primary, compare, lines):
    supply = primary["supply"]
    for rail in RAILS:
        feeds = primary["feeds"][rail]
        currents = feeds["currents"]
        total = sum(currents)
        lines.append("%s: %d feed points on %d M7 stripes; %d off a stripe, %d stripes without one."
                     % (rail, len(currents), feeds["stripes"], len(feeds["off_strap"]), len(feeds["bare_stripes"])))
        lines.append("  current out of the feeds %.2f mA (power over supply %.2f mA); per feed %.3f to %.3f mA, mean %.3f"
                     % (1e3 * total, 1e3 * primary["totals"]["counted"] / supply, 1e3 * min(currents),
                        1e3 * max(currents), 1e3 * total / len(currents)))
        worst = primary["worst"][rail]
        near = sorted(((math.hypot(worst["x"] - x, worst["y"] - y), x, y, current)
                       for (_, x, y, _), current in zip(feeds["points"], currents)))[:4]
        lines.append("  feeds nearest the worst node: %s"
                     % "; ".join("(%.2f, %.2f) %.3f mA at %.1f um" % (x, y, 1e3 * current, distance)
                                 for distance, x, y, current in near))
        lines.append("  largest resistor current %.3f mA, %s (%.3f, %.3f) to %s (%.3f, %.3f)"
                     % ((1e3 * feeds["largest"][0][0],) + feeds["largest"][0][1:]))
        lines.append("  sign-off: %s" % primary["logs"][rail]["connectivity"])
    lines.append("")
    pairs = sorted(set(primary["feeds"]["VDD"]["counts"]) | set(primary["feeds"]["VSS"]["counts"]),
                   key=lambda pair: (pair[0], pair[1]))
    header = "%-8s %10s %10s" % ("layers", "VDD", "VSS")
    if compare:
        header += " %10s %10s" % ("VDD other", "VSS other")
    lines.append("Resistors of the drop map by layer pair")
    lines.append(header)
    for pair in pairs:
        text = "%-8s %10d %10d" % ("-".join(pair), primary["feeds"]["VDD"]["counts"][pair],
                                   primary["feeds"]["VSS"]["counts"][pair])
        if compare:
            text += " %10d %10d" % (compare["feeds"]["VDD"]["counts"][pair], compare["feeds"]["VSS"]["counts"][pair])
        lines.append(text)
    lines.append("")
    lines.append("Special nets of the layout")
    for rail in RAILS:
        special = primary["layout"]["special"][rail]
        wires = ", ".join("%s %d" % (layer, count) for layer, count in sorted(special["wires"].items()))
        vias = sum(special["vias"].values())
        text = "  %s wires %s; %d vias of %d kinds" % (rail, wires, vias, len(special["vias"]))
        if compare:
            other = compare["layout"]["special"].get(rail)
            text += "; %s the other layout's" % ("identical to" if other and other["digest"] == special["digest"]
                                               else "DIFFERENT from")
        lines.append(text)


def comparison(primary, compare, lines):
    lines.append("Against the other layout")
    lines.append("------------------------")
    headline(compare, "Other layout", lines)
    lines.append("")
    rows = []
    for rail in RAILS:
        rows.append(("%s worst drop mV" % rail, mv(primary["worst"][rail]["drop"]), mv(compare["worst"][rail]["drop"])))
        rows.append(("%s drop %% (log)" % rail, primary["logs"][rail]["percent"], compare["logs"][rail]["percent"]))
        rows.append(("%s mean drop mV" % rail, mv(primary["worst"][rail]["mean"]), mv(compare["worst"][rail]["mean"])))
    for key, label in (("counted", "power for the drop mW"), ("cells", "standard cells mW"),
                       ("SLVT", "SLVT cells mW"), ("LVT", "LVT cells mW"), ("clock", "clock cells mW"),
                       ("SRAM", "SRAM own mW"), ("SRAM counted", "SRAM counted mW")):
        rows.append((label, 1e3 * primary["totals"][key], 1e3 * compare["totals"][key]))
    rows.append(("cells over the logic uW/um2", logic_density(primary), logic_density(compare)))
    for rail in RAILS:
        worst = primary["worst"][rail]
        for side in (primary["tile"] / 2, primary["tile"]):
            rows.append(("%s node, %.0f um, uW/um2" % (rail, side),
                         window(primary, worst["x"], worst["y"], side)["density"],
                         window(compare, worst["x"], worst["y"], side)["density"]))
    lines.append("%-32s %10s %10s %8s" % ("figure", "this", "other", "ratio"))
    for label, this, other in rows:
        lines.append("%-32s %10.3f %10.3f %8.3f" % (label, this, other, this / other if other else 0.0))
    lines.append("Windows are centred on this layout's worst node, in both layouts.")
    lines.append("")

    lines.append("Worst node of the other layout")
    lines.append("%-4s %8s %8s %9s  %-34s %-22s %-20s" % ("rail", "x um", "y um", "drop mV", "instance", "cell", "unit"))
    density, _ = sram_density(compare)
    for rail in RAILS:
        worst = compare["worst"][rail]
        lines.append("%-4s %8.3f %8.3f %9.3f  %-34s %-22s %-20s"
                     % (rail, worst["x"], worst["y"], mv(worst["drop"]), worst["name"][:34],
                        compare["power"][worst["name"]][0], unit_label(compare, worst["name"])))
    lines.append("%-4s %6s %10s %10s %8s %8s %8s  %s"
                 % ("rail", "side", "power uW", "uW/um2", "SLVT %", "clock %", "/SRAM", "units (uW)"))
    for rail in RAILS:
        worst = compare["worst"][rail]
        for side in (compare["tile"] / 2, compare["tile"]):
            lines.append(window_line(rail, side, window(compare, worst["x"], worst["y"], side), density))
    lines.append("")

    lines.append("Change of the worst drop by tile, this less the other, mV")
    for rail in RAILS:
        lines.append("%s" % rail)
        lines.extend(tile_map(primary["tiles"], lambda key, entry, rail=rail: "%+5.2f" % mv(
            entry["worst"][rail][0] - compare["tiles"]["cells"][key]["worst"][rail][0])))
    lines.append("Change of the standard-cell power by tile, this less the other, uW")
    lines.extend(tile_map(primary["tiles"], lambda key, entry: "%+5.0f" % (1e6 * (
        entry["power"]["cells"] - compare["tiles"]["cells"][key]["power"]["cells"]))))
    lines.append("")

    lines.append("Power by unit, mW")
    lines.append("%-16s %10s %10s %8s %10s %10s" % ("unit", "this", "other", "ratio", "SLVT this", "SLVT other"))
    units = sorted(set(primary["by_unit"]) | set(compare["by_unit"]),
                   key=lambda name: -primary["by_unit"].get(name, {"power": 0})["power"])
    for unit in units:
        this = primary["by_unit"].get(unit, {"power": 0.0, "SLVT": 0.0})
        other = compare["by_unit"].get(unit, {"power": 0.0, "SLVT": 0.0})
        lines.append("%-16s %10.3f %10.3f %8.3f %10.3f %10.3f"
                     % (unit, 1e3 * this["power"], 1e3 * other["power"],
                        this["power"] / other["power"] if other["power"] else 0.0,
                        1e3 * this["SLVT"], 1e3 * other["SLVT"]))
    lines.append("")


def main():
    parser = argparse.ArgumentParser(description="Read a static IR drop map by node, instance, unit and tile.")
    parser.add_argument("--ir", required=True, help="folder of {VDD,VSS}.voltage.csv, .current.csv and .log")
    parser.add_argument("--power", required=True, help="per-instance power (instances.tsv)")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--compare-ir")
    parser.add_argument("--compare-power")
    parser.add_argument("--compare-def")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the macros' sizes")
    parser.add_argument("--sources", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                          "..", "signoff", "power_sources.toml"),
                        help="feed points of each rail")
    parser.add_argument("--tile", type=float, default=20.0, help="tile side, um")
    parser.add_argument("--supply", type=float, default=0.7, help="VDD, V")
    parser.add_argument("--sram-mw", type=float, default=4.0, help="power added to every SRAM for the drop, mW")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    compare_args = (options.compare_ir, options.compare_power, options.compare_def)
    if any(compare_args) and not all(compare_args):
        parser.error("--compare-ir, --compare-power and --compare-def go together")
    if options.tile <= 0:
        parser.error("--tile must be positive")

    try:
        sizes = read_lef_sizes(options.lef)
        sources = read_sources(options.sources)
        primary = analyse(options.ir, options.power, options.def_path, sizes, sources,
                          options.tile, options.supply, options.sram_mw)
        compare = None
        if options.compare_ir:
            compare = analyse(options.compare_ir, options.compare_power, options.compare_def, sizes,
                              sources, options.tile, options.supply, options.sram_mw)
            if compare["die"] != primary["die"]:
                raise InputError("the two layouts have different die areas, so their tiles do not line up")
    except InputError as error:
        print("ir_drop_map: %s" % error, file=sys.stderr)
        return 2

    lines = report(primary, compare, options)
    with open(options.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("ir_drop_map: wrote %s" % options.report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
