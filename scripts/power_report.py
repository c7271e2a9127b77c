#!/usr/bin/env python3
"""Standard-cell power of the routed netlist, or of an unrouted stage, at full load, partial load and idle."""
import argparse
import csv
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import textwrap
import time
from concurrent.futures import ThreadPoolExecutor

from gating_share import NetlistError, read_lefs, read_netlist
from power_groups import FLOW_UNIT, SRAM_GROUP, classify, group_names, units_of

RUNS = ("workload", "partial", "idle")
TOP_RUNS = ("idle", "partial")
TOP_COUNT = 20

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
CELL_GROUPS = ("Clock", "Sequential", "Combinational")
KINDS = ("internal", "switching", "leakage")
NUMBER = r"(-?[0-9.]+(?:e[-+]?\d+)?)"
HEADER = re.compile(r"^(Group\s+)?Internal\s+Switching\s+Leakage\s+Total$|^(Power\s+){4}\(Watts\)$|^-+$")
SAIF_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$\[\].]*$")


class PowerError(Exception):
    pass


def log_tail(path, count=15):
    try:
        with open(path) as file:
            return "".join(file.readlines()[-count:])
    except OSError:
        return "(no log)\n"


def read_design(path):
    with open(path) as file:
        design = json.load(file)
    clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    return {"bench_top": design["bench"]["top"], "bench_files": design["bench"]["files"],
            "timescale": design["bench"].get("timescale", "1ns/1ps"), "core_period_ns": clocks["core_clk"],
            "clocks": list(clocks)}


# run-time cell models
def write_models(kit_dir, model_dir):
    kit_models = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*_RVT_TT_*.v")))
    if not kit_models:
        raise PowerError("no RVT cell models in %s" % kit_dir)
    os.makedirs(model_dir, exist_ok=True)
    written = []
    # The kit models the RVT cells alone, and the other flavors differ from
    # them in timing only, so each model is copied under the LVT and SLVT names.
    for path in kit_models:
        with open(path) as file:
            text = file.read()
        for flavor in ("L", "SL"):
            target = os.path.join(model_dir, os.path.basename(path).replace("_RVT_", "_%s_" % flavor))
            with open(target, "w") as file:
                file.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavor, text))
            written.append(target)
    return written


# simulation
def simulate(options, design, sources, run, log, activity=None):
    environment = dict(os.environ)
    if activity:
        saif, start_ps, end_ps = activity
        environment.update(ACTIVITY_FILE=saif, ACTIVITY_SCOPE=design["bench_top"] + ".dut",
                           ACTIVITY_FROM_PS=str(start_ps), ACTIVITY_TO_PS=str(end_ps))
    command = options.simulator.split() + [sources, design["bench_top"], str(options.threads), log,
                                           "+test=%s" % run, "+period_ns=%s" % design["core_period_ns"],
                                           *options.plusarg]
    result = subprocess.run(command, env=environment)
    if result.returncode != 0:
        raise PowerError("the %s run of the simulator failed (exit %d); the end of %s:\n%s"
                         % (run, result.returncode, log, log_tail(log)))


