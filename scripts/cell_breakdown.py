#!/usr/bin/env python3
"""Cells of both levels by unit and kind."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import InputError, read_lef_sizes, read_settings, tcl_list
from check_targets import NO_LOGIC_CLASSES, NO_LOGIC_NAMES, lef_classes

KINDS = ["registers", "clock gates", "logic", "clock tree", "hold", "repair", "port buffers", "ties", "macros"]

# Masters by function
REGISTER_MASTERS = re.compile(r"^(ASYNC_)?(S?DF|DHL|DLL)")
CLOCK_GATE_MASTERS = re.compile(r"^ICG")
TIE_CLASSES = ("CORE TIEHIGH", "CORE TIELOW")

# Names that synthesis and the layout tools give to the cells they add
# A top-level name that matches none of these and is no register or macro is
# refused, so that a new kind of inserted cell is never counted as logic.
TOOL_NAMES = [
    (re.compile(r"^_\d+_$"), None),
    (re.compile(r"^clkbuf_"), "clock tree"),
    (re.compile(r"^u_slice\d+_clock_delay\d+$"), "clock tree"),
    (re.compile(r"^core_clock_\w+$"), "clock tree"),
    (re.compile(r"^u_\w+_u_icg_\w+$"), "clock tree"),
    (re.compile(r"^hold\d+$"), "hold"),
    (re.compile(r"^(input|output)\d+$"), "port buffers"),
    (re.compile(r"^(rebuffer|load_slew|split|wire|max_[a-z]+|remap|clkgate_enable)\d+$"), "repair"),
    (re.compile(r"^clone_\d+_"), "repair"),
]

# Rows that gather instances and top-level registers of a level
UNIT_GROUPS = {
    "slice": [
        ("g_bank[*]", re.compile(r"^g_bank\[\d+\]$")),
        ("input registers", re.compile(r"^(rst_n|record_\w+|credit_return)$")),
        ("output registers", re.compile(r"^(ing_credit|egr_\w+|sts_\w+)$")),
        ("pipeline count", re.compile(r"^pipeline_count$")),
    ],
    "engine": [
        ("u_slice[*]", re.compile(r"^u_slice\d+$")),
        ("reset synchronisers", re.compile(r"^(u_core_reset_sync|u_noc_reset_sync|core_reset_n|noc_reset_n)$")),
        ("scan stages", re.compile(r"^(slice_scan_in|scan_out_stage)$")),
    ],
}

TOKENS = re.compile(r"""
    (?P<space>\s+|/\*.*?\*/|//[^\n]*)
  | \\(?P<escaped>\S+)
  | (?P<word>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>[()\[\]{}.,;:=\#])
  | (?P<bad>.)
""", re.S | re.X)


class Netlist:
    """One flat Verilog module: ports, wire ranges and instances."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise InputError(f"no netlist {path}")
        self.path = path
        self.top = None
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = {}
        self.ended = False
        print(f"reading {path}")
        with open(path) as stream:
            text = stream.read()
        for statement in self.statements(text):
            self.parse(statement)
        if self.top is None or not self.ended:
            raise InputError(f"{path}: no complete module")

    def statements(self, text):
        statement = []
        line = 1
        for match in TOKENS.finditer(text):
            kind = match.lastgroup
            value = match.group(kind)
            if kind == "space":
                line += value.count("\n")
                continue
            if kind == "bad":
                raise InputError(f"{self.path}:{line}: unexpected character {value!r}")
            if kind == "word" and value == "endmodule" and not statement:
                yield line, [(kind, value)]
                continue
            if kind == "mark" and value == ";":
                yield line, statement
                statement = []
            else:
                statement.append((kind, value))
        if statement:
            raise InputError(f"{self.path}:{line}: the file ends inside a statement")

    def fail(self, line, text):
        raise InputError(f"{self.path}:{line}: {text}")

    def parse(self, statement):
        line, tokens = statement
        if not tokens:
            return
        head = tokens[0][1]
        if self.ended:
            self.fail(line, "a second module; the netlist must be flat")
        if head == "module":
            if self.top is not None:
                self.fail(line, "a second module; the netlist must be flat")
            self.top = tokens[1][1]
        elif head == "endmodule":
            self.ended = True
        elif self.top is None:
            self.fail(line, f"'{head}' outside a module")
        elif head in ("input", "output", "inout", "wire"):
            self.declare(line, head, tokens[1:])
        elif head == "assign":
            self.assign(line, tokens[1:])
        elif tokens[0][0] in ("word", "escaped"):
            self.instance(line, tokens)
        else:
            self.fail(line, f"cannot read a statement that starts with {head!r}")

    def declare(self, line, kind, tokens):
        position = 0
        if position < len(tokens) and tokens[position][1] in ("wire", "logic"):
            position += 1
        bits = None
        if position < len(tokens) and tokens[position][1] == "[":
            try:
                bits = (int(tokens[position + 1][1]), int(tokens[position + 3][1]))
            except (IndexError, ValueError):
                self.fail(line, "cannot read a declared range")
            if tokens[position + 2][1] != ":" or tokens[position + 4][1] != "]":
                self.fail(line, "cannot read a declared range")
            position += 5
        names = tokens[position:]
        for index, (token_kind, name) in enumerate(names):
            if index % 2:
                if name != ",":
                    self.fail(line, f"unexpected {name!r} in a declaration")
            elif token_kind not in ("word", "escaped"):
                self.fail(line, f"unexpected {name!r} in a declaration")
            else:
                if bits:
                    self.ranges[name] = bits
                if kind != "wire":
                    self.ports[name] = kind

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        first, last = self.ranges[name]
        step = 1 if last >= first else -1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]

    def expression(self, line, tokens):
        """The nets of a connection or of one side of an assign."""
        nets = []
        position = 0
        if tokens and tokens[0][1] == "{":
            if tokens[-1][1] != "}":
                self.fail(line, "unclosed concatenation")
            tokens = tokens[1:-1]
        while position < len(tokens):
            kind, value = tokens[position]
            if kind == "number":
                position += 1
            elif kind in ("word", "escaped"):
                if position + 1 < len(tokens) and tokens[position + 1][1] == "[":
                    if position + 3 < len(tokens) and tokens[position + 3][1] == "]":
                        nets.append(f"{value}[{tokens[position + 2][1]}]")
                        position += 4
                    elif position + 5 < len(tokens) and tokens[position + 3][1] == ":" and tokens[position + 5][1] == "]":
                        first, last = int(tokens[position + 2][1]), int(tokens[position + 4][1])
                        step = 1 if last >= first else -1
                        nets += [f"{value}[{index}]" for index in range(first, last + step, step)]
                        position += 6
                    else:
                        self.fail(line, f"cannot read the select of {value}")
                else:
                    nets += self.bits(value)
                    position += 1
            else:
                self.fail(line, f"unexpected {value!r} in a connection")
            if position < len(tokens):
                if tokens[position][1] != ",":
                    self.fail(line, f"unexpected {tokens[position][1]!r} in a connection")
                position += 1
        return nets

    def assign(self, line, tokens):
        marks = [index for index, (_, value) in enumerate(tokens) if value == "="]
        if len(marks) != 1:
            self.fail(line, "cannot read an assign")
        left = self.expression(line, tokens[:marks[0]])
        right = self.expression(line, tokens[marks[0] + 1:])
        if len(left) != len(right):
            self.fail(line, "an assign whose sides differ in width")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def instance(self, line, tokens):
        if len(tokens) < 4:
            self.fail(line, f"cannot read a statement that starts with {tokens[0][1]!r}")
        master = tokens[0][1]
        position = 1
        if tokens[position][1] == "#":
            depth = 0
            for position in range(position + 1, len(tokens)):
                depth += {"(": 1, ")": -1}.get(tokens[position][1], 0)
                if depth == 0:
                    break
            position += 1
        if position + 1 >= len(tokens) or tokens[position][0] not in ("word", "escaped") or tokens[position + 1][1] != "(":
            self.fail(line, f"cannot read the instance of {master}")
        name = tokens[position][1]
        if tokens[-1][1] != ")":
            self.fail(line, f"{name}: the connection list is not closed")
        body = tokens[position + 2:-1]
        connections = []
        position = 0
        while position < len(body):
            if body[position][1] != "." or position + 2 >= len(body) or body[position + 2][1] != "(":
                self.fail(line, f"{name}: only named connections can be read")
            pin = body[position + 1][1]
            depth = 0
            for end in range(position + 2, len(body)):
                depth += {"(": 1, ")": -1}.get(body[end][1], 0)
                if depth == 0:
                    break
            else:
                self.fail(line, f"{name}: pin {pin} is not closed")
            connections.append((pin, self.expression(line, body[position + 3:end])))
            position = end + 1
            if position < len(body):
                if body[position][1] != ",":
                    self.fail(line, f"{name}: unexpected {body[position][1]!r} after pin {pin}")
                position += 1
        self.instances.append((name, master, connections))

    def net(self, name):
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            name = self.aliases[name]
        return name


class Library:
    """Classes and pin directions of the cells and macros a level uses."""

    def __init__(self, settings_path, platform, modules):
        settings = read_settings(settings_path, platform)
        for needed in ("vt_list", "macro_lefs", "sdc"):
            if needed not in settings:
                raise InputError(f"{settings_path} does not set {needed}")
        lef_dir = os.path.join(platform, "lef")
        lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt.replace('VT', '')}_1x_220121a.lef")
                for vt in tcl_list(settings["vt_list"])]

        # Take the pins of a hardened level from its own netlist rather than from its views
        for path in tcl_list(settings["macro_lefs"]):
            if os.path.splitext(os.path.basename(path))[0] not in modules:
                lefs.append(path)
        _, directions = read_lef_sizes(lefs)
        self.classes = lef_classes(lefs)
        self.directions = {master: {re.sub(r"\[\d+\]$", "", pin): direction for pin, direction in pins.items()}
                           for master, pins in directions.items()}
        for name, netlist in modules.items():
            self.classes[name] = "BLOCK"
            self.directions[name] = {port: direction.upper() for port, direction in netlist.ports.items()}

        sdc = settings["sdc"]
        if not os.path.isfile(sdc):
            raise InputError(f"no constraints {sdc}")
        self.clock_ports = re.findall(r"create_clock\b[^\n]*\[get_ports\s+\{?\s*(\w+)", open(sdc).read())
        if not self.clock_ports:
            raise InputError(f"{sdc} creates no clock on a port")


