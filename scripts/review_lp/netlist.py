"""Reads a flat gate-level netlist and a DEF's component places for the lp review scripts."""
import re
import sys

INSTANCE = re.compile(r'^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)', re.S)


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.replace('\\', '')


def read_netlist(path):
    """{instance: (master, {pin: [nets]})}"""
    text = open(path).read()
    body = text[text.index(');', text.index('module ')) + 2:]
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ('input', 'output', 'wire', 'inout', 'assign', 'module', 'endmodule'):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net.startswith('{'):
                nets = [clean(part) for part in net[1:-1].split(',')]
            else:
                nets = [clean(net)]
            connections[pin] = nets
        cells[clean(name)] = (master, connections)
    if not cells:
        sys.exit('netlist: no instances read from %s' % path)
    return cells


OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L', 'rd_out'}


def drivers_and_loads(cells):
    drivers, loads = {}, {}
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            for bit, net in enumerate(nets):
                if pin in OUTPUT_PINS:
                    drivers[net] = (name, pin, bit)
                else:
                    loads.setdefault(net, []).append((name, pin, bit))
    return drivers, loads


COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', re.M)


def read_def_places(path):
    """{instance: (master, x_um, y_um, status, orient)} and the DEF units"""
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    start = text.index('COMPONENTS')
    end = text.index('END COMPONENTS')
    places = {}
    for name, master, status, x, y, orient in COMPONENT.findall(text[start:end]):
        places[clean(name)] = (master, int(x) / units, int(y) / units, status, orient)
    if not places:
        sys.exit('def: no components read from %s' % path)
    return places, units