def bench_figures(run, log):
    with open(log) as file:
        lines = file.read().splitlines()
    figures = {}
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            figures[words[1]] = float(words[2])
    verdicts = [line.strip() for line in lines if line.strip() and not line.startswith(("FIGURE ", "- "))]
    if not verdicts or verdicts[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        raise PowerError("the %s run did not pass on the netlist; the end of %s:\n%s" % (run, log, log_tail(log)))
    return figures


def window_of(run, figures, windows, notes):
    start = figures.get("%s_start_ns" % run)
    end = figures.get("%s_end_ns" % run)
    if run in windows:
        if start is not None and end is not None:
            notes.append("the %s window of %.0f to %.0f ns that the bench gives is overridden by --window"
                         % (run, start, end))
        start, end = windows[run]
        source = "option"
    elif start is not None and end is not None:
        source = "bench"
    else:
        raise PowerError("the %s run printed no FIGURE %s_start_ns and %s_end_ns, so it has no window; "
                         "a manual run can give one with --window %s=START:END" % (run, run, run, run))
    if end <= start:
        raise PowerError("the %s window ends at %.3f ns, before its start at %.3f ns" % (run, end, start))
    return start, end, source


# activity: the simulator counts nets, and the power analysis reads cell pins
def read_saif(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise PowerError("cannot read %s: %s" % (path, error.strerror))
    items = re.findall(r'\(|\)|"[^"]*"|[^\s()"]+', text)
    if not items:
        raise PowerError("%s is empty" % path)
    position = 0

    def group():
        nonlocal position
        if items[position] != "(":
            raise PowerError("%s: expected '(' at item %d, found %r" % (path, position, items[position]))
        position += 1
        content = []
        while position < len(items) and items[position] != ")":
            if items[position] == "(":
                content.append(group())
            else:
                content.append(items[position])
                position += 1
        if position >= len(items):
            raise PowerError("%s: unbalanced parentheses" % path)
        position += 1
        return content

    root = group()
    if position != len(items) or root[0] != "SAIFILE":
        raise PowerError("%s is not one SAIF file" % path)
    header = {entry[0]: entry[1:] for entry in root[1:] if isinstance(entry, list) and entry[0] != "INSTANCE"}
    if header.get("TIMESCALE") not in (["1", "ps"], ["1ps"]) or "DURATION" not in header:
        raise PowerError("%s: expected TIMESCALE 1 ps and a DURATION" % path)
    duration = int(header["DURATION"][0])
    if duration <= 0:
        raise PowerError("%s covers no time" % path)

    # down through the bench to the design
    scope = [entry for entry in root[1:] if isinstance(entry, list) and entry[0] == "INSTANCE"]
    for _ in range(2):
        if len(scope) != 1:
            raise PowerError("%s: expected one instance on the way to the design" % path)
        scope = [entry for entry in scope[0][2:] if isinstance(entry, list)]
    records = {}
    for entry in scope:
        if entry[0] != "NET":
            continue
        for record in entry[1:]:
            if not isinstance(record, list) or not record or isinstance(record[0], list):
                raise PowerError("%s: cannot read a net record" % path)
            name = record[0].replace("\\", "")
            states = {}
            for state in record[1:]:
                if not isinstance(state, list) or len(state) != 2 or not state[1].isdigit():
                    raise PowerError("%s: cannot read the record of %s" % (path, name))
                states[state[0]] = int(state[1])
            if not {"T0", "T1", "TC"} <= set(states):
                raise PowerError("%s: %s lacks T0, T1 or TC" % (path, name))
            records[name] = states
    if not records:
        raise PowerError("%s holds no nets of the design" % path)
    return duration, records


def saif_name(name):
    if not SAIF_NAME.match(name):
        raise PowerError("%s cannot be named in SAIF" % name)
    return name.replace("[", "\\[").replace("]", "\\]")


def saif_record(name, states):
    return "(%s (T0 %d) (T1 %d) (TX %d) (TC %d))" % (
        saif_name(name), states["T0"], states["T1"], states.get("TX", 0), states["TC"])


def write_pin_saif(netlist, duration, records, bench_top, path):
    lines = ['(SAIFILE', '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DESIGN "%s")' % netlist.module,
             '(DIVIDER / )', '(TIMESCALE 1 ps)', '(DURATION %d)' % duration,
             '(INSTANCE %s' % bench_top, '(INSTANCE dut', '(NET']
    lines.extend(saif_record(port, records[port]) for port in netlist.ports if port in records)
    lines.append(")")
    for instance in netlist.instances:
        known = [(pin, net) for pin, net in instance.pins.items() if net in records]
        if known:
            lines.append("(INSTANCE %s (NET" % saif_name(instance.name))
            lines.extend(saif_record(pin, records[net]) for pin, net in known)
            lines.append("))")
    lines += [")", ")", ")"]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def unknown_share(duration, records):
    unknown = sum(states.get("TX", 0) for states in records.values())
    return 100.0 * unknown / (duration * len(records))


# reports of the power analysis
def read_report(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise PowerError("cannot read %s: %s" % (path, error.strerror))
    if not any(line.strip() for line in lines):
        raise PowerError("%s is empty" % path)
    return lines


def parse_power(path):
    groups = {}
    row = re.compile(r"^(%s)\s+%s\s+%s\s+%s\s+%s(\s+\S+%%)?$" % ("|".join(GROUPS), NUMBER, NUMBER, NUMBER, NUMBER))
    for line in read_report(path):
        text = line.strip()
        match = row.match(text)
        if match:
            groups[match.group(1)] = [float(value) for value in match.group(2, 3, 4, 5)]
        elif text and not HEADER.match(text) and not re.match(r"^\S+%(\s+\S+%)*$", text):
            raise PowerError("%s: cannot read %r" % (path, line))
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise PowerError("%s has no %s row" % (path, ", ".join(missing)))
    return groups


def parse_instances(path, names):
    rows = {}
    row = re.compile(r"^%s\s+%s\s+%s\s+%s\s+(\S+)$" % (NUMBER, NUMBER, NUMBER, NUMBER))
    for line in read_report(path):
        text = line.strip()
        match = row.match(text)
        if not match:
            if text and not HEADER.match(text):
                raise PowerError("%s: cannot read %r" % (path, line))
            continue
        name = match.group(5).replace("\\", "")
        values = [float(value) for value in match.group(1, 2, 3, 4)]
        if name not in names:
            raise PowerError("%s: %s is no instance of the netlist" % (path, name))
        if name in rows:
            raise PowerError("%s lists %s twice" % (path, name))

        # Each figure is printed to seven digits, so the three kinds can
        # miss their printed total by a few parts in a million.
        if abs(sum(values[:3]) - values[3]) > 2.5e-6 * max(abs(value) for value in values):
            raise PowerError("%s: the kinds of %s do not add up to its total: %r" % (path, name, line))
        rows[name] = values
    if len(rows) != len(names):
        missing = sorted(name for name in names if name not in rows)
        raise PowerError("%s lists %d of the netlist's %d instances, and not %s"
                         % (path, len(rows), len(names), missing[0]))
    return rows


def parse_activity(path):
    origins = {}
    for line in read_report(path):
        words = line.split()
        if len(words) != 2 or not words[1].isdigit():
            raise PowerError("%s: cannot read %r" % (path, line))
        origins[words[0]] = int(words[1])
    pins = sum(origins.values())
    if not pins:
        raise PowerError("%s counts no pins" % path)
    return 100.0 * origins.get("saif", 0) / pins


def parse_parasitics(path, loaded):
    missing = []
    listed = 0
    for line in read_report(path):
        match = re.match(r"^Found (\d+) (partially )?unannotated drivers\.$", line.strip())
        if match:
            listed += int(match.group(1))
        elif line.startswith(" ") and len(line.split()) == 1 and listed > 0:
            listed -= 1
            pin = line.strip().replace("\\", "")
            if pin in loaded:
                missing.append(pin)
        else:
            raise PowerError("%s: cannot read %r" % (path, line))
    if listed:
        raise PowerError("%s lists fewer drivers than it counts" % path)
    return missing


# A driver whose net has no other pin has no wire, and no parasitics either.
def loaded_drivers(netlist):
    connections = {}
    for instance in netlist.instances:
        for net in instance.pins.values():
            connections[net] = connections.get(net, 0) + 1
    return {"%s/%s" % (instance.name, pin) for instance in netlist.instances
            for pin, net in instance.pins.items()
            if net is not None and (connections[net] > 1 or net in netlist.ports)}


def openroad(threads, environment, log):
    with open(log, "w") as file:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
                                 "scripts/power_report.tcl"], stdout=file, stderr=subprocess.STDOUT,
                                env=dict(os.environ, **environment))
    if result.returncode != 0 or "POWER REPORT DONE" not in open(log).read():
        raise PowerError("OpenROAD stopped (exit %d); the end of %s:\n%s" % (result.returncode, log, log_tail(log)))


REPORTS = ("power.rpt", "instances.rpt", "activity.rpt", "parasitics.rpt")


def analyse(options, spef, saif, work):
    for name in REPORTS:
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    environment = {"POWER_NETLIST": options.netlist_copy, "POWER_SDC": options.sdc,
                   "POWER_SAIF": saif, "POWER_SCOPE": options.scope, "POWER_OUT": work}
    if options.estimate:
        environment["POWER_STAGE_DEF"] = options.def_copy
        if options.ideal_clocks:
            environment["POWER_IDEAL_CLOCKS"] = "1"
    else:
        environment["POWER_SPEF"] = spef
    openroad(1, environment, os.path.join(work, "power.log"))


def read_analysis(work, loaded, groups):
    power = parse_power(os.path.join(work, "power.rpt"))
    instances = parse_instances(os.path.join(work, "instances.rpt"), groups)
    sram_power = sum(instances[name][3] for name, group in groups.items() if group == SRAM_GROUP)
    if abs(power["Macro"][3] - sram_power) > 1e-5 * max(sram_power, 1e-9):
        raise PowerError("%s: the SRAMs in instances.rpt are not the macro group of power.rpt" % work)
    return {"power": power, "instances": instances,
            "annotated": parse_activity(os.path.join(work, "activity.rpt")),
            "missing": parse_parasitics(os.path.join(work, "parasitics.rpt"), loaded)}


def snapshot(paths, folder):
    # The layout may be written again while the runs go on, so every step reads copies.
    os.makedirs(folder, exist_ok=True)
    stamps = [os.path.getmtime(path) for path in paths]
    copies = []
    for path in paths:
        copies.append(os.path.join(folder, os.path.basename(path)))
        shutil.copyfile(path, copies[-1])
    if [os.path.getmtime(path) for path in paths] != stamps:
        raise PowerError("%s changed while it was copied" % " or ".join(paths))
    with open(copies[0], "rb") as file:
        digest = hashlib.sha256(file.read()).hexdigest()[:16]
    return copies, stamps, digest


def read_state(path):
    try:
        with open(path) as file:
            state = json.load(file)
    except (OSError, ValueError) as error:
        raise PowerError("cannot read %s, so there is no earlier run to report again: %s" % (path, error))
    for key in ("netlist", "layout", "spef", "parasitics", "windows", "plusargs"):
        if key not in state:
            raise PowerError("%s has no %s" % (path, key))
    return state


# activity of one run, for its verdict, window and unknown share
def read_run(options, netlist, design, run, windows, notes, write_pins):
    work = os.path.join(options.out, run)
    start, end, source = window_of(run, bench_figures(run, os.path.join(work, "bench.log")), windows, notes)
    net_saif = os.path.join(work, "nets.saif")
    duration, records = read_saif(net_saif)
    if abs(duration - (end - start) * 1000) > 1000:
        raise PowerError("%s covers %d ps of a %.0f ps window" % (net_saif, duration, (end - start) * 1000))
    if write_pins:
        write_pin_saif(netlist, duration, records, design["bench_top"], os.path.join(work, "pins.saif"))
    return {"window": (start, end, source), "unknown": unknown_share(duration, records)}


def measure(options, notes):
    for path in (options.design, *options.lef):
        if not os.path.isfile(path):
            raise PowerError("%s is missing" % path)
    design = read_design(options.design)
    options.scope = design["bench_top"] + "/dut"
    state_path = os.path.join(options.out, "state.json")
    if options.reuse:
        state = read_state(state_path)
        notes.append("reports of the earlier run in %s read again, without the simulator or the timer"
                     % options.out)
        options.plusarg = state["plusargs"]
        if state.get("estimate", False) != options.estimate:
            raise PowerError("the earlier run in %s was made %s --estimate" % (
                options.out, "with" if state.get("estimate", False) else "without"))
    else:
        # A stage DEF is written on demand, so its absence gets a message of its own.
        if options.estimate and not os.path.isfile(options.routed_def):
            raise PowerError("the stage DEF %s is missing, so the wires have no placement to be estimated "
                             "from; make power-stage writes it from the stage database" % options.routed_def)
        for path in (options.netlist, options.routed_def, options.sdc, *options.macro_model):
            if not os.path.isfile(path):
                raise PowerError("%s is missing" % path)
        if os.path.exists(state_path):
            os.remove(state_path)
        (netlist_copy, def_copy), (_, def_stamp), digest = snapshot(
            [options.netlist, options.routed_def], os.path.join(options.out, "layout"))
        options.def_copy = def_copy
        state = {"netlist": os.path.relpath(netlist_copy, options.out), "windows": options.windows,
                 "plusargs": options.plusarg, "estimate": options.estimate,
                 "layout": "netlist sha256 %s, layout of %s" % (
                     digest, time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(def_stamp)))}
    notes.append(state["layout"])
    options.netlist_copy = os.path.join(options.out, state["netlist"])
    windows = {run: tuple(window) for run, window in state["windows"].items()}

    # groups and units, before the long runs
    netlist = read_netlist(options.netlist_copy)
    groups, connections = classify(netlist, read_lefs(options.lef), design["clocks"])
    units, unit_sources = units_of(netlist, connections)
    cells = {"groups": groups, "units": units, "unit_sources": unit_sources,
             "masters": {instance.name: instance.master for instance in netlist.instances},
             "nets": connections.outputs, "clocks": design["clocks"]}
    loaded = loaded_drivers(netlist)

    # A stage before the clock tree is timed with ideal clocks, as the flow's
    # own stages are, because one net from each port to thousands of clock
    # pins would give the registers absurd clock slews.
    trees = {"clock tree %s" % clock for clock in design["clocks"]}
    options.ideal_clocks = options.estimate and not trees & set(groups.values())

    if options.reuse:
        runs = {run: read_run(options, netlist, design, run, windows, notes, False) for run in RUNS}
        for run in RUNS:
            runs[run].update(read_analysis(os.path.join(options.out, run), loaded, groups))
        return runs, state["spef"], state["parasitics"], cells

    # parasitics: placement estimates of an unrouted stage, else sign-off's
    # when they are as new as the routed layout
    if options.estimate:
        spef = ""
        parasitics = "placement estimates by estimate_parasitics -placement, not extracted"
    elif os.path.isfile(options.spef) and os.path.getmtime(options.spef) >= def_stamp:
        spef = options.spef
        parasitics = "sign-off's extraction"
    else:
        spef = os.path.join(options.out, "TT.spef")
        if os.path.exists(spef):
            os.remove(spef)
        openroad(options.threads, {"POWER_EXTRACT_DEF": def_copy, "POWER_EXTRACT_SPEF": spef},
                 os.path.join(options.out, "extract.log"))
        if not os.path.isfile(spef) or not os.path.getsize(spef):
            raise PowerError("the extraction wrote no %s" % spef)
        parasitics = "own extraction (%s is missing or older than the routed DEF)" % options.spef

    # each run whole for its verdict and window, then again over the window alone
    models = write_models(options.kit_models, os.path.join(options.out, "models"))
    sources = os.path.join(options.out, "sources.f")
    with open(sources, "w") as file:
        file.write("\n".join(["--timescale", design["timescale"], *models, *options.macro_model,
                              options.netlist_copy, *design["bench_files"]]) + "\n")
    runs = {}
    for run in RUNS:
        work = os.path.join(options.out, run)
        os.makedirs(work, exist_ok=True)
        simulate(options, design, sources, run, os.path.join(work, "bench.log"))
        start, end, _ = window_of(run, bench_figures(run, os.path.join(work, "bench.log")), windows, [])
        net_saif = os.path.join(work, "nets.saif")
        if os.path.exists(net_saif):
            os.remove(net_saif)
        simulate(options, design, sources, run, os.path.join(work, "activity.log"),
                 (net_saif, int(round(start * 1000)), int(round(end * 1000))))
        runs[run] = read_run(options, netlist, design, run, windows, notes, True)

    # one analysis a run, side by side on a thread each
    with ThreadPoolExecutor(max_workers=max(1, min(len(RUNS), options.threads))) as pool:
        futures = [pool.submit(analyse, options, spef, os.path.join(options.out, run, "pins.saif"),
                               os.path.join(options.out, run)) for run in RUNS]
        for future in futures:
            future.result()
    state.update(spef=spef, parasitics=parasitics)
    with open(state_path, "w") as file:
        json.dump(state, file, indent=1)
    for run in RUNS:
        runs[run].update(read_analysis(os.path.join(options.out, run), loaded, groups))
    return runs, spef, parasitics, cells


