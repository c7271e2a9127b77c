#!/usr/bin/env python3
"""Check the hand-off views of a block against its routed layout and write
the port timing of its models beside the port budgets.

usage: views.py VIEWS_DIR DESIGN --flow-dir DIR --signoff-parasitics DIR
                [--transition PS]
"""
import argparse
import filecmp
import fnmatch
import math
import os
import re
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
CLASSES = ("rx_", "dec_", "ring_in_", "ring_out_", "scan_")
# Ports whose budgets hold in shift mode alone
SHIFT_CLASSES = ("scan_",)
# Ports that the port timing table also shows on their own, against every
# clock that their budgets name: the scan enable, whose hold in shift the
# ECO of release 1.1 mends, and which reaches chain 11 on ring_clk too
TABLED_PORTS = ("scan_en",)
HIGH_LAYERS = ("V7", "M8", "V8", "M9", "V9", "Pad")
SETTINGS = ("tech_lef", "sram_lef", "sram_master", "west_ports", "east_ports", "north_ports",
            "pin_layers_horizontal", "pin_layers_vertical", "signal_layers", "core_margin",
            "m7_width", "m7_pitch", "gds_empty_cells", "fill_masters")


class Checks:
    def __init__(self):
        self.results = []
        self.notes = []

    def add(self, passed, text):
        self.results.append((bool(passed), text))
        return passed

    def fail(self, text):
        return self.add(False, text)


def read_text(path):
    with open(path, errors="replace") as handle:
        return handle.read()


def settings():
    """Values of the layout settings, each a list of words: flow/settings.tcl,
    or the variant's settings that FLOW_SETTINGS names (which read it)."""
    source = os.environ.get("FLOW_SETTINGS") or "flow/settings.tcl"
    if not os.path.exists(source):
        raise SystemExit("views: the settings %s are missing" % source)
    script = "source %s\n" % source + "".join(
        "puts [join [list %s $%s] \\t]\n" % (name, name) for name in SETTINGS)
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    values = {}
    for line in text.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value.split()
    return values


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def port_class(name):
    for prefix in CLASSES:
        if name.startswith(prefix):
            return prefix
    return None


# netlist

def netlist_ports(text, design):
    header = re.search(r"^module\s+%s\b.*?;(.*?)^endmodule" % re.escape(design), text, re.S | re.M)
    if header is None:
        return None
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                         header.group(1), re.M):
        for name in (part.strip() for part in names.split(",")):
            if not width:
                ports[name] = kind
                continue
            high, low = (int(bound) for bound in re.findall(r"\d+", width))
            for bit in range(min(high, low), max(high, low) + 1):
                ports["%s[%d]" % (name, bit)] = kind
    return ports


# DEF of the routed layout

def read_def(path):
    """Die, components by master, M7 supply straps and placed instances of
    the masters asked for."""
    layout = {"die": None, "masters": {}, "straps": {}, "places": []}
    section = None
    net = None
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                layout["die"] = tuple(number / layout["dbu"] for number in numbers[:4])
            elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif words[0] == "NETS":
                break
            elif section == "COMPONENTS" and words[0] == "-":
                master = words[2]
                layout["masters"][master] = layout["masters"].get(master, 0) + 1
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if place:
                    layout["places"].append((master, float(place.group(1)) / layout["dbu"],
                                             float(place.group(2)) / layout["dbu"], place.group(3)))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                stripe = re.search(r"(?:ROUTED|NEW) M7 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
                if stripe and net is not None:
                    width, x1, y1, x2, y2 = stripe.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    x1, y1, x2, y2, width = (float(value) / layout["dbu"] for value in (x1, y1, x2, y2, width))
                    if x1 == x2:
                        rect = (x1 - width / 2, min(y1, y2), x1 + width / 2, max(y1, y2))
                    else:
                        rect = (min(x1, x2), y1 - width / 2, max(x1, x2), y1 + width / 2)
                    layout["straps"].setdefault(net, []).append(tuple(round(value, 3) for value in rect))
    return layout


# LEF

def lef_layers(path):
    """Routing layers of the technology in order, each with the largest
    spacing that its rules give."""
    layers = {}
    order = []
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", read_text(path), re.S | re.M):
        if not re.search(r"\bTYPE\s+ROUTING\b", body):
            continue
        spacing = [float(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)]
        table = re.search(r"SPACINGTABLE(.*?);", body, re.S)
        if table:
            for row in re.findall(r"WIDTH\s+[\d.]+((?:\s+[\d.]+)+)", table.group(1)):
                spacing.append(max(float(value) for value in row.split()))
        layers[name] = {"spacing": max(spacing) if spacing else 0.0}
        order.append(name)
    return order, layers


def rects_of(body):
    """(layer, rect) for every RECT of a LEF section."""
    shapes = []
    layer = None
    for statement in re.findall(r"(LAYER\s+[^\s;]+|RECT\s+[-\d.\s]+?)\s*;", body):
        words = statement.split()
        if words[0] == "LAYER":
            layer = words[1]
        else:
            shapes.append((layer, tuple(float(value) for value in words[1:5])))
    return shapes


def read_macro(text, design):
    macro = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(design), re.escape(design)), text, re.S | re.M)
    if macro is None:
        return None
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"\bUSE\s+(\w+)", pin)
        direction = re.search(r"\bDIRECTION\s+(\w+)", pin)
        pins[name] = {"use": use.group(1) if use else None,
                      "direction": direction.group(1) if direction else None,
                      "shapes": rects_of(pin)}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    return {"size": (float(size.group(1)), float(size.group(2))) if size else None,
            "pins": pins,
            "obstructions": rects_of(obstruction.group(1)) if obstruction else []}


