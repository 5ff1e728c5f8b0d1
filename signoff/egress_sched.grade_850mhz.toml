# ============================================================================
# egress_sched.grade_850mhz.toml : modes and port budgets at 850 MHz
# ============================================================================

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/egress_sched.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/egress_sched.shift.sdc"]

# ---------------------------------------------------------------- port budgets
# The locked budgets hold in func mode. This entry adds drivers and loads and
# the budgets of the pins that the locked file leaves open. Its input budget
# is that of scan_en (100 ps), the least of all, because later entries can
# only tighten it.
[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.530]
