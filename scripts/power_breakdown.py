# Power breakdown of sign-off runs

import argparse
import contextlib
import glob
import json
import os
import re
import statistics
import sys
import tomllib
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_breakdown import UNIT_GROUPS, Netlist
from check_floorplan import InputError

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

KINDS = [
    "clock tree buffers",
    "clock gates",
    "registers, clock pin",
    "registers, data and output",
    "combinational logic",
    "hold buffers",
    "repair and port buffers",
    "SRAMs, clock pins (Liberty)",
    "SRAMs, other pins (Liberty)",
    "SRAMs, power.macro_mw",
    "slices at their own runs",
]

# Masters by function
REGISTER_MASTERS = re.compile(r"^(ASYNC_)?(S?DF|DHL|DLL)")
CLOCK_GATE_MASTERS = re.compile(r"^ICG")
SRAM_MASTERS = re.compile(r"^(fakeram|fakeregfile)")
BUFFER_MASTERS = re.compile(r"^(BUF|HB|INV|CKINV)")
NO_POWER_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Names that the layout tools give to the cells they add
CLOCK_TREE_NAMES = re.compile(r"^(clkbuf_|clkload|clknet_|core_clock_|u_slice\d+_clock_delay\d+$)|_clock_buffer$|_(clk|wclk|rclk)_buffer$|_late_buffer_\d+$")
HOLD_NAMES = re.compile(r"^hold\d+$")
REPAIR_NAMES = re.compile(r"^(rebuffer|load_slew|input|output|split|wire|max_[a-z]+|remap|clkgate_enable)\d+$")

SRAM_CONTROL_PINS = ["ce_in", "we_in", "wen_in", "ren_in"]

TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((?P<name>.+)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"missing {path}")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: {text!r} is not a number") from None


# Sign-off files

def read_report(folder):
    path = need(os.path.join(folder, "report.json"))
    try:
        with open(path) as stream:
            report = json.load(stream)
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}") from None
    for key in ("name", "top", "figures", "inputs"):
        if key not in report:
            raise InputError(f"{path} has no {key}")
    if "power_mw" not in report["figures"]:
        raise InputError(f"{path} has no power figure")
    return report


def read_instances(folder):
    path = need(os.path.join(folder, "power", "instances.tsv"))
    print(f"reading {path}", file=sys.stderr)
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != TSV_HEADER:
            raise InputError(f"{path}:1: the header is not {' '.join(TSV_HEADER)}")
        for line_number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not line.endswith("\n"):
                raise InputError(f"{path}:{line_number}: cannot read {line.strip()[:80]!r}")
            name, master = fields[:2]
            internal, switching, leakage, total = (number(text, f"{path}:{line_number}") for text in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise InputError(f"{path}:{line_number}: the parts of {name} do not add up to its total")
            rows.append((name, master, internal, switching, leakage))
    if not rows:
        raise InputError(f"{path} lists no instance")
    return rows


def read_activity(folder):
    """Toggle rate and duty of every pin and net of the workload, by name."""
    path = need(os.path.join(folder, "activity", "activity.tcl"))
    print(f"reading {path}", file=sys.stderr)
    values = {}
    depth = None
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            text = line.rstrip("\n")
            if depth is not None:
                depth += text.count("{") - text.count("}")
                continue
            match = ACTIVITY_LINE.match(text)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group("name"))
                where = f"{path}:{line_number}"
                values[name] = (number(match.group("rate"), where), number(match.group("duty"), where))
            elif text.startswith("foreach ") and values:
                # The file ends with the loop that applies the values
                depth = text.count("{") - text.count("}")
            elif text.strip():
                raise InputError(f"{path}:{line_number}: cannot read {text[:80]!r}")
    if depth not in (None, 0):
        raise InputError(f"{path}: the closing loop has unbalanced braces")
    if not values:
        raise InputError(f"{path} sets no activity")
    return values


def read_constants(path):
    with open(need(path), "rb") as stream:
        try:
            limits = tomllib.load(stream)
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{path}: {error}") from None
    constants = limits.get("power", {}).get("macro_mw")
    if not constants:
        raise InputError(f"{path} sets no power.macro_mw")
    return {master: float(value) for master, value in constants.items()}


# Liberty

