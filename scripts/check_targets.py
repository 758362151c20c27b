#!/usr/bin/env python3
"""Layout targets and flat timing of the engine."""

import argparse
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import InputError, read_def, read_lef_sizes, read_package, read_pending, read_settings, tcl_list

# Targets that neither the settings nor the limits files hold
CHANNEL_LIMIT_UM = 12.0
SLVT_LIMIT = 0.32
# The requirements size the placed block at about 208,000 cells, taken as
# at most 10% over
BLOCK_CELLS = 208000
BLOCK_CELLS_SLACK = 1.1
RAIL_DROP_LIMIT_PCT = 3.0

# Release 1.1 targets: buffer counts of each layout, the recorded sign-off
# power, and the engine's static drop on each rail
HOLD_BUFFER_LIMITS = {"slice": 700, "engine": 1900}
REPAIR_BUFFER_LIMITS = {"engine": 11200}
POWER_LIMITS_MW = {"base": {"slice": 48.3, "engine": 396.0}, "830": {"engine_830": 405.0}}
ENGINE_DROP_LIMIT_PCT = 1.8

# Sign-off rule for port registers on ASAP7: within 5% of the period or 30 ps of the mean clock arrival
PORT_SKEW_SHARE = 0.05
PORT_SKEW_LEAST_PS = 30.0

# Cells that carry no logic
NO_LOGIC_CLASSES = ("CORE SPACER", "CORE WELLTAP")
NO_LOGIC_NAMES = re.compile(r"^(FILL|DECAP|TAPCELL)")

# Engine ports by edge
WEST_PINS = re.compile(r"^(core_clk|core_rst_n|noc_rst_n|stat_\w+|scan_\w+)(\[\d+\])?$")
SOUTH_PINS = re.compile(r"^(rx_\w+|tx_\w+|noc_clk)(\[\d+\])?$")


class Table:
    """Prints one row a check; a failure whose key is pending is open, and an input error is never pending.

    Keys that end in a revision's suffix (-830) belong to that revision's run,
    the others to the base run, and a run judges only its own stale rows.
    """

    def __init__(self, pending, own_prefix, revision="base"):
        self.pending = pending
        self.own_prefix = own_prefix
        self.revision = revision
        self.failures = 0
        self.failed_keys = set()
        self.judged_keys = set()
        self.started = False

    def header(self):
        if not self.started:
            print(f"{'check':<36} {'figure':<46} {'limit':<22} result")
            self.started = True

    def row(self, name, figure, limit, passed, key=None, note=None):
        self.header()
        if key:
            self.judged_keys.add(key)
        if passed == "info":
            result = "info"
        elif passed is None:
            result = "not judged"
        elif passed:
            result = "pass"
        elif key and key in self.pending:
            result = f"OPEN ({key})"
            self.failed_keys.add(key)
        else:
            result = "FAIL"
            self.failures += 1
        print(f"{name:<36} {figure:<46} {limit:<22} {result}")
        if note:
            print(f"{'':<4}{note}")

    def error(self, name, text, key=None):
        self.header()
        print(f"{name:<36} {'none':<46} {'':<22} FAIL ({text})")
        self.failures += 1
        if key:
            self.failed_keys.add(key)

    def owns(self, key):
        """Whether a pending key is this run's to judge."""
        if key in self.judged_keys:
            return True
        if self.revision == "base":
            return not key.endswith("-830")
        return key.endswith(f"-{self.revision}")

    def finish(self):
        for key in sorted(self.pending):
            if key.startswith(self.own_prefix) and self.owns(key) and key not in self.failed_keys:
                print(f"FAIL  pending row {key} covers nothing that fails: remove it")
                self.failures += 1
        print(f"{self.failures} failures")
        return 1 if self.failures else 0


def lef_classes(paths):
    """CLASS of every macro in the LEF files."""
    classes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif words and words[0] == "CLASS" and macro and macro not in classes:
                classes[macro] = " ".join(word for word in words[1:] if word != ";")
    return classes


