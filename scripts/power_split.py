#!/usr/bin/env python3
"""Standard-cell power of a routed layout by group, with the chains of its hold buffers."""
import argparse
import csv
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict
from decimal import Decimal, InvalidOperation

from gating_share import NetlistError, cell_role, read_lefs, read_netlist
from power_groups import FLOW_UNIT, SRAM_GROUP, Connections, is_macro

RUNS = ("workload", "partial", "idle")
KINDS = ("internal", "switching", "leakage", "total")
SOURCES = RUNS + ("signoff",)
SOURCE_TITLES = {"workload": "workload", "partial": "partial", "idle": "idle", "signoff": "sign-off"}
INSTANCE_COLUMNS = ["instance", "master", "group", "unit", "unit_from", "drives"] + [
    "%s_%s_uW" % (run, kind) for run in RUNS for kind in KINDS]
SIGNOFF_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ZERO_FIELDS = ["0.0"] * 4
ZERO_VALUES = (0.0,) * 4
SPARE_COLUMNS = ["island", "kind", "index", "instance", "master", "tie_net", "x_um", "y_um"]
PHYSICAL_ONLY = ("FILLER", "TAPCELL", "DECAP")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
PASSING = re.compile(r"^(BUF|HB|INV)")
HOLD = re.compile(r"^hold\d+$")
# A float is an integer count of 2**-1074 at most, so sums of these are exact.
FLOAT_SCALE = 1075
TABLE_SLACK = Decimal("0.000003")


class SplitError(Exception):
    pass


def exact(value):
    numerator, denominator = value.as_integer_ratio()
    return numerator << (FLOAT_SCALE - denominator.bit_length() + 1)


def from_exact(value):
    return value / (1 << FLOAT_SCALE)


def clean(name):
    return name.replace("\\", "") if "\\" in name else name


def open_table(path):
    try:
        return open(path, newline="")
    except OSError as error:
        raise SplitError("cannot read %s: %s" % (path, error.strerror))


# power of the project's own runs, in uW as printed
def read_instances(path):
    rows = {}
    with open_table(path) as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header != INSTANCE_COLUMNS:
            raise SplitError("%s: the header is not %s" % (path, ",".join(INSTANCE_COLUMNS)))
        for line, fields in enumerate(reader, 2):
            if len(fields) != len(INSTANCE_COLUMNS) or not fields[0] or not fields[1] or not fields[2]:
                raise SplitError("%s: cannot read line %d: %r" % (path, line, ",".join(fields)[:100]))
            try:
                numbers = [Decimal(text) for text in fields[6:]]
            except InvalidOperation:
                numbers = None
            if numbers is None or not all(number.is_finite() for number in numbers):
                raise SplitError("%s: cannot read line %d: %r" % (path, line, ",".join(fields)[:100]))
            name = clean(fields[0])
            if name in rows:
                raise SplitError("%s lists %s twice" % (path, name))
            power = {}
            for index, run in enumerate(RUNS):
                values = numbers[4 * index:4 * index + 4]
                # The timer prints seven digits, and this table rounds them to
                # 1e-6 uW, so the kinds can miss their total by a little of each.
                if abs(sum(values[:3]) - values[3]) > TABLE_SLACK * (1 + max(abs(value) for value in values)):
                    raise SplitError("%s: line %d: the %s kinds of %s do not add up to its total"
                                     % (path, line, run, name))
                power[run] = values[3]
            rows[name] = {"master": fields[1], "group": fields[2], "unit": fields[3], "power": power}
    if not rows:
        raise SplitError("%s lists no instances" % path)
    return rows


# sign-off's power per instance, in W
def read_signoff(path):
    rows = {}
    with open_table(path) as file:
        reader = csv.reader(file, delimiter="\t")
        header = next(reader, None)
        if header != SIGNOFF_COLUMNS:
            raise SplitError("%s: the header is not %s" % (path, " ".join(SIGNOFF_COLUMNS)))
        for line, fields in enumerate(reader, 2):
            if len(fields) != len(SIGNOFF_COLUMNS) or not fields[0] or not fields[1]:
                raise SplitError("%s: cannot read line %d: %r" % (path, line, "\t".join(fields)[:100]))

            # most rows are fill cells at zero
            if fields[2:] == ZERO_FIELDS:
                values = ZERO_VALUES
            else:
                try:
                    values = tuple(float(text) for text in fields[2:])
                except ValueError:
                    values = (math.nan,)
                if not all(math.isfinite(value) for value in values):
                    raise SplitError("%s: cannot read line %d: %r" % (path, line, "\t".join(fields)[:100]))

                # The timer adds the kinds in single precision.
                if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-18:
                    raise SplitError("%s: line %d: the kinds of %s do not add up to its total"
                                     % (path, line, fields[0]))
            name = clean(fields[0])
            if name in rows:
                raise SplitError("%s lists %s twice" % (path, name))
            rows[name] = (fields[1], values)
    if not rows:
        raise SplitError("%s lists no instances" % path)
    return rows


