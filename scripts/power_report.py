#!/usr/bin/env python3
"""Standard-cell power of the routed netlist at full load, partial load and idle."""
import argparse
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

from gating_share import NetlistError, read_netlist

RUNS = ("workload", "partial", "idle")

# The bench marks the sustained window of the workload alone. The other runs
# get fixed windows after configuration, inside the partial stream and inside
# the idle stretch, until the bench prints <run>_start_ns and <run>_end_ns.
FIXED_WINDOWS_NS = {"partial": (1000.0, 12800.0), "idle": (2000.0, 5500.0)}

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
            "timescale": design["bench"].get("timescale", "1ns/1ps"), "core_period_ns": clocks["core_clk"]}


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


def window_of(run, figures, fixed):
    start = figures.get("%s_start_ns" % run)
    end = figures.get("%s_end_ns" % run)
    if start is not None and end is not None:
        source = "bench"
    elif run in fixed:
        start, end = fixed[run]
        source = "fixed"
    else:
        raise PowerError("the %s run printed no %s_start_ns and %s_end_ns" % (run, run, run))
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


def parse_instances(path):
    total = 0.0
    count = 0
    row = re.compile(r"^%s\s+%s\s+%s\s+%s\s+\S+$" % (NUMBER, NUMBER, NUMBER, NUMBER))
    for line in read_report(path):
        text = line.strip()
        match = row.match(text)
        if match:
            total += float(match.group(4))
            count += 1
        elif text and not HEADER.match(text):
            raise PowerError("%s: cannot read %r" % (path, line))
    return count, total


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


