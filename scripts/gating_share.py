#!/usr/bin/env python3
"""Share of a clock's flops behind a clock gate, on a flat gate-level netlist."""
import argparse
import re
import sys


class NetlistError(Exception):
    pass


# netlist reader
TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f]+) |
    (?P<newline>\n) |
    (?P<comment>//[^\n]*|/\*.*?\*/) |
    (?P<escaped>\\\S+) |
    (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+) |
    (?P<number>\d+) |
    (?P<name>[A-Za-z_][A-Za-z0-9_$]*) |
    (?P<symbol>[()\[\]{}.,;:=])
    """, re.S | re.X)


def tokens_of(text, path):
    position = 0
    line = 1
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise NetlistError("%s:%d: cannot read %r" % (path, line, text[position:position + 20]))
        kind = match.lastgroup
        value = match.group()
        if kind == "newline":
            line += 1
        elif kind == "comment":
            line += value.count("\n")
        elif kind != "space":
            if kind == "escaped":
                kind, value = "name", value[1:]
            tokens.append((kind, value, line))
        position = match.end()
    return tokens


class Instance:
    def __init__(self, name, master, line):
        self.name = name
        self.master = master
        self.line = line
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def fail(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        raise NetlistError("%s:%d: %s" % (self.path, line, message))

    def peek(self):
        if self.index >= len(self.tokens):
            return (None, None, 0)
        return self.tokens[self.index]

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] is None:
            self.fail("unexpected end of file")
        if (kind and token[0] != kind) or (value and token[1] != value):
            self.fail("expected %s, found %r" % (value or kind, token[1]))
        self.index += 1
        return token[1]

    def accept(self, value):
        if self.peek()[1] == value and self.peek()[0] == "symbol":
            self.index += 1
            return True
        return False

    def range(self):
        if not self.accept("["):
            return None
        high = int(self.take("number"))
        self.take("symbol", ":")
        low = int(self.take("number"))
        self.take("symbol", "]")
        return high, low

    def bits(self, netlist, name, selection):
        if selection is not None:
            high, low = selection
        elif name in netlist.ranges:
            high, low = netlist.ranges[name]
        else:
            return [name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]

    def reference(self, netlist):
        kind, value, _ = self.peek()
        if kind == "constant":
            self.index += 1
            return [None] * self.constant_width(value)
        name = self.take("name")
        if self.accept("["):
            high = int(self.take("number"))
            low = high
            if self.accept(":"):
                low = int(self.take("number"))
            self.take("symbol", "]")
            return self.bits(netlist, name, (high, low))
        return self.bits(netlist, name, None)

    def constant_width(self, value):
        size = value.split("'")[0]
        if not size:
            self.fail("unsized constant %s" % value)
        return int(size)

    def expression(self, netlist):
        if self.accept("{"):
            bits = []
            while True:
                bits.extend(self.reference(netlist))
                if self.accept("}"):
                    return bits
                self.take("symbol", ",")
        return self.reference(netlist)

    def declaration(self, netlist, keyword):
        selection = self.range()
        while True:
            name = self.take("name")
            if selection is not None:
                netlist.ranges[name] = selection
            if keyword != "wire":
                for bit in self.bits(netlist, name, selection):
                    netlist.ports[bit] = keyword
            if self.accept(";"):
                return
            self.take("symbol", ",")

    def instance(self, netlist, master, line):
        instance = Instance(self.take("name"), master, line)
        self.take("symbol", "(")
        if not self.accept(")"):
            while True:
                self.take("symbol", ".")
                pin = self.take("name")
                self.take("symbol", "(")
                bits = [] if self.accept(")") else None
                if bits is None:
                    bits = self.expression(netlist)
                    self.take("symbol", ")")
                if len(bits) == 1:
                    instance.pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        instance.pins["%s[%d]" % (pin, len(bits) - 1 - offset)] = bit
                if self.accept(")"):
                    break
                self.take("symbol", ",")
        self.take("symbol", ";")
        netlist.instances.append(instance)

    def module(self, netlist):
        self.take("name", "module")
        netlist.module = self.take("name")
        self.take("symbol", "(")
        if not self.accept(")"):
            while True:
                self.take("name")
                if self.accept(")"):
                    break
                self.take("symbol", ",")
        self.take("symbol", ";")
        while True:
            kind, value, line = self.peek()
            if kind is None:
                self.fail("module %s has no endmodule" % netlist.module)
            if kind != "name":
                self.fail("unexpected %r" % value)
            self.index += 1
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire"):
                self.declaration(netlist, value)
            elif value == "assign":
                target = self.expression(netlist)
                self.take("symbol", "=")
                source = self.expression(netlist)
                self.take("symbol", ";")
                if len(target) != len(source):
                    self.fail("assign of %d bits from %d" % (len(target), len(source)))
                netlist.assigns.extend(zip(target, source))
            elif value in ("module", "always", "initial", "reg", "parameter", "generate"):
                self.fail("%s is not part of a flat gate-level netlist" % value)
            else:
                self.instance(netlist, value, line)
        if self.peek()[0] is not None:
            self.fail("more than one module; the netlist must be flat")


def read_netlist(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise NetlistError("cannot read %s: %s" % (path, error.strerror))
    netlist = Netlist(path)
    Parser(tokens_of(text, path), path).module(netlist)
    if not netlist.instances:
        raise NetlistError("%s holds no instances" % path)
    return netlist


# cell views
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.inputs = []
        self.outputs = []
        self.clocks = []


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            with open(path) as file:
                lines = file.read().splitlines()
        except OSError as error:
            raise NetlistError("cannot read %s: %s" % (path, error.strerror))
        master = None
        pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters[words[1]] = Master(words[1])
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
                direction = use = None
            elif words[0] == "DIRECTION" and pin is not None:
                direction = words[1]
            elif words[0] == "USE" and pin is not None:
                use = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    if use not in ("POWER", "GROUND"):
                        (master.outputs if direction == "OUTPUT" else master.inputs).append(pin)
                    if use == "CLOCK":
                        master.clocks.append(pin)
                    pin = None
                elif words[1] == master.name:
                    master = None
    if not masters:
        raise NetlistError("no MACRO in %s" % " ".join(paths))
    return masters


# clock tracing
def cell_role(master):
    if master.name.startswith("ICG"):
        return "gate"
    if re.match(r"(BUF|HB|CKBUF)", master.name):
        return "buffer"
    if re.match(r"(INV|CKINV)", master.name):
        return "inverter"
    return None


def trace_clocks(netlist, masters):
    drivers = {}
    for instance in netlist.instances:
        master = masters[instance.master]
        for pin in master.outputs:
            net = instance.pins.get(pin)
            if net is not None:
                drivers[net] = (instance, pin)
    aliases = dict(netlist.assigns)

    def trace(net):
        gates = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if net in aliases:
                net = aliases[net]
                continue
            if netlist.ports.get(net) == "input":
                return net, gates, None
            if net not in drivers:
                return None, gates, "net %s has no driver" % net
            instance, pin = drivers[net]
            master = masters[instance.master]
            role = cell_role(master)
            # an idle spare flop, whose clock stays on its tie cell
            if master.name.startswith("TIELO"):
                return "tied low", gates, None
            if role == "gate" and pin == "GCLK":
                gates += 1
                net = instance.pins.get("CLK")
            elif role in ("buffer", "inverter"):
                if len(master.inputs) != 1:
                    return None, gates, "%s has %d inputs" % (master.name, len(master.inputs))
                net = instance.pins.get(master.inputs[0])
            else:
                return None, gates, "%s (%s) drives the clock" % (instance.name, master.name)
        return None, gates, "the clock path loops" if net is not None else "an unconnected clock pin"

    flops = []
    for instance in netlist.instances:
        master = masters[instance.master]
        if master.kind != "CORE" or not master.clocks or cell_role(master) == "gate":
            continue
        for pin in master.clocks:
            root, gates, problem = trace(instance.pins.get(pin))
            if root == "tied low" and not instance.name.startswith("spare_"):
                root, problem = None, "its clock is tied low, and it is no spare cell"
            flops.append((instance, root, gates, problem))
    return flops


def main():
    parser = argparse.ArgumentParser(description="Clock gating share of the flops of one clock.")
    parser.add_argument("netlist")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--min-share", type=float, default=95.0)
    parser.add_argument("--report")
    options = parser.parse_args()

    try:
        netlist = read_netlist(options.netlist)
        masters = read_lefs(options.lefs)
        missing = sorted({instance.master for instance in netlist.instances} - set(masters))
        if missing:
            raise NetlistError("no LEF view of %s" % ", ".join(missing))
        if netlist.ports.get(options.clock) != "input":
            raise NetlistError("%s has no input port %s" % (options.netlist, options.clock))
        flops = trace_clocks(netlist, masters)
    except NetlistError as error:
        print("gating_share: %s" % error)
        print("0 passed, 1 failed")
        if options.report:
            with open(options.report, "w") as file:
                file.write("gating_share: %s\n0 passed, 1 failed\n" % error)
        return 2

    domain = [flop for flop in flops if flop[1] == options.clock]
    gated = [flop for flop in domain if flop[2] > 0]
    free = [flop for flop in domain if flop[2] == 0]
    untraced = [flop for flop in flops if flop[1] is None]
    others = {}
    for flop in flops:
        if flop[1] not in (None, options.clock):
            others[flop[1]] = others.get(flop[1], 0) + 1
    share = 100.0 * len(gated) / len(domain) if domain else 0.0
    gates = sum(1 for instance in netlist.instances if cell_role(masters[instance.master]) == "gate")

    checks = [
        ("%s flops behind a gate %%" % options.clock, "%.2f" % share, ">= %.1f" % options.min_share,
         bool(domain) and share >= options.min_share),
        ("flops traced to a port", "%d of %d" % (len(flops) - len(untraced), len(flops)), "all",
         not untraced),
    ]
    lines = ["Clock gating of %s" % options.netlist, ""]
    lines.append("%-36s %12s" % ("count", "value"))
    lines.append("%-36s %12d" % ("clock gates", gates))
    lines.append("%-36s %12d" % ("%s flops" % options.clock, len(domain)))
    lines.append("%-36s %12d" % ("  behind a gate", len(gated)))
    lines.append("%-36s %12d" % ("  on the free clock", len(free)))
    for root in sorted(others):
        lines.append("%-36s %12d" % ("%s flops (not judged)" % root, others[root]))
    lines.append("")
    lines.append("%-36s %12s %10s  %s" % ("check", "value", "limit", "result"))
    for name, value, limit, passed in checks:
        lines.append("%-36s %12s %10s  %s" % (name, value, limit, "PASS" if passed else "FAIL"))
    passed = sum(1 for check in checks if check[3])
    closing = "%d passed, %d failed" % (passed, len(checks) - passed)
    print("\n".join(lines))
    for instance, root, gates, problem in untraced[:20]:
        print("untraced: %s: %s" % (instance.name, problem))
    print(closing)

    if options.report:
        detail = ["", "%s flops on the free clock" % options.clock]
        detail += ["  %s (%s)" % (flop[0].name, flop[0].master) for flop in free] or ["  none"]
        detail += ["", "untraced flops"]
        detail += ["  %s: %s" % (flop[0].name, flop[3]) for flop in untraced] or ["  none"]
        with open(options.report, "w") as file:
            file.write("\n".join(lines + detail + ["", closing]) + "\n")
    return 0 if passed == len(checks) else 1


if __name__ == "__main__":
    sys.exit(main())
