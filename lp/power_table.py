#!/usr/bin/env python3
# Power by unit and class

import argparse
import glob
import json
import math
import os
import re
import sys
from collections import defaultdict

UNITS = ["u_input", "u_dwell", "u_engine.u_first", "u_engine.u_segment", "u_engine.u_lanes",
         "u_engine.u_energy", "u_engine", "u_bins", "u_peak", "u_report", "u_regs", "u_axil", "u_thru", "psch"]
UNIT_LABELS = {"u_engine": "u_engine (rest)", "psch": "psch (own registers)"}
CLASSES = ["clock tree", "flops", "clock gates", "logic", "SRAMs"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_PORTS = ["core_clk", "ctrl_clk"]
APART = "fill and antenna"
UNATTRIBUTED = "unattributed"

FLOP = re.compile(r"sg13g2_sdfrbpq_")
GATE = re.compile(r"sg13g2_slgcp_")
SRAM = re.compile(r"RM_IHPSG13_")
FILL = re.compile(r"sg13g2_(fill|decap)_")
ANTENNA = re.compile(r"sg13g2_antenna")

# The power report sums a row in single precision, so its total may miss its parts by 1.2e-7 of itself.
ROW_RELATIVE = 1e-6
ROW_TOLERANCE = 1e-15
TABLE_TOLERANCE_W = 1e-6


class InputError(Exception):
    pass


def note(message):
    print(f"power_table: {message}", file=sys.stderr, flush=True)


def unit_of(name):
    for unit in sorted(UNITS[:-1], key=len, reverse=True):
        if name.startswith(unit + "."):
            return unit
    return "psch"


def register_of(instance):
    return instance.split("$", 1)[0]


def cell_class(cell):
    if FLOP.match(cell):
        return "flops"
    if GATE.match(cell):
        return "clock gates"
    if SRAM.match(cell):
        return "SRAMs"
    if FILL.match(cell) or ANTENNA.match(cell):
        return APART
    return "logic"


# Power rows

def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise InputError(f"{path}: no column {', '.join(missing)} in the header")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            name, cell = fields[index[0]], fields[index[1]]
            try:
                internal, switching, leakage, total = (float(fields[i]) for i in index[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsable number in {line.strip()!r}")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise InputError(f"{path}:{number}: a number that is not finite in {line.strip()!r}")
            if abs(internal + switching + leakage - total) > ROW_TOLERANCE + ROW_RELATIVE * abs(total):
                raise InputError(f"{path}:{number}: {name} has total {total} but its parts add up to "
                                 f"{internal + switching + leakage}")
            if name in rows:
                raise InputError(f"{path}:{number}: {name} has a second row")
            rows[name] = (cell, internal, switching, leakage, total)
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


# Liberty pins

class Library:
    def __init__(self):
        self.outputs = defaultdict(set)
        self.inputs = defaultdict(set)
        self.clocks = defaultdict(set)
        self.functions = {}
        self.groups = {}

    def is_repeater(self, cell):
        # accept buffers and inverters, delay cells included
        if len(self.inputs[cell]) != 1 or len(self.outputs[cell]) != 1:
            return False
        (pin,) = self.inputs[cell]
        (out,) = self.outputs[cell]
        function = re.sub(r"[ ()]", "", self.functions.get((cell, out), ""))
        return function in (pin, "!" + pin, pin + "'")

    def read(self, path):
        opener = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
        attribute = re.compile(r"\b(direction|clock|function)\s*:\s*\"?([^\";]*)\"?\s*;")
        stack = []
        with open(path) as handle:
            for line in handle:
                found = opener.match(line)
                rest = line
                if found:
                    kind, name = found.group(1), found.group(2).strip()
                    stack.append((kind, re.sub(r"\[.*", "", name)))
                    if kind == "cell":
                        self.groups[name] = path
                    rest = line[found.end():]
                    extra = rest.count("{")
                else:
                    extra = line.count("{")
                stack += [(None, None)] * extra
                for key, value in attribute.findall(rest):
                    cell = next((name for kind, name in stack if kind == "cell"), None)
                    pin = next((name for kind, name in stack if kind in ("pin", "bus")), None)
                    if cell is None or pin is None:
                        continue
                    value = value.strip()
                    if key == "direction" and value in ("input", "output"):
                        (self.outputs if value == "output" else self.inputs)[cell].add(pin)
                    elif key == "clock" and value == "true":
                        self.clocks[cell].add(pin)
                    elif key == "function":
                        self.functions[(cell, pin)] = value
                for _ in range(line.count("}")):
                    if not stack:
                        raise InputError(f"{path}: unbalanced braces")
                    stack.pop()


def default_liberty(cells):
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = os.path.join(flow, "platforms", "ihp-sg13g2", "lib")
    paths = [os.path.join(folder, "sg13g2_stdcell_typ_1p20V_25C.lib")]
    for cell in sorted({cell for cell in cells if SRAM.match(cell)}):
        paths += sorted(glob.glob(os.path.join(folder, f"{cell}_typ_*.lib")))
    return paths


def read_library(paths):
    library = Library()
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"no Liberty file {path}")
        library.read(path)
    return library


# Netlist connectivity

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            tokens = [token for token in TOKEN.findall(handle.read()) if not token.startswith(("//", "/*"))]
        position = 0

        def take(expected=None):
            nonlocal position
            if position >= len(tokens):
                raise InputError(f"{path}: ends inside a statement")
            token = tokens[position]
            position += 1
            if expected is not None and token != expected:
                raise InputError(f"{path}: expected {expected!r}, found {token!r} (token {position})")
            return token

        def name(token):
            return token[1:] if token.startswith("\\") else token

        def reference():
            if position < len(tokens) and tokens[position] == ")":
                return []
            token = take()
            if token == "{":
                bits = []
                while True:
                    bits += reference()
                    separator = take()
                    if separator == "}":
                        return bits
                    if separator != ",":
                        raise InputError(f"{path}: expected ',' or '}}' in a concatenation, found {separator!r}")
            if re.match(r"\d", token):
                raise InputError(f"{path}: constant {token!r} on a pin is not supported")
            net = name(token)
            if position < len(tokens) and tokens[position] == "[":
                take("[")
                bit = take()
                take("]")
                return [f"{net}[{bit}]"]
            if net in buses:
                raise InputError(f"{path}: bus {net} is connected whole; give its bits")
            return [net]

        buses = set()
        modules = 0
        while position < len(tokens):
            token = take()
            if token == "module":
                modules += 1
                if modules > 1:
                    raise InputError(f"{path}: more than one module; give a flat netlist")
                self.top = name(take())
                while take() != ";":
                    pass
            elif token == "endmodule":
                continue
            elif token in ("input", "output", "inout", "wire"):
                width = None
                if tokens[position] == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    width = (high, low)
                while True:
                    net = name(take())
                    bits = [net] if width is None else [f"{net}[{i}]" for i in range(min(width), max(width) + 1)]
                    if width is not None:
                        buses.add(net)
                    if token == "input":
                        self.inputs.update(bits)
                    elif token == "output":
                        self.outputs.update(bits)
                    elif token == "inout":
                        raise InputError(f"{path}: inout port {net} is not supported")
                    separator = take()
                    if separator == ";":
                        break
                    if separator != ",":
                        raise InputError(f"{path}: expected ',' or ';' after {net}, found {separator!r}")
            elif token in ("assign", "always", "initial", "reg"):
                raise InputError(f"{path}: statement {token!r} is not supported in a structural netlist")
            else:
                cell = token
                instance = name(take())
                take("(")
                pins = {}
                if tokens[position] != ")":
                    while True:
                        take(".")
                        pin = take()
                        take("(")
                        pins[pin] = reference()
                        take(")")
                        separator = take()
                        if separator == ")":
                            break
                        if separator != ",":
                            raise InputError(f"{path}: expected ',' or ')' in {instance}, found {separator!r}")
                else:
                    take(")")
                take(";")
                if instance in self.cells:
                    raise InputError(f"{path}: instance {instance} appears twice")
                self.cells[instance] = cell
                self.pins[instance] = pins
        if modules != 1:
            raise InputError(f"{path}: no module")

    def connect(self, library):
        self.library = library
        self.driver = {net: None for net in self.inputs}
        self.loads = defaultdict(list)
        unknown = sorted({cell for cell in self.cells.values() if cell not in library.groups})
        if unknown:
            raise InputError(f"{self.path}: no Liberty for {', '.join(unknown[:5])}")
        for instance, pins in self.pins.items():
            cell = self.cells[instance]
            for pin, nets in pins.items():
                if pin in library.outputs[cell]:
                    for net in nets:
                        if net in self.driver:
                            raise InputError(f"{self.path}: net {net} has two drivers")
                        self.driver[net] = (instance, pin)
                elif pin in library.inputs[cell]:
                    for net in nets:
                        self.loads[net].append((instance, pin))
                else:
                    raise InputError(f"{self.path}: {instance} ({cell}) has pin {pin} that its Liberty lacks")

    def output_nets(self, instance):
        cell = self.cells[instance]
        return [net for pin, nets in self.pins[instance].items() if pin in self.library.outputs[cell] for net in nets]

    def input_nets(self, instance):
        cell = self.cells[instance]
        return [(pin, net) for pin, nets in self.pins[instance].items() if pin in self.library.inputs[cell]
                for net in nets]


# Clock tree

class ClockTree:
    def __init__(self, netlist, library, roots):
        # walk the clock nets from the ports through repeaters and gates
        self.cells = {}
        self.sinks_below = {}
        self.terminals = {}
        self.gates = {}
        self.other_loads = []
        order = []
        stack = [(root, root) for root in roots if root in netlist.driver]
        missing = [root for root in roots if root not in netlist.driver]
        if missing:
            raise InputError(f"{netlist.path}: no clock port {', '.join(missing)}")
        seen = set()
        while stack:
            net, root = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in netlist.loads.get(net, []):
                cell = netlist.cells[instance]
                kind = cell_class(cell)
                if kind == APART:
                    continue
                if pin in library.clocks[cell]:
                    if kind == "clock gates":
                        self.gates[instance] = root
                        stack += [(out, root) for out in netlist.output_nets(instance)]
                    else:
                        self.terminals[instance] = root
                elif kind == "logic" and library.is_repeater(cell):
                    if instance not in self.cells:
                        self.cells[instance] = root
                        order.append(instance)
                    stack += [(out, root) for out in netlist.output_nets(instance)]
                else:
                    self.other_loads.append((instance, pin, net))

        # collect the sinks under each repeater, through the gates and up to them
        through = {}
        upto = {}

        def sinks_of_net(net, table, enter_gates):
            if net in table:
                return table[net]
            found = []
            for instance, pin in netlist.loads.get(net, []):
                if pin not in library.clocks[netlist.cells[instance]] and instance not in self.cells:
                    continue
                if instance in self.terminals or (instance in self.gates and not enter_gates):
                    found.append(instance)
                elif instance in self.cells or instance in self.gates:
                    for out in netlist.output_nets(instance):
                        found += sinks_of_net(out, table, enter_gates)
            table[net] = found
            return found

        sys.setrecursionlimit(max(10000, sys.getrecursionlimit()))
        self.sinks_upto = {}
        for instance in reversed(order):
            outputs = netlist.output_nets(instance)
            self.sinks_below[instance] = [sink for out in outputs for sink in sinks_of_net(out, through, True)]
            self.sinks_upto[instance] = [sink for out in outputs for sink in sinks_of_net(out, upto, False)]

        # find the innermost gate above each sink
        self.gate_above = {}
        for gate in self.gates:
            for sink in [sink for out in netlist.output_nets(gate) for sink in sinks_of_net(out, upto, False)]:
                self.gate_above[sink] = gate


# Attribution

class Design:
    def __init__(self, instances_path, netlist_path, liberty=None):
        self.rows = read_instances(instances_path)
        note(f"{len(self.rows)} power rows from {instances_path}")
        self.netlist = Netlist(netlist_path)
        note(f"{len(self.netlist.cells)} instances in {netlist_path}")
        paths = liberty or default_liberty(set(self.netlist.cells.values()))
        self.library = read_library(paths)
        self.netlist.connect(self.library)
        self.check_rows()
        self.clock = ClockTree(self.netlist, self.library, CLOCK_PORTS)
        note(f"clock tree: {len(self.clock.cells)} repeaters, {len(self.clock.gates)} gates, "
             f"{len(self.clock.terminals)} terminal sinks")
        if self.clock.other_loads:
            note(f"clock nets also reach {len(self.clock.other_loads)} data pins, "
                 f"for example {self.clock.other_loads[0][0]}/{self.clock.other_loads[0][1]}; "
                 "those cells count as logic")
        self.attribute()

    def check_rows(self):
        cells = self.netlist.cells
        no_row = sorted(name for name in cells if name not in self.rows)
        if no_row:
            raise InputError(f"{len(no_row)} netlist instances have no power row, for example {no_row[0]}")
        extra = sorted(name for name, row in self.rows.items() if name not in cells and not FILL.match(row[0]))
        if extra:
            raise InputError(f"{len(extra)} power rows are not in the netlist and are no fillers, "
                             f"for example {extra[0]} ({self.rows[extra[0]][0]})")
        wrong = [name for name in cells if self.rows[name][0] != cells[name]]
        if wrong:
            raise InputError(f"{len(wrong)} instances have another cell in the power rows, for example {wrong[0]}: "
                             f"{cells[wrong[0]]} in the netlist, {self.rows[wrong[0]][0]} in the rows")

    def attribute(self):
        netlist = self.netlist
        self.kind = {}
        self.share = {}
        for name, row in self.rows.items():
            kind = cell_class(row[0])
            if name in self.clock.cells:
                kind = "clock tree"
            self.kind[name] = kind
            if kind in ("flops", "clock gates", "SRAMs"):
                self.share[name] = {unit_of(name): 1.0}
            elif kind == APART:
                self.share[name] = {APART: 1.0}

        # share each repeater by the sinks below it
        for name, sinks in self.clock.sinks_below.items():
            self.share[name] = fractions([unit_of(sink) for sink in sinks])

        # number the cone endpoints unit by unit, so that each unit's bits lie together
        port_unit = self.output_port_units()
        endpoints = [(unit_of(name), name) for name, kind in self.kind.items()
                     if kind in ("flops", "clock gates", "SRAMs")]
        endpoints += [(unit, "port " + port) for port, unit in port_unit.items()]
        endpoints.sort(key=lambda item: (UNITS.index(item[0]), item[1]))
        bit = {name: index for index, (unit, name) in enumerate(endpoints)}
        self.unit_masks = []
        for unit in UNITS:
            indices = [index for index, (owner, name) in enumerate(endpoints) if owner == unit]
            if indices:
                low, high = indices[0], indices[-1] + 1
                self.unit_masks.append((unit, low, (1 << (high - low)) - 1))

        logic = [name for name, kind in self.kind.items() if kind == "logic" and name in netlist.cells]
        logic_set = set(logic)
        direct = {}
        successors = {}
        for name in logic:
            mask = 0
            following = set()
            for net in netlist.output_nets(name):
                for load, pin in netlist.loads.get(net, []):
                    if load in logic_set:
                        following.add(load)
                    elif load in bit:
                        mask |= 1 << bit[load]
                if net in port_unit:
                    mask |= 1 << bit["port " + net]
            direct[name] = mask
            successors[name] = following

        # fold the cones back from the endpoints, each cell once its successors are done
        waiting = {name: len(following) for name, following in successors.items()}
        predecessors = defaultdict(list)
        for name, following in successors.items():
            for load in following:
                predecessors[load].append(name)
        ready = [name for name, count in waiting.items() if count == 0]
        cone = {}
        while ready:
            name = ready.pop()
            mask = direct[name]
            for load in successors[name]:
                mask |= cone[load]
            cone[name] = mask
            for before in predecessors[name]:
                waiting[before] -= 1
                if waiting[before] == 0:
                    ready.append(before)
        if len(cone) != len(logic):
            raise InputError(f"{self.netlist.path}: a combinational loop through "
                             f"{len(logic) - len(cone)} cells")
        for name in logic:
            counts = {unit: ((cone[name] >> low) & mask).bit_count() for unit, low, mask in self.unit_masks}
            total = sum(counts.values())
            self.share[name] = ({unit: count / total for unit, count in counts.items() if count}
                                if total else {UNATTRIBUTED: 1.0})
        self.cone = cone
        self.endpoint_bit = bit
        lost = [name for name in self.rows if name not in self.share]
        if lost:
            raise InputError(f"{len(lost)} instances got no unit, for example {lost[0]}")

    def output_port_units(self):
        # give each output port to the unit with the most registers in its fan-in
        netlist = self.netlist
        units = {}
        for port in sorted(netlist.outputs):
            found = []
            stack = [port]
            seen = set()
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                driver = netlist.driver.get(net)
                if driver is None:
                    continue
                instance, _ = driver
                kind = cell_class(netlist.cells[instance])
                if kind in ("flops", "SRAMs", "clock gates"):
                    found.append(unit_of(instance))
                else:
                    stack += [net for _, net in netlist.input_nets(instance)]
            if found:
                counts = defaultdict(int)
                for unit in found:
                    counts[unit] += 1
                units[port] = max(sorted(counts), key=lambda unit: counts[unit])
            else:
                units[port] = "psch"
        return units

    def table(self):
        cells = defaultdict(float)
        flops = defaultdict(int)
        for name, (cell, internal, switching, leakage, total) in self.rows.items():
            kind = self.kind[name]
            for unit, part in self.share[name].items():
                column = "logic" if kind == APART else kind
                cells[(unit, column)] += part * (internal + switching)
                cells[(unit, "leakage")] += part * leakage
            if kind == "flops":
                flops[unit_of(name)] += 1
        return Table(cells, flops, sum(row[4] for row in self.rows.values()))


def fractions(units):
    if not units:
        return {UNATTRIBUTED: 1.0}
    counts = defaultdict(int)
    for unit in units:
        counts[unit] += 1
    return {unit: count / len(units) for unit, count in counts.items()}


# Table

class Table:
    def __init__(self, cells, flops, total_w):
        self.cells = cells
        self.flops = flops
        self.total_w = total_w
        self.rows = [unit for unit in UNITS + [UNATTRIBUTED, APART]
                     if any(abs(cells.get((unit, column), 0.0)) > 0 for column in CLASSES + ["leakage"])
                     or unit in UNITS]

    def value(self, unit, column):
        if column == "total":
            return sum(self.cells.get((unit, name), 0.0) for name in CLASSES + ["leakage"])
        return self.cells.get((unit, column), 0.0)

    def column_total(self, column):
        return sum(self.value(unit, column) for unit in self.rows)

    def check(self):
        table_total = self.column_total("total")
        if abs(table_total - self.total_w) > TABLE_TOLERANCE_W:
            raise InputError(f"the table adds up to {table_total * 1e3:.6f} mW, the rows to {self.total_w * 1e3:.6f} mW")
        return table_total

    def lines(self):
        header = ["unit", "flop count"] + CLASSES + ["leakage", "total", "share"]
        body = []
        for unit in self.rows:
            body.append([UNIT_LABELS.get(unit, unit), str(self.flops.get(unit, 0)) if unit in UNITS else ""]
                        + [milliwatts(self.value(unit, column)) for column in CLASSES + ["leakage", "total"]]
                        + [f"{100 * self.value(unit, 'total') / self.total_w:.1f} %"])
        body.append(["total", str(sum(self.flops.values()))]
                    + [milliwatts(self.column_total(column)) for column in CLASSES + ["leakage", "total"]]
                    + ["100.0 %"])
        return header, body

    def tsv(self):
        header, body = self.lines()
        header = [column.replace(" ", "_") for column in header]
        return "\n".join("\t".join(row[:-1]) for row in [header] + body) + "\n"


EXPLANATION = """\
The class columns hold internal and switching power, and the leakage of every cell is in its own
column. Flops, clock gates and SRAMs count to the unit that their names give. A logic cell counts to
the units of the flops, gates, SRAMs and output ports that its output cone reaches, shared by how many
of them each unit has, and an output port belongs to the unit with the most registers in its fan-in.
A clock-tree repeater counts to the units of the flop and SRAM clock pins below it (through the
gates), shared the same way. Fill cells and antenna diodes are counted apart.
"""


def milliwatts(watts, sign=False):
    value = watts * 1e3
    if abs(value) < 0.0005:
        value = 0.0
    return f"{value:+.3f}" if sign else f"{value:.3f}"


def rst_table(header, body, title=None):
    widths = [max(len(row[i]) for row in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    text = []
    if title:
        text += [title, "-" * len(title), ""]
    text += [rule, line(header), rule] + [line(row) for row in body] + [rule]
    return "\n".join(text) + "\n"


# Inputs

def locate(argument):
    # accept a sign-off folder or INSTANCES.tsv:NETLIST.v
    if os.path.isdir(argument):
        paths = (os.path.join(argument, "power", "instances.tsv"), os.path.join(argument, "layout", "final.v"))
    elif ":" in argument:
        paths = tuple(argument.split(":", 1))
    else:
        raise InputError(f"{argument}: give a sign-off folder or INSTANCES.tsv:NETLIST.v")
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"no file {path}")
    return paths


def reported_total(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isdir(folder) or not os.path.isfile(path):
        return None
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    return figures.get("power_mw")


def build(argument, liberty):
    instances, netlist = locate(argument)
    design = Design(instances, netlist, liberty)
    table = design.table()
    total = table.check()
    note(f"table total {total * 1e3:.6f} mW equals the rows' {table.total_w * 1e3:.6f} mW")
    reported = reported_total(argument)
    if reported is not None:
        if abs(reported - total * 1e3) > TABLE_TOLERANCE_W * 1e3:
            raise InputError(f"the sign-off reports {reported:.6f} mW, the rows add up to {total * 1e3:.6f} mW")
        note(f"the sign-off's report gives the same {reported:.3f} mW")
    return design, table


def write(prefix, text, suffix):
    if prefix:
        os.makedirs(os.path.dirname(os.path.abspath(prefix)), exist_ok=True)
        with open(prefix + suffix, "w") as handle:
            handle.write(text)
        note(f"wrote {prefix + suffix}")


def compare(old, new):
    header = ["unit", "old", "new", "difference"]
    units = [unit for unit in old.rows + [row for row in new.rows if row not in old.rows]]
    by_unit = [[UNIT_LABELS.get(unit, unit)] + figures(old.value(unit, "total"), new.value(unit, "total"))
               for unit in units]
    by_unit.append(["total"] + figures(old.column_total("total"), new.column_total("total")))
    by_class = [[column] + figures(old.column_total(column), new.column_total(column))
                for column in CLASSES + ["leakage"]]
    by_class.append(["total"] + figures(old.column_total("total"), new.column_total("total")))
    return header, by_unit, ["class"] + header[1:], by_class


def figures(old, new):
    return [milliwatts(old), milliwatts(new), milliwatts(new - old, sign=True)]


def main():
    parser = argparse.ArgumentParser(description="Power of a routed sign-off run by unit and class, in mW")
    parser.add_argument("run", nargs="?", help="sign-off folder, or INSTANCES.tsv:NETLIST.v")
    parser.add_argument("--compare", nargs=2, metavar=("OLD", "NEW"), help="two runs to set side by side")
    parser.add_argument("--liberty", action="append", help="Liberty files for pin directions (default: typical)")
    parser.add_argument("--out", help="write OUT.rst and OUT.tsv")
    parser.add_argument("--title", default=None)
    args = parser.parse_args()
    try:
        if args.compare:
            old_design, old = build(args.compare[0], args.liberty)
            new_design, new = build(args.compare[1], args.liberty)
            header, by_unit, class_header, by_class = compare(old, new)
            text = (rst_table(header, by_unit, args.title or "Power by unit (mW)") + "\n"
                    + rst_table(class_header, by_class, "Power by class (mW)"))
            tsv = "\n".join("\t".join(row) for row in [["unit"] + header[1:]] + by_unit
                            + [["class"] + header[1:]] + by_class) + "\n"
        elif args.run:
            design, table = build(args.run, args.liberty)
            header, body = table.lines()
            text = rst_table(header, body, args.title or "Power by unit and class (mW)") + "\n" + EXPLANATION
            tsv = table.tsv()
        else:
            parser.error("give a run or --compare OLD NEW")
    except (InputError, OSError) as error:
        print(f"power_table: FAIL {error}", file=sys.stderr)
        return 1
    print(text, end="")
    write(args.out, text, ".rst")
    write(args.out, tsv, ".tsv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