LIBERTY_TOKENS = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){};,:]|[^\s(){};,:"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]


def read_liberty(path):
    print(f"reading {path}", file=sys.stderr)
    with open(need(path)) as stream:
        text = stream.read()
    tokens = []
    position = 0
    for match in LIBERTY_TOKENS.finditer(text):
        if match.start() != position:
            raise InputError(f"{path}: cannot read the text at {text[position:position + 40]!r}")
        position = match.end()
        token = match.group()
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append(token)
    if position != len(text):
        raise InputError(f"{path}: cannot read the end of the file")

    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise InputError(f"{path}: the file ends inside a group")
        token = tokens[index]
        if expected is not None and token != expected:
            raise InputError(f"{path}: {expected!r} expected, {token!r} found")
        index += 1
        return token

    def arguments():
        take("(")
        values = []
        while tokens[index] != ")":
            token = take()
            if token != ",":
                values.append(token.strip('"'))
        take(")")
        return values

    def body(group):
        while True:
            name = take()
            if name == "}":
                return
            if tokens[index] == ":":
                take(":")
                group.attributes[name] = take().strip('"')
                if index < len(tokens) and tokens[index] == ";":
                    take(";")
            elif tokens[index] == "(":
                values = arguments()
                if tokens[index] == "{":
                    take("{")
                    child = Group(name, values)
                    group.groups.append(child)
                    body(child)
                else:
                    if tokens[index] == ";":
                        take(";")
                    group.attributes[name] = values
            else:
                raise InputError(f"{path}: cannot read the statement {name!r}")

    library = Group(take(), arguments())
    take("{")
    body(library)
    return library


def library_units(library, path):
    """Energy unit in joules and time unit in picoseconds of a library."""
    capacitance = library.attributes.get("capacitive_load_unit")
    voltage = library.attributes.get("voltage_unit", "1V")
    time = library.attributes.get("time_unit", "1ns")
    farads = {"ff": 1e-15, "pf": 1e-12}
    volts = {"1V": 1.0, "1mV": 1e-3}
    picoseconds = {"1ps": 1.0, "1ns": 1000.0}
    if not capacitance or capacitance[1].lower() not in farads or voltage not in volts or time not in picoseconds:
        raise InputError(f"{path}: cannot read the library units")
    return float(capacitance[0]) * farads[capacitance[1].lower()] * volts[voltage] ** 2, picoseconds[time]


class Condition:
    """A Liberty 'when' expression, as the sum of the states that satisfy it."""

    TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[!*&|+()])")

    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        while position < len(text.rstrip()):
            match = self.TOKEN.match(text, position)
            if not match:
                raise InputError(f"cannot read the condition {text!r}")
            self.tokens.append(match.group(1))
            position = match.end()
        self.names = sorted({token for token in self.tokens if token[0].isalpha() or token[0] == "_"})
        self.states = []
        for state in range(2 ** len(self.names)):
            values = {name: bool(state >> bit & 1) for bit, name in enumerate(self.names)}
            self.position = 0
            if self.sum(values):
                self.states.append(values)
            if self.position != len(self.tokens):
                raise InputError(f"cannot read the condition {text!r}")

    def sum(self, values):
        result = self.product(values)
        while self.position < len(self.tokens) and self.tokens[self.position] in "+|":
            self.position += 1
            result = self.product(values) or result
        return result

    def product(self, values):
        result = self.factor(values)
        while self.position < len(self.tokens) and self.tokens[self.position] in "*&":
            self.position += 1
            result = self.factor(values) and result
        return result

    def factor(self, values):
        if self.position >= len(self.tokens):
            raise InputError(f"cannot read the condition {self.text!r}")
        token = self.tokens[self.position]
        self.position += 1
        if token == "!":
            return not self.factor(values)
        if token == "(":
            result = self.sum(values)
            if self.position >= len(self.tokens) or self.tokens[self.position] != ")":
                raise InputError(f"cannot read the condition {self.text!r}")
            self.position += 1
            return result
        if token in values:
            return values[token]
        raise InputError(f"cannot read the condition {self.text!r}")

    def probability(self, duty):
        """Chance of the condition with each pin high for its duty, the pins taken as independent."""
        total = 0.0
        for values in self.states:
            chance = 1.0
            for name, high in values.items():
                chance *= duty(name) if high else 1.0 - duty(name)
            total += chance
        return total