def gap(a, b):
    dx = max(0.0, a[0] - b[2], b[0] - a[2])
    dy = max(0.0, a[1] - b[3], b[1] - a[3])
    return math.hypot(dx, dy)


def union_area(rects):
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def check_lef(checks, text, design, ports, layout, values):
    view = "%s.lef" % design
    macro = read_macro(text, design)
    if macro is None:
        checks.fail("%s holds no macro %s" % (view, design))
        return None
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    checks.add(macro["size"] is not None and abs(macro["size"][0] - width) < 1e-3
               and abs(macro["size"][1] - height) < 1e-3,
               "%s is %s, the die of the routed DEF (%.3f x %.3f um)" % (
                   view, "%.3f x %.3f um" % macro["size"] if macro["size"] else "of no size", width, height))

    high = sorted(set(re.findall(r"^\s*LAYER\s+(%s)\s*;" % "|".join(HIGH_LAYERS), text, re.M)))
    checks.add(not high, "%s has nothing on M8 and M9%s" % (view, " (uses %s)" % " ".join(high) if high else ""))

    signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    compare(checks, view, set(signal), set(ports) if ports is not None else None)

    # signal pins on the edge and layer of the floorplan
    edges = (("west", values["west_ports"], values["pin_layers_horizontal"], lambda r: r[0] <= 1e-3),
             ("east", values["east_ports"], values["pin_layers_horizontal"], lambda r: r[2] >= width - 1e-3),
             ("north", values["north_ports"], values["pin_layers_vertical"], lambda r: r[3] >= height - 1e-3))
    sram_top = max((y + sram_height(values) for master, _, y, _ in layout["places"]
                    if master == values["sram_master"][0]), default=None)
    margin = float(values["core_margin"][0])
    for edge, patterns, layers, touches in edges:
        if not patterns:
            # an edge that the floorplan leaves without pins must have none
            found = sorted(name for name in signal if any(touches(rect) for _, rect in signal[name]["shapes"]))
            checks.add(not found, "%s: no pins on the %s edge, as the floorplan has it%s" % (
                view, edge, ", found: %s" % " ".join(found[:5]) if found else ""))
            continue
        names = sorted(name for name in signal if matches(name, patterns))
        wrong = []
        for name in names:
            shapes = signal[name]["shapes"]
            if not shapes or any(layer not in layers or not touches(rect) for layer, rect in shapes):
                wrong.append(name)
            elif edge == "north" and any(rect[0] < margin or rect[2] > width - margin for _, rect in shapes):
                wrong.append(name)
            elif edge != "north" and any(rect[3] > height - margin or sram_top is None or rect[1] < sram_top
                                         for _, rect in shapes):
                wrong.append(name)
        used = sorted({layer for name in names for layer, _ in signal[name]["shapes"]})
        checks.add(names and not wrong, "%s: %d %s pins on the %s edge, on %s%s%s" % (
            view, len(names), edge, edge, " ".join(used) or "no layer",
            ", above the SRAM row" if edge != "north" else "",
            ", wrong: %s" % " ".join(wrong[:5]) if wrong else ""))
    placed = sum(1 for name in signal if any(matches(name, patterns) for _, patterns, _, _ in edges))
    checks.add(placed == len(signal), "%s: every signal pin is on an edge of the floorplan (%d of %d)" % (
        view, placed, len(signal)))

    # supply pins: the M7 straps of the grid
    strap_width = float(values["m7_width"][0])
    strap_pitch = float(values["m7_pitch"][0])
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(net)
        if pin is None:
            checks.fail("%s has no supply pin %s" % (view, net))
            continue
        shapes = sorted(rect for _, rect in pin["shapes"])
        straps = sorted(rect for rect in layout["straps"].get(net, []))
        layers = sorted({layer for layer, _ in pin["shapes"]})
        widths = {round(rect[2] - rect[0], 3) for rect in shapes}
        pitches = {round(b[0] - a[0], 3) for a, b in zip(shapes, shapes[1:])}
        checks.add(pin["use"] == use and layers == ["M7"] and shapes == straps and widths == {strap_width}
                   and pitches <= {strap_pitch},
                   "%s: %s is USE %s with %d M7 shapes, the %d M7 straps of the routed DEF (%s um wide, %s um apart)" % (
                       view, net, pin["use"], len(shapes), len(straps),
                       " ".join("%g" % value for value in sorted(widths)),
                       " ".join("%g" % value for value in sorted(pitches))))

    # obstructions: closed over the block, open at the pins
    order, tech = lef_layers(values["tech_lef"][0])
    top = order.index(values["signal_layers"][0].split("-")[-1])
    wanted = order[:top + 1]
    by_layer = {}
    for layer, rect in macro["obstructions"]:
        by_layer.setdefault(layer, []).append(rect)
    checks.add(sorted(by_layer) == sorted(wanted), "%s has obstructions on %s (wanted %s)" % (
        view, " ".join(sorted(by_layer, key=lambda name: order.index(name) if name in order else 99)) or "no layer",
        " ".join(wanted)))
    pins_by_layer = {}
    for name, pin in macro["pins"].items():
        for layer, rect in pin["shapes"]:
            pins_by_layer.setdefault(layer, []).append((name, rect))
    # Every pin shape keeps the wide-metal spacing from the obstruction of
    # its layer, and the obstruction leaves nothing else open.
    for layer in wanted:
        rects = by_layer.get(layer, [])
        spacing = tech.get(layer, {}).get("spacing", 0.0)
        close = []
        openings = []
        for name, pin_rect in pins_by_layer.get(layer, []):
            nearest = min((gap(pin_rect, rect) for rect in rects), default=float("inf"))
            if nearest < spacing - 1e-4:
                close.append("%s %.3f" % (name, nearest))
            reach = spacing + 1e-3
            openings.append((max(0.0, pin_rect[0] - reach), max(0.0, pin_rect[1] - reach),
                             min(width, pin_rect[2] + reach), min(height, pin_rect[3] + reach)))
        covered = union_area(rects) / (width * height) if rects else 0.0
        left_open = 1.0 - union_area(rects + openings) / (width * height) if rects else 1.0
        pins = len(pins_by_layer.get(layer, []))
        text_pins = ", open only within %.3f um of its %d pin shapes" % (spacing, pins) if pins else ""
        checks.add(left_open < 1e-6 and not close, "%s: %s obstruction covers %.2f%% of the outline%s%s%s" % (
            view, layer, 100 * covered, text_pins,
            ", %.4f%% open elsewhere" % (100 * left_open) if left_open >= 1e-6 else "",
            ", too close: %s" % " ".join(close[:4]) if close else ""))
    return macro