def figure(report, path, *keys):
    value = report
    for key in keys:
        if not isinstance(value, dict) or key not in value:
            raise SplitError("%s has no %s" % (path, ".".join(keys)))
        value = value[key]
    if not isinstance(value, (int, float)) or not math.isfinite(value):
        raise SplitError("%s: %s is not a number" % (path, ".".join(keys)))
    return float(value)


def read_signoff_report(path):
    try:
        with open(path) as file:
            report = json.load(file)
    except OSError as error:
        raise SplitError("cannot read %s: %s" % (path, error.strerror))
    except ValueError as error:
        raise SplitError("cannot read %s: %s" % (path, error))
    figures = ("checks", "power", "figures")
    power = {name: figure(report, path, *figures, name + "_power_mw", "value")
             for name in ("internal", "switching", "leakage", "macro")}
    power["total"] = figure(report, path, *figures, "power_mw", "value")
    return power


# placement
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)([^;]*);")
PLACE = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    # the nets after the components are not needed
    chunks = []
    try:
        with open(path) as file:
            while True:
                chunk = file.read(1 << 23)
                if not chunk:
                    break
                seam = chunks[-1][-20:] + chunk[:20] if chunks else ""
                chunks.append(chunk)
                if "END COMPONENTS" in chunk or "END COMPONENTS" in seam:
                    break
    except OSError as error:
        raise SplitError("cannot read %s: %s" % (path, error.strerror))
    text = "".join(chunks)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if units is None or die is None or section is None:
        raise SplitError("%s has no UNITS DISTANCE MICRONS, DIEAREA or COMPONENTS section" % path)
    scale = int(units.group(1))
    body = section.group(2)

    # The place is read only for the cells that need one, but every
    # statement must be a component.
    components = {}
    for match in COMPONENT.finditer(body):
        name = clean(match.group(1))
        if name in components:
            raise SplitError("%s places %s twice" % (path, name))
        components[name] = (match.group(2), match.group(3))
    expected = int(section.group(1))
    if not len(components) == body.count(";") == expected:
        raise SplitError("%s counts %d components, holds %d statements and %d readable components"
                         % (path, expected, body.count(";"), len(components)))
    return {"path": path, "units": scale, "die": [int(value) / scale for value in die.groups()],
            "components": components}


def place_of(placement, name):
    match = PLACE.search(placement["components"][name][1])
    if match is None:
        raise SplitError("%s does not place %s" % (placement["path"], name))
    return int(match.group(1)) / placement["units"], int(match.group(2)) / placement["units"]


def read_spares(path):
    spares = {}
    with open_table(path) as file:
        reader = csv.reader(file, delimiter="\t")
        header = next(reader, None)
        # Islands placed with the design add their place as a last column.
        if header not in (SPARE_COLUMNS, SPARE_COLUMNS + ["place"]):
            raise SplitError("%s: the header is not %s" % (path, " ".join(SPARE_COLUMNS)))
        for line, fields in enumerate(reader, 2):
            if len(fields) != len(header) or not fields[3] or not fields[5]:
                raise SplitError("%s: cannot read line %d: %r" % (path, line, "\t".join(fields)[:100]))
            spares[fields[3]] = (fields[4], fields[5])
    if not spares:
        raise SplitError("%s lists no spare cells" % path)
    return spares


def lacking(path, what, names):
    names = sorted(names)
    return "%s lacks %d instance%s of %s, such as %s" % (path, len(names), "" if len(names) == 1 else "s",
                                                         what, ", ".join(names[:3]))


