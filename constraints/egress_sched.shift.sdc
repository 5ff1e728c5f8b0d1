# ============================================================================
# egress_sched.shift.sdc : top constraints in scan shift mode
# ============================================================================

set mode        shift
set core_period 1176
set clk_period  10000
set hclk_period 10000
source [file join [file dirname [info script]] egress_sched.sdc]
