# ==============================================================================
# settings.tcl : egress_sched layout settings by stage
# ==============================================================================

# ------------------------------------------------------------------ threads
# Synthesis and every layout stage run at this count. The tree builder and
# the router give other results at another count.
set thread_count           4

# ------------------------------------------------------------------ revision ties
# The metal revision's tie pairs stand beside the gate that reads them
# (reader) or in a column in the lower half of the top region (region),
# which holds few cells and leaves the router room for a metal change.
set revision_place         reader

# ------------------------------------------------------------------ north band
# The north band over the slices can be kept free of the top's cells while
# they are placed, but for a window at each die pin. The band carries the
# links from the top region to the outer slices, and cells strung along it
# overflow its tracks at global routing.
set north_band_blockage    0

# ------------------------------------------------------------------ metal change
# Every net that the change does not touch can be held as fixed wiring while
# the router works, so that it cannot move them. The router otherwise
# redoes the pin access of nets all over the die, mostly their M1 patches.
set eco_hold_others        0

# ------------------------------------------------------------------ hold repair
# Further options of the hold repair after the tree and at global routing.
# A setup margin keeps hold cells off paths that would then miss setup, and
# padding only the ends that miss hold keeps them off the grant outputs,
# whose window is narrow at 1.0 GHz.
set cts_hold_options       {}
set route_hold_options     {}

# ------------------------------------------------------------------ spares
# Pitch and offset of the spare grid in x and y from the die's corner, and
# how far a grid point may move to the nearest free row, in um.
set spare_grid             {50.0 30.0 0.0 28.0 18.0}

# ------------------------------------------------------------------ routed repair
# Cells whose nets are torn up and routed again in the repair on the routed
# database, where the router left a pattern that the kit's deck rejects but
# its own rules pass.
set eco_reroute_cells      {}