def lookup(table, slew):
    """A one-index power table at a slew, or its single value."""
    values = [number(text, "power table") for text in ",".join(table.attributes["values"]).split(",")]
    if len(values) == 1:
        return values[0]
    if "index_1" not in table.attributes:
        raise InputError("a power table without index_1")
    index = [number(text, "power table") for text in table.attributes["index_1"][0].split(",")]
    if len(index) != len(values):
        raise InputError("a power table that is not one-dimensional")
    for position in range(len(index) - 1):
        if slew <= index[position + 1] or position == len(index) - 2:
            low, high = index[position], index[position + 1]
            share = (slew - low) / (high - low)
            return values[position] + share * (values[position + 1] - values[position])
    return values[0]


class ClockPinPower:
    """Energy that a cell's clock pins draw at each edge, whatever its data do."""

    def __init__(self, cell, energy_unit, time_unit, slew_ps):
        self.pins = []
        for pin in cell.children("pin"):
            if pin.attributes.get("clock") != "true":
                continue
            groups = []
            for power in pin.children("internal_power"):
                if "related_pin" in power.attributes:
                    continue
                tables = power.children("rise_power", "fall_power")
                if len(tables) != 2:
                    raise InputError(f"{cell.arguments[0]}/{pin.arguments[0]}: a power group without rise and fall")
                energy = sum(lookup(table, slew_ps / time_unit) for table in tables) / 2 * energy_unit
                when = power.attributes.get("when")
                groups.append((Condition(when) if when else None, energy))
            self.pins.append((pin.arguments[0], groups))
        if not self.pins:
            raise InputError(f"{cell.arguments[0]} has no clock pin")

    def power(self, duty_of, rate_of):
        """Power in watts, given the duty and toggle rate of each pin by name."""
        total = 0.0
        for pin, groups in self.pins:
            per_toggle = sum(energy * (condition.probability(duty_of) if condition else 1.0)
                             for condition, energy in groups)
            total += per_toggle * rate_of(pin)
        return total


def clock_pin_models(folder, masters, slew_ps):
    """Clock pin models of the registers and SRAMs, from the run's own Liberty."""
    paths = sorted(glob.glob(os.path.join(folder, "liberty", "**", "*_TT_*.lib"), recursive=True))
    paths += sorted(glob.glob(os.path.join(folder, "power", "macro*.lib")))
    models = {}
    for path in paths:
        library = read_liberty(path)
        energy_unit, time_unit = library_units(library, path)
        for cell in library.children("cell"):
            if cell.arguments[0] in masters:
                models[cell.arguments[0]] = ClockPinPower(cell, energy_unit, time_unit, slew_ps)
    missing = sorted(set(masters) - set(models))
    if missing:
        raise InputError(f"{folder}: no Liberty of the run gives {', '.join(missing[:5])}")
    return models


# Clock network

def trace_clocks(netlist, clocks):
    """Each clock sink with its root and nearest gate, and the cells of the tree."""
    loads = defaultdict(list)
    outputs = {}
    masters = {}
    for name, master, connections in netlist.instances:
        masters[name] = master
        pins = {pin: [netlist.net(net) for net in nets] for pin, nets in connections}
        outputs[name] = pins
        for pin, nets in pins.items():
            for net in nets:
                loads[net].append((name, pin))
    sinks = {}
    tree = set()
    gates = {}
    other = Counter()
    for clock in clocks:
        if clock not in netlist.ports:
            raise InputError(f"{netlist.path}: no clock port {clock}")
        pending = [(netlist.net(clock), None)]
        seen = set()
        while pending:
            net, gate = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                master = masters[name]
                if (BUFFER_MASTERS.match(master) and pin == "Y") or (CLOCK_GATE_MASTERS.match(master) and pin == "GCLK"):
                    continue
                if BUFFER_MASTERS.match(master) and pin == "A":
                    tree.add(name)
                    pending += [(output, gate) for output in outputs[name].get("Y", [])]
                elif CLOCK_GATE_MASTERS.match(master) and pin == "CLK":
                    gates[name] = (clock, gate)
                    pending += [(output, name) for output in outputs[name].get("GCLK", [])]
                elif REGISTER_MASTERS.match(master) and pin == "CLK":
                    sinks[name] = (clock, gate)
                elif SRAM_MASTERS.match(master) or master == "tse_slice":
                    sinks[name] = (clock, gate)
                else:
                    other[f"{master}/{pin}"] += 1
    return sinks, tree, gates, other


def gate_original(name, originals):
    """The clock gate of the RTL that a copy made by the clock tree stands for."""
    if "." in name:
        return name
    base = re.sub(r"_strip\d+$", "", re.sub(r"^clone_\d+_", "", name))
    return originals.get(base, name)


