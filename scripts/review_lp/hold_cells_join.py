"""Joins the SS and FF tables of hold_cells.tcl: the delay cells with the least SS setup slack, their delays and FF hold slack."""
import csv
import statistics
import sys

if len(sys.argv) != 3:
    sys.exit('usage: hold_cells_join.py SS.tsv FF.tsv')
slow = {row['instance']: row for row in csv.DictReader(open(sys.argv[1]), delimiter='\t')}
fast = {row['instance']: row for row in csv.DictReader(open(sys.argv[2]), delimiter='\t')}
if not slow or set(slow) != set(fast):
    sys.exit('the two tables do not name the same cells')
rows = sorted((float(slow[name]['setup_slack_ps']), name, slow[name]['master'], float(slow[name]['delay_ps']),
               float(fast[name]['delay_ps']), float(fast[name]['hold_slack_ps'])) for name in slow)
print('%9s  %-14s %-22s %8s %8s %11s' % ('SS setup', 'instance', 'master', 'SS delay', 'FF delay', 'FF hold'))
for row in rows[:15]:
    print('%9.1f  %-14s %-22s %8.1f %8.1f %11.1f' % row)
print()
print('%-22s %6s %12s %12s %9s' % ('master', 'cells', 'SS delay', 'FF delay', 'SS / FF'))
for master in sorted({row[2] for row in rows}):
    group = [row for row in rows if row[2] == master]
    slow_mean = statistics.mean(row[3] for row in group)
    fast_mean = statistics.mean(row[4] for row in group)
    print('%-22s %6d %12.1f %12.1f %9.2f' % (master, len(group), slow_mean, fast_mean, slow_mean / fast_mean))
others = [row for row in rows if not row[1].startswith('hold')]
print()
print('delay cells outside hold repair: %d' % len(others))
print('delay cells with SS setup slack under 100 ps: %d, under 200 ps: %d' %
      (sum(row[0] < 100 for row in rows), sum(row[0] < 200 for row in rows)))
