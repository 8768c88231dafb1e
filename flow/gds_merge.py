# GDS merge

import re
import sys

import klayout.db as db

# Read the DEF with the kit's layer map, every cell drawn from its own GDS
technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 2
cell_layouts = []
for path in gds.split():
    cell_layout = db.Layout()
    cell_layout.read(path)
    cell_layouts.append(cell_layout)
config.macro_layouts = cell_layouts
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
print(f"read {def_file}: {layout.cells()} cells")

# Stop on a cell that has no layout, unless its name is allowed to be empty
empty = []
top = layout.top_cell()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not re.match(allow_empty, cell.name):
        empty.append(cell.name)
if empty:
    print(f"cells without layout: {' '.join(sorted(empty)[:20])}")
    sys.exit(1)

# Write without time stamps, so that a rebuild of the same layout gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print(f"wrote {out}")
