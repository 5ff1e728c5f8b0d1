# ============================================================================
# 1ghz/egress_sched.func.sdc : speed grade at 1.0 GHz, top constraints in functional mode
# ============================================================================

set mode        func
set core_period 1000
set clk_period  $core_period
set hclk_period 4000
source [file join [file dirname [info script]] .. egress_sched.sdc]
