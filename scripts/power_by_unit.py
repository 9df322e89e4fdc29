#!/usr/bin/env python3
# ============================================================================
# power_by_unit.py   Layout power by unit from a sign-off run
# ============================================================================
"""Reads the power of every instance from a sign-off run and the final
netlist of the layout, and prints the power of each unit as a
reStructuredText table, followed by the registers by clock and gating.
Any line that it cannot read ends the run with exit code 1."""

import argparse
import math
import re
import sys
from collections import defaultdict

REGISTER       = re.compile(r"^sg13g2_(s?df|dl[hl])")
CLOCK_GATE     = re.compile(r"^sg13g2_s?lgcp_")
MACRO          = re.compile(r"^RM_IHPSG13_")
PHYSICAL       = re.compile(r"^sg13g2_(fill|decap|tap|antenna)")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")

OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
CLOCK_PINS  = {"CLK", "GATE", "GATE_N", "A_CLK"}
CLOCK_PORTS = ("core_clk", "ring_clk")
SPLIT_UNITS = {"u_butterfly": ("g_lane", "u_coeff_write"), "u_update": ("g_lane", "u_coeff_write")}

HEADER      = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_W = 1e-6

PARTS        = ("sequential", "clock", "combinational", "macro")
SHARED_CLOCK = "clock tree, shared"
TOP_LEVEL    = "top level and repair"
FILL         = "fill and antenna"
SPARES       = "spare cells"

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>[()\[\]{},;.:=])
""", re.S | re.X)


def fail(text):
    print("power by unit: " + text, file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Power table
# ----------------------------------------------------------------------------
def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except (OSError, UnicodeDecodeError) as error:
        fail("%s: %s" % (path, getattr(error, "strerror", None) or error))


def read_power(path):
    text = read_text(path)
    if not text:
        fail("%s:1: the file is empty" % path)
    lines = text.split("\n")
    if lines[-1] == "":
        lines.pop()
    if lines[0].rstrip("\r").split("\t") != HEADER:
        fail("%s:1: header is not '%s'" % (path, " ".join(HEADER)))

    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.rstrip("\r").split("\t")
        if len(fields) != len(HEADER):
            fail("%s:%d: %d columns, %d expected" % (path, number, len(fields), len(HEADER)))
        instance, cell = fields[0], fields[1]
        if not instance or not cell:
            fail("%s:%d: empty instance or cell name" % (path, number))
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail("%s:%d: not a number among '%s'" % (path, number, "', '".join(fields[2:])))
        if not all(math.isfinite(value) for value in values):
            fail("%s:%d: power is not finite" % (path, number))
        if instance in rows:
            fail("%s:%d: instance %s is listed twice" % (path, number, instance))
        rows[instance] = (cell, values[3], number)
    if not rows:
        fail("%s:2: no instance below the header" % path)
    return rows


# ----------------------------------------------------------------------------
# Final netlist
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path)
        self.tokens = self.scan()
        self.advance()
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = []
        self.aliases = []
        self.parse()

    def scan(self):
        position = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                break
            position = match.end()
            if match.lastgroup not in ("space", "comment"):
                yield match.lastgroup, match.group(), match.start()
        if position != len(self.text):
            yield "bad", self.text[position], position

    def advance(self):
        self.kind, self.value, self.offset = next(self.tokens, ("end", "", len(self.text)))
        if self.kind == "bad":
            self.error("character '%s' not understood" % self.value)

    def line(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def error(self, text, offset=None):
        fail("%s:%d: %s" % (self.path, self.line(self.offset if offset is None else offset), text))

    def expect(self, value):
        if self.value != value or self.kind == "escaped":
            self.error("expected '%s', found '%s'" % (value, self.value or "end of file"))
        self.advance()

    def identifier(self):
        if self.kind == "name":
            name = self.value
        elif self.kind == "escaped":
            name = self.value[1:]
        else:
            self.error("expected a name, found '%s'" % (self.value or "end of file"))
        self.advance()
        return name

    def integer(self):
        if self.kind != "number" or not self.value.isdigit():
            self.error("expected an index, found '%s'" % self.value)
        value = int(self.value)
        self.advance()
        return value

    def bits(self, name, high, low):
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]

    def expression(self):
        if self.value == "{":
            self.advance()
            items = self.expression()
            while self.value == ",":
                self.advance()
                items += self.expression()
            self.expect("}")
            return items
        if self.kind == "number":
            width = self.value.split("'")[0] if "'" in self.value else ""
            self.advance()
            return [None] * (int(width) if width else 1)
        name = self.identifier()
        if self.value == "[":
            self.advance()
            high = low = self.integer()
            if self.value == ":":
                self.advance()
                low = self.integer()
            self.expect("]")
            return self.bits(name, high, low)
        if name in self.ranges:
            return self.bits(name, *self.ranges[name])
        return [name]

    def declaration(self, word):
        self.advance()
        width = None
        if self.value == "[":
            self.advance()
            high = self.integer()
            self.expect(":")
            low = self.integer()
            self.expect("]")
            width = (high, low)
        while True:
            name = self.identifier()
            if width:
                self.ranges[name] = width
            nets = self.bits(name, *width) if width else [name]
            if word == "input":
                self.inputs.update(nets)
            elif word == "output":
                self.outputs.update(nets)
            elif word == "inout":
                self.inputs.update(nets)
                self.outputs.update(nets)
            if self.value != ",":
                break
            self.advance()
        self.expect(";")

    def instance(self):
        start = self.offset
        cell = self.identifier()
        name = self.identifier()
        self.expect("(")
        pins = {}
        while self.value == ".":
            self.advance()
            pin = self.identifier()
            self.expect("(")
            pins[pin] = [] if self.value == ")" else self.expression()
            self.expect(")")
            if self.value != ",":
                break
            self.advance()
        self.expect(")")
        self.expect(";")
        self.instances.append((name, cell, pins, start))

    def parse(self):
        module = None
        modules = 0
        while self.kind != "end":
            word = self.value if self.kind == "name" else None
            if word == "module":
                self.advance()
                if modules:
                    self.error("second module %s, a flat netlist is expected" % self.value)
                module = self.identifier()
                modules += 1
                if self.value == "(":
                    self.advance()
                    while self.value != ")":
                        self.identifier()
                        if self.value == ",":
                            self.advance()
                        elif self.value != ")":
                            self.error("port list not understood at '%s'" % self.value)
                    self.advance()
                self.expect(";")
            elif module is None:
                self.error("statement outside a module")
            elif word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                start = self.offset
                self.advance()
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    self.error("assign of %d bits from %d bits" % (len(left), len(right)), start)
                self.aliases.extend(zip(left, right))
            elif word == "endmodule":
                self.advance()
                module = None
            elif self.kind in ("name", "escaped"):
                self.instance()
            else:
                self.error("statement not understood at '%s'" % self.value)
        if not self.instances:
            self.error("no instance in the netlist")


def resolve(aliases):
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        if left is not None and right is not None and root(left) != root(right):
            parent[root(left)] = root(right)
    return root


def unit_of(name):
    if name.startswith("spare_"):
        return SPARES
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if len(parts) > 2 and parts[1].startswith(SPLIT_UNITS.get(parts[0], ())):
        return parts[0] + "." + parts[1]
    return parts[0]


def kind_of(cell):
    if PHYSICAL.match(cell):
        return "physical"
    if MACRO.match(cell):
        return "macro"
    if REGISTER.match(cell):
        return "register"
    if CLOCK_GATE.match(cell):
        return "gate"
    return "logic"


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, netlist):
        self.netlist = netlist
        self.root = resolve(netlist.aliases)
        self.instances = netlist.instances
        self.kinds = [kind_of(cell) for _, cell, _, _ in self.instances]
        self.driver = {}
        self.loads = defaultdict(list)
        inputs = {self.root(net) for net in netlist.inputs}
        for index, (name, cell, pins, offset) in enumerate(self.instances):
            outputs = 0
            for pin, nets in pins.items():
                output = pin in OUTPUT_PINS
                outputs += output
                for net in nets:
                    if net is None:
                        continue
                    net = self.root(net)
                    if not output:
                        self.loads[net].append((index, pin))
                    elif net in self.driver or net in inputs:
                        netlist.error("net %s has a second driver, %s" % (net, name), offset)
                    else:
                        self.driver[net] = index
            # A spare gate's output is left open in the base.
            if not outputs and self.kinds[index] != "physical" and not name.startswith("spare_"):
                netlist.error("cell %s of %s has no output pin known here" % (cell, name), offset)
        self.output_ports = {self.root(net) for net in netlist.outputs}

    def name(self, index):
        return self.instances[index][0]

    def nets(self, index, output):
        return [self.root(net) for pin, nets in self.instances[index][2].items()
                if (pin in OUTPUT_PINS) == output for net in nets if net is not None]

    def used(self, index):
        return any(self.loads[net] or net in self.output_ports for net in self.nets(index, True))


def match(power, design, instances_path, netlist_path):
    cells = set()
    placed = set()
    for name, cell, _, offset in design.instances:
        if name in placed:
            design.netlist.error("instance %s appears twice" % name, offset)
        placed.add(name)
        cells.add(cell)
        row = power.get(name)
        if row is None:
            design.netlist.error("instance %s has no row in %s" % (name, instances_path), offset)
        if row[0] != cell:
            design.netlist.error("instance %s is a %s, %s:%d gives %s" % (
                name, cell, instances_path, row[2], row[0]), offset)

    # The layout tool writes the netlist without physical-only cells, so
    # accept their absence only for masters that never appear in it.
    omitted = defaultdict(list)
    for name, (cell, _, number) in power.items():
        if name in placed:
            continue
        if not PHYSICAL.match(cell) or cell in cells:
            fail("%s:%d: instance %s (%s) is missing from %s" % (instances_path, number, name, cell, netlist_path))
        omitted[cell].append(name)
    return omitted


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
class ClockNetwork:
    def __init__(self, design, clocks):
        self.tree = {}
        self.endpoints = {}
        self.misuse = []
        source = {}
        order = []
        stack = [(design.root(port), port, None) for port in clocks]
        while stack:
            net, clock, gate = stack.pop()
            for index, pin in design.loads[net]:
                kind = design.kinds[index]
                if kind == "physical":
                    continue
                if kind in ("register", "macro") and pin in CLOCK_PINS:
                    if index in self.endpoints and self.endpoints[index][0] != clock:
                        fail("%s: %s is reached by two clocks" % (design.netlist.path, design.name(index)))
                    self.endpoints[index] = (clock, gate, net)
                    continue
                outputs = design.nets(index, True)
                if kind == "gate" and pin == "CLK" and len(outputs) == 1:
                    self.tree[index] = index
                elif kind == "logic" and len(outputs) == 1 and len(design.nets(index, False)) == 1:
                    self.tree[index] = gate
                else:
                    self.misuse.append("%s (%s pin %s)" % (design.name(index), design.instances[index][1], pin))
                    continue
                source[index] = net
                order.append(index)
                stack.append((outputs[0], clock, self.tree[index]))

        # Units below each clock cell
        self.below = defaultdict(set)
        for index, (_, _, net) in self.endpoints.items():
            cell = design.driver.get(net)
            if cell is not None:
                self.below[cell].add(unit_of(design.name(index)) or TOP_LEVEL)
        for index in reversed(order):
            cell = design.driver.get(source[index])
            if cell is not None and cell in self.tree:
                self.below[cell] |= self.below[index]

        self.unused = []
        for index, kind in enumerate(design.kinds):
            if kind not in ("register", "macro") or index in self.endpoints:
                continue
            if design.used(index):
                design.netlist.error("%s %s is clocked by neither %s" % (
                    kind, design.name(index), " nor ".join(clocks)), design.instances[index][3])
            self.unused.append(design.name(index))


# ----------------------------------------------------------------------------
# Logic without a unit name
# ----------------------------------------------------------------------------
def logic_units(design, tree):
    fanout = [[] for _ in design.instances]
    direct = [set() for _ in design.instances]
    for index, kind in enumerate(design.kinds):
        if kind != "logic" or index in tree:
            continue
        for net in design.nets(index, True):
            if net in design.output_ports:
                direct[index].add(TOP_LEVEL)
            for load, _ in design.loads[net]:
                unit = unit_of(design.name(load))
                if design.kinds[load] == "physical":
                    continue
                if design.kinds[load] == "logic" and unit is None:
                    fanout[index].append(load)
                else:
                    direct[index].add(unit or TOP_LEVEL)

    # Walk the fan-out depth first on an explicit stack, because logic paths
    # can be deeper than the recursion limit of Python.
    feeds = {}
    for start, name in enumerate(name for name, _, _, _ in design.instances):
        if start in feeds or start in tree or design.kinds[start] != "logic" or not SYNTHESIS_NAME.match(name):
            continue
        stack = [(start, iter(fanout[start]))]
        visiting = {start}
        while stack:
            index, pending = stack[-1]
            for load in pending:
                if load not in feeds and load not in visiting:
                    visiting.add(load)
                    stack.append((load, iter(fanout[load])))
                    break
            else:
                stack.pop()
                visiting.discard(index)
                units = set(direct[index])
                for load in fanout[index]:
                    units |= feeds.get(load, frozenset())
                feeds[index] = frozenset(units)
    return {index: units for index, units in feeds.items() if SYNTHESIS_NAME.match(design.name(index))}


# ----------------------------------------------------------------------------
# Power by row
# ----------------------------------------------------------------------------
class Tally:
    def __init__(self, power, design, network, feeds, omitted):
        self.rows = defaultdict(lambda: defaultdict(float))
        self.counts = defaultdict(lambda: defaultdict(int))
        self.groups = defaultdict(lambda: [0, 0.0])
        self.behind = {index: 0 for index in network.tree if design.kinds[index] == "gate"}
        self.spread = [0, 0.0]
        for index, (name, _, _, _) in enumerate(design.instances):
            self.add(index, name, design.kinds[index], power[name][1], network, feeds)
        for names in omitted.values():
            for name in names:
                self.rows[FILL]["combinational"] += power[name][1]
        for row in self.rows.values():
            row["total"] = math.fsum(row[part] for part in PARTS)

    def add(self, index, name, kind, watts, network, feeds):
        unit = unit_of(name)
        if kind == "physical":
            self.rows[FILL]["combinational"] += watts
        elif kind == "macro":
            self.rows[unit or TOP_LEVEL]["macro"] += watts
        elif kind == "register":
            row = unit or TOP_LEVEL
            self.rows[row]["sequential"] += watts
            self.counts[row]["registers"] += 1
            if index in network.endpoints:
                clock, gate, _ = network.endpoints[index]
                self.counts[row]["gated" if gate is not None else "ungated"] += 1
                group = self.groups[(clock, gate is not None)]
                group[0] += 1
                group[1] += watts
                if gate is not None:
                    self.behind[gate] += 1
        elif index in network.tree or kind == "gate":
            units = network.below[index] if index in network.tree else {unit or TOP_LEVEL}
            self.rows[next(iter(units)) if len(units) == 1 else SHARED_CLOCK]["clock"] += watts
        elif unit:
            self.rows[unit]["combinational"] += watts
        elif index in feeds and len(feeds[index]) == 1:
            self.rows[next(iter(feeds[index]))]["combinational"] += watts
        else:
            if index in feeds:
                self.spread[0] += 1
                self.spread[1] += watts
            self.rows[TOP_LEVEL]["combinational"] += watts

    def total(self, part="total"):
        return math.fsum(row[part] for row in self.rows.values())


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def table(columns, rows):
    widths = [max(len(title), *(len(row[index]) for row in rows)) for index, title in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(widths[0]) if index == 0 else cell.rjust(widths[index])
                         for index, cell in enumerate(cells)).rstrip()

    return "\n".join([rule, line(columns), rule] + [line(row) for row in rows] + [rule])


def milliwatts(watts):
    return "%.3f" % (watts * 1e3)


def count(number):
    return format(number, ",")


def unit_table(tally):
    counters = ("registers", "gated", "ungated")
    special = (SHARED_CLOCK, TOP_LEVEL, FILL)
    units = sorted((name for name in tally.rows if name not in special), key=lambda name: -tally.rows[name]["total"])
    lines = []
    for name in units:
        row, number = tally.rows[name], tally.counts[name]
        lines.append([name] + [count(number[key]) for key in counters]
                     + [milliwatts(row[part]) for part in PARTS + ("total",)])
    for name in special:
        if name not in tally.rows:
            continue
        row, number = tally.rows[name], tally.counts[name]
        lines.append([name] + [count(number[key]) if number[key] else "" for key in counters]
                     + [milliwatts(row[part]) if row[part] or part == "total" else "" for part in PARTS + ("total",)])
    lines.append(["Total"] + [count(sum(tally.counts[name][key] for name in tally.rows)) for key in counters]
                 + [milliwatts(tally.total(part)) for part in PARTS + ("total",)])
    return table(["Unit", "Registers", "Gated", "Ungated", "Sequential (mW)", "Clock (mW)",
                  "Combinational (mW)", "Macros (mW)", "Total (mW)"], lines)


def clock_table(tally, clocks):
    lines = []
    for clock in clocks:
        for gated in (False, True):
            number, watts = tally.groups.get((clock, gated), (0, 0.0))
            if number:
                lines.append(["%s, %s" % (clock, "gated" if gated else "ungated"), count(number),
                              milliwatts(watts), "%.1f" % (watts * 1e6 / number)])
    number = sum(group[0] for group in tally.groups.values())
    watts = math.fsum(group[1] for group in tally.groups.values())
    lines.append(["Total", count(number), milliwatts(watts), "%.1f" % (watts * 1e6 / number) if number else ""])
    return table(["Clock", "Registers", "Total (mW)", "Per register (uW)"], lines)


def gate_table(tally, design):
    gates = sorted(tally.behind, key=lambda index: (-tally.behind[index], design.name(index)))
    lines = [["``%s``" % design.name(index), count(tally.behind[index])] for index in gates]
    return table(["Clock gate", "Registers"], lines)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Layout power by unit from a sign-off run.")
    parser.add_argument("instances", help="power of every instance (TSV)")
    parser.add_argument("netlist", help="final netlist of the layout (flat Verilog)")
    parser.add_argument("--run", help="name of the run for the introducing sentence")
    args = parser.parse_args()

    power = read_power(args.instances)
    design = Design(Netlist(args.netlist))
    omitted = match(power, design, args.instances, args.netlist)

    clocks = [port for port in CLOCK_PORTS if port in design.netlist.inputs]
    if not clocks:
        fail("%s: neither %s is an input port" % (args.netlist, " nor ".join(CLOCK_PORTS)))
    network = ClockNetwork(design, clocks)
    feeds = logic_units(design, network.tree)
    tally = Tally(power, design, network, feeds, omitted)

    table_total = tally.total()
    file_total = math.fsum(watts for _, watts, _ in power.values())
    if abs(table_total - file_total) > TOLERANCE_W:
        fail("%s: the table adds up to %.6f mW, the file to %.6f mW" % (
            args.instances, table_total * 1e3, file_total * 1e3))

    # Units
    print("The following table gives the power of the layout of run %s by unit, "
          "from its sign-off power table and final netlist." % (args.run or args.instances))
    print()
    print(unit_table(tally))
    print()
    print("Synthesis leaves %s cells without a unit name. Each is counted in the unit whose registers, "
          "macros or clock gates it feeds, and the %s that feed more than one unit (%s mW) are counted "
          "as top level. Port buffers, repair cells and ties added by the layout tool are counted as "
          "top level too." % (count(len(feeds)), count(tally.spread[0]), milliwatts(tally.spread[1])))
    if omitted:
        print("The final netlist omits %s physical cells of the power table (%s), which are counted "
              "from the table alone." % (
                  count(sum(len(names) for names in omitted.values())),
                  ", ".join("%s %s" % (count(len(names)), cell) for cell, names in sorted(omitted.items()))))

    # Registers and clock gates
    print()
    print("The registers are split by clock and gating as follows.")
    print()
    print(clock_table(tally, clocks))
    print()
    print("The %d clock gates hold %s registers, as listed below." % (
        len(tally.behind), count(sum(tally.behind.values()))))
    print()
    print(gate_table(tally, design))

    # Exceptions
    if network.unused:
        print()
        print("These registers and macros have no clock and drive nothing: %s." % ", ".join(network.unused))
    if network.misuse:
        print()
        print("The clock reaches these pins, which are not clock pins: %s." % ", ".join(network.misuse))
    idle = [design.name(index) for index in network.tree if not network.below[index]]
    idle += [design.name(index) for index, kind in enumerate(design.kinds) if kind == "gate" and index not in network.tree]
    if idle:
        print()
        print("These clock cells reach no register or macro, or no clock reaches them: %s." % ", ".join(idle))


if __name__ == "__main__":
    main()