# every source names the same instances with the same masters
def match_sources(paths, netlist, instances, signoff, placement):
    names = {instance.name: instance.master for instance in netlist.instances}
    if len(names) != len(netlist.instances):
        raise SplitError("%s names an instance twice" % paths["netlist"])
    missing = set(names) - set(instances)
    if missing:
        raise SplitError(lacking(paths["instances"], "the netlist", missing))
    missing = set(instances) - set(names)
    if missing:
        raise SplitError(lacking(paths["netlist"], "the instance table %s" % paths["instances"], missing))
    missing = set(names) - set(signoff)
    if missing:
        raise SplitError(lacking(paths["signoff"], "the netlist", missing))
    components = placement["components"]
    missing = set(names) - set(components)
    if missing:
        raise SplitError(lacking(paths["def"], "the netlist", missing))
    for name, master in names.items():
        others = {instances[name]["master"], signoff[name][0], components[name][0]}
        if others != {master}:
            raise SplitError("%s is %s in %s, but %s in the other sources"
                             % (name, master, paths["netlist"], " or ".join(sorted(others - {master}))))

    # Fill and tap cells are placed and listed by sign-off, but they are no
    # part of the netlist; each must draw no power at all.
    fill = 0
    missing = []
    for name, (master, _) in components.items():
        if name in names:
            continue
        if not master.startswith(PHYSICAL_ONLY):
            raise SplitError("%s places %s (%s), which the netlist lacks and which is no fill or tap cell"
                             % (paths["def"], name, master))
        row = signoff.get(name)
        if row is None:
            missing.append(name)
            continue
        if row[0] != master:
            raise SplitError("%s is %s in %s, but %s in %s" % (name, master, paths["def"], row[0], paths["signoff"]))
        if row[1] is not ZERO_VALUES and any(row[1]):
            raise SplitError("%s gives power to the fill or tap cell %s" % (paths["signoff"], name))
        fill += 1
    if missing:
        raise SplitError(lacking(paths["signoff"], "the DEF's fill and tap cells", missing))
    if len(signoff) != len(names) + fill:
        extra = sorted(name for name in signoff if name not in components)
        raise SplitError("%s lists %d instances that neither the netlist nor the DEF has, such as %s"
                         % (paths["signoff"], len(extra), ", ".join(extra[:3])))
    return fill


# spare cells: those of the list and the tie cells of their nets
def spare_cells(path, netlist, connections):
    named = {instance.name for instance in netlist.instances if instance.name.startswith("spare_")}
    if path is None:
        if named:
            raise SplitError("%s has %d spare cells, such as %s, but no list of spare cells was given"
                             % (netlist.path, len(named), sorted(named)[0]))
        return set()
    listed = read_spares(path)
    masters = {instance.name: instance.master for instance in netlist.instances}
    missing = set(listed) - set(masters)
    if missing:
        raise SplitError(lacking(netlist.path, "the spare list %s" % path, missing))
    cells = set(listed)
    for name, (master, tie_net) in listed.items():
        if masters[name] != master:
            raise SplitError("%s is %s in %s, but %s in the netlist" % (name, master, path, masters[name]))
        driver = connections.drivers.get(tie_net)
        if driver is None:
            raise SplitError("the tie net %s of %s has no driver in the netlist" % (tie_net, name))
        cells.add(driver.name)
    unlisted = named - cells
    if unlisted:
        raise SplitError(lacking(path, "the netlist's spare_* cells", unlisted))
    return cells


# groups
def group_of(name, row, spares):
    group = row["group"]
    if group == SRAM_GROUP:
        return SRAM_GROUP
    if name in spares:
        return "spare cells"
    if name.startswith("sram_clock_buffer_"):
        return "SRAM clock buffers"
    if group.startswith("clock tree ") and group != "clock tree behind gates":
        return "%s above the gates" % group
    if group == "clock gates":
        return "clock gates"
    if group == "clock tree behind gates":
        return "clock tree behind the gates"
    if re.match(r"^(gated|free) registers ", group):
        return "registers %s" % row["master"]
    if HOLD.match(name):
        return "hold buffers"
    if re.match(r"^rebuffer\d+$", name):
        return "setup-repair buffers (rebuffer*)"
    if re.match(r"^load_slew\d+$", name):
        return "design-repair buffers (load_slew*)"
    if re.match(r"^eco_scan_en_hold\d+$", name):
        return "scan_en delay of the 1.1 ECO"
    if group == "input buffers":
        return "input port buffers"
    if group == "output buffers":
        return "output port buffers"
    if group == "combinational":
        return "logic %s" % ("of no unit" if row["unit"] == FLOW_UNIT else row["unit"])
    raise SplitError("%s (%s) is in the group %r, which the split does not know" % (name, row["master"], group))


GROUP_ORDER = ("clock tree ", "SRAM clock buffers", "clock gates", "clock tree behind the gates", "registers ",
               "hold buffers", "setup-repair buffers", "design-repair buffers", "scan_en delay", "logic ",
               "input port buffers", "output port buffers", "spare cells")


# clock trees by name, registers and logic by power
def order_key(group, power):
    rank = max(index for index, start in enumerate(GROUP_ORDER) if group.startswith(start))
    return (rank, 0 if rank == 0 else -power, group)


