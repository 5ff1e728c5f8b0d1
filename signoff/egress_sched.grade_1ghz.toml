# ============================================================================
# egress_sched.grade_1ghz.toml : modes and port budgets at 1.0 GHz
# ============================================================================

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/1ghz/egress_sched.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/1ghz/egress_sched.shift.sdc"]

# ---------------------------------------------------------------- port budgets
# The locked budgets hold in func mode. This entry adds drivers and loads and
# the budgets of the pins that the locked file leaves open. Its input budget
# is that of scan_en (100 ps), the least of all, because later entries can
# only tighten it. Its output budget is that of the core's scan outputs, half
# the period.
[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.500]

# ---------------------------------------------------------------- design rules
# The constraints hold every net to 32 loads and bound each crossing path to
# one core period, and sign-off holds them to both.
[timing]
max_fanout   = 32
max_delay_ns = 1.0

# ---------------------------------------------------------------- port clocks
# Die ports are timed against virtual clocks at the mean arrival of each
# clock's registers, which share no clock path with the block's tree. They
# exist only once the tree is built, so an early run before it has none.
[[timing.clock]]
name           = "clk_port"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.035]
optional       = true

[[timing.clock]]
name           = "hclk_port"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.035]
optional       = true

[[timing.clock]]
name           = ["clk_port", "hclk_port"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]
optional       = true
