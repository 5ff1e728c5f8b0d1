# ============================================================================
# gds_moved_cell.py : a layout copy with one standard cell moved
# ============================================================================

# Deliberate test bug: the first INVx1 of the top cell moves by four sites,
# a change of the base layers that the layer comparison must refuse.
import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
for instance in top.each_inst():
    if instance.cell.name.startswith("INVx1_ASAP7_75t"):
        instance.transform(db.Trans(db.Vector(216, 0)))
        print("moved", instance.cell.name)
        break
else:
    sys.exit("no INVx1 instance in " + source)
layout.write(target)