# hold buffer chains
class Chains:
    def __init__(self, netlist, masters, connections, instances):
        self.ports = netlist.ports
        self.masters = masters
        self.connections = connections
        self.instances = instances

    def passes(self, instance):
        master = self.masters[instance.master]
        if self.instances[instance.name]["group"].startswith("clock"):
            return False
        if not (HOLD.match(instance.name) or re.match(r"^rebuffer\d+$", instance.name)
                or PASSING.match(instance.master)):
            return False
        return len(master.inputs) == 1 and len(self.connections.outputs[instance.name]) == 1

    def unit(self, instance):
        unit = self.instances[instance.name]["unit"]
        return "of no unit" if unit == FLOW_UNIT else unit

    def source(self, start):
        instance = start
        before = 0
        seen = {start.name}
        while True:
            net = instance.pins.get(self.masters[instance.master].inputs[0])
            if net is None:
                return "constant", before
            if self.ports.get(net) == "input":
                return "port %s" % re.sub(r"\[\d+\]$", "", net), before
            driver = self.connections.drivers.get(net)
            if driver is None:
                raise SplitError("the net %s on the way back from %s has no driver" % (net, start.name))
            if not self.passes(driver):
                return self.kind(driver), before
            if driver.name in seen:
                raise SplitError("the buffers before %s form a loop" % start.name)
            seen.add(driver.name)
            before += 1
            instance = driver

    def kind(self, driver):
        master = self.masters[driver.master]
        if is_macro(master):
            return "SRAM"
        if REGISTER.match(driver.master):
            return "register %s" % self.unit(driver)
        if cell_role(master) == "gate":
            return "clock gate %s" % self.unit(driver)
        if self.instances[driver.name]["group"].startswith("clock"):
            return "clock tree"
        if driver.master.startswith("TIE"):
            return "tie cell"
        return "logic %s" % self.unit(driver)

    def endpoint(self, instance, pin):
        master = self.masters[instance.master]
        if is_macro(master):
            return "SRAM input %s" % re.sub(r"\[\d+\]$", "", pin)
        if REGISTER.match(instance.master):
            if pin in ("D", "SI", "SE"):
                return "register %s" % pin
            return "register reset" if "RESET" in pin or "SET" in pin else "register %s" % pin
        if cell_role(master) == "gate":
            return "clock gate"
        return "logic"

    def endpoints(self, start):
        found = Counter()
        seen = {start.name}
        nets = [self.connections.output(start)]
        while nets:
            net = nets.pop()
            if self.ports.get(net) == "output":
                found["output port"] += 1
            for load, pin in self.connections.loads[net]:
                if self.passes(load):
                    if load.name not in seen:
                        seen.add(load.name)
                        nets.append(self.connections.output(load))
                else:
                    found[self.endpoint(load, pin)] += 1
        if not found:
            raise SplitError("%s reaches no endpoint through its buffers" % start.name)
        return found


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * (len(ordered) - 1) + 0.5))]