def sram_height(values):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", read_text(values["sram_lef"][0]), re.M)
    return float(size.group(2))


def check_lef_readback(checks, folder, design, macro, ports):
    log = os.path.join(folder, "logs", "read_lef.log")
    text = read_text(log) if os.path.isfile(log) else ""
    head = re.search(r"^lef: macro (\S+) class (\S+) size ([\d.]+) x ([\d.]+) um, (\d+) pins$", text, re.M)
    if head is None or macro is None:
        checks.fail("read-back of %s.lef did not load (%s)" % (design, log))
        return
    supplies = re.findall(r"^lef: supply pin (\S+) (\S+) on (.+), (\d+) shapes$", text, re.M)
    signal = re.search(r"^lef: signal pins by layer: (.*)$", text, re.M)
    blocked = re.search(r"^lef: obstruction shapes by layer: (.*)$", text, re.M)
    counts = lambda line: {word.split()[0]: int(word.split()[1]) for word in line.split(", ") if word}
    pin_layers = counts(signal.group(1)) if signal else {}
    obstruction_layers = counts(blocked.group(1)) if blocked else {}
    lef_obstructions = {}
    for layer, _ in macro["obstructions"]:
        lef_obstructions[layer] = lef_obstructions.get(layer, 0) + 1
    expected_pins = len(ports) + 2 if ports is not None else -1
    passed = (head.group(1) == design and head.group(2) == "BLOCK"
              and (float(head.group(3)), float(head.group(4))) == macro["size"]
              and int(head.group(5)) == expected_pins
              and sorted((name, use, layers) for name, use, layers, _ in supplies)
              == [("VDD", "POWER", "M7"), ("VSS", "GROUND", "M7")]
              and sum(pin_layers.values()) == expected_pins - 2
              and obstruction_layers == lef_obstructions)
    checks.add(passed, "read-back of %s.lef: macro %s, class %s, %s x %s um, %s pins, signal pins on %s, "
               "supply pins %s, obstructions on %s" % (
                   design, head.group(1), head.group(2), head.group(3), head.group(4), head.group(5),
                   " ".join(sorted(pin_layers)), " ".join("%s %s" % (name, layers) for name, _, layers, _ in supplies),
                   " ".join(sorted(obstruction_layers))))


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"((?:[^"\\]|\\.)*)"|([(){}:;,])|([^\s(){}:;,"]+)', re.S)


def tokens(text):
    for found in TOKEN.finditer(text):
        if found.group(1) is not None:
            yield ("string", found.group(1))
        elif found.group(2) is not None:
            yield (found.group(2), found.group(2))
        elif found.group(3) is not None:
            yield ("word", found.group(3))


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def first(self, kind, name=None):
        for group in self.groups:
            if group.kind == kind and (name is None or group.args[:1] == [name]):
                return group
        return None


def parse_liberty(text):
    stream = list(tokens(text))
    position = 0

    def statements(group):
        nonlocal position
        while position < len(stream):
            kind, value = stream[position]
            if kind == "}":
                position += 1
                return group
            if kind == ";":
                position += 1
                continue
            name = value
            position += 1
            kind, value = stream[position]
            if kind == ":":
                position += 1
                words = []
                while stream[position][0] not in (";", "}"):
                    words.append(stream[position][1])
                    position += 1
                group.attributes[name] = " ".join(words)
            elif kind == "(":
                position += 1
                args = []
                while stream[position][0] != ")":
                    if stream[position][0] != ",":
                        args.append(stream[position][1])
                    position += 1
                position += 1
                if position < len(stream) and stream[position][0] == "{":
                    position += 1
                    group.groups.append(statements(Group(name, args)))
                else:
                    group.attributes.setdefault(name, args)
            else:
                raise ValueError("unexpected %r after %r" % (value, name))
        if group.kind != "file":
            raise ValueError("the file ends inside %s(%s)" % (group.kind, ", ".join(group.args)))
        return group

    return statements(Group("file", []))


