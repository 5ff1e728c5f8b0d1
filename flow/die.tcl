# ============================================================================
# die.tcl : strip outline shared by both levels
# ============================================================================

# The top region is sized from its own contents (both profile tables with
# their halos and the top's cells at about half utilization), not from the
# slices. The slice's outline was solved from these bands for a die of 5:1
# and has been held since release 1.0 (the slice's settings).
set top_region_width       57.0
set die_end_band           6.0
set slice_channel          12.0
set die_edge_band          5.0