# one layout, checked across its sources
def read_layout(paths, lefs, label):
    instances = read_instances(paths["instances"])
    signoff = read_signoff(paths["signoff"])
    report = read_signoff_report(paths["report"])
    placement = read_def(paths["def"])
    try:
        netlist = read_netlist(paths["netlist"])
        masters = read_lefs(lefs)
        connections = Connections(netlist, masters)
    except NetlistError as error:
        raise SplitError(str(error))
    fill = match_sources(paths, netlist, instances, signoff, placement)
    spares = spare_cells(paths.get("spares"), netlist, connections)

    groups = {name: group_of(name, row, spares) for name, row in instances.items()}
    cells = Counter(groups.values())
    power = defaultdict(lambda: dict.fromkeys(SOURCES, 0))
    totals = dict.fromkeys(SOURCES, 0)
    for name, group in groups.items():
        values = dict(instances[name]["power"])
        values["signoff"] = exact(signoff[name][1][3])
        for source in SOURCES:
            power[group][source] += values[source]
            if group != SRAM_GROUP:
                totals[source] += values[source]

    # the groups against a total summed apart from them
    for source in RUNS:
        whole = sum((row["power"][source] for row in instances.values() if row["group"] != SRAM_GROUP), Decimal(0))
        parts = sum((power[group][source] for group in power if group != SRAM_GROUP), Decimal(0))
        if parts != whole or totals[source] != whole:
            raise SplitError("the groups add up to %s uW at %s, not to the standard-cell total %s uW"
                             % (parts, source, whole))
    whole = sum(exact(values[3]) for name, (_, values) in signoff.items()
                if values[3] and groups.get(name, "") != SRAM_GROUP)
    parts = sum(power[group]["signoff"] for group in power if group != SRAM_GROUP)
    if parts != whole or totals["signoff"] != whole:
        raise SplitError("the groups add up to %.9g W in sign-off's power, not to its standard-cell total %.9g W"
                         % (from_exact(parts), from_exact(whole)))

    # sign-off's figures: its instances, and each SRAM at the power it states
    drawing = [values for _, values in signoff.values() if values is not ZERO_VALUES]
    listed = [math.fsum(values[index] for values in drawing) * 1e3 for index in range(4)]
    for index, kind in enumerate(KINDS[:3]):
        if abs(listed[index] - report[kind]) > 1e-9 * max(abs(report[kind]), 1.0):
            raise SplitError("%s sums to %.6f mW of %s power, and %s gives %.6f mW"
                             % (paths["signoff"], listed[index], kind, paths["report"], report[kind]))
    srams = cells[SRAM_GROUP]
    liberty = from_exact(power[SRAM_GROUP]["signoff"]) * 1e3
    stated = report["total"] - listed[3]
    if abs(stated - (report["macro"] - liberty)) > 1e-6:
        raise SplitError("%s: the SRAMs' power %.6f mW less their Liberty power %.6f mW is not the %.6f mW "
                         "that the total holds beyond the instances" % (paths["report"], report["macro"], liberty,
                                                                        stated))

    table = {}
    for group in power:
        table[group] = {"cells": cells[group]}
        for source in SOURCES:
            table[group][source] = (from_exact(power[group][source]) * 1e6 if source == "signoff"
                                    else float(power[group][source]))
    total = {"cells": sum(count for group, count in cells.items() if group != SRAM_GROUP)}
    for source in SOURCES:
        total[source] = from_exact(totals[source]) * 1e6 if source == "signoff" else float(totals[source])

    layout = {"label": label, "paths": paths, "table": table, "total": total, "fill": fill,
              "instances": len(instances),
              "die": placement["die"], "signoff_total_mw": report["total"], "stated_mw": stated, "srams": srams}
    layout["holds"] = hold_chains(netlist, masters, connections, instances, signoff, placement, groups)
    return layout


def hold_chains(netlist, masters, connections, instances, signoff, placement, groups):
    chains = Chains(netlist, masters, connections, instances)
    holds = []
    for instance in netlist.instances:
        if groups[instance.name] != "hold buffers":
            continue
        if cell_role(masters[instance.master]) != "buffer":
            raise SplitError("the hold buffer %s is %s, no buffer" % (instance.name, instance.master))
        x, y = place_of(placement, instance.name)
        source, before = chains.source(instance)
        found = chains.endpoints(instance)
        holds.append({"instance": instance.name, "master": instance.master, "unit": chains.unit(instance),
                      "x": x, "y": y, "source": source,
                      "endpoint": "+".join(sorted(found)), "endpoints": sum(found.values()), "before": before,
                      "signoff": signoff[instance.name][1][3] * 1e6,
                      "workload": float(instances[instance.name]["power"]["workload"])})
    return holds


def hold_classes(holds):
    classes = defaultdict(list)
    for hold in holds:
        classes[(hold["source"], hold["endpoint"])].append(hold)
    rows = {}
    for key, members in classes.items():
        units = Counter(member["unit"] for member in members)
        unit, count = min(units.items(), key=lambda item: (-item[1], item[0]))
        xs = [member["x"] for member in members]
        ys = [member["y"] for member in members]
        rows[key] = {"count": len(members), "signoff": math.fsum(member["signoff"] for member in members),
                     "workload": math.fsum(member["workload"] for member in members),
                     "unit": "%s %.0f%%" % (unit, 100.0 * count / len(members)),
                     "x": sum(xs) / len(xs), "y": sum(ys) / len(ys),
                     "x_band": "%.0f-%.0f" % (percentile(xs, 0.1), percentile(xs, 0.9)),
                     "y_band": "%.0f-%.0f" % (percentile(ys, 0.1), percentile(ys, 0.9))}
    return rows


def hold_masters(holds):
    rows = {}
    for hold in holds:
        row = rows.setdefault(hold["master"], {"count": 0, "signoff": 0.0, "workload": 0.0})
        row["count"] += 1
        row["signoff"] += hold["signoff"]
        row["workload"] += hold["workload"]
    return rows


# text
def columns(rows, left=1):
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) if index < left else cell.rjust(width)
                      for index, (cell, width) in enumerate(zip(row, widths))).rstrip() for row in rows]


def signed(value, digits=1):
    text = "%+.*f" % (digits, value)
    return text.replace("-", "+", 1) if float(text) == 0 else text


def share(value, total):
    return "%.1f" % (100.0 * value / total) if total else "-"