# Kinds and units

def kind_of(name, master):
    if SRAM_MASTERS.match(master):
        return "sram"
    if master == "tse_slice":
        return "slices at their own runs"
    if CLOCK_GATE_MASTERS.match(master):
        return "clock gates"
    if REGISTER_MASTERS.match(master):
        return "registers"
    base = name.split(".")[-1] if "." in name else name
    if CLOCK_TREE_NAMES.search(name):
        return "clock tree buffers"
    if HOLD_NAMES.match(base):
        return "hold buffers"
    if REPAIR_NAMES.match(base) or name.startswith("clone_"):
        return "repair and port buffers"
    return "combinational logic"


UNNAMED_UNITS = {
    "clock tree buffers": "(clock tree)",
    "hold buffers": "(hold buffers)",
    "repair and port buffers": "(repair and port buffers)",
    "combinational logic": "(logic without a unit)",
}


def unit_of(name, kind, level, gate_units):
    # An instance of an array keeps its index, a top-level register its group
    if "." in name:
        first = name.split(".")[0]
        for label, pattern in UNIT_GROUPS[level]:
            if pattern.match(first) and not label.endswith("[*]"):
                return label
        return first
    base = re.sub(r"(\[\d+\])*(\$\w*)?$", "", name)
    for label, pattern in UNIT_GROUPS[level]:
        if pattern.match(base):
            return label
    if kind == "clock gates" and name in gate_units:
        return gate_units[name]
    return UNNAMED_UNITS.get(kind, base)


# One run

