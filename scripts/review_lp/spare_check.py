"""Spare islands of a routed DEF: overlaps of any two cells, islands among logic, and each register's distance to the nearest island."""
import collections
import math
import re
import sys

sys.path.insert(0, __file__.rsplit('/', 1)[0])
from netlist import read_def_places

if len(sys.argv) < 4:
    sys.exit('usage: spare_check.py final.def spare_cells.tsv LEF...')
places, units = read_def_places(sys.argv[1])
sizes = {}
for lef in sys.argv[3:]:
    text = open(lef).read()
    for name, width, height in re.findall(r'^MACRO (\S+)\s*\n.*?SIZE ([\d.]+) BY ([\d.]+)', text, re.S | re.M):
        sizes[name] = (float(width), float(height))
missing = {master for master, *_ in places.values() if master not in sizes}
if missing:
    sys.exit('no LEF size for %s' % ', '.join(sorted(missing)[:5]))

spares = {}
for line in open(sys.argv[2]).read().splitlines()[1:]:
    island, kind, index, instance, master, tie, x, y, place = line.split('\t')
    spares[instance] = (island, place)
if not spares:
    sys.exit('empty spare list')
absent = [name for name in spares if name not in places]
if absent:
    sys.exit('%d spare cells missing from the DEF, first %s' % (len(absent), absent[0]))

# overlaps, row by row
rows = collections.defaultdict(list)
for name, (master, x, y, status, orient) in places.items():
    width, height = sizes[master]
    if height > 1.0:
        continue
    rows[round(y, 3)].append((x, x + width, name, master))
overlaps = []
for y, cells in rows.items():
    cells.sort()
    for (x0, x1, a, ma), (y0, y1, b, mb) in zip(cells, cells[1:]):
        if y0 < x1 - 1e-6:
            overlaps.append((y, a, ma, b, mb, x1 - y0))
touching_spares = [entry for entry in overlaps if entry[1] in spares or entry[3] in spares]
print('cell overlaps: %d, with a spare cell: %d' % (len(overlaps), len(touching_spares)))
for entry in touching_spares[:10]:
    print('  y %.3f %s (%s) over %s (%s) by %.3f um' % entry)

# islands: centre, and the logic around them
islands = collections.defaultdict(list)
for name, (island, place) in spares.items():
    master, x, y, *_ = places[name]
    islands[island].append((x + sizes[master][0] / 2, y + sizes[master][1] / 2, place))
centres = {island: (sum(c[0] for c in cells) / len(cells), sum(c[1] for c in cells) / len(cells), cells[0][2])
           for island, cells in islands.items()}
logic = [(x + sizes[m][0] / 2, y + sizes[m][1] / 2, n) for n, (m, x, y, s, o) in places.items()
         if n not in spares and not m.startswith(('FILLER', 'TAPCELL', 'fakeram', 'DECAP')) and sizes[m][1] < 1.0]
print('islands %d, %d in the channels' % (len(centres), sum(c[2] == 'channel' for c in centres.values())))
print('%-9s %-8s %8s %8s %10s %12s' % ('island', 'place', 'x um', 'y um', 'logic 5um', 'filler 5um'))
fill = [(x, y) for n, (m, x, y, s, o) in places.items() if m.startswith('FILLER')]
for island, (cx, cy, place) in sorted(centres.items()):
    near = sum(1 for x, y, n in logic if abs(x - cx) < 5 and abs(y - cy) < 5)
    empty = sum(1 for x, y in fill if abs(x - cx) < 5 and abs(y - cy) < 5)
    print('%-9s %-8s %8.1f %8.1f %10d %12d' % (island, place, cx, cy, near, empty))

# reach: every register to its nearest island centre
registers = [(x, y, n) for x, y, n in logic if re.search(r'DFF|SDFF|_reg|\$_S?DFF', n)]
farthest = []
for x, y, name in registers:
    distance = min(math.hypot(x - cx, y - cy) for cx, cy, _ in centres.values())
    farthest.append((distance, name))
farthest.sort(reverse=True)
print('registers %d; farthest from an island: %.1f um (%s); over 30 um: %d' %
      (len(registers), farthest[0][0], farthest[0][1], sum(d > 30 for d, _ in farthest)))
