# ============================================================================
# clock_late_derate.sdc : 15% late derate on the clock network
# ============================================================================

set_timing_derate -late 1.15 -clock -cell_delay -net_delay
