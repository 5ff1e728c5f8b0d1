
# ============================================================================
# Eight-queue part
# ============================================================================

# ---------------------------------------------------------------- floorplan
# The core is solved from the part's first synthesis at 52% utilization
# together with the top region's width, so that the die stays near 5:1
# (design specification, section 11.2).
set core_width             74.304
set core_height            68.310

# ---------------------------------------------------------------- spares
# Five by five points keep every register within 15 um of a cluster at
# about 2% of the placed cells. The pause memory and the configuration bank
# below it stand on the west edge as one blocked column about 20 um tall,
# more than a row pitch, so one row's point always falls on it. The rows are
# 14.3 um apart so that this is the fourth row's point, which lies within
# the reach of the column's top and moves clear of it, above the pause
# memory; at 13.66 um it lay in the column's middle and was dropped, and
# the registers just above the memory were 15.5 um from the nearest
# cluster. The spares join after the repair at global routing, as in the
# speed grade.
set spare_stage            repair
set spare_pitch_x          14.86
set spare_pitch_y          14.3
set spare_offset_x         7.43
set spare_offset_y         7.5