def numbers(args):
    return [[float(value) for value in arg.replace("\\", "").split(",") if value.strip()] for arg in args]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if point <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            share = (point - low) / (high - low)
            return values[index] + share * (values[index + 1] - values[index])
    return values[-1]


def table_value(library, table, point):
    """Value of a table at the operating point, which gives a value to each
    variable of the tables' templates."""
    values = numbers(table.attributes["values"])
    template = library.first("lu_table_template", table.args[0]) if table.args and table.args[0] != "scalar" else None
    if template is None:
        return values[0][0]
    variables = [template.attributes.get("variable_%d" % number) for number in (1, 2)]
    axes = []
    for number, variable in enumerate(variables, 1):
        if variable is None:
            break
        index = table.attributes.get("index_%d" % number) or template.attributes.get("index_%d" % number)
        axes.append((variable, numbers(index)[0]))
    if len(axes) == 1:
        row = values[0] if len(values) == 1 else [row[0] for row in values]
        return interpolate(axes[0][1], row, point[axes[0][0]])
    rows = [interpolate(axes[1][1], row, point[axes[1][0]]) for row in values]
    return interpolate(axes[0][1], rows, point[axes[0][0]])


def liberty_cell(text, design):
    library = parse_liberty(text).first("library")
    if library is None:
        return None, None, None
    cell = library.first("cell", design)
    if cell is None:
        return library, None, None
    pins = {}
    for group in cell.groups:
        members = [group] if group.kind == "pin" else [pin for pin in group.groups if pin.kind == "pin"] \
            if group.kind == "bus" else []
        for pin in members:
            pins[pin.args[0]] = pin
    return library, cell, pins


SETUP = ("setup_rising", "recovery_rising")
HOLD = ("hold_rising", "removal_rising")