def ordered_groups(layouts):
    groups = {}
    for layout in layouts:
        for group, row in layout["table"].items():
            if group != SRAM_GROUP:
                groups.setdefault(group, row["signoff"])
    return sorted(groups, key=lambda group: order_key(group, groups[group]))


def header_lines(layout, role=""):
    paths = layout["paths"]
    die = layout["die"]
    return ["%s%s: %s, %s, %s, %s" % (role, layout["label"], paths["netlist"], paths["def"], paths["instances"],
                                      paths["signoff"]),
            "  die %.1f x %.1f um, %d fill and tap cells placed and at 0 W in sign-off's list, not in the netlist"
            % (die[2] - die[0], die[3] - die[1], layout["fill"]),
            "  sign-off %.3f mW = standard cells %.3f mW + SRAMs by Liberty %.3f mW + %d SRAMs stated at %.3f mW "
            "each" % (layout["signoff_total_mw"], layout["total"]["signoff"] / 1e3,
                      layout["table"].get(SRAM_GROUP, {"signoff": 0.0})["signoff"] / 1e3, layout["srams"],
                      layout["stated_mw"] / layout["srams"] if layout["srams"] else 0.0)]


# SRAM clock edges of the workload run: every edge at the clock pin against
# those at which the registered enable is 1, which hold for whole cycles
def sram_edges(saif_path, period_ns):
    text = open(saif_path).read()
    timescale = re.search(r"\(TIMESCALE\s+1\s+ps\)", text)
    if not timescale:
        raise SplitError("%s: no TIMESCALE of 1 ps" % saif_path)
    period = period_ns * 1000.0
    rows = []
    for match in re.finditer(r"\(INSTANCE\s+(\S*u_mem\S*)\s+\(NET\n(.*?)\n\)\s*\)", text, re.S):
        name = match.group(1).replace("\\", "")
        pins = {}
        for pin in ("clk", "ce_in"):
            found = re.search(r"\(%s \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)" % pin,
                              match.group(2))
            if not found:
                raise SplitError("%s: %s has no %s record" % (saif_path, name, pin))
            pins[pin] = [int(value) for value in found.groups()]
        edges = pins["clk"][3] // 2
        enabled = pins["ce_in"][1] / period
        rows.append((name, edges, enabled))
    if not rows:
        raise SplitError("%s: no SRAM instance" % saif_path)
    return rows


def sram_table(rows):
    table = [["SRAM", "clock edges", "enabled", "share %"]]
    for name, edges, enabled in sorted(rows):
        table.append([name, str(edges), "%.0f" % enabled, share(enabled, edges)])
    edges = sum(row[1] for row in rows)
    enabled = math.fsum(row[2] for row in rows)
    table.append(["all", str(edges), "%.0f" % enabled, share(enabled, edges)])
    return ["SRAM clock edges in the workload window, and those with the SRAM enabled"] + columns(table)


def group_table(layout):
    total = layout["total"]
    rows = [["group, uW", "cells"] + [item for source in SOURCES for item in (SOURCE_TITLES[source], "%")]]
    for group in ordered_groups([layout]):
        row = layout["table"][group]
        rows.append([group, str(row["cells"])] + [item for source in SOURCES
                                                   for item in ("%.1f" % row[source], share(row[source],
                                                                                            total[source]))])
    rows.append(["standard cells", str(total["cells"])] + [item for source in SOURCES
                                                            for item in ("%.1f" % total[source], "100.0")])
    sram = layout["table"].get(SRAM_GROUP)
    if sram:
        rows.append(["SRAMs by Liberty (left out)", str(sram["cells"])]
                    + [item for source in SOURCES for item in ("%.1f" % sram[source], "")])
    return columns(rows)


def hold_tables(layout):
    holds = layout["holds"]
    lines = ["Hold buffers by master"]
    rows = [["master", "buffers", "sign-off uW", "workload uW"]]
    for master, row in sorted(hold_masters(holds).items()):
        rows.append([master, str(row["count"]), "%.1f" % row["signoff"], "%.1f" % row["workload"]])
    rows.append(["all", str(len(holds)), "%.1f" % math.fsum(hold["signoff"] for hold in holds),
                 "%.1f" % math.fsum(hold["workload"] for hold in holds)])
    lines += columns(rows)
    lines += ["", "Hold buffers by the source and endpoints of their chain"]
    rows = [["source", "endpoint", "buffers", "sign-off uW", "workload uW", "unit", "mean x", "mean y",
             "x band", "y band"]]
    classes = hold_classes(holds)
    for key in sorted(classes, key=lambda key: (-classes[key]["count"], key)):
        row = classes[key]
        rows.append([key[0], key[1], str(row["count"]), "%.1f" % row["signoff"], "%.1f" % row["workload"],
                     row["unit"], "%.1f" % row["x"], "%.1f" % row["y"], row["x_band"], row["y_band"]])
    return lines + columns(rows, 2)


