"""Sign-off's own power instance lists of two configurations split into hold, repair, tree, gate, spare and SRAM groups, with the sign-off figure."""
import collections
import csv
import sys

if len(sys.argv) != 3:
    sys.exit('usage: signoff_power_groups.py LP_instances.tsv BASE_instances.tsv')


def group(name, cell):
    if cell.startswith('fakeram'):
        return 'SRAMs by Liberty'
    if '_sram_' in name and name.endswith('_gate.u_icg'):
        return 'SRAM gates'
    if name.startswith('sram_clock_buffer'):
        return 'SRAM clock buffers'
    for prefix, label in (('hold', 'hold cells'), ('rebuffer', 'setup repair'), ('load_slew', 'design repair'),
                          ('clkbuf', 'clock tree buffers'), ('spare_', 'spare cells')):
        if name.startswith(prefix):
            return label
    if cell.startswith('ICG'):
        return 'other clock gates'
    return 'other cells'


tables = []
for path in sys.argv[1:]:
    power, count = collections.defaultdict(float), collections.Counter()
    for row in csv.DictReader(open(path), delimiter='\t'):
        key = group(row['instance'], row['cell'])
        power[key] += float(row['total_w']) * 1e6
        count[key] += 1
    if not count:
        sys.exit('no instances in %s' % path)
    tables.append((power, count))
print('%-20s %8s %10s %8s %10s %10s' % ('group, uW', 'lp', 'lp uW', 'base', 'base uW', 'change'))
for key in sorted(set(tables[0][0]) | set(tables[1][0])):
    (a, na), (b, nb) = tables
    print('%-20s %8d %10.1f %8d %10.1f %10.1f' % (key, na[key], a[key], nb[key], b[key], a[key] - b[key]))
for label, (power, count) in zip(('lp', 'base'), tables):
    cells = sum(v for k, v in power.items() if k != 'SRAMs by Liberty')
    print('%s: standard cells %.1f uW, SRAMs by Liberty %.1f uW, sign-off figure %.3f mW (10 SRAMs at 4 mW)' %
          (label, cells, power['SRAMs by Liberty'], (cells + power['SRAMs by Liberty']) / 1000 + 40))
