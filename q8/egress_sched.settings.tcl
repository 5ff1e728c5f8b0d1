
# ==============================================================================
# Eight-queue part
# ==============================================================================

# ------------------------------------------------------------------ revision ties
set revision_place         region

# ------------------------------------------------------------------ north band
# The top's cells strung along the band over the slices overflowed its M2
# and M4 tracks at global routing (run R38).
set north_band_blockage    1

# ------------------------------------------------------------------ spares
# The die is 82.9 um high and the top region lies 21 um further west than in
# the 16-queue die. The rows start at 20 um, to keep one in the upper band,
# and the columns stand 45 um apart, to put two in the region and one in
# each channel and end strip, so that every register lies within 40 um of a
# cluster (run R38).
set spare_grid             {45.0 30.0 0.0 20.0 18.0}

# ------------------------------------------------------------------ routed repair
# The router joined two M2 tracks through the input pin of rebuffer1454, a
# BUFx8 in the top region, with two stacked M1 vias, and the widened M1 over
# the cell's own V0 breaks V0.M1.AUX.3 of the kit's deck. Routing the nets of
# that buffer and its two neighbours again takes the pin with one via.
set eco_reroute_cells      {_3359_ rebuffer1454 _3515_}
