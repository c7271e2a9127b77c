#!/usr/bin/env python3
"""Clock arrival change at the old sinks of the two leaves, start layout against ECO layout."""
import re
import sys

folder = sys.argv[1]
pattern = re.compile(r"sink (\S+)\s+slew_max\s+(\S+) arrival_max\s+(\S+) arrival_min\s+(\S+)")


def read(path):
    leaves, leaf = {}, None
    for line in open(path):
        if line.startswith("leaf "):
            leaf = line.split()[1]
            leaves[leaf] = {"head": line.strip()}
        match = pattern.search(line)
        if match and leaf:
            leaves[leaf][match.group(1)] = tuple(float(v) for v in match.groups()[1:])
    return leaves


for corner in ("SS", "FF"):
    start = read(f"{folder}/leaves_start_{corner}.txt")
    eco = read(f"{folder}/leaves_eco_{corner}.txt")
    for leaf in start:
        print(corner, start[leaf]["head"])
        print(corner, eco[leaf]["head"])
        old = [p for p in start[leaf] if p != "head"]
        shifts_max = [eco[leaf][p][1] - start[leaf][p][1] for p in old]
        shifts_min = [eco[leaf][p][2] - start[leaf][p][2] for p in old]
        slews = (max(start[leaf][p][0] for p in old), max(eco[leaf][p][0] for p in eco[leaf] if p != "head"))
        print(f"  {corner} {leaf}: old sinks {len(old)}, new sinks {len(eco[leaf]) - 1 - len(old)}, "
              f"slew {slews[0]:.1f} -> {slews[1]:.1f} ps, late arrival change {min(shifts_max):+.1f} to {max(shifts_max):+.1f} ps, "
              f"early arrival change {min(shifts_min):+.1f} to {max(shifts_min):+.1f} ps")
        print(f"  late arrival at old sinks {min(start[leaf][p][1] for p in old):.1f}..{max(start[leaf][p][1] for p in old):.1f} -> "
              f"{min(eco[leaf][p][1] for p in old):.1f}..{max(eco[leaf][p][1] for p in old):.1f}")
