#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import os
import re
import sys
import tomllib
from collections import defaultdict

# DEF orientations, as placed by the layout tool
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R90", "W": "R270", "FE": "MYR90", "FW": "MXR90"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class InputError(Exception):
    pass


def read_settings(path, platform):
    """Read the plain 'set NAME VALUE' lines of a level's settings."""
    if not os.path.isfile(path):
        raise InputError(f"no settings file {path}")
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not match:
            continue
        name, value = match.groups()
        value = value.replace("$platform", platform)
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        elif value.startswith("[list ") and value.endswith("]"):
            value = value[6:-1]
        values[name] = value
    return values


def tcl_list(text):
    """Split a Tcl list of words and braced groups."""
    words = []
    depth = 0
    word = ""
    for char in text:
        if char == "{":
            if depth > 0:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth > 0:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
                word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def read_package(path):
    """The plain numbers of the RTL's common package."""
    if not os.path.isfile(path):
        raise InputError(f"no package {path}")
    values = {name: int(value) for name, value in
              re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", open(path).read())}
    for needed in ("SLICES", "SLICE_CHAINS", "ENGINE_CORE_CHAINS", "ENGINE_NOC_CHAINS"):
        if needed not in values:
            raise InputError(f"{path} sets no number {needed}")
    return values


def scan_groups(level, package):
    """Clock, first port bit and count of each level's own chains."""
    if level == "slice":
        return [("core_clk", 0, package["SLICE_CHAINS"])]
    first = package["SLICES"] * package["SLICE_CHAINS"]
    return [("core_clk", first, package["ENGINE_CORE_CHAINS"]),
            ("noc_clk", first + package["ENGINE_CORE_CHAINS"], package["ENGINE_NOC_CHAINS"])]


def read_lef_sizes(paths):
    """Size and pin directions of every macro in the LEF files."""
    sizes = {}
    directions = defaultdict(dict)
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"no LEF file {path}")
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
    if not sizes:
        raise InputError("the LEF files hold no macros")
    return sizes, directions


def read_def(path):
    """Die, rows, components, pins and nets of a DEF file."""
    if not os.path.isfile(path):
        raise InputError(f"no DEF file {path}")
    text = open(path).read().replace("\\", "")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise InputError(f"{path} has no units or die area")
    scale = float(units.group(1))
    design = {"die": tuple(int(value) / scale for value in die.groups())}

    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path} has no components")
    design["components"] = {}
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name] = (master, int(x) / scale, int(y) / scale, ORIENTATIONS[orient])
        elif entry.strip():
            name = entry.split()[1]
            design["components"][name] = (entry.split()[2], None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path} has no pins")
    design["pins"] = {}
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name or "+ SPECIAL" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][name.group(1)] = (layer.group(1) if layer else None,
                                         int(place.group(1)) / scale if place else None,
                                         int(place.group(2)) / scale if place else None)

    design["special_layers"] = set(re.findall(r"\+ LAYER (M\d)", text.split("END PINS")[0]))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"] |= set(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD) (M\d)", section.group(1)))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path} has no nets")
    design["nets"] = {}
    design["pin_net"] = {}
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        members = re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", entry)
        design["nets"][name.group(1)] = members
        for member in members:
            design["pin_net"][member] = name.group(1)
    return design


def overlaps(a, b, tolerance=1e-4):
    return a[0] < b[2] - tolerance and b[0] < a[2] - tolerance and a[1] < b[3] - tolerance and b[1] < a[3] - tolerance


class Checker:
    """Counts failures; a failure whose key stands in the pending list is open, not failed."""

    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.failed_keys = set()
        self.failures = 0

    def check(self, passed, text, key):
        key = f"{self.level}-{key}"
        if passed:
            print("pass  " + text)
        elif key in self.pending:
            print(f"OPEN  {text} (pending as {key})")
            self.failed_keys.add(key)
        else:
            print("FAIL  " + text)
            self.failures += 1

    def finish(self):
        for key in sorted(self.pending):
            if key.startswith(self.level + "-") and key not in self.failed_keys:
                print(f"FAIL  pending row {key} covers nothing that fails: remove it")
                self.failures += 1
        print(f"{self.failures} failures")
        return 1 if self.failures else 0