def header_count(path, section):
    """The count on a DEF section's first line."""
    with open(path) as stream:
        for line in stream:
            match = re.match(rf"{section} (\d+) ;", line)
            if match:
                return int(match.group(1))
    raise InputError(f"{path} has no {section} section")


class Level:
    """One level's placed DEF, with its LEF sizes and classes."""

    def __init__(self, name, def_path, settings_path, platform):
        self.name = name
        self.settings = read_settings(settings_path, platform)
        for needed in ("vt_list", "macro_lefs", "core_margin", "pin_edge"):
            if needed not in self.settings:
                raise InputError(f"{settings_path} does not set {needed}")
        lef_dir = os.path.join(platform, "lef")
        lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt.replace('VT', '')}_1x_220121a.lef")
                for vt in tcl_list(self.settings["vt_list"])]
        lefs += [path.replace("$build", os.path.dirname(def_path)) for path in tcl_list(self.settings["macro_lefs"])]
        self.sizes, _ = read_lef_sizes(lefs)
        self.classes = lef_classes(lefs)

        print(f"reading {def_path}")
        self.design = read_def(def_path)
        components = self.design["components"]
        if len(components) != header_count(def_path, "COMPONENTS"):
            raise InputError(f"{def_path}: read {len(components)} of {header_count(def_path, 'COMPONENTS')} components")
        special = len(re.findall(r"\+ SPECIAL", open(def_path).read().split("END PINS")[0].split("\nPINS ")[-1]))
        if len(self.design["pins"]) + special != header_count(def_path, "PINS"):
            raise InputError(f"{def_path}: read {len(self.design['pins'])} signal and {special} supply pins of {header_count(def_path, 'PINS')}")
        unplaced = [name for name, (_, x, _, _) in components.items() if x is None]
        if unplaced:
            raise InputError(f"{def_path}: {len(unplaced)} components have no placement ({' '.join(unplaced[:3])})")
        missing = sorted({master for master, *_ in components.values() if master not in self.sizes})
        if missing:
            raise InputError(f"no LEF size for {' '.join(missing[:3])}")

        self.logic = []
        self.macros = []
        self.left_out = 0
        for name, (master, x, y, orient) in components.items():
            kind = self.classes.get(master, "")
            if kind.startswith("BLOCK"):
                self.macros.append((name, master, x, y, orient))
            elif kind in NO_LOGIC_CLASSES or NO_LOGIC_NAMES.match(master):
                self.left_out += 1
            else:
                self.logic.append(master)

        die = self.design["die"]
        margin = float(self.settings["core_margin"])
        self.core_area = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)

    def box(self, x, y, master, orient):
        width, height = self.sizes[master]
        if orient in ("R90", "R270", "MYR90", "MXR90"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def edge(self, x, y):
        """The die edge nearest a pin, or None if it lies inside."""
        die = self.design["die"]
        distance = {"south": abs(y - die[1]), "north": abs(die[3] - y), "west": abs(x - die[0]), "east": abs(die[2] - x)}
        side = min(distance, key=distance.get)
        return side if distance[side] < 1.0 else None


def check_utilisation(table, slice_level):
    if "utilisation_limit" not in slice_level.settings:
        table.error("slice utilisation", "the slice settings set no utilisation_limit", "slice-utilisation")
        return
    cell_area = sum(slice_level.sizes[master][0] * slice_level.sizes[master][1] for master in slice_level.logic)
    macro_area = sum(slice_level.sizes[master][0] * slice_level.sizes[master][1] for _, master, *_ in slice_level.macros)
    share = (cell_area + macro_area) / slice_level.core_area
    limit = float(slice_level.settings["utilisation_limit"])
    table.row("slice utilisation", f"{100 * share:.1f}% ({cell_area:.0f} + {macro_area:.0f} um2 macros)",
              f"at most {100 * limit:.0f}%", share <= limit, "slice-utilisation",
              f"logic cells and macros over the core of {slice_level.core_area:.0f} um2; "
              f"{slice_level.left_out} fill, decap and tap cells left out")


def check_channels(table, engine, slices):
    boxes = sorted((engine.box(x, y, master, orient), name) for name, master, x, y, orient in engine.macros
                   if master == engine.settings.get("slice_master", "tse_slice"))
    if len(boxes) != slices:
        table.error("engine slice channels", f"{len(boxes)} slice placements in the DEF, {slices} expected")
        return
    gaps = {"horizontal": [], "vertical": []}
    for box, name in boxes:
        right = [(other[0], other[0] - box[2], other_name) for other, other_name in boxes
                 if other[0] > box[0] + 1e-6 and other[1] < box[3] and box[1] < other[3]]
        above = [(other[1], other[1] - box[3], other_name) for other, other_name in boxes
                 if other[1] > box[1] + 1e-6 and other[0] < box[2] and box[0] < other[2]]
        if right:
            gaps["horizontal"].append(min(right)[1:] + (name,))
        if above:
            gaps["vertical"].append(min(above)[1:] + (name,))
    for direction, found in gaps.items():
        if not found:
            table.error(f"engine {direction} channels", "no neighbouring slice placements")
            continue
        narrowest = min(found)
        widest = max(found)
        table.row(f"engine {direction} channels", f"{len(found)}, {narrowest[0]:.3f} to {widest[0]:.3f} um "
                  f"({widest[2]}-{widest[1]})", f"0 to {CHANNEL_LIMIT_UM:g} um",
                  narrowest[0] >= -1e-6 and widest[0] <= CHANNEL_LIMIT_UM + 1e-6,
                  note="gaps between the outlines of neighbouring u_sliceN placements" +
                  (f"; {narrowest[2]} overlaps {narrowest[1]}" if narrowest[0] < -1e-6 else ""))


def check_slvt(table, level):
    slvt = sum(1 for master in level.logic if master.endswith("_SL"))
    share = slvt / len(level.logic) if level.logic else 1.0
    table.row(f"{level.name} SLVT share", f"{100 * share:.1f}% ({slvt:,} of {len(level.logic):,})",
              f"at most {100 * SLVT_LIMIT:.0f}%", bool(level.logic) and share <= SLVT_LIMIT,
              note=f"{level.left_out} fill, decap and tap cells and {len(level.macros)} macros left out")


def check_engine_pins(table, engine, order_path):
    if not os.path.isfile(order_path):
        raise InputError(f"no pin-order file {order_path}")
    order = [line.strip() for line in open(order_path) if line.strip() and not line.startswith("#")]
    sides = {}
    for name, (_, x, y) in engine.design["pins"].items():
        sides[name] = engine.edge(x, y) if x is not None else None
    south_names = [name for name in sides if SOUTH_PINS.match(name)]
    west_names = [name for name in sides if WEST_PINS.match(name)]
    others = [name for name in sides if name not in south_names and name not in west_names]
    table.row("engine ports without an edge rule", f"{len(others)}" + (f" ({' '.join(others[:3])})" if others else ""),
              "none", not others)

    unlisted = [name for name in south_names if name not in order]
    absent = [name for name in order if name not in sides]
    table.row("engine pin-order file", f"{len(unlisted)} south ports unlisted, {len(absent)} entries no port",
              "none", not unlisted and not absent)

    off_south = [name for name in south_names if sides[name] != "south"]
    table.row("engine south pins", f"{len(south_names) - len(off_south)} of {len(south_names)} on the south edge",
              "all", not off_south and south_names != [], note=f"elsewhere: {' '.join(off_south[:5])}" if off_south else None)
    placed = [name for _, name in sorted((engine.design["pins"][name][1], name) for name in order if sides.get(name) == "south")]
    wanted = [name for name in order if sides.get(name) == "south"]
    first_wrong = next((index for index, (a, b) in enumerate(zip(placed, wanted)) if a != b), None)
    table.row("engine south pin order", f"{len(placed)} pins, " + ("in order" if first_wrong is None else
              f"first out of order at {first_wrong} ({placed[first_wrong]})"), "pin-order file",
              first_wrong is None and len(placed) == len(order))

    off_west = [name for name in west_names if sides[name] != "west"]
    table.row("engine west pins", f"{len(west_names) - len(off_west)} of {len(west_names)} on the west edge",
              "all", not off_west and west_names != [], note=f"elsewhere: {' '.join(off_west[:5])}" if off_west else None)
    north_east = [name for name, side in sides.items() if side in ("north", "east")]
    table.row("engine north and east pins", f"{len(north_east)}" + (f" ({' '.join(north_east[:3])})" if north_east else ""),
              "none", not north_east)


def check_slice_pins(table, slice_level):
    wanted = {"bottom": "south", "top": "north", "left": "west", "right": "east"}[slice_level.settings["pin_edge"]]
    pins = slice_level.design["pins"]
    off = [name for name, (_, x, y) in pins.items() if x is None or slice_level.edge(x, y) != wanted]
    table.row("slice pins", f"{len(pins) - len(off)} of {len(pins)} on the {wanted} edge", "all", pins != {} and not off,
              note=f"elsewhere: {' '.join(off[:5])}" if off else None)


def check_cells(table, engine, slice_level, slices):
    placements = sum(1 for _, master, *_ in engine.macros if master == engine.settings.get("slice_master", "tse_slice"))
    if placements != slices:
        table.error("block cells", f"{placements} slice placements in the engine DEF, {slices} expected", "targets-cells")
        return
    total = len(engine.logic) + placements * len(slice_level.logic)
    ceiling = BLOCK_CELLS * BLOCK_CELLS_SLACK
    table.row("block cells", f"{total:,} ({len(engine.logic):,} + {placements} x {len(slice_level.logic):,}), "
              f"{total / BLOCK_CELLS:.2f}x", f"about {BLOCK_CELLS:,}", total <= ceiling, "targets-cells",
              f"'about' is taken as at most {ceiling:,.0f} (10% over); fill, decap, tap cells and macros left out")


def rail_drops(path, top):
    """Static drop of each rail in percent, from a sign-off report."""
    if not os.path.isfile(path):
        raise InputError(f"no sign-off report {path}")
    report = json.load(open(path))
    if report.get("top") != top:
        raise InputError(f"{path} is the report of {report.get('top')}, not {top}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise InputError(f"{path} has no ir check" + (", which the run left out" if "ir" in report.get("not_run", []) else ""))
    if "ir_drop_pct" not in report.get("figures", {}):
        raise InputError(f"{path} has no figure ir_drop_pct")
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        match = re.match(r"([-+\d.eE]+) %", item.get("text", ""))
        if not match or item.get("status") == "error":
            raise InputError(f"{path}: item {item['name']} gives no drop ({item.get('text', '')[:60]})")
        drops[item["name"][5:]] = float(match.group(1))
    if not drops:
        raise InputError(f"{path}: the ir check has no drop/NET items")
    return drops


def check_ir(table, arguments):
    shares = {}
    drops = {}
    for level, report, limits, top in (("slice", arguments.slice_report, arguments.slice_limits, "tse_slice"),
                                       ("engine", arguments.engine_report, arguments.engine_limits, "tse_engine")):
        try:
            if not os.path.isfile(limits):
                raise InputError(f"no limits file {limits}")
            shares[level] = tomllib.load(open(limits, "rb")).get("limits", {}).get("ir_drop_pct")
            if shares[level] is None:
                raise InputError(f"{limits} sets no ir_drop_pct")
            drops[level] = rail_drops(report, top)
        except (InputError, ValueError, KeyError) as error:
            table.error(f"{level} static drop", str(error))
            continue
        for net, value in sorted(drops[level].items()):
            table.row(f"{level} static drop {net}", f"{value:.3f}%", f"share {shares[level]:g}%", value <= shares[level])
    if len(drops) < 2:
        table.error("static drop per rail", "needs the report of both levels")
        return
    nets = sorted(set(drops["slice"]) | set(drops["engine"]))
    for net in nets:
        if net not in drops["slice"] or net not in drops["engine"]:
            table.error(f"static drop {net}", "measured at one level only")
            continue
        total = drops["slice"][net] + drops["engine"][net]
        table.row(f"static drop {net}, both levels", f"{total:.3f}% ({drops['slice'][net]:.3f} + {drops['engine'][net]:.3f})",
                  f"at most {RAIL_DROP_LIMIT_PCT:g}%", total <= RAIL_DROP_LIMIT_PCT)


def recorded_figures(path):
    """Figures of runs/signoff.csv by run and figure name."""
    if not os.path.isfile(path):
        raise InputError(f"no record {path}")
    figures = {}
    with open(path) as stream:
        header = stream.readline().strip()
        if header != "name,figure,value":
            raise InputError(f"{path} starts with {header!r}, not name,figure,value")
        for number, line in enumerate(stream, 2):
            fields = line.strip().split(",")
            if len(fields) != 3:
                raise InputError(f"{path}:{number}: {line.strip()!r} is not name,figure,value")
            figures[(fields[0], fields[1])] = float(fields[2])
    return figures


def engine_levels_status(path):
    """Status of the levels check in the engine's sign-off report, which adds the slices' power."""
    if not os.path.isfile(path):
        return "missing (no report)"
    check = json.load(open(path)).get("checks", {}).get("levels")
    return "missing" if check is None else check.get("status", "missing")


def check_release_targets(table, levels, arguments):
    from cell_breakdown import name_kind

    suffix = "" if arguments.revision == "base" else f" ({arguments.revision})"
    key_suffix = "" if arguments.revision == "base" else f"-{arguments.revision}"

    # Buffers of each layout, in both revisions
    for name, level in sorted(levels.items()):
        kinds = [name_kind(instance) for instance in level.design["components"]]
        if name in HOLD_BUFFER_LIMITS:
            count = kinds.count("hold")
            table.row(f"{name} hold buffers{suffix}", f"{count:,}", f"at most {HOLD_BUFFER_LIMITS[name]:,}",
                      count <= HOLD_BUFFER_LIMITS[name], f"targets-hold-{name}{key_suffix}")
        if name in REPAIR_BUFFER_LIMITS:
            count = kinds.count("repair") + kinds.count("port buffers")
            table.row(f"{name} repair and port buffers{suffix}", f"{count:,}", f"at most {REPAIR_BUFFER_LIMITS[name]:,}",
                      count <= REPAIR_BUFFER_LIMITS[name], f"targets-repair-{name}{key_suffix}")
    for name in sorted(set(HOLD_BUFFER_LIMITS) - set(levels)):
        table.error(f"{name} hold buffers{suffix}", "no layout")

    # Recorded sign-off power
    try:
        figures = recorded_figures(arguments.record)
    except InputError as error:
        table.error(f"recorded power{suffix}", str(error), "targets-power")
        figures = None
    if figures is not None:
        for run, limit in sorted(POWER_LIMITS_MW[arguments.revision].items()):
            label = "block" if run.startswith("engine") else "slice"
            key = f"targets-power-{label}" + ("" if arguments.revision == "base" else f"-{arguments.revision}")
            if (run, "power_mw") not in figures:
                table.error(f"{label} power{suffix}", f"{arguments.record} records no power_mw of {run}", key)
                continue
            value = figures[(run, "power_mw")]
            if run.startswith("engine"):
                levels = engine_levels_status(arguments.engine_report)
                if levels != "pass":
                    table.error(f"{label} power{suffix}", f"the engine run's levels check is {levels}, so its recorded "
                                f"{value:.1f} mW may leave out the slices", key)
                    continue
            table.row(f"{label} power{suffix}", f"{value:.1f} mW (recorded run {run})", f"at most {limit:g} mW",
                      value <= limit, key)

    # Engine static drop on each rail
    key = "targets-drop-engine" + ("" if arguments.revision == "base" else f"-{arguments.revision}")
    try:
        drops = rail_drops(arguments.engine_report, "tse_engine")
    except (InputError, ValueError, KeyError) as error:
        table.error(f"engine static drop{suffix}", str(error), key)
        return
    for net, value in sorted(drops.items()):
        table.row(f"engine static drop {net}{suffix}", f"{value:.3f}%", f"at most {ENGINE_DROP_LIMIT_PCT:g}%",
                  value <= ENGINE_DROP_LIMIT_PCT, key)


def layout_main(arguments):
    if not arguments.platform or not os.path.isdir(arguments.platform):
        raise InputError("PLATFORM_DIR is not a folder")
    slices = read_package(arguments.package)["SLICES"]
    table = Table(read_pending(arguments.pending), "targets-", arguments.revision)

    levels = {}
    for name, def_path, settings in (("slice", arguments.slice_def, arguments.slice_settings),
                                     ("engine", arguments.engine_def, arguments.engine_settings)):
        try:
            levels[name] = Level(name, def_path, settings, arguments.platform)
        except InputError as error:
            table.error(f"{name} layout", str(error))
        except (OSError, ValueError, KeyError, IndexError) as error:
            table.error(f"{name} layout", f"{def_path} is not read in full ({type(error).__name__}: {error})")

    # Slice outline and pins
    if "slice" in levels:
        check_utilisation(table, levels["slice"])
        check_slice_pins(table, levels["slice"])
        check_slvt(table, levels["slice"])
    else:
        for name in ("slice utilisation", "slice pins", "slice SLVT share"):
            table.error(name, "no slice layout", "slice-utilisation" if name == "slice utilisation" else None)

    # Engine floorplan and pins
    if "engine" in levels:
        check_channels(table, levels["engine"], slices)
        try:
            check_engine_pins(table, levels["engine"], levels["engine"].settings.get("south_pin_order", ""))
        except InputError as error:
            table.error("engine pins", str(error))
        check_slvt(table, levels["engine"])
    else:
        for name in ("engine channels", "engine pins", "engine SLVT share"):
            table.error(name, "no engine layout")

    # Whole block
    if len(levels) == 2:
        check_cells(table, levels["engine"], levels["slice"], slices)
    else:
        table.error("block cells", "needs the layouts of both levels", "targets-cells")
    check_ir(table, arguments)
    check_release_targets(table, levels, arguments)
    return table.finish()


def read_flat_log(path):
    """The 'flat' lines of one flat timing session."""
    if not os.path.isfile(path):
        raise InputError(f"no flat timing log {path}")
    session = {"clocks": {}, "ports": {}, "offsets": {}}
    for line in open(path):
        if not line.startswith("flat "):
            continue
        words = line.split()
        try:
            if words[1] == "error":
                raise InputError(f"{path}: {line.strip()}")
            if words[1] in ("corner", "mode", "slices", "parasitics"):
                session[words[1]] = " ".join(words[2:])
            elif words[1] in ("setup_slack_ps", "hold_slack_ps"):
                session[words[1]] = float(words[2])
                if abs(session[words[1]]) >= 1e6:
                    raise InputError(f"{path}: {words[1]} of {words[2]}, so no path is constrained")
            elif words[1] == "clock":
                session["clocks"][words[2]] = {words[index]: float(words[index + 1]) for index in range(3, len(words) - 1, 2)}
            elif words[1] == "ports":
                session["ports"][(words[2], words[3])] = {words[index]: float(words[index + 1]) for index in range(4, len(words) - 1, 2)}
            elif words[1] == "port_offset":
                session["offsets"][words[2]] = (float(words[4]), words[6])
            elif words[1] == "done":
                session["done"] = True
            else:
                raise InputError(f"{path}: unknown line {line.strip()}")
        except (IndexError, ValueError):
            raise InputError(f"{path}: unparsed line {line.strip()}")
    for needed in ("corner", "mode", "slices", "parasitics", "done"):
        if needed not in session:
            raise InputError(f"{path} has no '{needed}' line; the session stopped early")
    return session


def flat_main(arguments):
    slices = read_package(arguments.package)["SLICES"]
    table = Table(set(), "flat-")
    sessions = []
    for path in arguments.logs:
        print(f"reading {path}")
        try:
            sessions.append(read_flat_log(path))
        except InputError as error:
            table.error(os.path.basename(path), str(error))
    wanted = {(mode, corner) for mode in ("func", "shift") for corner in ("SS", "FF")}
    found = {(session["mode"], session["corner"]) for session in sessions}
    for mode, corner in sorted(wanted - found):
        table.error(f"{mode} {corner}", "no session of this mode and corner")

    without = [f"{session['mode']} {session['corner']}" for session in sessions if session["parasitics"] == "none"]
    if without:
        table.error("parasitics", f"none read in {', '.join(without)}, so no figure below is judged")
    print(f"port registers are held to the sign-off rule of ASAP7: within {100 * PORT_SKEW_SHARE:g}% of the period "
          f"or {PORT_SKEW_LEAST_PS:g} ps, whichever is larger, of the mean arrival of every register of the clock")

    def judged(passed, session):
        return None if session["parasitics"] == "none" else passed

    for session in sorted(sessions, key=lambda entry: (entry["mode"], entry["corner"] != "SS")):
        label = f"{session['mode']} {session['corner']}"
        table.row(f"{label} slice placements", session["slices"], str(slices), judged(session["slices"] == str(slices), session))
        slack = "setup_slack_ps" if session["corner"] == "SS" else "hold_slack_ps"
        if slack not in session:
            table.error(f"{label} {slack}", "missing")
        else:
            table.row(f"{label} worst {slack.split('_')[0]} slack", f"{session[slack]:.1f} ps", "at least 0 ps",
                      judged(session[slack] >= 0, session))
        clock = session["clocks"].get("core_clk")
        if clock is None or "mean_ps" not in clock:
            table.error(f"{label} core_clk arrival", "no registers measured")
            continue
        bar = max(PORT_SKEW_SHARE * clock["period_ps"], PORT_SKEW_LEAST_PS)
        for side in ("engine", "slice"):
            ports = session["ports"].get(("core_clk", side))
            if ports is None:
                table.error(f"{label} {side} port registers", "none found")
                continue
            table.row(f"{label} {side} port registers", f"{ports['count']:.0f}, {ports['min_ps']:.1f} to {ports['max_ps']:.1f}, "
                      f"mean {ports['mean_ps']:.1f} ps", f"clock mean {clock['mean_ps']:.1f} ps", "info")
        sides = [session["ports"].get(("core_clk", side)) for side in ("engine", "slice")]
        if all(sides):
            spread = max(sides[0]["max_ps"] - sides[1]["min_ps"], sides[1]["max_ps"] - sides[0]["min_ps"])
            table.row(f"{label} boundary spread", f"{spread:.1f} ps", f"at most {2 * bar:.1f} ps",
                      judged(spread <= 2 * bar, session), note="largest difference between port registers on the two sides, at most twice the offset limit")
        if "core_clk" not in session["offsets"]:
            table.error(f"{label} port register offset", "missing")
            continue
        offset, pin = session["offsets"]["core_clk"]
        table.row(f"{label} port register offset", f"{offset:.1f} ps from the mean", f"at most {bar:.1f} ps",
                  judged(offset <= bar, session), note=f"furthest: {pin}")
    return table.finish()


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    layout = commands.add_parser("layout")
    layout.add_argument("--slice-def", required=True)
    layout.add_argument("--engine-def", required=True)
    layout.add_argument("--slice-settings", default="flow/slice/settings.tcl")
    layout.add_argument("--engine-settings", default="flow/engine/settings.tcl")
    layout.add_argument("--slice-limits", default="signoff/slice.limits.toml")
    layout.add_argument("--engine-limits", default="signoff/engine.limits.toml")
    layout.add_argument("--slice-report", required=True)
    layout.add_argument("--engine-report", required=True)
    layout.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    layout.add_argument("--package", default="rtl/common/tse_pkg.sv")
    layout.add_argument("--pending", default="signoff/pending")
    layout.add_argument("--record", default="runs/signoff.csv")
    layout.add_argument("--revision", choices=["base", "830"], default="base")
    flat = commands.add_parser("flat")
    flat.add_argument("--package", default="rtl/common/tse_pkg.sv")
    flat.add_argument("logs", nargs="+")
    arguments = parser.parse_args()
    return layout_main(arguments) if arguments.command == "layout" else flat_main(arguments)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(2)
