# ============================================================================
# crossing_clock_to_clock.sdc : crossing bounds written from clock to clock
# ============================================================================

# The bounds as they stood before they were scoped to the crossing's
# registers. On top of the mode file they also cover any new path.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
