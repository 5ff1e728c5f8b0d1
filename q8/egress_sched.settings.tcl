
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
# The die is 82.9 um high, so the rows of the grid start at 20 um to keep
# one in the upper band.
set spare_grid             {50.0 30.0 0.0 20.0 18.0}
