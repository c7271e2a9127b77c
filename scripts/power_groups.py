"""Power groups and units of the cells of a flat gate-level netlist."""
from collections import Counter, defaultdict

from gating_share import NetlistError, cell_role, trace_clocks

SRAM_GROUP = "SRAMs"
FLOW_UNIT = "flow"


def group_names(clocks):
    names = ["clock tree %s" % clock for clock in clocks] + ["clock gates", "clock tree behind gates"]
    for clock in clocks:
        names += ["gated registers %s" % clock, "free registers %s" % clock]
    return names + ["idle spare flops", "combinational", "input buffers", "output buffers"]


def is_macro(master):
    return (master.kind or "").startswith("BLOCK")


class Connections:
    def __init__(self, netlist, masters):
        if netlist.assigns:
            raise NetlistError("%s has assign statements, which the power groups do not follow" % netlist.path)
        missing = sorted({instance.master for instance in netlist.instances} - set(masters))
        if missing:
            raise NetlistError("no LEF view of %s" % ", ".join(missing))
        self.masters = masters
        self.drivers = {}
        self.loads = defaultdict(list)
        self.outputs = {}
        for instance in netlist.instances:
            master = masters[instance.master]
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                if pin not in master.outputs:
                    self.loads[net].append((instance, pin))
                elif net in self.drivers:
                    raise NetlistError("net %s has two drivers, %s and %s"
                                       % (net, self.drivers[net].name, instance.name))
                else:
                    self.drivers[net] = instance
            self.outputs[instance.name] = [instance.pins[pin] for pin in master.outputs
                                           if instance.pins.get(pin) is not None]

    def output(self, instance):
        nets = self.outputs[instance.name]
        if len(nets) != 1:
            raise NetlistError("%s (%s) drives %d nets, not one" % (instance.name, instance.master, len(nets)))
        return nets[0]


# clock tree, from each clock port down to the register and macro pins
def clock_tree(netlist, connections, clocks):
    masters = connections.masters

    def sink(instance, pin):
        master = masters[instance.master]
        return pin in master.clocks or is_macro(master)

    tree = {}
    for clock in clocks:
        if netlist.ports.get(clock) != "input":
            raise NetlistError("%s has no input port %s" % (netlist.path, clock))
        visited = []
        stack = [(clock, False)]
        while stack:
            net, gated = stack.pop()
            for instance, pin in connections.loads[net]:
                role = cell_role(masters[instance.master])
                if role == "gate" and pin in masters[instance.master].clocks:
                    stack.append((connections.output(instance), True))
                elif role in ("buffer", "inverter"):
                    if instance.name in tree:
                        raise NetlistError("%s is reached twice from the clock ports" % instance.name)
                    tree[instance.name] = (clock, gated)
                    visited.append(instance)
                    stack.append((connections.output(instance), gated))

        # A buffer that feeds no clock pin, even through other buffers, is
        # left to the groups below.
        feeding = set()
        for instance in reversed(visited):
            net = connections.output(instance)
            if not any(sink(load, pin) or load.name in feeding for load, pin in connections.loads[net]):
                del tree[instance.name]
            else:
                feeding.add(instance.name)
    return tree


def classify(netlist, masters, clocks):
    connections = Connections(netlist, masters)
    tree = clock_tree(netlist, connections, clocks)
    registers = {}
    for instance, root, gates, problem in trace_clocks(netlist, masters):
        if problem:
            raise NetlistError("the clock of %s cannot be traced: %s" % (instance.name, problem))
        if root == "tied low":
            registers[instance.name] = "idle spare flops"
            continue
        if root not in clocks:
            raise NetlistError("%s is clocked from %s, which is no clock of the design" % (instance.name, root))
        registers[instance.name] = "%s registers %s" % ("gated" if gates else "free", root)

    groups = {}
    for instance in netlist.instances:
        master = masters[instance.master]
        role = cell_role(master)
        if is_macro(master):
            group = SRAM_GROUP
        elif role == "gate":
            group = "clock gates"
        elif instance.name in registers:
            group = registers[instance.name]
        elif instance.name in tree:
            clock, gated = tree[instance.name]
            group = "clock tree behind gates" if gated else "clock tree %s" % clock
        elif master.clocks:
            raise NetlistError("%s (%s) has a clock pin but is neither a register nor a gate"
                               % (instance.name, instance.master))
        elif role == "buffer" and netlist.ports.get(instance.pins.get(master.inputs[0])) == "input":
            group = "input buffers"
        elif role == "buffer" and any(netlist.ports.get(net) == "output"
                                      for net in connections.outputs[instance.name]):
            group = "output buffers"
        else:
            group = "combinational"
        groups[instance.name] = group
    return groups, connections


# units: the first part of a hierarchical name, else through the nets
def cones(cells, toward, named):
    away = defaultdict(set)
    for cell in cells:
        for other in toward[cell] & cells:
            away[other].add(cell)
    waiting = {cell: len(toward[cell] & cells) for cell in cells}
    ready = sorted(cell for cell, count in waiting.items() if count == 0)
    reached = {}
    while len(reached) < len(cells):
        if not ready:
            ready = [min(cells - set(reached))]
        cell = ready.pop()
        if cell in reached:
            continue
        found = set()
        for other in toward[cell]:
            if other in named:
                found.add(named[other])
            elif other in reached:
                found |= reached[other]
        reached[cell] = frozenset(found)
        for other in away[cell]:
            waiting[other] -= 1
            if waiting[other] == 0:
                ready.append(other)
    return reached


def units_of(netlist, connections):
    named = {}
    names = []
    loads = {}
    drivers = {}
    for instance in netlist.instances:
        if "." in instance.name:
            named[instance.name] = len(names)
            names.append(instance.name.split(".")[0])
            continue
        outputs = connections.outputs[instance.name]
        loads[instance.name] = {load.name for net in outputs for load, _ in connections.loads[net]}
        drivers[instance.name] = {connections.drivers[net].name for net in instance.pins.values()
                                  if net in connections.drivers and net not in outputs}
    unit = {name: names[index] for name, index in named.items()}
    how = dict.fromkeys(unit, "name")

    # A cell without a unit in its name takes the unit of most of the named
    # cells that it drives, directly or through other unnamed cells. One that
    # drives ports alone takes that of the named cells that drive it.
    unnamed = set(loads)
    for direction, toward in (("output cone", loads), ("input cone", drivers)):
        reached = cones(unnamed, toward, named)
        for cell in sorted(unnamed - set(unit)):
            votes = Counter(names[index] for index in reached[cell])
            if votes:
                unit[cell] = min(votes, key=lambda name: (-votes[name], name))
                how[cell] = direction
    for cell in unnamed - set(unit):
        unit[cell] = FLOW_UNIT
        how[cell] = "none"
    return unit, how
