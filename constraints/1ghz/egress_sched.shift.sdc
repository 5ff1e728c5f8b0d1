# ============================================================================
# 1ghz/egress_sched.shift.sdc : speed grade at 1.0 GHz, top constraints in shift mode
# ============================================================================

set mode        shift
set core_period 1000
set clk_period  10000
set hclk_period 10000
source [file join [file dirname [info script]] .. egress_sched.sdc]
