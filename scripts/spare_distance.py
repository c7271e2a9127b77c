#!/usr/bin/env python3
"""Distance from each register to the nearest spare island.

Reads a routed DEF and the spare list that the spare stage writes
(spare_cells.tsv), takes each island's centre as the middle of its cells,
and counts the registers (scan flops, not the spares) by Manhattan distance
to the nearest centre, apart for those in the logic strip and those below
it, beside the SRAMs. The strip starts at the top of the highest SRAM.

Usage: spare_distance.py DEF SPARE_TSV REPORT
"""
import csv
import re
import sys

BANDS = (20.0, 30.0, 40.0, 60.0)


def read_def(path):
    units = None
    registers = []
    sram_top = 0.0
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.match(line)
                if not match:
                    continue
                name, master, x, y = match.groups()
                if master.startswith("fakeram"):
                    height = 84.0 if "256x128" in master else 42.0
                    sram_top = max(sram_top, int(y) / units + height)
                elif master.startswith(("SDFH", "DFFH")) and not name.startswith("spare_"):
                    registers.append((name, int(x) / units, int(y) / units))
    if units is None or not registers or sram_top == 0.0:
        raise SystemExit("spare_distance: %s has no units, registers or SRAMs" % path)
    return registers, sram_top


def read_islands(path):
    cells = {}
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            cells.setdefault(row["island"], []).append((float(row["x_um"]), float(row["y_um"])))
    if not cells:
        raise SystemExit("spare_distance: %s lists no spares" % path)
    centres = {}
    for island, points in cells.items():
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        centres[island] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    return centres


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__.strip().splitlines()[-1])
    def_path, spare_path, report_path = sys.argv[1:]
    registers, sram_top = read_def(def_path)
    centres = read_islands(spare_path)
    groups = {"strip": [], "beside the SRAMs": []}
    for name, x, y in registers:
        distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres.values())
        groups["strip" if y >= sram_top else "beside the SRAMs"].append((distance, name))
    lines = ["Registers by distance to the nearest spare island centre (Manhattan, um)",
             "layout: %s" % def_path, "spares: %s, %d islands" % (spare_path, len(centres)), ""]
    header = "%-18s %9s" % ("registers", "count") + "".join(" %9s" % (">%g" % band) for band in BANDS) + " %9s  %s" % ("farthest", "register")
    lines.append(header)
    for group, entries in groups.items():
        farthest = max(entries) if entries else (0.0, "-")
        lines.append("%-18s %9d" % (group, len(entries))
                     + "".join(" %9d" % sum(1 for distance, _ in entries if distance > band) for band in BANDS)
                     + " %9.1f  %s" % farthest)
    text = "\n".join(lines) + "\n"
    with open(report_path, "w") as file:
        file.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
