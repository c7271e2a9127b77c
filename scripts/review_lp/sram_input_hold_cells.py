"""Counts the hold cells on the buffer and inverter chains into each SRAM input pin of a routed netlist."""
import collections
import sys

sys.path.insert(0, __file__.rsplit('/', 1)[0])
from netlist import read_netlist, drivers_and_loads

if len(sys.argv) != 2:
    sys.exit('usage: sram_input_hold_cells.py final.v')
cells = read_netlist(sys.argv[1])
drivers, loads = drivers_and_loads(cells)

BUFFER_PREFIXES = ('BUF', 'HB', 'INV')
srams = [name for name, (master, _) in cells.items() if master.startswith('fakeram')]
if len(srams) != 10:
    sys.exit('expected 10 SRAMs, found %d' % len(srams))

counted = set()
per_pin = collections.Counter()
for sram in srams:
    for pin, nets in cells[sram][1].items():
        if pin in ('clk', 'rd_out'):
            continue
        for net in nets:
            seen = set()
            stack = [net]
            while stack:
                current = stack.pop()
                if current not in drivers:
                    continue
                name, _, _ = drivers[current]
                master = cells[name][0]
                if not master.startswith(BUFFER_PREFIXES) or name in seen:
                    continue
                seen.add(name)
                stack.append(cells[name][1]['A'][0])
            hold = {name for name in seen if name.startswith('hold')}
            per_pin[pin] += len(hold)
            counted |= hold

print('hold cells on chains into SRAM inputs: %d' % len(counted))
for pin, count in sorted(per_pin.items()):
    print('  %-8s %5d' % (pin, count))