class Run:
    def __init__(self, folder, constants, slew_ps):
        self.folder = folder.rstrip("/")
        self.report = read_report(self.folder)
        self.name = self.report["name"]
        top = self.report["top"]
        self.level = {"tse_slice": "slice", "tse_engine": "engine"}.get(top)
        if self.level is None:
            raise InputError(f"{self.folder}: unknown top {top}")
        self.clocks = sorted(match.group(1) for key in self.report["figures"]
                             for match in [re.match(r"^period_(\w+)_ns$", key)] if match)
        if not self.clocks:
            raise InputError(f"{self.folder}: the report gives no clock period")
        self.instances = read_instances(self.folder)
        self.activity = read_activity(self.folder)
        netlist_path = need(os.path.join(self.folder, "layout", "final.v"))
        with contextlib.redirect_stdout(sys.stderr):
            self.netlist = Netlist(netlist_path)
        if self.netlist.top != top:
            raise InputError(f"{netlist_path} holds {self.netlist.top}, not {top}")
        self.constants = constants
        self.slew_ps = slew_ps
        self.pins = {name: connections for name, _, connections in self.netlist.instances}
        self.master_of = {name: master for name, master, _ in self.netlist.instances}

    def rate(self, pin):
        if pin not in self.activity:
            raise InputError(f"{self.folder}: no activity for {pin}")
        return self.activity[pin]

    def measure(self):
        masters = {master for _, master, *_ in self.instances
                   if REGISTER_MASTERS.match(master) or SRAM_MASTERS.match(master)}
        models = clock_pin_models(self.folder, masters, self.slew_ps)
        listed = {name for name, *_ in self.instances}
        placed = {name for name, master, _ in self.netlist.instances if not NO_POWER_MASTERS.match(master)}
        if placed - listed:
            raise InputError(f"{self.folder}: {len(placed - listed)} placed cells have no power, such as "
                             f"{sorted(placed - listed)[0]}")

        # Follow the clocks from their ports
        print(f"tracing {', '.join(self.clocks)} in {self.netlist.path}", file=sys.stderr)
        self.sinks, tree, self.gates, self.clock_other = trace_clocks(self.netlist, self.clocks)
        originals = {re.sub(r"[.\[\]]", "_", name): name for name in self.gates if "." in name}
        self.gate_group = {name: gate_original(name, originals) for name in self.gates}
        gate_units = {name: original.split(".")[0] for name, original in self.gate_group.items() if "." in original}

        # Sort every cell into its kind and unit
        self.kinds = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        self.units = defaultdict(lambda: defaultdict(float))
        self.unit_cells = Counter()
        self.quiet = []
        self.sram_rows = []
        self.slices = []
        self.fixed = 0.0
        self.left_out = 0
        named_tree = set()
        for name, master, internal, switching, leakage in self.instances:
            if NO_POWER_MASTERS.match(master):
                if internal or switching or leakage:
                    raise InputError(f"{self.folder}: {name} ({master}) draws power")
                self.left_out += 1
                continue
            kind = kind_of(name, master)
            unit = unit_of(name, kind, self.level, gate_units)
            self.unit_cells[unit] += 1
            total = internal + switching + leakage
            self.units[unit]["leakage"] += leakage
            self.units[unit]["total"] += total
            rows = []
            if kind == "registers":
                # Sign-off gives a register's internal power as one figure. Its
                # clock pin's share is what Liberty charges at every clock edge
                # in the register's pin states, whatever its data do.
                clock = models[master].power(lambda pin: self.rate(f"{name}.{pin}")[1],
                                             lambda pin: self.rate(f"{name}.{pin}")[0])
                rows = [("registers, clock pin", 1, clock, 0.0, 0.0),
                        ("registers, data and output", 0, internal - clock, switching, leakage)]
                others = [pin for pin, _ in self.netlist_pins(name) if pin != "CLK"]
                if all(self.rate(f"{name}.{pin}")[0] == 0 for pin in others) and internal > 0:
                    self.quiet.append(clock / internal)
                self.units[unit]["registers"] += total
            elif kind == "sram":
                clock = models[master].power(lambda pin: self.rate(f"{name}.{pin}")[1],
                                             lambda pin: self.rate(f"{name}.{pin}")[0])
                constant = self.constants.get(master)
                if constant is None:
                    raise InputError(f"power.macro_mw gives no figure for {master}")
                rows = [("SRAMs, clock pins (Liberty)", 1, clock, 0.0, 0.0),
                        ("SRAMs, other pins (Liberty)", 0, internal - clock, switching, leakage),
                        ("SRAMs, power.macro_mw", 1, 0.0, 0.0, 0.0)]
                self.fixed += constant * 1e-3
                self.units[unit]["srams"] += total + constant * 1e-3
                self.units[unit]["total"] += constant * 1e-3
                self.sram_rows.append((name, master, clock, internal - clock, switching + leakage, constant * 1e-3))
            elif kind == "slices at their own runs":
                self.slices.append(name)
                rows = [(kind, 1, internal, switching, leakage)]
            else:
                if kind == "clock tree buffers":
                    named_tree.add(name)
                rows = [(kind, 1, internal, switching, leakage)]
                self.units[unit]["gates" if kind == "clock gates" else "other"] += total
            for label, count, *parts in rows:
                entry = self.kinds[label]
                entry[0] += count
                for position, value in enumerate(parts):
                    entry[position + 1] += value

        # The names must agree with the clock network
        if named_tree != tree:
            only_named = sorted(named_tree - tree)
            only_traced = sorted(tree - named_tree)
            raise InputError(f"{self.folder}: clock tree by name and by tracing differ: "
                             f"{len(only_named)} named only (such as {only_named[:2]}), "
                             f"{len(only_traced)} traced only (such as {only_traced[:2]})")

        # Add the slices at their own runs
        self.slice_power = 0.0
        if self.slices:
            self.slice_power = self.slices_total()
            self.units["u_slice[*]"]["slices"] += self.slice_power
            self.units["u_slice[*]"]["total"] += self.slice_power
        listed_total = sum(internal + switching + leakage for _, _, internal, switching, leakage in self.instances)
        self.total = listed_total + self.fixed + self.slice_power
        signed_off = self.report["figures"]["power_mw"] * 1e-3
        if abs(self.total - signed_off) > 5e-6:
            raise InputError(f"{self.folder}: the parts add up to {self.total * 1e3:.3f} mW, "
                             f"but sign-off reads {signed_off * 1e3:.3f} mW")
        print(f"{self.name}: {len(self.instances) - self.left_out} cells, {self.total * 1e3:.2f} mW "
              f"as sign-off reads", file=sys.stderr)

    def netlist_pins(self, name):
        if name not in self.pins:
            raise InputError(f"{self.netlist.path} has no instance {name}")
        return self.pins[name]

    def slices_total(self):
        """The slices at the total of the slice run that the engine run read."""
        sources = [path for path in self.report["inputs"] if re.search(r"signoff/[^/]+/report\.json$", path)]
        if len(sources) != 1:
            raise InputError(f"{self.folder}: the report names {len(sources)} slice runs")
        folder = os.path.join(os.path.dirname(self.folder), os.path.basename(os.path.dirname(sources[0])))
        slice_report = read_report(folder)
        each = slice_report["figures"]["power_mw"] * 1e-3
        macro = self.report["figures"].get("macro_power_mw")
        if macro is not None and abs(macro * 1e-3 - each * len(self.slices)) > 5e-6:
            raise InputError(f"{self.folder}: {len(self.slices)} slices at {each * 1e3:.3f} mW do not make "
                             f"the {macro:.3f} mW of its macros")
        self.slice_run = slice_report["name"]
        return each * len(self.slices)


