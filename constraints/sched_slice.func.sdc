# ============================================================================
# sched_slice.func.sdc : slice constraints in functional mode
# ============================================================================

set mode        func
set clk_period  1176
source [file join [file dirname [info script]] sched_slice.sdc]
