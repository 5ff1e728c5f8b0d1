# ============================================================================
# flat_hold_skew.sdc : 300 ps of hold uncertainty on clk
# ============================================================================

set_clock_uncertainty -hold 300 [get_clocks clk]