def master_kind(master, library):
    """The kind that a master alone decides, or None."""
    if master not in library.classes:
        raise InputError(f"no LEF or netlist gives the master {master}")
    cell_class = library.classes[master]
    if cell_class.startswith("BLOCK"):
        return "macros"
    if cell_class in TIE_CLASSES:
        return "ties"
    if cell_class != "CORE":
        raise InputError(f"cannot classify the master {master} of class {cell_class}")
    if REGISTER_MASTERS.match(master):
        return "registers"
    if CLOCK_GATE_MASTERS.match(master):
        return "clock gates"
    return None


def own_unit(name, master_kind_found, groups):
    """The unit in a cell's own name, '' for a cell that the tools named, or None if neither."""
    first = name.split(".")[0] if "." in name else None
    if first is None:
        for pattern, _ in TOOL_NAMES:
            if pattern.match(name):
                return ""
        first = re.sub(r"(\[\d+\])*(\$\w*)?$", "", name)
        if master_kind_found not in ("registers", "clock gates", "macros") and not any(
                pattern.match(first) for _, pattern in groups):
            return None
    for label, pattern in groups:
        if pattern.match(first):
            return label
    return re.sub(r"\[\d+\]", "[*]", first)


def name_kind(name):
    for pattern, kind in TOOL_NAMES:
        if pattern.match(name):
            return kind
    return None


