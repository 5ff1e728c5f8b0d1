
# ============================================================================
# Release 2.0
# ============================================================================

# ---------------------------------------------------------------- threads
# The release's layouts run on five cores beside the other parts. The same
# placement gave a clock tree 52 ps later at SS at five threads than at
# eight (runs R47 and R49).
set thread_count           5

# ---------------------------------------------------------------- floorplan
# The head lengths in flip-flops widen the slice. The core keeps release
# 1.3's height, and its width is solved from the first synthesis at 52%
# utilization: (3,461.9 um2 of cells and 671.9 um2 of macros) / 0.52 /
# 76.14 um = 104.41 um, rounded up to whole sites.
set core_width             104.436
set core_height            76.140

# ---------------------------------------------------------------- placement
# The wider core leaves room to spread the cells. At a density of 0.65 the
# head-length flops packed the middle of the slice, and global routing
# overflowed by one track on 11 M2 and M4 edges. 0.60 left 4 and 0.58 one.
# 0.57 is the cells' own share of the free area after the scan swap, and
# the placer raises any lower target to it.
set place_density          0.57

# ---------------------------------------------------------------- routing
# The first global route left one track too many on one to eleven M2 and M4
# edges from one netlist to the next, all with free tracks. A reserve of
# 15% in place of 25% still left one edge on one netlist of four, and 10%
# left none on any of them. The detailed route stays clean.
set route_adjustment       0.10

# ---------------------------------------------------------------- spares
# Eight by five points, each column in the middle of an eighth of the core,
# keep every register within 15 um of a cluster at about 2% of the placed
# cells. Release 1.3's columns, 14.2 um apart, left the east edge's
# registers 17.4 um from the last one. Seven columns reach every point only
# at (14.92 + 15.2) / 2 = 15.06 um, and left 14.9 um to spare. The spares
# join after the repair at global routing, as in the speed grade and the
# eight-queue part.
set spare_stage            repair
set spare_pitch_x          13.05
set spare_offset_x         6.53

# ---------------------------------------------------------------- clock tree
# The wider slice's tree in RVT buffers reached 257 to 265 ps at SS, and the
# top's registers, balanced to the slice's views, then sat up to 108.5 ps
# ahead of the slice's latest (run R49). LVT buffers cut the tree's
# insertion by about a fifth and its spread with it, at a few microwatts of
# leakage.
set clock_root_buffer      BUFx16f_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
