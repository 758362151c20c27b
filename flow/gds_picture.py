#!/usr/bin/env python3
"""Picture of a merged GDS"""

import argparse
import os
import re
import sys
import time
from array import array

import klayout.db as db
import klayout.lay as lay

BACKGROUND = 0x101418

# Layer styles, drawn in this order so that later ones lie on top: name,
# colour, dither pattern (0 solid, 1 hollow, 2 sparse dots, 5 light
# hatching) and frame width in pixels, 0 for the finest line. Names come from
# the technology's layer map, whose file gives the GDS numbers, except the
# two layers made here.
STYLES = [
    # cells and rails
    ("BOUNDARY", 0x2c3444, 0, 0),
    ("M1", 0x3a4456, 0, 0),
    ("M2", 0x46536a, 5, 0),
    # supply straps
    ("straps", 0x50566a, 2, 0),
    # signal routes
    ("M3", 0x2f8fd8, 0, 0),
    ("M4", 0xd84a3a, 0, 0),
    ("M5", 0x3cb44b, 0, 0),
    ("M6", 0xe8a020, 0, 0),
    ("M7", 0xb46ee6, 0, 0),
    # die and block outlines
    ("DIEAREA", 0xffffff, 1, 2),
    ("pins", 0xff3cc8, 0, 0),
]
MADE_LAYERS = {"straps", "pins"}

