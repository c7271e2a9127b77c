#!/usr/bin/env python3
"""SLVT share of the standard cells of a flat gate-level netlist."""
import argparse
import re
import sys

from gating_share import NetlistError, read_netlist

# Taps, fill and decap hold no logic and are placed by the layout alone. They
# are left out, so that the share follows the logic and not the die's spare area.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_([A-Z]+)$")
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--max-share", type=float, default=32.0)
    parser.add_argument("--report")
    options = parser.parse_args()

    try:
        netlist = read_netlist(options.netlist)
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
