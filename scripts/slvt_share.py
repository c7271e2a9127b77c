#!/usr/bin/env python3
"""SLVT share of the standard cells of a flat gate-level netlist."""
import argparse
import re
import sys

from collections import deque

from gating_share import NetlistError, read_lefs, read_netlist

# Taps, fill and decap hold no logic and are placed by the layout alone. They
# are left out, so that the share follows the logic and not the die's spare area.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_([A-Z]+)$")
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def unit_of(name):
    first = name.split(".")[0]
    return first if first.startswith("u_") else "top"


def kind_of(master):
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith("INV"):
        return "inverter"
    if master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL")):
        return "register"
    return "logic"


# Where the SLVT cells come from: kept, swapped or added by the layout
# against the netlist of synthesis, by kind, and by the unit of the first
# register that each one feeds, which names the pipeline stage it serves.
def breakdown(netlist, synth, masters):
    synth_masters = {instance.name: instance.master for instance in synth.instances}
    readers = {}
    outputs = {}
    for instance in netlist.instances:
        master = masters.get(instance.master)
        for pin, net in instance.pins.items():
            if master is not None and pin in master.outputs:
                outputs.setdefault(instance.name, []).append(net)
            else:
                readers.setdefault(net, []).append(instance)

    def first_unit(start):
        seen = {start.name}
        queue = deque([start])
        while queue:
            instance = queue.popleft()
            for net in outputs.get(instance.name, []):
                for reader in readers.get(net, []):
                    if reader.name in seen:
                        continue
                    if kind_of(reader.master) == "register" or STANDARD_CELL.search(reader.master) is None:
                        return unit_of(reader.name)
                    seen.add(reader.name)
                    queue.append(reader)
        return "ports"

    origins = {}
    kinds = {}
    units = {}
    for instance in netlist.instances:
        if not instance.master.endswith("_ASAP7_75t_SL"):
            continue
        before = synth_masters.get(instance.name)
        if before is None:
            origin = "added by the layout"
        elif before == instance.master:
            origin = "as synthesized"
        else:
            origin = "swapped or resized by the layout"
        origins[origin] = origins.get(origin, 0) + 1
        kind = kind_of(instance.master)
        kinds[kind] = kinds.get(kind, 0) + 1
        unit = unit_of(instance.name) if kind == "register" else first_unit(instance)
        units[unit] = units.get(unit, 0) + 1
    lines = ["SLVT cells by origin, against %s" % synth.path]
    for title, table in (("origin", origins), ("kind", kinds), ("unit of the register fed", units)):
        lines.append("%-36s %12s" % (title, "SLVT cells"))
        for key in sorted(table, key=lambda name: -table[name]):
            lines.append("  %-34s %12d" % (key, table[key]))
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--max-share", type=float, default=32.0)
    parser.add_argument("--report")
    parser.add_argument("--synth", help="netlist of synthesis, for where the SLVT cells come from")
    parser.add_argument("--lef", action="append", default=[], help="cell views, with --synth")
    options = parser.parse_args()

    try:
        netlist = read_netlist(options.netlist)
        details = []
        if options.synth:
            details = breakdown(netlist, read_netlist(options.synth), read_lefs(options.lef))
    except NetlistError as error:
        print("slvt_share: %s" % error)
        print("0 passed, 1 failed")
        if options.report:
            with open(options.report, "w") as file:
                file.write("slvt_share: %s\n0 passed, 1 failed\n" % error)
        return 2

    counts = {}
    physical = 0
    macros = {}
    for instance in netlist.instances:
        match = STANDARD_CELL.search(instance.master)
        if match is None:
            macros[instance.master] = macros.get(instance.master, 0) + 1
        elif PHYSICAL_ONLY.match(instance.master):
            physical += 1
        else:
            flavor = FLAVORS.get(match.group(1), match.group(1))
            counts[flavor] = counts.get(flavor, 0) + 1
    cells = sum(counts.values())
    slvt = counts.get("SLVT", 0)
    share = 100.0 * slvt / cells if cells else 0.0

    lines = ["Threshold-voltage mix of %s" % options.netlist, ""]
    lines.append("%-36s %12s %8s" % ("cells", "count", "share %"))
    for flavor in sorted(counts, key=lambda name: -counts[name]):
        lines.append("%-36s %12d %8.2f" % (flavor, counts[flavor], 100.0 * counts[flavor] / cells))
    lines.append("%-36s %12d" % ("standard cells", cells))
    lines.append("%-36s %12d" % ("taps, fill and decap (not counted)", physical))
    for master in sorted(macros):
        lines.append("%-36s %12d" % ("%s (not counted)" % master, macros[master]))
    lines.append("")
    lines.extend(details)
    checks = [
        ("standard cells in the netlist", "%d" % cells, "> 0", cells > 0),
        ("SLVT share of cells %", "%.2f" % share, "<= %.1f" % options.max_share,
         cells > 0 and share <= options.max_share),
    ]
    lines.append("%-36s %12s %10s  %s" % ("check", "value", "limit", "result"))
    for name, value, limit, passed in checks:
        lines.append("%-36s %12s %10s  %s" % (name, value, limit, "PASS" if passed else "FAIL"))
    passed = sum(1 for check in checks if check[3])
    lines.append("%d passed, %d failed" % (passed, len(checks) - passed))
    print("\n".join(lines))
    if options.report:
        with open(options.report, "w") as file:
            file.write("\n".join(lines) + "\n")
    return 0 if passed == len(checks) else 1


if __name__ == "__main__":
    sys.exit(main())