# Tables

def milliwatts(value):
    return f"{value * 1e3:.3f}"


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for cells in [header] + rows:
        for position, cell in enumerate(cells):
            text = str(cell)
            lines.append(f"   {'* -' if position == 0 else '  -'}{' ' + text if text else ''}")
    return lines + [""]


def kind_table(run):
    rows = []
    for kind in KINDS:
        if kind not in run.kinds:
            continue
        count, internal, switching, leakage = run.kinds[kind]
        total = internal + switching + leakage
        if kind == "SRAMs, power.macro_mw":
            rows.append([kind, "", "", "", "", milliwatts(run.fixed), f"{100 * run.fixed / run.total:.1f}"])
            continue
        if kind == "slices at their own runs":
            rows.append([f"slices at the {run.slice_run} run's total", f"{count:,}", "", "", "",
                         milliwatts(run.slice_power), f"{100 * run.slice_power / run.total:.1f}"])
            continue
        rows.append([kind, f"{count:,}" if count else "", milliwatts(internal), milliwatts(switching),
                     milliwatts(leakage), milliwatts(total), f"{100 * total / run.total:.1f}"])
    cells = sum(entry[0] for kind, entry in run.kinds.items()
                if kind not in ("SRAMs, power.macro_mw", "registers, data and output", "SRAMs, other pins (Liberty)"))
    rows.append(["total", f"{cells:,}", "", "", "", milliwatts(run.total), "100.0"])
    return list_table(f"Power by kind, sign-off run {run.name} (mW)",
                      ["kind", "cells", "internal", "switching", "leakage", "total", "share %"], rows)


def unit_table(run):
    columns = [("registers", "registers"), ("gates", "clock gates"), ("srams", "SRAMs"),
               ("slices", "slices"), ("other", "other cells")]
    columns = [(key, label) for key, label in columns if any(values[key] for values in run.units.values())]
    order = sorted(run.units, key=lambda unit: (unit.startswith("("), -run.units[unit]["total"]))
    rows = []
    for unit in order:
        values = run.units[unit]
        rows.append([unit, f"{run.unit_cells[unit]:,}"] + [milliwatts(values[key]) for key, _ in columns]
                    + [milliwatts(values["leakage"]), milliwatts(values["total"]),
                       f"{100 * values['total'] / run.total:.1f}"])
    return list_table(f"Power by unit, sign-off run {run.name} (mW)",
                      ["unit", "cells"] + [label for _, label in columns] + ["leakage", "total", "share %"], rows)