# Wires at least this wide on these layers are supply straps
STRAP_WIDTH = 0.1
STRAP_LAYERS = ["M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# Pin ticks in pixels, outside the die edge
PIN_TICK_LENGTH = 14
PIN_TICK_WIDTH = 1
MARGIN = PIN_TICK_LENGTH + 10

OVERSAMPLING = 3
# First record of every GDS stream: length 6, type HEADER
GDS_HEADER = bytes([0x00, 0x06, 0x00, 0x02])
# A picture with fewer pixels drawn than this share counts as empty
MINIMUM_DRAWN = 0.01


def fail(message):
    print(f"gds_picture: error: {message}", file=sys.stderr)
    sys.exit(1)


def report(message):
    print(f"gds_picture: {message}", flush=True)


# Layer numbers by name from the technology file
def read_layer_map(platform):
    folder = os.path.join(platform, "KLayout")
    names = sorted(name for name in os.listdir(folder) if name.endswith(".lyt")) if os.path.isdir(folder) else []
    if not names:
        fail(f"no technology file (*.lyt) in {folder}")
    path = os.path.join(folder, names[0])
    technology = db.Technology()
    technology.load(path)
    options = technology.load_layout_options
    config = options.lefdef_config
    layers = {}
    for line in config.layer_map.to_string().splitlines():
        match = re.fullmatch(r"\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*", line)
        if match:
            layers[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if not layers:
        fail(f"no layer map in {path}")
    report(f"layer map from {path}: {len(layers)} names")
    return layers


def wire_width(shape):
    if shape.is_path():
        return shape.path_dwidth
    box = shape.dbbox()
    return min(box.width(), box.height())


# Straps to a layer of their own, so that the signal layers show only wires
def move_straps(layout, top, layers):
    straps = layout.layer(db.LayerInfo("straps"))
    indexes = [layout.find_layer(*layers[name]) for name in STRAP_LAYERS if name in layers]
    moved = 0
    for cell_index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(cell_index)
        for index in indexes:
            if index is None or cell.shapes(index).is_empty():
                continue
            shapes = cell.shapes(index)
            wide = [shape for shape in shapes.each() if wire_width(shape) >= STRAP_WIDTH]
            for shape in wide:
                cell.shapes(straps).insert(shape)
                shapes.erase(shape)
            moved += len(wide)
    return moved


# Ticks outside the die edge for the top cell's own signal pins
def add_pin_ticks(layout, top, layers, die, pixel):
    ticks = layout.layer(db.LayerInfo("pins"))
    length = PIN_TICK_LENGTH * pixel
    half = PIN_TICK_WIDTH * pixel / 2
    count = 0
    for name, (number, datatype) in layers.items():
        index = layout.find_layer(number, datatype)
        if not name.endswith(".PIN") or index is None:
            continue
        for shape in top.shapes(index).each():
            if wire_width(shape) >= STRAP_WIDTH:
                continue
            box = shape.dbbox()
            x, y = box.center().x, box.center().y
            distances = {
                "south": box.bottom - die.bottom,
                "north": die.top - box.top,
                "west": box.left - die.left,
                "east": die.right - box.right,
            }
            side = min(distances, key=distances.get)
            if side == "south":
                tick = db.DBox(x - half, die.bottom - length, x + half, die.bottom)
            elif side == "north":
                tick = db.DBox(x - half, die.top, x + half, die.top + length)
            elif side == "west":
                tick = db.DBox(die.left - length, y - half, die.left, y + half)
            else:
                tick = db.DBox(die.right, y - half, die.right + length, y + half)
            top.shapes(ticks).insert(tick)
            count += 1
    return count


def drawn_share(pixels):
    values = array("I")
    values.frombytes(pixels.to_bytes()[8:])
    background = values.count(0xFF000000 | BACKGROUND)
    return 1 - background / len(values)


def main():
    parser = argparse.ArgumentParser(description="Render a merged GDS into a PNG picture.")
    parser.add_argument("gds", help="merged GDS")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("width", type=int, help="picture width in pixels")
    parser.add_argument("top", nargs="?", help="top cell, the only top cell by default")
    parser.add_argument("--abstract", action="append", default=[], metavar="CELL",
                        help="cell placed in the top that has no layout of its own, such as a memory; repeatable")
    arguments = parser.parse_args()
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    start = time.time()

    # Inputs
    if not os.path.isfile(arguments.gds):
        fail(f"missing input {arguments.gds}")
    with open(arguments.gds, "rb") as stream:
        header = stream.read(4)
    if header != GDS_HEADER:
        fail(f"{arguments.gds} is not a GDS file (no GDS header record)")
    if not 200 <= arguments.width <= 20000:
        fail(f"width {arguments.width} px outside 200 to 20000")
    layers = read_layer_map(platform)

    # Read into an offscreen view, editable so that straps can move
    view = lay.LayoutView(True)
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("inst-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    report(f"reading {arguments.gds}")
    try:
        cellview_index = view.load_layout(arguments.gds, False)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds}: {str(error).splitlines()[0]}")
    layout = view.cellview(cellview_index).layout()

    # Top cell
    tops = [cell.name for cell in layout.top_cells()]
    if arguments.top:
        if not layout.has_cell(arguments.top):
            fail(f"no cell {arguments.top} in {arguments.gds} (top cells: {', '.join(tops) or 'none'})")
        top = layout.cell(arguments.top)
    elif len(tops) == 1:
        top = layout.cell(tops[0])
    else:
        fail(f"{len(tops)} top cells in {arguments.gds}, name one: {', '.join(tops[:10])}")
    die = top.dbbox()
    if die.empty():
        fail(f"cell {top.name} is empty")
    report(f"top {top.name}, {die.width():.2f} x {die.height():.2f} um, {layout.cells()} cells")

    # Cells placed in the top must bring their own layout
    children = {}
    for instance in top.each_inst():
        children[instance.cell_index] = children.get(instance.cell_index, 0) + 1
    missing = sorted(layout.cell(index).name for index in children
                    if layout.cell(index).is_empty() and layout.cell(index).name not in arguments.abstract)
    if missing:
        fail(f"{len(missing)} cells placed in {top.name} have no layout, such as {', '.join(missing[:5])}: merge their GDS first")
    for index, count in sorted(children.items(), key=lambda item: layout.cell(item[0]).name):
        block = layout.cell(index)
        if block.child_cells() > 0:
            size = block.dbbox()
            report(f"block {block.name} x{count}: {block.child_cells()} cell types, {size.width():.2f} x {size.height():.2f} um")

    # Cells drawn as nothing, such as abstract-only memories
    empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty())
    if empty:
        report(f"{len(empty)} cells without layout drawn as nothing: {', '.join(empty[:5])}")

    # Layers made for the picture
    pixel = die.width() / (arguments.width - 2 * MARGIN)
    straps = move_straps(layout, top, layers)
    pins = add_pin_ticks(layout, top, layers, die, pixel)
    report(f"{straps} supply straps apart from the signal wires, {pins} pins of {top.name} as ticks")

    # Layers of the picture
    view.clear_layers()
    legend = []
    for name, color, dither, width in STYLES:
        if name in MADE_LAYERS:
            source = name
        elif name in layers:
            number, datatype = layers[name]
            if layout.find_layer(number, datatype) is None:
                report(f"layer {name} ({number}/{datatype}) absent, skipped")
                continue
            source = f"{number}/{datatype}"
        else:
            fail(f"layer {name} not in the technology's layer map")
        node = lay.LayerPropertiesNode()
        node.source = f"{source}@{cellview_index + 1}"
        node.name = name
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = dither
        node.width = max(1, width * OVERSAMPLING)
        node.visible = True
        view.insert_layer(view.end_layers(), node)
        legend.append(f"{name} #{color:06x}")
    report("colours: " + ", ".join(legend))

    # Render
    view.select_cell(top.cell_index(), cellview_index)
    view.max_hier()
    frame = die.enlarged(MARGIN * pixel, MARGIN * pixel)
    height = round(arguments.width * frame.height() / frame.width())
    report(f"rendering {arguments.width} x {height} px at {pixel:.3f} um per px")
    pixels = view.get_pixels_with_options(arguments.width, height, 1, OVERSAMPLING, 0, frame)
    share = drawn_share(pixels)
    if share < MINIMUM_DRAWN:
        fail(f"empty rendering: {share:.2%} of the pixels drawn")
    folder = os.path.dirname(arguments.png)
    if folder:
        os.makedirs(folder, exist_ok=True)
    pixels.write_png(arguments.png)
    report(f"wrote {arguments.png}, {share:.0%} of the pixels drawn, in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