# breakdown of the standard cells by group and unit
def add_to(totals, key, values):
    row = totals.setdefault(key, [0.0, 0.0, 0.0, 0.0])
    for index, value in enumerate(values):
        row[index] += value


def breakdown(run, cells, order):
    by_group = {group: [0.0] * 4 for group in order}
    by_unit = {}
    for name, values in run["instances"].items():
        group = cells["groups"][name]
        if group != SRAM_GROUP:
            add_to(by_group, group, values)
            add_to(by_unit, cells["units"][name], values)
    run["groups"] = by_group
    run["units"] = by_unit
    run["sum"] = [sum(values[index] for values in by_group.values()) for index in range(4)]
    run["timer"] = [sum(run["power"][group][index] for group in CELL_GROUPS) for index in range(4)]
    unit_sum = [sum(values[index] for values in by_unit.values()) for index in range(4)]
    run["off"] = max(abs(total - timer) for sums in (run["sum"], unit_sum)
                     for total, timer in zip(sums, run["timer"]))

    # The timer adds up its instances in single precision, so its totals
    # drift from the instances' sum by a few parts in a million.
    run["tolerance"] = 1e-5 * abs(run["timer"][3])
    run["top"] = sorted((name for name in run["instances"] if cells["groups"][name] != SRAM_GROUP),
                        key=lambda name: (-run["instances"][name][3], name))[:TOP_COUNT]