def legend():
    return [
        "Each source is split over the same instances. The clock trees, clock gates, registers and port",
        "buffers are the groups of the power report, and the cells of hold, setup and design repair and of",
        "the spare islands are taken out of them by name. Logic takes the unit of the power report. A hold",
        "buffer's chain runs back to the first cell or port that is no buffer or inverter, and on past",
        "buffers and inverters to its endpoints. Hold and rebuffer cells count as buffers. Locations are",
        "cell origins in um, and the bands run from the 10th to the 90th percentile."]


# Every check stops the split where it fails, so those listed here passed.
def check_lines(layouts):
    rows = [["check", "result"]]
    for layout in layouts:
        rows += [["%s: the four sources name the same %d instances and masters" % (layout["label"],
                                                                                 layout["instances"]), "PASS"],
                 ["%s: the groups add up exactly to each source's standard-cell total" % layout["label"], "PASS"],
                 ["%s: sign-off's instances and stated SRAMs make its total" % layout["label"], "PASS"]]
    return [""] + columns(rows) + ["%d passed, 0 failed" % (len(rows) - 1)]


def single_report(layout):
    lines = ["Standard-cell power of %s by group, SRAMs apart" % layout["label"], ""]
    lines += header_lines(layout) + [""] + group_table(layout) + [""] + hold_tables(layout)
    if layout.get("sram_edges"):
        lines += [""] + sram_table(layout["sram_edges"])
    return lines + [""] + legend() + check_lines([layout])


def difference_table(title, names, reference, this, fields):
    rows = [[title] + [item for _, heading, _ in fields for item in ("%s ref" % heading, "%s new" % heading,
                                                                      "change")]]
    for name in names:
        left = reference.get("rows", {}).get(name)
        right = this.get("rows", {}).get(name)
        row = [name]
        for field, _, digits in fields:
            before = left[field] if left else 0
            after = right[field] if right else 0
            if digits is None:
                row += [str(before), str(after), "%+d" % (after - before)]
            else:
                row += ["%.*f" % (digits, before), "%.*f" % (digits, after), signed(after - before, digits)]
        rows.append(row)
    return columns(rows)


def comparison_report(reference, this):
    lines = ["Standard-cell power of %s against %s by group, SRAMs apart" % (this["label"], reference["label"]), ""]
    lines += header_lines(reference, "ref ") + header_lines(this, "new ")
    names = ordered_groups([reference, this]) + ["standard cells", "SRAMs by Liberty (left out)"]
    sides = []
    for layout in (reference, this):
        rows = dict(layout["table"])
        rows["standard cells"] = layout["total"]
        if SRAM_GROUP in rows:
            rows["SRAMs by Liberty (left out)"] = rows.pop(SRAM_GROUP)
        sides.append({"label": layout["label"], "rows": rows})
    for source in ("signoff",) + RUNS:
        lines += ["", "%s, uW" % SOURCE_TITLES[source]]
        lines += difference_table("group", names, sides[0], sides[1], [("cells", "cells", None), (source, "uW", 1)])

    lines += ["", "Hold buffers by master"]
    masters = [{"label": layout["label"], "rows": hold_masters(layout["holds"])} for layout in (reference, this)]
    lines += difference_table("master", sorted(set(masters[0]["rows"]) | set(masters[1]["rows"])), masters[0],
                              masters[1], [("count", "buffers", None), ("signoff", "sign-off uW", 1)])
    lines += ["", "Hold buffers by the source and endpoints of their chain"]
    classes = [{"label": layout["label"], "rows": {"%s -> %s" % key: row
                                                  for key, row in hold_classes(layout["holds"]).items()}}
               for layout in (reference, this)]
    keys = sorted(set(classes[0]["rows"]) | set(classes[1]["rows"]),
                  key=lambda key: (-max(side["rows"].get(key, {"count": 0})["count"] for side in classes), key))
    lines += difference_table("source -> endpoint", keys, classes[0], classes[1],
                              [("count", "buffers", None), ("signoff", "sign-off uW", 1)])
    for layout in (reference, this):
        if layout.get("sram_edges"):
            lines += ["", "%s:" % layout["label"]] + sram_table(layout["sram_edges"])
    return lines + [""] + legend() + check_lines([reference, this])


