# ============================================================================
# egress_sched.func.sdc : top constraints in functional mode
# ============================================================================

set mode        func
set clk_period  1176
set hclk_period 4000
source [file join [file dirname [info script]] egress_sched.sdc]