def arcs(library, pin, clock, types, point):
    """Values of the rise and fall tables of each timing group of the pin to
    the clock of the types asked for, at the operating point."""
    found = []
    for timing in pin.groups:
        if timing.kind != "timing" or timing.attributes.get("related_pin") != clock \
                or timing.attributes.get("timing_type") not in types:
            continue
        values = [table_value(library, table, point)
                  for table in (timing.first(kind) for kind in
                                ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")) if table]
        if values:
            found.append(tuple(values))
    return found


def read_sdc_budgets(path):
    """Periods of the clocks and, for every port, its clock and its -max and
    -min delays; loads of the outputs."""
    text = read_text(path)
    periods = {name: float(period) for name, period in
               re.findall(r"^create_clock -name (\S+) -period ([\d.]+)", text, re.M)}
    budgets = {}
    for kind, delay, clock, side, port in re.findall(
            r"^set_(input|output)_delay ([-\d.]+) -clock \[get_clocks \{(\S+)\}\] -(max|min)\b.*\[get_ports \{(\S+)\}\]\s*$",
            text, re.M):
        entry = budgets.setdefault(port, {"kind": kind, "clock": clock, "by_clock": {}})
        entry["by_clock"].setdefault(clock, {})[side] = float(delay)
        if clock == entry["clock"]:
            entry[side] = float(delay)
    loads = {port: float(load) for load, port in
             re.findall(r"^set_load -pin_load ([\d.]+) \[get_ports \{(\S+)\}\]", text, re.M)}
    uncertainty = {(clock, side): float(value) for side, value, clock in
                   re.findall(r"^set_clock_uncertainty -(setup|hold) ([\d.]+) (\S+)\s*$", text, re.M)}
    return periods, budgets, loads, uncertainty


def mean_arrivals(folder, corner):
    log = os.path.join(folder, "logs", "%s.log" % corner)
    text = read_text(log) if os.path.isfile(log) else ""
    return {clock: float(value) for clock, value in
            re.findall(r"^%s: (\S+) mean register arrival ([-\d.]+) ps at [\d.]+ ps on the clock pin$" % corner,
                       text, re.M)}


def check_liberty(checks, design, corner, text, ports, budgets, loads, transition, arrivals):
    """Arcs of every port class; the figures of every port for the table."""
    view = "%s_%s.lib" % (design, corner)
    try:
        library, cell, pins = liberty_cell(text, design)
    except (ValueError, IndexError, KeyError) as error:
        checks.fail("%s could not be parsed: %s" % (view, error))
        return None
    if cell is None:
        checks.fail("%s holds no cell %s" % (view, design))
        return None
    compare(checks, view, set(pins), set(ports) if ports is not None else None)

    clocks = sorted(name for name, pin in pins.items() if pin.attributes.get("clock") == "true")
    for clock in clocks:
        types = {timing.attributes.get("timing_type") for timing in pins[clock].groups if timing.kind == "timing"}
        wanted = {"minimum_period", "min_pulse_width", "min_clock_tree_path", "max_clock_tree_path"}
        checks.add(wanted <= types, "%s: clock pin %s has %s" % (view, clock, ", ".join(sorted(types & wanted))
                                                                   + (", lacks %s" % ", ".join(sorted(wanted - types))
                                                                      if wanted - types else "")))
    checks.add(sorted(clocks) == ["core_clk", "ring_clk"], "%s: clock pins %s" % (view, " ".join(clocks) or "none"))

    figures = {}
    lacking = {}
    for name in sorted(ports or ()):
        prefix = port_class(name)
        if prefix is None or name not in pins:
            continue
        budget = budgets.get(name)
        if budget is None or "max" not in budget or "min" not in budget:
            lacking.setdefault(prefix, []).append("%s (no budget)" % name)
            continue
        clock = budget["clock"]
        if ports[name] == "input":
            point = {"related_pin_transition": transition, "constrained_pin_transition": transition}
            setup = arcs(library, pins[name], clock, SETUP, point)
            hold = arcs(library, pins[name], clock, HOLD, point)
            if not setup or not hold:
                lacking.setdefault(prefix, []).append(name)
                continue
            figures[name] = {"clock": clock, "setup": max(max(pair) for pair in setup),
                             "hold": max(max(pair) for pair in hold)}
        else:
            # The tables count the load from the output pin's own capacitance
            # on, which is the block's side of the net.
            load = loads.get(name, 0.0) + float(pins[name].attributes.get("capacitance", 0.0))
            point = {"input_net_transition": transition, "total_output_net_capacitance": load}
            late = arcs(library, pins[name], clock, ("rising_edge",), point)
            if not late:
                lacking.setdefault(prefix, []).append(name)
                continue
            figures[name] = {"clock": clock, "max": max(max(pair) for pair in late),
                             "min": min(min(pair) for pair in late)}
        figures[name]["arcs"] = (setup + hold) if ports[name] == "input" else late
        # a tabled input's arcs to the other clocks of its budgets
        figures[name]["by_clock"] = {clock: figures[name]}
        if name in TABLED_PORTS and ports[name] == "input":
            for other in sorted(set(budget["by_clock"]) - {clock}):
                setup = arcs(library, pins[name], other, SETUP, point)
                hold = arcs(library, pins[name], other, HOLD, point)
                if not setup or not hold:
                    lacking.setdefault(prefix, []).append("%s (no arcs to %s)" % (name, other))
                    continue
                figures[name]["by_clock"][other] = {"clock": other, "setup": max(max(pair) for pair in setup),
                                                    "hold": max(max(pair) for pair in hold)}

    for prefix in CLASSES:
        for kind, what in (("input", "setup and hold arcs"), ("output", "clock-to-output arcs")):
            names = [name for name in ports or () if port_class(name) == prefix and ports[name] == kind]
            if not names:
                continue
            missing = [name for name in lacking.get(prefix, []) if ports.get(name.split()[0]) == kind]
            clocks_used = sorted({figures[name]["clock"] for name in names if name in figures})
            checks.add(not missing, "%s: %s %ss have %s to %s (%d of %d)%s" % (
                view, prefix, kind, what, " ".join(clocks_used) or "no clock", len(names) - len(missing),
                len(names), ", lacking: %s" % " ".join(missing[:4]) if missing else ""))

    # resets: a recovery check at least
    for name in sorted(ports or ()):
        if port_class(name) is None and name in pins and name not in clocks and ports[name] == "input":
            types = sorted({timing.attributes.get("timing_type") for timing in pins[name].groups
                            if timing.kind == "timing" and timing.attributes.get("timing_type") in SETUP})
            checks.add(types, "%s: %s has %s" % (view, name, ", ".join(types) or "no recovery or setup arc"))

    missing_arrivals = sorted({figure["clock"] for figure in figures.values()} - set(arrivals))
    checks.add(not missing_arrivals, "%s: mean register arrival of %s from the model's log%s" % (
        view, " ".join(sorted(arrivals)) or "no clock", ", lacking %s" % " ".join(missing_arrivals)
        if missing_arrivals else ""))
    return figures


def check_liberty_readback(checks, folder, design, corner, figures, ports):
    log = os.path.join(folder, "logs", "liberty_%s.log" % corner)
    text = read_text(log) if os.path.isfile(log) else ""
    head = re.search(r"^liberty: cell (\S+)/(\S+), (\d+) pins$", text, re.M)
    if head is None:
        checks.fail("read-back of %s_%s.lib did not load (%s)" % (design, corner, log))
        return
    reported = {}
    for port, clock, role, values in re.findall(
            r"^arc (\S+) (\S+) (setup|hold|recovery|removal|clock_to_output)((?: (?:rise|fall) [-\d.]+)+)$", text, re.M):
        if figures.get(port, {}).get("clock", clock) == clock:
            words = values.split()
            edges = dict(zip(words[0::2], (float(value) for value in words[1::2])))
            reported.setdefault(port, []).append(tuple(edges[edge] for edge in ("rise", "fall") if edge in edges))
    classes = sorted({port_class(port) for port in reported} - {None})
    differ = []
    for port, pairs in reported.items():
        own = figures.get(port, {}).get("arcs", [])
        if len(own) != len(pairs) or any(abs(a - b) > 0.05 for x, y in zip(sorted(own), sorted(pairs))
                                         for a, b in zip(x, y)):
            differ.append(port)
    expected = len(ports) if ports is not None else -1
    checks.add(head.group(1) == "%s_%s" % (design, corner) and head.group(2) == design
               and int(head.group(3)) == expected and classes == sorted(CLASSES) and not differ,
               "read-back of %s_%s.lib: cell %s/%s, %s pins, arcs of %d ports in %s%s" % (
                   design, corner, head.group(1), head.group(2), head.group(3), len(reported),
                   " ".join(classes) or "no class",
                   ", not as read here: %s" % " ".join(sorted(differ)[:4]) if differ else ", as read here"))


def port_timing(checks, folder, design, all_figures, budget_sets, arrivals, transition, ports):
    """Table of the worst figures of each class beside its budget."""
    lines = []
    negative = []
    for kind in ("input", "output"):
        if kind == "input":
            lines.append("Inputs: setup and hold at the pin, worst of the class")
            header = ("class", "clock", "corner", "arrival", "setup", "share", "margin", "hold", "margin")
        else:
            lines.append("Outputs: clock to output, worst of the class")
            header = ("class", "clock", "corner", "arrival", "max", "share", "margin", "min", "margin")
        lines.append("%-10s %-9s %-6s %8s %8s %8s %8s %8s %8s" % header)
        # each class, then the ports that the table shows alone as well
        rows = [(prefix, prefix, lambda name, prefix=prefix: port_class(name) == prefix) for prefix in CLASSES]
        rows += [(port, port_class(port), lambda name, port=port: name == port) for port in TABLED_PORTS]
        for prefix, budget_class, member in rows:
            names = sorted(name for name in ports if member(name) and ports[name] == kind)
            if not names:
                continue
            periods, mode_budgets, uncertainty = budget_sets["shift" if budget_class in SHIFT_CLASSES else "func"]
            # a class by the clock of each port's budget; a tabled port by every clock of its budgets
            tabled = prefix in TABLED_PORTS
            clocks = sorted({clock for name in names if name in mode_budgets
                             for clock in (mode_budgets[name]["by_clock"] if tabled else [mode_budgets[name]["clock"]])})
            for clock in clocks:
                group = [name for name in names if clock in mode_budgets.get(name, {}).get("by_clock", {})
                         and (tabled or mode_budgets[name]["clock"] == clock)]
                budgets = {name: mode_budgets[name]["by_clock"][clock] for name in group}
                for corner in CORNERS:
                    figures = {name: figure["by_clock"][clock]
                               for name, figure in (all_figures.get(corner) or {}).items()
                               if clock in figure.get("by_clock", {})}
                    if any(name not in figures for name in group) or clock not in arrivals.get(corner, {}) \
                            or clock not in periods or (clock, "setup") not in uncertainty \
                            or (clock, "hold") not in uncertainty \
                            or any("max" not in budgets[name] or "min" not in budgets[name] for name in group):
                        checks.fail("port timing: %s %ss at %s can't be read from %s_%s.lib and its log" % (
                            prefix, kind, corner, design, corner))
                        continue
                    arrival = arrivals[corner][clock]
                    period = periods[clock]
                    setup_uncertainty = uncertainty[(clock, "setup")]
                    hold_uncertainty = uncertainty[(clock, "hold")]
                    shares = sorted({period - budgets[name]["max"] for name in group})
                    if kind == "input":
                        late = max(figures[name]["setup"] for name in group)
                        early = max(figures[name]["hold"] for name in group)
                        late_margin = min(period - budgets[name]["max"] - figures[name]["setup"] - arrival
                                          for name in group) - setup_uncertainty
                        early_margin = min(arrival + budgets[name]["min"] - figures[name]["hold"]
                                           for name in group) - hold_uncertainty
                    else:
                        late = max(figures[name]["max"] for name in group)
                        early = min(figures[name]["min"] for name in group)
                        late_margin = min(period - budgets[name]["max"] + arrival - figures[name]["max"]
                                          for name in group) - setup_uncertainty
                        early_margin = min(figures[name]["min"] - arrival + budgets[name]["min"]
                                           for name in group) - hold_uncertainty
                    if late_margin < 0 and corner == "SS":
                        negative.append("%s %ss (%s)" % (prefix, kind, clock))
                    if early_margin < 0:
                        worst = min(group, key=lambda name: arrival + budgets[name]["min"] - figures[name]["hold"]
                                    if kind == "input" else figures[name]["min"] - arrival + budgets[name]["min"])
                        checks.notes.append("port timing: hold margin %.1f ps at %s for the %s %ss (%s), worst at %s" % (
                            early_margin, corner, prefix, kind, clock, worst))
                    lines.append("%-10s %-9s %-6s %8.1f %8.1f %8s %8.1f %8.1f %8.1f" % (
                        prefix, clock, corner, arrival, late, "/".join("%.1f" % share for share in shares),
                        late_margin, early, early_margin))
        lines.append("")
    text = "\n".join([
        "Port timing of the %s models beside the port budgets (ps)" % design,
        "",
        "Figures are read from %s_SS.lib, _TT.lib and _FF.lib at %g ps on the clock and data" % (design, transition),
        "pins and the loads of %s_func.sdc. An arc counts from the edge at the clock pin and a" % design,
        "budget from the mean register arrival, which the model's session reports. The share is the",
        "period less the budget's outside delay. A setup margin is share - setup - arrival at an",
        "input and share + arrival - max at an output, a hold margin arrival + min delay - hold at an",
        "input and min - arrival + min delay at an output, each less the clock's uncertainty.",
        "Budgets, periods and uncertainties are those of %s_func.sdc, and of %s_shift.sdc" % (design, design),
        "for scan_ and scan_en, which also has rows of its own against each clock of its budgets",
        "(core_clk for chains 0 to 10, ring_clk for chain 11). The block's own timing refers to one",
        "register's early or late arrival instead of the mean, so its slack can be lower by half",
        "their spread.",
        "",
    ] + lines)
    with open(os.path.join(folder, "port_timing.txt"), "w") as handle:
        handle.write(text)
    checks.add(not negative, "port_timing.txt: every class keeps its setup margin at SS%s" % (
        ", but %s" % ", ".join(negative) if negative else ""))
    return text


# SPEF

def routed_nets(path):
    """Names of the nets of a DEF that have routed wires."""
    nets = set()
    current = None
    inside = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                current = start.group(1)
            if current is not None and "ROUTED" in line:
                nets.add(current)
    return nets


def spef_nets(path):
    """Names of the nets that a SPEF file describes (*D_NET), through its
    name map."""
    names = {}
    nets = set()
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                name = line.split()[1]
                nets.add(names.get(name, name))
            elif line.startswith("*") and line[1:2].isdigit():
                index, _, name = line.partition(" ")
                names[index] = name.strip()
    return nets


def check_parasitics(checks, folder, design, flow_dir, signoff_dir):
    notes = os.path.join(folder, "notes.txt")
    line = re.search(r"^parasitics: (sign-off|layout) extraction.*$", read_text(notes), re.M) \
        if os.path.isfile(notes) else None
    layout_time = os.path.getmtime(os.path.join(flow_dir, "final.def"))
    signoff = {corner: os.path.join(signoff_dir, "%s.spef" % corner) for corner in CORNERS}
    usable = all(os.path.isfile(path) and os.path.getmtime(path) >= layout_time for path in signoff.values())
    expected = "sign-off" if usable else "layout"
    spefs = {corner: os.path.join(folder, "%s_%s.spef" % (design, corner)) for corner in CORNERS}
    present = all(os.path.isfile(path) for path in spefs.values())
    if not present:
        checks.fail("SPEF of %s: missing" % ", ".join(corner for corner, path in spefs.items() if not os.path.isfile(path)))
        return None
    headers = set()
    for path in spefs.values():
        with open(path, errors="replace") as handle:
            head = handle.read(2000)
        headers.add(tuple(re.findall(r'^\*(?:PROGRAM|VERSION) .*$', head, re.M)))
    if expected == "sign-off":
        same = all(filecmp.cmp(spefs[corner], signoff[corner], shallow=False) for corner in CORNERS)
    else:
        same = filecmp.cmp(spefs["SS"], spefs["TT"], shallow=False) and \
            filecmp.cmp(spefs["SS"], spefs["FF"], shallow=False)
    found = line.group(1) if line else "nothing"
    checks.add(line is not None and found == expected and same and len(headers) == 1,
               "SPEF of SS, TT and FF: %s extraction expected, notes.txt says %s, the three files are %s" % (
                   expected, found, "that extraction" if same and len(headers) == 1 else "not that extraction"))
    # A SPEF as new as the layout may still be that of another layout: its
    # nets must be the routed nets of this one, no more and no fewer.
    routed = routed_nets(os.path.join(flow_dir, "final.def"))
    for corner, path in spefs.items():
        described = spef_nets(path)
        extra = sorted(described - routed)
        missing = sorted(routed - described)
        checks.add(routed and not extra and not missing,
                   "SPEF of %s describes the %d routed nets of final.def%s%s" % (
                       corner, len(routed), ", not in the layout: %d (%s)" % (len(extra), " ".join(extra[:3])) if extra else "",
                       ", left out: %d (%s)" % (len(missing), " ".join(missing[:3])) if missing else ""))
    return line.group(0) if line else None


def compare(checks, what, pins, ports):
    if pins is None or ports is None:
        checks.fail("%s: pins could not be read" % what)
        return
    missing = sorted(ports - pins)
    extra = sorted(pins - ports)
    detail = "%d pins" % len(pins)
    if missing:
        detail += ", missing %s" % " ".join(missing[:5])
    if extra:
        detail += ", not ports %s" % " ".join(extra[:5])
    checks.add(not missing and not extra, "%s pins equal the netlist's %d ports (%s)" % (what, len(ports), detail))


# GDS

def check_gds(checks, path, design, flow_dir, layout, values):
    view = os.path.basename(path)
    checks.add(filecmp.cmp(path, os.path.join(flow_dir, "final.gds"), shallow=False),
               "%s is the layout's own stream-out (final.gds)" % view)
    import klayout.db as db
    stream = db.Layout()
    stream.read(path)
    tops = [cell.name for cell in stream.top_cells()]
    checks.add(tops == [design], "%s has the top cell %s (top cells: %s)" % (view, design, " ".join(tops)))
    if tops != [design]:
        return
    top = stream.cell(design)
    box = top.dbbox()
    die = layout["die"]
    checks.add(max(abs(a - b) for a, b in zip((box.left, box.bottom, box.right, box.top), die)) < 1e-3,
               "%s: %s spans %.3f x %.3f um, the die" % (view, design, box.width(), box.height()))

    # A cell that the stream references without a layout is empty or not
    # defined at all (a ghost). Only the cells that the settings name may
    # be so, since the kit has no layout of them.
    empty_by_design = set(values["gds_empty_cells"])
    placed = {}
    for instance in top.each_inst():
        name = stream.cell(instance.cell_index).name
        placed[name] = placed.get(name, 0) + instance.size()
    hollow = sorted(cell.name for cell in stream.each_cell()
                    if cell.name != design and (cell.is_ghost_cell() or cell.is_empty()))
    unexpected = [name for name in hollow if name not in empty_by_design]
    merged = [name for name in placed if not name.startswith("VIA") and name not in hollow]
    declared = [name for name in hollow if name in empty_by_design]
    checks.add(not unexpected and merged, "%s: cells without a layout: %s (%d placed cells hold theirs)" % (
        view, " ".join(unexpected[:5]) or ("none but %s" % " ".join(declared) if declared else "none"), len(merged)))
    for name in declared:
        checks.notes.append("%s references %s %d times without a layout (%s), since the kit has none: "
                            "the top must merge the SRAM's own GDS" % (
                                view, name, placed.get(name, 0),
                                "no structure" if stream.cell(name).is_ghost_cell() else "an empty structure"))
    differ = sorted(master for master in set(layout["masters"]) | {name for name in placed if not name.startswith("VIA")}
                    if placed.get(master, 0) != layout["masters"].get(master, 0))
    fills = sum(placed.get(master, 0) for master in values["fill_masters"])
    checks.add(not differ and fills > 0, "%s: masters whose instances differ from the routed DEF: %s "
               "(%d instances of %d masters, %d fill cells)" % (
                   view, " ".join(differ[:5]) or "none", sum(placed.get(master, 0) for master in layout["masters"]),
                   len(layout["masters"]), fills))


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("folder")
    parser.add_argument("design")
    parser.add_argument("--flow-dir", required=True)
    parser.add_argument("--signoff-parasitics", required=True)
    parser.add_argument("--transition", type=float, default=40.0)
    options = parser.parse_args()
    folder, design = options.folder, options.design
    name = re.escape(design)
    values = settings()
    checks = Checks()

    # file and the mark of the block's name in it
    views = {
        "%s.gds" % design: None,
        "%s.lef" % design: r"^MACRO\s+%s\s*$" % name,
        "%s.v" % design: r"^module\s+%s\b" % name,
    }
    for corner in CORNERS:
        views["%s_%s.lib" % (design, corner)] = r'\bcell\s*\(\s*"?%s"?\s*\)' % name
        views["%s_%s.spef" % (design, corner)] = None
    for mode in MODES:
        views["%s_%s.sdc" % (design, mode)] = r"^current_design\s+%s\s*$" % name

    texts = {}
    for view, mark in views.items():
        path = os.path.join(folder, view)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            checks.fail("%s is missing or empty" % view)
            continue
        if view.endswith(".spef"):
            with open(path, errors="replace") as handle:
                found = re.search(r'^\*DESIGN\s+"%s"' % name, handle.read(2000), re.M) is not None
            checks.add(found, "%s names %s" % (view, design))
        elif mark is not None:
            texts[view] = read_text(path)
            checks.add(re.search(mark, texts[view], re.M) is not None, "%s names %s" % (view, design))

    layout = read_def(os.path.join(options.flow_dir, "final.def"))
    ports = None
    if "%s.v" % design in texts:
        ports = netlist_ports(texts["%s.v" % design], design)
        checks.add(filecmp.cmp(os.path.join(folder, "%s.v" % design), os.path.join(options.flow_dir, "final.v"),
                               shallow=False), "%s.v is the routed netlist (final.v)" % design)

    if os.path.isfile(os.path.join(folder, "%s.gds" % design)):
        check_gds(checks, os.path.join(folder, "%s.gds" % design), design, options.flow_dir, layout, values)

    macro = None
    if "%s.lef" % design in texts:
        macro = check_lef(checks, texts["%s.lef" % design], design, ports, layout, values)
    check_lef_readback(checks, folder, design, macro, ports)

    parasitics = check_parasitics(checks, folder, design, options.flow_dir, options.signoff_parasitics)

    budget_sets = {}
    loads = {}
    for mode in MODES:
        view = "%s_%s.sdc" % (design, mode)
        if view in texts:
            periods, budgets, mode_loads, uncertainty = read_sdc_budgets(os.path.join(folder, view))
            budget_sets[mode] = (periods, budgets, uncertainty)
            loads = loads or mode_loads
    all_figures = {}
    arrivals = {}
    if ports is not None and len(budget_sets) == len(MODES):
        budgets = {port: budget for port, budget in budget_sets["func"][1].items()
                   if port_class(port) not in SHIFT_CLASSES}
        budgets.update({port: budget for port, budget in budget_sets["shift"][1].items()
                        if port_class(port) in SHIFT_CLASSES})
        for corner in CORNERS:
            view = "%s_%s.lib" % (design, corner)
            arrivals[corner] = mean_arrivals(folder, corner)
            if view in texts:
                all_figures[corner] = check_liberty(checks, design, corner, texts[view], ports, budgets,
                                                    loads, options.transition, arrivals[corner])
                check_liberty_readback(checks, folder, design, corner, all_figures[corner] or {}, ports)
        table = port_timing(checks, folder, design, all_figures, budget_sets, arrivals, options.transition, ports)
    else:
        checks.fail("port timing: the netlist's ports or the SDC of both modes could not be read")
        table = None

    # The notes of the checks follow those of the views' sessions.
    notes = os.path.join(folder, "notes.txt")
    if os.path.isfile(notes):
        kept = read_text(notes).split("\nchecks:\n")[0].rstrip("\n")
        with open(notes, "w") as handle:
            handle.write(kept + "\n")
            if checks.notes:
                handle.write("checks:\n" + "".join("%s\n" % note for note in checks.notes))

    for passed, text in checks.results:
        print("%s: %s" % ("PASS" if passed else "FAIL", text))
    if parasitics:
        print("note: %s" % parasitics)
    for note in checks.notes:
        print("note: %s" % note)
    if table:
        print()
        print(table)
    failed = sum(1 for passed, _ in checks.results if not passed)
    print("%d passed, %d failed" % (len(checks.results) - failed, failed))
    return 1 if failed else 0


sys.exit(main())
