# Egress scheduler top level of release 2.0
kind = "block"
kit = "asap7"
cells = 22000                  # the top's own logic, planned about 11,000

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% budget; each slice holds 1.0

[routing]
top_layer = "M7"               # M8 and M9 carry power only

[power]
macro_mw = { fakeram_256x64 = 3.0 }   # SRAM power estimate for IR analysis
workload = "test=workload"     # the sustained full-rate run gives the activity

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176              # 850 MHz core clock
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0                # 250 MHz fabric clock
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz on both clocks
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["qm_evt_*"]
modes = ["func"]
input_ns = [0.0, 0.470]        # queue-manager events
output_ns = [0.0, 0.530]       # their ready, budgeted as the grants

[[timing.port]]
name = ["port_credit*"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["pfc_*"]
modes = ["func"]
input_ns = [0.0, 0.590]        # far source

[[timing.port]]
name = ["grant_*"]
modes = ["func"]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[goal]]
figure = "bench_grant_rate_gps"      # the workload run, one grant per cycle per slice
min = 3.4

[[goal]]
figure = "bench_max_regrant_cycles"  # a queue alone in its port, worst over the runs
max = 10

[[goal]]
figure = "bench_max_pause_stop_cycles"   # PFC event at the pin to the last paused grant, worst over the runs
max = 12

[[goal]]
figure = "die_area_um2"              # the laid-out outline: 527.904 x 90.720 um, 5.82:1
max = 47892

[[goal]]
figure = "power_mw"                  # workload power at TT: four slices at 34.1 mW and the top's own 12.16 mW of release 1.1
max = 148.6
