# Egress scheduler top level, speed grade at 1.0 GHz
kind = "block"
kit = "asap7"
cells = 22000                  # the top's own logic, planned about 11,000

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% budget; each slice holds 1.0

[routing]
top_layer = "M7"               # M8 and M9 carry power only

[power]
macro_mw = { fakeram_256x64 = 3.53 }  # SRAM estimate of 3.0 mW at 850 MHz, scaled to 1.0 GHz
workload = "test=workload"     # the sustained full-rate run gives the activity

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000              # 1.0 GHz core clock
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
input_ns = [0.0, 0.470]        # queue-manager events; the neighbours' wires do not shrink with the period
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
figure = "bench_grant_rate_gps"      # the workload run at 1.0 GHz, one grant per cycle per slice
min = 4.0

[[goal]]
figure = "bench_max_regrant_cycles"  # a queue alone in its port, worst over the runs
max = 10

[[goal]]
figure = "bench_max_pause_stop_cycles"   # PFC event at the pin to the last paused grant, worst over the runs
max = 12

[[goal]]
figure = "die_area_um2"              # the outline of the 850 MHz grade: 452.034 x 90.720 um
max = 41010

[[goal]]
figure = "power_mw"                  # workload power at TT: 148.6 mW at 850 MHz, scaled to 1.0 GHz
max = 174.8
