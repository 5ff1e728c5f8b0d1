# ============================================================================
# 1ghz/sched_slice.func.sdc : speed grade at 1.0 GHz, slice constraints in functional mode
# ============================================================================

set mode        func
set clk_period  1000
source [file join [file dirname [info script]] .. sched_slice.sdc]