class Breakdown:
    """Units and kinds of every cell of one netlist."""

    def __init__(self, netlist, library, groups):
        self.netlist = netlist
        self.left_out = 0
        self.cells = []
        driver = {}
        loads = defaultdict(list)
        inputs = []
        outputs = []

        # Read every cell and its pins
        for name, master, connections in netlist.instances:
            cell_class = library.classes.get(master, "")
            if cell_class in NO_LOGIC_CLASSES or NO_LOGIC_NAMES.match(master):
                self.left_out += 1
                continue
            fixed_kind = master_kind(master, library)
            unit = own_unit(name, fixed_kind, groups)
            if unit is None:
                raise InputError(f"{netlist.path}: cannot classify {name} ({master}): "
                                 "no unit in its name and no known name of an inserted cell")
            index = len(self.cells)
            self.cells.append({"name": name, "master": master, "unit": unit or None, "kind": fixed_kind,
                               "how": "named" if unit else None})
            cell_inputs = set()
            cell_outputs = set()
            for pin, nets in connections:
                direction = library.directions.get(master, {}).get(pin)
                if direction is None:
                    raise InputError(f"{netlist.path}: {name} ({master}) has no pin {pin} in its LEF or netlist")
                for net in nets:
                    net = netlist.net(net)
                    if direction == "OUTPUT":
                        if net in driver:
                            raise InputError(f"{netlist.path}: net {net} has two drivers, "
                                             f"{self.cells[driver[net]]['name']} and {name}")
                        driver[net] = index
                        cell_outputs.add(net)
                    else:
                        loads[net].append((index, pin))
                        cell_inputs.add(net)
            inputs.append(cell_inputs)
            outputs.append(cell_outputs)

        # Mark the clock nets, through buffers, inverters and clock gates
        clock_nets = set()
        for port in library.clock_ports:
            if port not in netlist.ports:
                raise InputError(f"{netlist.path}: no clock port {port}")
            clock_nets.add(netlist.net(port))
        pending = list(clock_nets)
        self.clock_other = 0
        while pending:
            net = pending.pop()
            for index, pin in loads.get(net, []):
                cell = self.cells[index]
                passes = False
                if cell["kind"] == "clock gates":
                    passes = pin == "CLK"
                elif cell["kind"] in (None, "clock tree"):
                    passes = len(inputs[index]) == 1 and len(outputs[index]) == 1
                    if cell["kind"] is None and not passes:
                        self.clock_other += 1
                    cell["kind"] = "clock tree"
                if passes:
                    for output in outputs[index] - clock_nets:
                        clock_nets.add(output)
                        pending.append(output)

        # Give every other cell its kind from its name, or logic
        for cell in self.cells:
            if cell["kind"] is None:
                cell["kind"] = name_kind(cell["name"]) or "logic"

        # Walk forward to the named cells that a cell drives, then backward to those that drive it
        forward = self.spread(lambda index: (driver.get(net) for net in inputs[index]))
        backward = self.spread(lambda index: (load for net in outputs[index] for load, _ in loads.get(net, [])))
        for index, cell in enumerate(self.cells):
            if cell["unit"] is None:
                for how, labels in (("forward", forward), ("backward", backward)):
                    if index in labels:
                        cell["unit"] = labels[index]
                        cell["how"] = how
                        break
                else:
                    cell["unit"] = "unattributed"
                    cell["how"] = "unattributed"

    def spread(self, neighbours):
        """The unit of the nearest named cells, by a vote among those reached first."""
        labels = {index: cell["unit"] for index, cell in enumerate(self.cells) if cell["how"] == "named"}
        frontier = list(labels)
        while frontier:
            votes = defaultdict(Counter)
            for index in frontier:
                for other in neighbours(index):
                    if other is not None and other not in labels:
                        votes[other][labels[index]] += 1
            frontier = []
            for other, counter in votes.items():
                labels[other] = min(counter.items(), key=lambda item: (-item[1], item[0]))[0]
                frontier.append(other)
        return labels

    def count(self):
        """Cells by unit and kind."""
        table = defaultdict(Counter)
        for cell in self.cells:
            table[cell["unit"]][cell["kind"]] += 1
        return table

    def attribution(self):
        return Counter(cell["how"] for cell in self.cells)


