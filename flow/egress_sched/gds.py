# ==============================================================================
# gds.py : egress_sched GDS from the final DEF and cell layouts
# ==============================================================================

import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.environ["DEF_IN"]
gds_file = os.environ["GDS_OUT"]
lef_files = os.environ["LEF_FILES"].split()
cell_layouts = os.environ["GDS_FILES"].split()

# Macros without a layout stay empty cells, kept by name as black boxes.
black_boxes = re.compile(os.environ.get("BLACK_BOXES", "^fake"))

# ------------------------------------------------------------------ DEF
# The technology's reader settings give the layer map. Every macro and cell
# is read as an empty cell, to be filled from its own layout below.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
empty = {cell.name for cell in layout.each_cell() if cell.is_ghost_cell()}
print(f"{top.name}: {len(empty)} cells to fill")

# ------------------------------------------------------------------ cell layouts
# Reading a layout into the same database fills the empty cell of that name.
for path in cell_layouts:
    layout.read(path)
    print(f"read {path}")

missing = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
unexpected = [name for name in missing if not black_boxes.search(name)]
for name in missing:
    print(f"{'black box' if black_boxes.search(name) else 'MISSING'} {name}")
if unexpected:
    sys.exit(f"no layout for {', '.join(unexpected)}")
for name in missing:
    layout.cell(name).ghost_cell = False

# ------------------------------------------------------------------ write
# Only the top's own tree is written, so that cells of the kit's layouts that
# the design never uses are left out.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"wrote {gds_file}")
