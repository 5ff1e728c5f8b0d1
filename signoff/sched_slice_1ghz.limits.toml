# Scheduler slice, speed grade at 1.0 GHz
kind = "block"
kit = "asap7"
cells = 44000                  # planned about 22,000; the ceiling allows for synthesis settings

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% budget; the top holds 2.0

[routing]
top_layer = "M5"               # slices route M1 to M5
top_supply_layer = "M5"

[power]
macro_mw = { fakeregfile_32x46 = 1.18, fakeram7_64x28 = 1.18 }   # SRAM estimates of 1.0 mW at 850 MHz, scaled to 1.0 GHz
workload = "test=workload"     # the sustained full-rate run gives the activity

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000              # 1.0 GHz core clock
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

[[goal]]
figure = "die_area_um2"        # the outline of the 850 MHz grade: 89.802 x 80.460 um
max = 7226

[[goal]]
figure = "power_mw"            # workload power at TT: 34.1 mW at 850 MHz, scaled to 1.0 GHz
max = 40.1
