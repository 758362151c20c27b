#!/usr/bin/env python3
"""Power sources of the engine's bumps for the sign-off configuration."""

import argparse
import math
import re
import sys

LAYER = "M9"
MARK = "# Bumps over the M9 straps, written by scripts/bump_sources.py"


class InputError(Exception):
    pass


def read_straps(path):
    """Die and the vertical M9 stripes of VDD and VSS, in microns."""
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not die or not section:
        raise InputError(f"{path} has no units, die area or special nets")
    scale = float(units.group(1))
    die = tuple(int(value) / scale for value in die.groups())

    straps = {}
    for entry in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        net = entry.split()[0]
        if net not in ("VDD", "VSS"):
            continue
        pattern = LAYER + r" (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)"
        for width, x1, y1, x2, y2 in re.findall(pattern, entry):
            if x2 not in ("*", x1):
                continue
            straps.setdefault(net, []).append((int(x1) / scale, int(y1) / scale, int(y2) / scale, int(width) / scale))
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            raise InputError(f"{path} has no vertical {LAYER} straps on {net}")
    return die, straps


def bump_sites(length, pitch, pad):
    """Centres of a row of bumps at the pitch, centred on the length, with every pad inside it."""
    count = int((length - pad) // pitch) + 1
    first = (length - (count - 1) * pitch) / 2
    return [first + index * pitch for index in range(count)]


def sources(die, straps, pitch, pad, points):
    """Points on each rail's straps under every bump's pad."""
    width = die[2] - die[0]
    height = die[3] - die[1]
    spacing = pad / points
    offsets = [(index - (points - 1) / 2) * spacing for index in range(points)]
    result = {}
    # Put both rails in the same rows, VSS half a pitch east of VDD, so that
    # each net's bumps form a square grid of their own and the bottom row
    # lies over the south strip for both
    rows = bump_sites(height, pitch, pad)
    for net, shift in (("VDD", 0.0), ("VSS", pitch / 2)):
        columns = []
        for site in bump_sites(width, pitch, pad):
            centre = die[0] + site + shift
            if centre + pad / 2 > die[2]:
                continue
            columns.append(min(straps[net], key=lambda strap: abs(strap[0] - centre)))
        result[net] = []
        for x, bottom, top, strap_width in columns:
            if strap_width < 1.0:
                raise InputError(f"{net} strap at {x} um is {strap_width} um wide, too narrow for a bump")
            for site in rows:
                y = die[1] + site
                for offset in offsets:
                    if not bottom <= y + offset <= top:
                        raise InputError(f"{net} point at {x}, {y + offset} um is off the strap")
                    result[net].append((x, round(y + offset, 3)))
    return result


def table(points, pitch, pad, count):
    lines = [f"{MARK} ({pitch} um a rail, {count} points under each {pad} um pad)", "[power]"]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        for x, y in points[net]:
            lines.append(f'  ["{LAYER}", {x:.3f}, {y:.3f}],')
        lines.append("]")
    return "\n".join(lines) + "\n"


def update(path, block):
    """Replace the generated [power] table of a configuration, or add it at the end."""
    text = open(path).read()
    start = text.find(MARK)
    if start < 0:
        if re.search(r"^\[power\]", text, re.M):
            raise InputError(f"{path} has a [power] table that this script did not write")
        text = text.rstrip("\n") + "\n\n" + block
    else:
        following = re.compile(r"^\[", re.M)
        body = text.index("[power]", start) + len("[power]")
        end = following.search(text, body)
        tail = text[end.start():] if end else ""
        text = text[:start] + block + ("\n" + tail if tail else "")
    open(path, "w").write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the engine with its power grid")
    parser.add_argument("--pitch", type=float, required=True, help="distance between the bumps of one rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad width, um")
    parser.add_argument("--points", type=int, default=5, help="source points under each pad")
    parser.add_argument("--update", help="configuration whose [power] table is rewritten")
    parser.add_argument("--vsrc", help="also write the bumps of one net as NET:FILE for the layout tool's drop analysis")
    arguments = parser.parse_args()
    if arguments.pitch <= arguments.pad or arguments.points < 1:
        raise InputError("the pitch must exceed the pad, and a pad needs a point")

    die, straps = read_straps(arguments.def_file)
    points = sources(die, straps, arguments.pitch, arguments.pad, arguments.points)
    block = table(points, arguments.pitch, arguments.pad, arguments.points)
    for net in ("VDD", "VSS"):
        print(f"{net}: {len(points[net]) // arguments.points} bumps, {len(points[net])} points", file=sys.stderr)
    if arguments.update:
        update(arguments.update, block)
        print(f"rewrote the [power] table of {arguments.update}", file=sys.stderr)
    else:
        sys.stdout.write(block)
    if arguments.vsrc:
        net, path = arguments.vsrc.split(":")
        volts = 0.63 if net == "VDD" else 0.0
        middle = arguments.points // 2
        with open(path, "w") as file:
            for x, y in points[net][middle::arguments.points]:
                file.write(f"{x:.3f}, {y:.3f}, {arguments.pad:.0f}, {volts}\n")
        print(f"wrote {path}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, ValueError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(2)
