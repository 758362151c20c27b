#!/usr/bin/env python3
"""GDS of a routed level, from its DEF and the cells' and blocks' layouts."""

import glob
import os
import sys

import klayout.db as db

level = os.environ["LEVEL"]
build = os.environ["BUILD_DIR"]
platform = os.environ["PLATFORM_DIR"]

# Views of each level: its blocks' LEFs and layouts
BLOCKS = {
    "slice": {"lefs": [f"{platform}/lef/fakeram_256x128.lef", f"{platform}/lef/fakeregfile_64x64.lef"], "layouts": []},
    "engine": {"lefs": ["build/slice/views/tse_slice.lef"], "layouts": ["build/slice/final.gds"]},
}
# Memories with an abstract only stay empty in the GDS
EMPTY_CELLS = ["fakeram_256x128", "fakeregfile_64x64"]
TOPS = {"slice": "tse_slice", "engine": "tse_engine"}


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


# Collect the inputs
def_file = f"{build}/final.def"
cell_lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
cell_layouts = sorted(glob.glob(f"{platform}/gds/asap7sc7p5t_28_*_220121a.gds"))
lefs = cell_lefs + BLOCKS[level]["lefs"]
layouts = cell_layouts + BLOCKS[level]["layouts"]
for path in [def_file] + lefs + layouts:
    if not os.path.isfile(path):
        fail(f"missing input {path}")

# Read the DEF with the technology's layer map
print(f"gds: reading {def_file}")
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs]
config.macro_layout_files = [os.path.abspath(path) for path in layouts]
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
layout = db.Layout()
layout.read(def_file, options)

# Empty the abstract-only memories
top = layout.cell(TOPS[level])
if top is None:
    fail(f"no top cell {TOPS[level]} in the DEF")
for name in EMPTY_CELLS:
    index = layout.cell_by_name(name) if layout.has_cell(name) else None
    if index is not None:
        layout.cell(index).clear()
        print(f"gds: {name} left empty (abstract view only)")

# Check that every cell has a layout
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name in EMPTY_CELLS:
        continue
    if cell.is_empty() or cell.is_ghost_cell():
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells without a layout, such as {', '.join(sorted(empty)[:5])}")

# Write the top and everything under it
layout.write(f"{build}/final.gds")
print(f"gds: wrote {build}/final.gds with {layout.cells()} cells")