def analyse(options, spef, saif, work, loaded, srams):
    for name in ("power.rpt", "srams.rpt", "activity.rpt", "parasitics.rpt"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    openroad(1, {"POWER_NETLIST": options.netlist_copy, "POWER_SDC": options.sdc, "POWER_SPEF": spef,
                 "POWER_SAIF": saif, "POWER_SCOPE": options.scope, "POWER_OUT": work},
             os.path.join(work, "power.log"))
    power = parse_power(os.path.join(work, "power.rpt"))
    count, sram_power = parse_instances(os.path.join(work, "srams.rpt"))
    if count != srams:
        raise PowerError("%s/srams.rpt lists %d SRAMs, and the netlist has %d" % (work, count, srams))
    if abs(power["Macro"][3] - sram_power) > 1e-3 * max(sram_power, 1e-9):
        raise PowerError("%s: the SRAMs are not the macro group" % work)
    return {"power": power, "annotated": parse_activity(os.path.join(work, "activity.rpt")),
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


def measure(options, notes):
    for path in (options.netlist, options.routed_def, options.sdc, options.design, *options.macro_model):
        if not os.path.isfile(path):
            raise PowerError("%s is missing" % path)
    design = read_design(options.design)
    options.scope = design["bench_top"] + "/dut"
    (netlist_copy, def_copy), (_, def_stamp), digest = snapshot(
        [options.netlist, options.routed_def], os.path.join(options.out, "layout"))
    notes.append("netlist sha256 %s, layout of %s" % (digest, time.strftime("%Y-%m-%d %H:%M:%S",
                                                                            time.localtime(def_stamp))))
    options.netlist_copy = netlist_copy
    netlist = read_netlist(netlist_copy)
    srams = sum(1 for instance in netlist.instances if "_ASAP7_75t_" not in instance.master)

    # parasitics: sign-off's when they are as new as the routed layout
    if os.path.isfile(options.spef) and os.path.getmtime(options.spef) >= def_stamp:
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
                              netlist_copy, *design["bench_files"]]) + "\n")
    runs = {}
    for run in RUNS:
        work = os.path.join(options.out, run)
        os.makedirs(work, exist_ok=True)
        simulate(options, design, sources, run, os.path.join(work, "bench.log"))
        start, end, source = window_of(run, bench_figures(run, os.path.join(work, "bench.log")), options.windows)
        if source == "fixed":
            notes.append("the %s window is fixed at %.0f to %.0f ns, since the bench prints no %s_start_ns "
                         "and %s_end_ns" % (run, start, end, run, run))
        net_saif = os.path.join(work, "nets.saif")
        if os.path.exists(net_saif):
            os.remove(net_saif)
        simulate(options, design, sources, run, os.path.join(work, "activity.log"),
                 (net_saif, int(round(start * 1000)), int(round(end * 1000))))
        duration, records = read_saif(net_saif)
        if abs(duration - (end - start) * 1000) > 1000:
            raise PowerError("%s covers %d ps of a %.0f ps window" % (net_saif, duration, (end - start) * 1000))
        write_pin_saif(netlist, duration, records, design["bench_top"], os.path.join(work, "pins.saif"))
        runs[run] = {"window": (start, end, source), "unknown": unknown_share(duration, records)}

    # one analysis a run, side by side on a thread each
    loaded = loaded_drivers(netlist)
    with ThreadPoolExecutor(max_workers=max(1, min(len(RUNS), options.threads))) as pool:
        futures = {run: pool.submit(analyse, options, spef, os.path.join(options.out, run, "pins.saif"),
                                    os.path.join(options.out, run), loaded, srams) for run in RUNS}
        for run in RUNS:
            runs[run].update(futures[run].result())
    return runs, spef, parasitics


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power at full load, partial load and idle.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="routed_def", required=True)
    parser.add_argument("--spef", required=True, help="sign-off's typical parasitics, used when up to date")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--kit-models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--simulator", required=True, help="command that runs the bench on the netlist")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--window", action="append", default=[], help="RUN=START:END in ns, for a fixed window")
    parser.add_argument("--plusarg", action="append", default=[], help="more for every run of the bench")
    parser.add_argument("--idle-max", type=float, default=15.0)
    parser.add_argument("--partial-max", type=float, default=40.0)
    parser.add_argument("--min-annotated", type=float, default=95.0)
    options = parser.parse_args()
    started = time.time()
    notes = []

    try:
        options.windows = dict(FIXED_WINDOWS_NS)
        for text in options.window:
            match = re.match(r"^(\w+)=([0-9.]+):([0-9.]+)$", text)
            if match is None or match.group(1) not in RUNS:
                raise PowerError("--window %s is not RUN=START:END" % text)
            options.windows[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        runs, spef, parasitics = measure(options, notes)
    except (PowerError, NetlistError, OSError, KeyError, ValueError) as error:
        print("power_report: %s" % error)
        print("0 passed, 1 failed")
        os.makedirs(os.path.dirname(options.report) or ".", exist_ok=True)
        with open(options.report, "w") as file:
            file.write("power_report: %s\n0 passed, 1 failed\n" % error)
        return 2

    # standard cells alone, without the macro and pad groups
    for run in RUNS:
        power = runs[run]["power"]
        runs[run]["cells"] = [sum(power[group][index] for group in CELL_GROUPS) for index in range(4)]
    full = runs["workload"]["cells"][3]
    for run in RUNS:
        runs[run]["share"] = 100.0 * runs[run]["cells"][3] / full if full > 0 else float("inf")

    def row(label, values):
        return "%-34s" % label + "".join(" %14s" % value for value in values)

    def milliwatts(values):
        return ["%.3f" % (value * 1e3) for value in values]

    lines = ["Standard-cell power of %s at TT, SRAMs excluded (estimates)" % options.netlist, "",
             "parasitics: %s, %s" % (parasitics, spef), "", row("mW", RUNS),
             row("window ns", ["%.0f-%.0f" % runs[run]["window"][:2] for run in RUNS]),
             row("window from", [runs[run]["window"][2] for run in RUNS])]
    for group in CELL_GROUPS:
        for index, kind in enumerate(KINDS + ("total",)):
            lines.append(row("%s %s" % (group.lower(), kind),
                             milliwatts(runs[run]["power"][group][index] for run in RUNS)))
    for index, kind in enumerate(KINDS + ("total",)):
        lines.append(row("standard cells %s" % kind, milliwatts(runs[run]["cells"][index] for run in RUNS)))
    lines.append(row("SRAMs by Liberty (left out)", milliwatts(runs[run]["power"]["Macro"][3] for run in RUNS)))
    lines.append(row("share of full load %", ["%.1f" % runs[run]["share"] for run in RUNS]))
    lines.append(row("net time at X %", ["%.2f" % runs[run]["unknown"] for run in RUNS]))
    lines.append("")

    checks = [("idle / full load %", "%.2f" % runs["idle"]["share"], "<= %.1f" % options.idle_max,
               runs["idle"]["share"] <= options.idle_max),
              ("partial / full load %", "%.2f" % runs["partial"]["share"], "<= %.1f" % options.partial_max,
               runs["partial"]["share"] <= options.partial_max)]
    for run in RUNS:
        checks.append(("%s pins with activity %%" % run, "%.2f" % runs[run]["annotated"],
                       ">= %.1f" % options.min_annotated, runs[run]["annotated"] >= options.min_annotated))
        checks.append(("%s loaded nets, no parasitics" % run, "%d" % len(runs[run]["missing"]), "0",
                       not runs[run]["missing"]))
    lines.append("%-34s %14s %10s  %s" % ("check", "value", "limit", "result"))
    for name, value, limit, passed in checks:
        lines.append("%-34s %14s %10s  %s" % (name, value, limit, "PASS" if passed else "FAIL"))
    lines.append("")
    lines.append("The figures are estimates. The SRAMs have a typical view only, which sets the loads and "
                 "input slews of the cells around them, and their power (stated as 4 mW each) is left out.")
    lines.extend("note: %s" % note for note in notes)
    for run in RUNS:
        lines.extend("%s: no parasitics on the net of %s" % (run, pin) for pin in runs[run]["missing"][:5])
    lines.append("run time %.0f s" % (time.time() - started))
    passed = sum(1 for check in checks if check[3])
    lines.append("%d passed, %d failed" % (passed, len(checks) - passed))
    print("\n".join(lines))
    os.makedirs(os.path.dirname(options.report) or ".", exist_ok=True)
    with open(options.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    return 0 if passed == len(checks) else 1


if __name__ == "__main__":
    sys.exit(main())