def microwatts(values, digits=1):
    return ["%.*f" % (digits, value * 1e6) for value in values]


def columns(rows, right):
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    return ["  ".join(cell.rjust(width) if index in right else cell.ljust(width)
                      for index, (cell, width) in enumerate(zip(row, widths))).rstrip() for row in rows]


def group_table(run, name, cells, order):
    counts = {group: 0 for group in order}
    for group in cells["groups"].values():
        if group != SRAM_GROUP:
            counts[group] += 1
    total = run["sum"][3]
    rows = [["%s, uW" % name, "cells", "internal", "switching", "leakage", "total", "share %"]]
    for group in order:
        rows.append([group, str(counts[group]), *microwatts(run["groups"][group]),
                     "%.1f" % (100.0 * run["groups"][group][3] / total if total else 0.0)])
    rows.append(["standard cells", str(sum(counts.values())), *microwatts(run["sum"]), "100.0"])
    return columns(rows, range(1, 7))


def unit_table(runs, cells):
    counts = {}
    named = {}
    for name, unit in cells["units"].items():
        if cells["groups"][name] != SRAM_GROUP:
            counts[unit] = counts.get(unit, 0) + 1
            named[unit] = named.get(unit, 0) + (cells["unit_sources"][name] == "name")
    order = sorted(counts, key=lambda unit: (-runs["workload"]["units"].get(unit, [0.0] * 4)[3], unit))
    rows = [["unit, uW", "cells", "named", *RUNS]]
    for unit in order:
        rows.append([unit, str(counts[unit]), str(named[unit]),
                     *microwatts(runs[run]["units"].get(unit, [0.0] * 4)[3] for run in RUNS)])
    rows.append(["standard cells", str(sum(counts.values())), str(sum(named.values())),
                 *microwatts(runs[run]["sum"][3] for run in RUNS)])
    return columns(rows, range(1, 3 + len(RUNS)))


