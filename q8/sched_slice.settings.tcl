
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
# Six by four points keep every register within 11 um of a cluster, at
# about 2% of the placed cells. The spares join after the repair at global
# routing, as in the speed grade.
set spare_stage            repair
set spare_pitch_x          12.38
set spare_pitch_y          17.08
set spare_offset_x         6.19
set spare_offset_y         8.54
