# ============================================================================
# sched_slice.grade_850mhz.toml : modes and port budgets at 850 MHz
# ============================================================================

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/sched_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sched_slice.shift.sdc"]

# ---------------------------------------------------------------- port budgets
# Pins facing the die carry the die budget plus 70 ps for the top's buffers
# and wire. Links to the top and the neighbours get 60% of the period outside
# the slice, with -40 ps minimum input delay for the skew between slice trees.
[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4
input_ns  = [0.0, 0.540]
output_ns = [0.0, 0.530]

[[timing.port]]
name      = ["qm_evt_*", "port_credit*", "rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.540]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = ["grant_*"]
modes     = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = ["pfc_*", "time_now*", "profile_*", "ring_*"]
modes     = ["func"]
input_ns  = [-0.040, 0.7056]
output_ns = [0.0, 0.7056]