COLUMNS = ["synthesised", "placed"] + KINDS


def rows_of(synthesised, placed):
    """Rows of one level, largest placed count first, with the level total last."""
    units = set(synthesised) | set(placed)
    rows = []
    for unit in units:
        kinds = placed.get(unit, Counter())
        row = {"synthesised": sum(count for kind, count in synthesised.get(unit, Counter()).items() if kind != "macros"),
               "placed": sum(count for kind, count in kinds.items() if kind != "macros")}
        row.update({kind: kinds.get(kind, 0) for kind in KINDS})
        rows.append((unit, row))
    rows.sort(key=lambda item: (item[0] == "unattributed", -item[1]["placed"], -item[1]["macros"], item[0]))
    total = {column: sum(row[column] for _, row in rows) for column in COLUMNS}
    return rows, total


def print_table(title, rows, columns=COLUMNS, first="unit"):
    print()
    print(title)
    header = [first] + columns
    widths = [max(22, max(len(unit) for unit, _ in rows) + 1)] + [max(9, len(column) + 2) for column in columns]
    print("".join(f"{text:<{widths[0]}}" if index == 0 else f"{text:>{widths[index]}}"
                  for index, text in enumerate(header)))
    for unit, row in rows:
        print(f"{unit:<{widths[0]}}" + "".join(f"{row[column]:>{widths[index + 1]},}"
                                               for index, column in enumerate(columns)))