def top_table(run, cells):
    rows = [["#", "instance", "master", "group", "unit", "internal", "switching", "leakage",
             "total", "drives"]]
    for rank, instance in enumerate(run["top"], 1):
        rows.append([str(rank), instance, cells["masters"][instance], cells["groups"][instance],
                     cells["units"][instance], *microwatts(run["instances"][instance], 3),
                     " ".join(cells["nets"][instance]) or "-"])
    rows.append(["", "the %d together" % len(run["top"]), "", "", "",
                 *microwatts([sum(run["instances"][instance][index] for instance in run["top"])
                              for index in range(4)], 3), ""])
    return columns(rows, {0, 5, 6, 7, 8})


def write_csvs(runs, cells, order, breakdown_path, instances_path):
    counts = {}
    for name, group in cells["groups"].items():
        counts[group] = counts.get(group, 0) + 1
        if group != SRAM_GROUP:
            counts[("unit", cells["units"][name])] = counts.get(("unit", cells["units"][name]), 0) + 1
    with open(breakdown_path, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["run", "split", "name", "cells", "internal_uW", "switching_uW", "leakage_uW",
                         "total_uW"])
        for run in RUNS:
            figures = runs[run]
            rows = [("group", group, counts.get(group, 0), figures["groups"][group]) for group in order]
            rows.append(("total", "standard cells", sum(counts.get(group, 0) for group in order), figures["sum"]))
            rows += [("unit", unit, counts[("unit", unit)], figures["units"][unit])
                     for unit in sorted(figures["units"])]
            rows += [("timer", group, "", figures["power"][group][:4]) for group in CELL_GROUPS]
            rows.append(("timer", "standard cells", "", figures["timer"]))
            rows.append(("sram", SRAM_GROUP, counts.get(SRAM_GROUP, 0),
                         [sum(figures["instances"][name][index] for name, group in cells["groups"].items()
                              if group == SRAM_GROUP) for index in range(4)]))
            for split, name, count, values in rows:
                writer.writerow([run, split, name, count, *("%.6f" % (value * 1e6) for value in values)])

    with open(instances_path, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["instance", "master", "group", "unit", "unit_from", "drives"]
                        + ["%s_%s_uW" % (run, kind) for run in RUNS for kind in KINDS + ("total",)])
        for name in sorted(cells["groups"]):
            writer.writerow([name, cells["masters"][name], cells["groups"][name], cells["units"][name],
                             cells["unit_sources"][name], " ".join(cells["nets"][name])]
                            + ["%.6f" % (value * 1e6) for run in RUNS for value in runs[run]["instances"][name]])


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power at full load, partial load and idle.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="routed_def", required=True, help="routed DEF, or the stage DEF with --estimate")
    parser.add_argument("--spef", help="sign-off's typical parasitics, used when up to date")
    parser.add_argument("--estimate", action="store_true",
                        help="an unrouted stage: the timer reads its DEF and estimates the wires from the placement")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and SRAM views, for the power groups")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--kit-models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--simulator", required=True, help="command that runs the bench on the netlist")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--window", action="append", default=[],
                        help="RUN=START:END in ns, in place of the window that the bench marks (manual runs)")
    parser.add_argument("--plusarg", action="append", default=[], help="more for every run of the bench")
    parser.add_argument("--worst-case", action="store_true",
                        help="show the two ratios without a limit, as for random inputs between transfers")
    parser.add_argument("--reuse", action="store_true",
                        help="report again from the logs and reports of the earlier run in --out")
    parser.add_argument("--idle-max", type=float, default=15.0)
    parser.add_argument("--partial-max", type=float, default=40.0)
    parser.add_argument("--min-annotated", type=float, default=95.0)
    options = parser.parse_args()
    started = time.time()
    notes = []
    stem = os.path.splitext(options.report)[0]
    breakdown_path = stem + "_breakdown.csv"
    instances_path = stem + "_instances.csv"
    os.makedirs(os.path.dirname(options.report) or ".", exist_ok=True)
    for path in (options.report, breakdown_path, instances_path):
        if os.path.exists(path):
            os.remove(path)

    try:
        if options.reuse and (options.window or options.plusarg):
            raise PowerError("--reuse takes the windows and plusargs of the earlier run")
        if options.estimate == bool(options.spef):
            raise PowerError("a routed layout takes --spef, and an unrouted stage (--estimate) none")
        options.windows = {}
        for text in options.window:
            match = re.match(r"^(\w+)=([0-9.]+):([0-9.]+)$", text)
            if match is None or match.group(1) not in RUNS:
                raise PowerError("--window %s is not RUN=START:END" % text)
            options.windows[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        runs, spef, parasitics, cells = measure(options, notes)
    except (PowerError, NetlistError, OSError, KeyError, ValueError) as error:
        print("power_report: %s" % error)
        print("0 passed, 1 failed")
        with open(options.report, "w") as file:
            file.write("power_report: %s\n0 passed, 1 failed\n" % error)
        return 2

    order = group_names(cells["clocks"])
    for run in RUNS:
        breakdown(runs[run], cells, order)
        runs[run]["cells"] = runs[run]["timer"]
    full = runs["workload"]["cells"][3]
    for run in RUNS:
        runs[run]["share"] = 100.0 * runs[run]["cells"][3] / full if full > 0 else float("inf")

    def row(label, values):
        return "%-34s" % label + "".join(" %14s" % value for value in values)

    def milliwatts(values):
        return ["%.3f" % (value * 1e3) for value in values]

    if options.estimate:
        title = "Standard-cell power of the unrouted stage %s at TT, SRAMs excluded (estimates)" % options.netlist
        wires = ["wires: placement estimates of %s, not extracted" % options.routed_def,
                 "clocks: %s" % ("ideal, no clock tree yet" if options.ideal_clocks else "propagated through the tree")]
    else:
        title = "Standard-cell power of %s at TT, SRAMs excluded (estimates)" % options.netlist
        wires = ["parasitics: %s, %s" % (parasitics, spef)]
    if options.worst_case:
        title += ", worst case"
    lines = [title, ""] + wires
    if options.plusarg:
        lines.append("bench plusargs: %s" % " ".join(options.plusarg))
    lines += ["", row("mW", RUNS),
              row("window ns", ["%.0f-%.0f" % runs[run]["window"][:2] for run in RUNS]),
              row("window from", [runs[run]["window"][2] for run in RUNS])]
    for index, kind in enumerate(KINDS + ("total",)):
        lines.append(row("standard cells %s" % kind, milliwatts(runs[run]["cells"][index] for run in RUNS)))
    lines.append(row("SRAMs by Liberty (left out)", milliwatts(runs[run]["power"]["Macro"][3] for run in RUNS)))
    lines.append(row("share of full load %", ["%.1f" % runs[run]["share"] for run in RUNS]))
    lines.append(row("net time at X %", ["%.2f" % runs[run]["unknown"] for run in RUNS]))
    for run in RUNS:
        lines += [""] + group_table(runs[run], run, cells, order)
    lines += [""] + unit_table(runs, cells)
    for run in TOP_RUNS:
        lines += ["", "The %d standard cells of highest power at %s" % (TOP_COUNT, run)]
        lines += top_table(runs[run], cells)
    legend = ("Each clock tree runs from its port through buffers and inverters to the clock pins of "
              "registers, clock gates and SRAMs, and the buffers after a gate make up the tree behind "
              "gates. Input and output buffers are the buffers whose input is an input port or whose "
              "output is an output port. A cell without a unit in its name takes the unit of most of the "
              "named cells that it drives, directly or through other unnamed cells, and a cell that drives "
              "ports alone takes that of the named cells that drive it. Cells left without a unit count as "
              "%s. The figures of every cell are in %s, the splits in %s."
              % (FLOW_UNIT, instances_path, breakdown_path))
    lines += [""] + textwrap.wrap(legend, 100) + [""]

    ratio_limits = [("idle", options.idle_max), ("partial", options.partial_max)]
    unwired = "estimate" if options.estimate else "parasitics"
    checks = []
    for run, limit in ratio_limits:
        share = runs[run]["share"]
        if options.worst_case:
            checks.append(("%s / full load %%" % run, "%.2f" % share, "none", None))
        else:
            checks.append(("%s / full load %%" % run, "%.2f" % share, "<= %.1f" % limit, share <= limit))
    for run in RUNS:
        checks.append(("%s pins with activity %%" % run, "%.2f" % runs[run]["annotated"],
                       ">= %.1f" % options.min_annotated, runs[run]["annotated"] >= options.min_annotated))
        checks.append(("%s loaded nets, no %s" % (run, unwired), "%d" % len(runs[run]["missing"]), "0",
                       not runs[run]["missing"]))
        checks.append(("%s splits off report_power uW" % run, "%.4f" % (runs[run]["off"] * 1e6),
                       "<= %.4f" % (runs[run]["tolerance"] * 1e6), runs[run]["off"] <= runs[run]["tolerance"]))
    lines.append("%-34s %14s %10s  %s" % ("check", "value", "limit", "result"))
    results = {True: "PASS", False: "FAIL", None: "worst case, no limit"}
    for name, value, limit, passed in checks:
        lines.append("%-34s %14s %10s  %s" % (name, value, limit, results[passed]))
    lines.append("")
    lines += textwrap.wrap("The figures are estimates. The SRAMs have a typical view only, which sets the loads "
                           "and input slews of the cells around them, and their power (stated as 4 mW each) is "
                           "left out.", 100)
    if options.estimate:
        lines += textwrap.wrap("The wires of this stage are estimated by estimate_parasitics -placement from "
                               "the placed pins with the platform's wire RC. They are not extracted, and cells "
                               "that later stages add (the clock tree before cts, hold buffers before routing) "
                               "are missing.", 100)
    if options.ideal_clocks:
        lines += textwrap.wrap("Each clock still reaches its sinks by one net from its port, which no cell "
                               "drives, so that net's switching power is left out. The clocks are ideal (no slew "
                               "at the clock pins), and their nets keep the wire estimates made before.", 100)
    lines.extend("note: %s" % note for note in notes)
    for run in RUNS:
        lines.extend("%s: no %s on the net of %s" % (run, "wire estimate" if options.estimate else "parasitics", pin)
                     for pin in runs[run]["missing"][:5])
    lines.append("run time %.0f s" % (time.time() - started))
    judged = [check for check in checks if check[3] is not None]
    passed = sum(1 for check in judged if check[3])
    lines.append("%d passed, %d failed" % (passed, len(judged) - passed))
    write_csvs(runs, cells, order, breakdown_path, instances_path)
    print("\n".join(lines))
    with open(options.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    return 0 if passed == len(judged) else 1


if __name__ == "__main__":
    sys.exit(main())
