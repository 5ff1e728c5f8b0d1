
# ==============================================================================
# Speed grade at 1.0 GHz
# ==============================================================================

# ------------------------------------------------------------------ revision ties
set revision_place         region

# ------------------------------------------------------------------ metal change
set eco_hold_others        1

# ------------------------------------------------------------------ hold repair
# Hold cells that the repair added beyond the margin on the grant outputs,
# which meet hold at FF with 100 ps to spare, took 9 ps of setup at SS
# there (run R37).
set cts_hold_options       {-setup_margin 30}
set route_hold_options     {-setup_margin 25 -hold_missed_only}
