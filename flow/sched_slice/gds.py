# ============================================================================
# gds.py : slice GDS from the final DEF and the kit's cell layouts
# ============================================================================

# klayout -zz -r gds.py -rd design=DEF -rd lefs="TECH.lef CELLS.lef .."
#   -rd layouts="CELLS.gds .." -rd tech=PLATFORM.lyt -rd blackboxes="NAME .."
#   -rd out=OUT.gds

import sys
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.macro_resolution_mode = 2
lefdef.read_lef_with_def = False

# ---------------------------------------------------------------- layout
# Every instance becomes an empty cell of its master's name, which the
# cell layouts then fill in.
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

for path in layouts.split():
    layout.read(path)

# ---------------------------------------------------------------- black boxes
# The SRAM models come without a layout and stay empty, as black boxes.
allowed = set(blackboxes.split())
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and cell.name not in allowed:
        empty.append(cell.name)
if empty:
    print("gds: no layout for " + ", ".join(sorted(empty)))
    sys.exit(1)

# Cells from the kit's files that the design does not use are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(out)
print("gds: %s with %d cells, top %s" % (out, layout.cells(), top.name))