def rst_table(title, rows, columns=COLUMNS, first="unit"):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    header = [first.capitalize()] + [column.capitalize() for column in columns]
    for index, cells in enumerate([header] + [[unit] + [f"{row[column]:,}" for column in columns] for unit, row in rows]):
        for position, cell in enumerate(cells):
            text = f"**{cell}**" if index > 0 and rows[index - 1][0].endswith("total") and position == 0 else cell
            lines.append(f"   {'* -' if position == 0 else '  -'} {text}")
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-synth", default="build/slice/synth.v")
    parser.add_argument("--slice-final", default="build/slice/final.v")
    parser.add_argument("--engine-synth", default="build/engine/synth.v")
    parser.add_argument("--engine-final", default="build/engine/final.v")
    parser.add_argument("--slice-settings", default="flow/slice/settings.tcl")
    parser.add_argument("--engine-settings", default="flow/engine/settings.tcl")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--rst", default="build/own/cell_breakdown.rst")
    arguments = parser.parse_args()
    if not arguments.platform or not os.path.isdir(arguments.platform):
        raise InputError("PLATFORM_DIR is not a folder")

    # Read the slice, then the engine with the slice as a macro
    levels = {}
    modules = {}
    for level, synth_path, final_path, settings in (
            ("slice", arguments.slice_synth, arguments.slice_final, arguments.slice_settings),
            ("engine", arguments.engine_synth, arguments.engine_final, arguments.engine_settings)):
        synthesised = Netlist(synth_path)
        placed = Netlist(final_path)
        if synthesised.top != placed.top:
            raise InputError(f"{synth_path} holds {synthesised.top} but {final_path} holds {placed.top}")
        library = Library(settings, arguments.platform, dict(modules))
        levels[level] = (Breakdown(synthesised, library, UNIT_GROUPS[level]),
                         Breakdown(placed, library, UNIT_GROUPS[level]))
        modules[synthesised.top] = placed

    # Count the slice placements in the engine
    slice_top = levels["slice"][1].netlist.top
    placements = [sum(1 for cell in breakdown.cells if cell["master"] == slice_top) for breakdown in levels["engine"]]
    if placements[0] != placements[1] or not placements[0]:
        raise InputError(f"{placements[0]} slice placements after synthesis and {placements[1]} in the layout")
    slices = placements[1]

    # Tabulate each level
    report = ["Cell breakdown", "==============", "",
              "Cells are counted in the synthesised and the routed netlist of each level. "
              "Fill, decap and tap cells are left out, and macros are counted apart from the totals. "
              "The kinds are those of the routed netlist.", ""]
    totals = {}
    attribution = []
    for level, (synthesised, placed) in levels.items():
        rows, total = rows_of(synthesised.count(), placed.count())
        totals[level] = total
        title = f"{level} ({placed.netlist.top})"
        print_table(title, rows + [(f"{level} total", total)])
        report += rst_table(title.capitalize(), rows + [(f"{level} total", total)])
        for stage, breakdown in (("synthesised", synthesised), ("placed", placed)):
            how = breakdown.attribution()
            attribution.append((f"{level} {stage}", {"named": how["named"], "by loads": how["forward"],
                                                     "by drivers": how["backward"],
                                                     "unattributed": how["unattributed"],
                                                     "other clock cells": breakdown.clock_other,
                                                     "left out": breakdown.left_out}))
    report += ["The row u_slice[*] of the engine holds the slice placements and the engine cells whose "
               "nearest loads are slice pins.", ""]

    # Add up the block
    block = {column: totals["engine"][column] + slices * totals["slice"][column] for column in COLUMNS}
    block_rows = [("slice total", totals["slice"]),
                  (f"{slices} slices", {column: slices * totals["slice"][column] for column in COLUMNS}),
                  ("engine total", totals["engine"]), ("block total", block)]
    print_table(f"block ({slices} slices and the engine)", block_rows)
    report += rst_table(f"Block ({slices} slices and the engine)", block_rows)

    # Show how the cells found their units
    print_table("attribution of cells to units", attribution, list(attribution[0][1]), "netlist")
    report += ["A cell without a unit in its name takes the unit of the nearest named cells that it drives "
               "(by loads), or failing that of those that drive it (by drivers). Other clock cells are cells "
               "on clock nets that are neither buffers nor inverters.", ""]
    report += rst_table("Attribution", attribution, list(attribution[0][1]), "netlist")

    os.makedirs(os.path.dirname(arguments.rst) or ".", exist_ok=True)
    with open(arguments.rst, "w") as stream:
        stream.write("\n".join(report))
    print(f"\nwrote {arguments.rst}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(1)