def gating_tables(run):
    registers = {name: value for name, value in run.sinks.items() if REGISTER_MASTERS.match(run.master_of[name])}
    gated = {name: value for name, value in registers.items() if value[1] is not None}
    edges = 0.0
    for name, (clock, _) in registers.items():
        edges += run.rate(f"{name}.CLK")[0] / run.rate(clock)[0]
    check = [len(run.quiet)]
    if run.quiet:
        check += [f"{min(run.quiet):.3f}", f"{statistics.median(run.quiet):.3f}", f"{max(run.quiet):.3f}"]
    else:
        check += ["", "", ""]
    lines = list_table(f"Clock gating, sign-off run {run.name}",
                       ["registers", "behind a clock gate", "share %", "clock edges delivered %",
                        "clock gates", "copies made by the tree"],
                       [[f"{len(registers):,}", f"{len(gated):,}", f"{100 * len(gated) / len(registers):.1f}",
                         f"{100 * edges / len(registers):.1f}", f"{len(run.gates):,}",
                         f"{sum(1 for name in run.gates if '.' not in name):,}"]])
    lines += list_table(f"Register clock pin power against sign-off, sign-off run {run.name}",
                        ["registers whose other pins never toggle", "lowest ratio", "median ratio", "highest ratio"],
                        [check])

    # Largest gated groups, copies of a gate taken together
    groups = defaultdict(lambda: {"registers": 0, "copies": set()})
    for name, (_, gate) in gated.items():
        group = groups[run.gate_group[gate]]
        group["registers"] += 1
        group["copies"].add(gate)
    rows = []
    for original, group in sorted(groups.items(), key=lambda item: (-item[1]["registers"], item[0]))[:10]:
        copies = sorted(group["copies"])
        clock_rate = run.rate(f"{copies[0]}.CLK")[0]
        enable = [run.rate(f"{copy}.ENA")[1] for copy in copies]
        opened = [run.rate(f"{copy}.GCLK")[0] / run.rate(f"{copy}.CLK")[0] for copy in copies if clock_rate]
        rows.append([original, len(copies), group["registers"], f"{100 * max(enable):.2f}",
                     f"{100 * max(opened):.2f}"])
    lines += list_table(f"Largest gated register groups, sign-off run {run.name}",
                        ["clock gate", "instances", "registers", "enable duty %", "gated clock edges %"], rows)

    # The same by array of gates
    arrays = defaultdict(lambda: {"gates": set(), "copies": 0, "registers": 0, "duties": []})
    for original, group in groups.items():
        array = arrays[re.sub(r"\[\d+\]", "[*]", original)]
        array["gates"].add(original)
        array["copies"] += len(group["copies"])
        array["registers"] += group["registers"]
        array["duties"] += [run.rate(f"{copy}.ENA")[1] for copy in group["copies"]]
    rows = []
    for array, values in sorted(arrays.items(), key=lambda item: (-item[1]["registers"], item[0]))[:10]:
        rows.append([array, len(values["gates"]), values["copies"], f"{values['registers']:,}",
                     f"{100 * min(values['duties']):.2f}", f"{100 * max(values['duties']):.2f}"])
    lines += list_table(f"Gated registers by array of clock gates, sign-off run {run.name}",
                        ["clock gates", "gates", "gate instances", "registers", "lowest enable duty %",
                         "highest enable duty %"], rows)
    return lines


def sram_table(run):
    if not run.sram_rows:
        return []
    rows = []
    for name, master, clock, other, rest, constant in run.sram_rows:
        pins = [pin for pin, _ in run.netlist_pins(name)]
        clock_pins = [pin for pin in ("clk", "wclk", "rclk") if pin in pins]
        if not clock_pins:
            raise InputError(f"{name} has no clock pin")
        clock_rate = max(run.rate(f"{name}.{pin}")[0] for pin in clock_pins) / run.rate(run.sinks[name][0])[0]
        duties = []
        for pin in SRAM_CONTROL_PINS:
            duties.append(f"{100 * run.rate(f'{name}.{pin}')[1]:.1f}" if pin in pins else "")
        rows.append([name, master, f"{100 * clock_rate:.0f}"] + duties
                    + [milliwatts(clock), milliwatts(other + rest), milliwatts(constant)])
    return list_table(f"SRAM clocks and enables, sign-off run {run.name}",
                      ["SRAM", "master", "clock edges %"] + [f"{pin} duty %" for pin in SRAM_CONTROL_PINS]
                      + ["clock pins mW", "other pins mW", "power.macro_mw"], rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off run folders")
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff", "slice.limits.toml"))
    parser.add_argument("--clock-slew", type=float, default=20.0,
                        help="slew in ps at which the clock pin energy is read")
    parser.add_argument("--tables", default="kind,unit,gating,sram",
                        help="tables to print, of kind, unit, gating and sram")
    arguments = parser.parse_args()
    tables = arguments.tables.split(",")
    unknown = set(tables) - {"kind", "unit", "gating", "sram"}
    if unknown:
        raise InputError(f"no table {', '.join(sorted(unknown))}")
    constants = read_constants(arguments.limits)
    output = []
    for folder in arguments.runs:
        if not os.path.isdir(folder):
            raise InputError(f"missing run folder {folder}")
        run = Run(folder, constants, arguments.clock_slew)
        run.measure()
        if run.clock_other:
            raise InputError(f"{folder}: the clock reaches pins that are neither tree, gate nor register: "
                             f"{', '.join(sorted(run.clock_other)[:5])}")
        makers = {"kind": kind_table, "unit": unit_table, "gating": gating_tables, "sram": sram_table}
        for table in tables:
            output += makers[table](run)
    print("\n".join(output))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(1)
