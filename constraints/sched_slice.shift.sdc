# ============================================================================
# sched_slice.shift.sdc : slice constraints in scan shift mode
# ============================================================================

set mode        shift
set clk_period  10000
source [file join [file dirname [info script]] sched_slice.sdc]
