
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
# about 2% of the placed cells. The rows are set so that the point that
# falls on the pause memory moves clear of the row above it (run R38). The
# spares join after the repair at global routing, as in the speed grade.
set spare_stage            repair
set spare_pitch_x          14.86
set spare_pitch_y          13.66
set spare_offset_x         7.43
set spare_offset_y         7.5
