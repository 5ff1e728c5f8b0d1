# ============================================================================
# crossing_cut_path.sdc : added crossing cut by a false path
# ============================================================================

# Removes the added register pair from timing altogether, as a clock group
# or a stray false path would.
set_false_path -from [get_cells unlisted_core_flop] -to [get_pins unlisted_fabric_flop/D]
