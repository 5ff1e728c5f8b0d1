# ============================================================================
# 1ghz/egress_sched.func.sdc : speed grade at 1.0 GHz, top constraints in functional mode
# ============================================================================

set mode        func
set clk_period  1000
set hclk_period 4000
source [file join [file dirname [info script]] .. egress_sched.sdc]