def read_pending(path):
    """Keys of the project's own open items: rows whose key has no colon."""
    if not os.path.isfile(path):
        return set()
    keys = set()
    for line in open(path):
        words = line.split()
        if words and not words[0].startswith("#") and ":" not in words[0]:
            keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--package", default="rtl/common/tse_pkg.sv")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    if not arguments.platform or not os.path.isdir(arguments.platform):
        raise InputError("PLATFORM_DIR is not a folder")
    settings = read_settings(arguments.settings, arguments.platform)
    if arguments.level not in ("slice", "engine"):
        raise InputError(f"unknown level {arguments.level}")
    groups = scan_groups(arguments.level, read_package(arguments.package))
    for needed in ("die_area", "aspect_limit", "core_margin", "macro_halo", "pin_edge", "scan_chain_limit",
                   "signal_layers", "utilisation_limit", "macro_lefs", "vt_list"):
        if needed not in settings:
            raise InputError(f"{arguments.settings} does not set {needed}")
    if not os.path.isfile(arguments.limits):
        raise InputError(f"no limits file {arguments.limits}")
    limits = tomllib.load(open(arguments.limits, "rb"))

    lef_dir = os.path.join(arguments.platform, "lef")
    lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt.replace('VT', '')}_1x_220121a.lef")
            for vt in tcl_list(settings["vt_list"])]
    lefs += [path.replace("$build", os.path.dirname(arguments.def_file)) for path in tcl_list(settings["macro_lefs"])]
    sizes, directions = read_lef_sizes(lefs)

    print(f"reading {arguments.def_file}")
    design = read_def(arguments.def_file)
    checker = Checker(arguments.level, read_pending(arguments.pending))

    # Die and core
    die = design["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    planned = [float(value) for value in tcl_list(settings["die_area"])]
    checker.check(abs(width - (planned[2] - planned[0])) < 0.01 and abs(height - (planned[3] - planned[1])) < 0.01,
                  f"die {width:.2f} x {height:.2f} um as set", "outline")
    ratio = max(width, height) / min(width, height)
    aspect_limit = float(settings["aspect_limit"])
    checker.check(ratio <= aspect_limit, f"aspect ratio {ratio:.2f} at most {aspect_limit}", "outline")
    margin = float(settings["core_margin"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Utilisation, counting macros
    cell_area = 0.0
    macro_area = 0.0
    macros = {}
    unplaced = []
    for name, (master, x, y, orient) in design["components"].items():
        if master not in sizes:
            raise InputError(f"no LEF size for {master}")
        if x is None:
            unplaced.append(name)
            continue
        size = sizes[master]
        if master.startswith("fake") or master == settings.get("slice_master"):
            macro_area += size[0] * size[1]
            rotated = orient in ("R90", "R270", "MYR90", "MXR90")
            box = (x, y, x + (size[1] if rotated else size[0]), y + (size[0] if rotated else size[1]))
            macros[name] = (master, box, orient)
        else:
            cell_area += size[0] * size[1]
    checker.check(not unplaced, f"every instance placed ({len(unplaced)} unplaced)", "placement")
    utilisation = (cell_area + macro_area) / core_area
    limit = float(settings["utilisation_limit"])
    checker.check(utilisation <= limit,
                  f"utilisation {100 * utilisation:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2) at most {100 * limit:.0f}%", "utilisation")

    # Macros inside the core, apart, on the grid, and facing their logic
    middle = (die[0] + die[2]) / 2
    halo = [float(value) for value in tcl_list(settings["macro_halo"])]
    names = sorted(macros)
    for index, name in enumerate(names):
        master, box, orient = macros[name]
        inside = box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6
        checker.check(inside, f"{name} inside the core", "macros")
        on_grid = abs(round(box[0] / 0.054) * 0.054 - box[0]) < 1e-6 and abs(round(box[1] / 0.048) * 0.048 - box[1]) < 1e-6
        checker.check(on_grid, f"{name} on the site and M4 track grid", "macros")
        for other in names[index + 1:]:
            checker.check(not overlaps(box, macros[other][1]), f"{name} clear of {other}", "macros")
        if master == settings.get("slice_master"):
            checker.check(orient == "R0", f"{name} turned {orient}, pins on its south edge (R0)", "macros")
        if master == settings.get("table_master"):
            wanted = "MY" if (box[0] + box[2]) / 2 < middle else "R0"
            checker.check(orient == wanted, f"{name} turned {orient}, pins toward the central column ({wanted})", "macros")

    # Bank columns and the channels beside the outer banks
    if settings.get("table_master"):
        columns = sorted({round(box[0], 3) for master, box, orient in macros.values() if master == settings["table_master"]})
        checker.check(len(columns) == 4, f"table SRAMs in four columns ({len(columns)})", "macros")
        if len(columns) == 4:
            ram_width = sizes[settings["table_master"]][0]
            channel = float(settings["channel_width"])
            gaps = [columns[1] - columns[0] - ram_width, columns[3] - columns[2] - ram_width]
            checker.check(all(abs(gap - channel) < 0.06 for gap in gaps),
                          f"outer channels {gaps[0]:.2f} and {gaps[1]:.2f} um wide, set to {channel}", "macros")

    # Keep-outs: no cell in a macro's halo, and no row under one
    intruders = 0
    for name, (master, x, y, orient) in design["components"].items():
        if x is None or name in macros:
            continue
        size = sizes[master]
        box = (x, y, x + size[0], y + size[1])
        for macro_master, macro_box, _ in macros.values():
            kept = (macro_box[0] - halo[0], macro_box[1] - halo[1], macro_box[2] + halo[0], macro_box[3] + halo[1])
            if overlaps(box, kept):
                intruders += 1
                break
    checker.check(intruders == 0, f"no cell inside a macro's keep-out of {halo[0]} x {halo[1]} um ({intruders})", "keepouts")
    covered_rows = 0
    for x0, y, x1 in design["rows"]:
        for _, macro_box, _ in macros.values():
            kept = (macro_box[0] - halo[0], macro_box[1] - halo[1], macro_box[2] + halo[0], macro_box[3] + halo[1])
            if overlaps((x0, y, x1, y + 0.27), kept):
                covered_rows += 1
                break
    checker.check(covered_rows == 0, f"no row inside a macro's keep-out ({covered_rows})", "keepouts")

    # Pin sides, and the south pins in the order of the pin-order file
    edge = settings["pin_edge"]
    south_order = []
    if "south_pin_order" in settings:
        order_path = settings["south_pin_order"]
        if not os.path.isfile(order_path):
            raise InputError(f"no pin-order file {order_path}")
        south_order = [line.strip() for line in open(order_path) if line.strip() and not line.startswith("#")]
    wrong_side = []
    for name, (layer, x, y) in design["pins"].items():
        if x is None:
            wrong_side.append(name)
            continue
        on_edge = {"bottom": abs(y - die[1]) < 0.5, "top": abs(y - die[3]) < 0.5,
                   "left": abs(x - die[0]) < 0.5, "right": abs(x - die[2]) < 0.5}
        wanted = "bottom" if name in south_order else edge
        if not on_edge[wanted]:
            wrong_side.append(name)
    checker.check(not wrong_side, f"every signal pin on its edge ({len(wrong_side)} elsewhere: {' '.join(wrong_side[:5])})", "pins")
    if south_order:
        missing = [name for name in south_order if name not in design["pins"]]
        checker.check(not missing, f"every pin of the pin-order file is a port ({len(missing)} are not)", "pins")
        placed = sorted((design["pins"][name][1], name) for name in south_order if name in design["pins"])
        checker.check([name for _, name in placed] == [name for name in south_order if name in design["pins"]],
                      f"{len(placed)} south pins in the order of the pin-order file", "pins")
        position = {name: index for index, (_, name) in enumerate(placed)}
        apart = [bit for bit in range(256)
                 if f"rx_data[{bit}]" in position and f"tx_data[{bit}]" in position
                 and abs(position[f"rx_data[{bit}]"] - position[f"tx_data[{bit}]"]) != 1]
        checker.check(not apart, f"each rx_data bit next to the same tx_data bit ({len(apart)} apart)", "pins")
        middle_pin = (placed[0][0] + placed[-1][0]) / 2
        checker.check(abs(middle_pin - (die[0] + die[2]) / 2) < 1.0,
                      f"south pins centred ({middle_pin:.1f} um against {(die[0] + die[2]) / 2:.1f} um)", "pins")

    # Routing layers
    top_layer = limits.get("routing", {}).get("top_layer")
    top_supply = limits.get("routing", {}).get("top_supply_layer")
    if top_layer is None or top_supply is None:
        raise InputError(f"{arguments.limits} has no routing layers")
    signal_top = settings["signal_layers"].split("-")[-1]
    checker.check(LAYER_ORDER.index(signal_top) <= LAYER_ORDER.index(top_layer),
                  f"signal layers {settings['signal_layers']} stop at or below {top_layer}", "layers")
    pin_layers = {layer for layer, _, _ in design["pins"].values() if layer}
    checker.check(all(LAYER_ORDER.index(layer) <= LAYER_ORDER.index(top_layer) for layer in pin_layers),
                  f"pins on {' '.join(sorted(pin_layers))}, at or below {top_layer}", "layers")
    supply_top = max(design["special_layers"], key=LAYER_ORDER.index, default=None)
    checker.check(supply_top is not None and LAYER_ORDER.index(supply_top) <= LAYER_ORDER.index(top_supply),
                  f"supply wiring up to {supply_top}, at or below {top_supply}", "layers")

    # Scan chains from each scan_in port to its scan_out port
    flops = {name for name, (master, *_) in design["components"].items() if master.startswith("SDF")}
    plain = [name for name, (master, *_) in design["components"].items()
             if re.match(r"(DFF|DHL|DLL|ASYNC)", master)]
    checker.check(not plain, f"every flop is a scan flop ({len(plain)} are not)", "scan")
    loads = defaultdict(list)
    for net, members in design["nets"].items():
        for member in members:
            loads[net].append(member)
    chained = set()
    limit = int(settings["scan_chain_limit"])
    expected = 0
    for clock, first, count in groups:
        expected += count
        for bit in range(first, first + count):
            in_pin = ("PIN", f"scan_in[{bit}]")
            net = design["pin_net"].get(in_pin)
            length = 0
            reached = False
            while net is not None and length <= len(flops):
                next_flops = [inst for inst, pin in loads[net] if pin == "SI" and inst in flops]
                if ("PIN", f"scan_out[{bit}]") in loads[net]:
                    reached = True
                    break
                if len(next_flops) != 1:
                    break
                flop = next_flops[0]
                if flop in chained:
                    break
                chained.add(flop)
                length += 1
                net = design["pin_net"].get((flop, "QN"))
            checker.check(reached and length <= limit,
                          f"chain {bit} on {clock}: {length} flops, {'ends at' if reached else 'does not reach'} scan_out[{bit}], at most {limit}", "chains")
    checker.check(len(chained) == len(flops), f"{len(chained)} of {len(flops)} scan flops on the {expected} chains", "chains")

    # One clock for each chain, traced back through clock gates and buffers
    drivers = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            if inst == "PIN":
                if net not in drivers:
                    drivers[net] = ("PIN", pin)
            elif directions[design["components"][inst][0]].get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)

    def clock_of(flop):
        net = design["pin_net"].get((flop, "CLK"))
        for _ in range(20):
            if net is None or net not in drivers:
                return None
            inst, pin = drivers[net]
            if inst == "PIN":
                return pin
            master = design["components"][inst][0]
            source = "CLK" if "CLK" in directions[master] else "A"
            net = design["pin_net"].get((inst, source))
        return None

    mixed = 0
    for clock, first, count in groups:
        for bit in range(first, first + count):
            net = design["pin_net"].get(("PIN", f"scan_in[{bit}]"))
            clocks = set()
            seen = 0
            while net is not None and seen < len(flops):
                following = [inst for inst, pin in loads[net] if pin == "SI" and inst in flops]
                if len(following) != 1:
                    break
                clocks.add(clock_of(following[0]))
                seen += 1
                net = design["pin_net"].get((following[0], "QN"))
            if clocks and clocks != {clock}:
                mixed += 1
                print(f"      chain {bit} runs on {' '.join(str(name) for name in clocks)}")
    checker.check(mixed == 0, f"every chain on its own clock ({mixed} mixed)", "chains")

    return checker.finish()


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(2)
