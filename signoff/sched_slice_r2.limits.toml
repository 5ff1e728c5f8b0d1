# Scheduler slice of release 2.0, placed four times
kind = "block"
kit = "asap7"
cells = 44000                  # planned about 22,000; the ceiling allows for synthesis settings

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% budget; the top holds 2.0

[routing]
top_layer = "M5"               # slices route M1 to M5
top_supply_layer = "M5"

[power]
macro_mw = { fakeregfile_32x46 = 1.0, fakeram7_64x28 = 1.0 }   # SRAM power estimates for IR analysis
workload = "test=workload"     # the sustained full-rate run gives the activity

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176              # 850 MHz core clock
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

[[goal]]
figure = "die_area_um2"        # the laid-out outline: 108.756 x 80.460 um at 52% starting utilization
max = 8751

[[goal]]
figure = "power_mw"            # workload power at TT: 10% below release 1.1 (37.92 mW)
max = 34.1