# tables for other tools
def csv_rows(layout, side):
    rows = []
    for group in ordered_groups([layout]) + ["standard cells", SRAM_GROUP]:
        row = layout["total"] if group == "standard cells" else layout["table"].get(group)
        if row is None:
            continue
        name = "SRAMs by Liberty (left out)" if group == SRAM_GROUP else group
        rows.append([side, layout["label"], name, row["cells"]] + ["%.6f" % row[source] for source in SOURCES])
    return rows


def write_csv(path, layouts):
    with open(path, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["side", "layout", "group", "cells"] + ["%s_uW" % source for source in SOURCES])
        for side, layout in layouts:
            writer.writerows(csv_rows(layout, side))
        if len(layouts) == 2:
            reference = {row[2]: row for row in csv_rows(layouts[0][1], "")}
            this = {row[2]: row for row in csv_rows(layouts[1][1], "")}
            for name in list(reference) + [name for name in this if name not in reference]:
                before = reference.get(name, [0] * 4 + [0.0] * len(SOURCES))
                after = this.get(name, [0] * 4 + [0.0] * len(SOURCES))
                writer.writerow(["difference", "", name, after[3] - before[3]]
                                + ["%.6f" % (float(after[4 + index]) - float(before[4 + index]) + 0.0)
                                   for index in range(len(SOURCES))])


def write_holds(path, holds):
    with open(path, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["instance", "master", "x_um", "y_um", "source", "endpoint_kind", "endpoint_count",
                         "unit", "buffers_before", "signoff_uW", "workload_uW"])
        for hold in sorted(holds, key=lambda hold: hold["instance"]):
            writer.writerow([hold["instance"], hold["master"], "%.3f" % hold["x"], "%.3f" % hold["y"],
                             hold["source"], hold["endpoint"], hold["endpoints"], hold["unit"], hold["before"],
                             "%.6f" % hold["signoff"], "%.6f" % hold["workload"]])


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of a routed layout by group.")
    for prefix, help_text in (("", "the layout"), ("against-", "a second layout to set beside it")):
        required = not prefix
        parser.add_argument("--%sinstances" % prefix, required=required,
                            help="power_instances.csv of the power report of %s" % help_text)
        parser.add_argument("--%ssignoff" % prefix, required=required, help="sign-off's power/instances.tsv")
        parser.add_argument("--%ssignoff-report" % prefix, required=required, help="sign-off's report.json")
        parser.add_argument("--%snetlist" % prefix, required=required)
        parser.add_argument("--%sdef" % prefix, required=required)
        parser.add_argument("--%sspares" % prefix, help="spare_cells.tsv, where the layout has spares")
        parser.add_argument("--%slabel" % prefix)
        parser.add_argument("--%ssaif" % prefix, help="pin SAIF of the workload run of the power report")
    parser.add_argument("--period-ns", type=float, help="core_clk period of the workload run, for --saif")
    parser.add_argument("--lef", action="append", required=True, help="cell and SRAM views, for the pin directions")
    parser.add_argument("--report", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--hold-csv", required=True)
    options = parser.parse_args()
    outputs = (options.report, options.csv, options.hold_csv)
    for path in outputs:
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
        if os.path.exists(path):
            os.remove(path)

    def paths(prefix):
        names = ("instances", "signoff", "signoff_report", "netlist", "def", "spares")
        given = {name: getattr(options, prefix + name) for name in names}
        given["report"] = given.pop("signoff_report")
        return given

    try:
        against = paths("against_")
        compare = any(against.values())
        if compare and not all(path for name, path in against.items() if name != "spares"):
            raise SplitError("the second layout needs --against-instances, --against-signoff, "
                             "--against-signoff-report, --against-netlist and --against-def")
        if (options.saif or options.against_saif) and not options.period_ns:
            raise SplitError("--saif needs --period-ns")
        this = read_layout(paths(""), options.lef, options.label or options.netlist)
        if options.saif:
            this["sram_edges"] = sram_edges(options.saif, options.period_ns)
        layouts = [("this", this)]
        if compare:
            reference = read_layout(against, options.lef, options.against_label or options.against_netlist)
            if options.against_saif:
                reference["sram_edges"] = sram_edges(options.against_saif, options.period_ns)
            layouts.insert(0, ("reference", reference))
            lines = comparison_report(reference, this)
        else:
            lines = single_report(this)
    except (SplitError, NetlistError, OSError, csv.Error) as error:
        message = "power_split: %s" % error
        print(message)
        print("0 passed, 1 failed")
        with open(options.report, "w") as file:
            file.write(message + "\n0 passed, 1 failed\n")
        return 1

    write_csv(options.csv, layouts)
    write_holds(options.hold_csv, this["holds"])
    print("\n".join(lines))
    with open(options.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
