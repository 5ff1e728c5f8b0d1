
# ==============================================================================
# Release 2.0
# ==============================================================================

# ------------------------------------------------------------------ threads
set thread_count           5

# ------------------------------------------------------------------ revision ties
set revision_place         region

# ------------------------------------------------------------------ north band
# The top's cells strung along the band over the slices overflowed its M2
# and M4 tracks at global routing (run R38).
set north_band_blockage    1

# ------------------------------------------------------------------ spares
# The die is 76 um longer than release 1.3's, and release 1.3's grid left
# the ring master's registers up to 83 um from a cluster. Rows from 20 um
# and columns 46 um apart keep every register within 40 um of one, with the
# timebase's slice copies furthest at 37.5 um. At 45 um they reached 40.8.
set spare_grid             {46.0 30.0 0.0 20.0 18.0}

# ------------------------------------------------------------------ hold repair
# Hold cells that the repair put on the rst_n input, which the ring master's
# response register also reads, took 85 ps of setup at SS and left 8.5 ps.
# With the speed grade's options the worst path keeps 23.8 ps.
set cts_hold_options       {-setup_margin 30}
set route_hold_options     {-setup_margin 25 -hold_missed_only}
