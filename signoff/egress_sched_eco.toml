# ============================================================================
# egress_sched_eco.toml : sign-off of the top's metal change
# ============================================================================

# Release 1.3.1 sets the metal revision to 1 in metal and via layers of
# release 1.3, and places the changed slice. The patched RTL and testbench
# stand in a copy, and the patched RTL's synthesis is the reference of the
# equivalence proof.
include = ["signoff/egress_sched.limits.toml", "signoff/egress_sched.common.toml", "signoff/egress_sched.bumps.toml", "signoff/egress_sched.grade_850mhz.toml"]
design  = "build/eco/src/design.json"

# ---------------------------------------------------------------- files
[files]
synth = "build/eco/egress_sched/synth/egress_sched.v"
def   = "build/egress_sched_eco/final/egress_sched.def"
gds   = "build/egress_sched_eco/final/egress_sched.gds"

# ---------------------------------------------------------------- slice
# The changed slice's views, from its own metal change and sign-off run
[[macro]]
name = "sched_slice"
lef  = "build/sched_slice_eco/views/sched_slice.lef"
gds  = "build/sched_slice_eco/final/sched_slice.gds"
lib  = { slow = "build/sched_slice_eco/views/sched_slice_slow.lib", typical = "build/sched_slice_eco/views/sched_slice_typical.lib", fast = "build/sched_slice_eco/views/sched_slice_fast.lib" }
report = "build/signoff/sched_slice_eco/report.json"

# ---------------------------------------------------------------- revision
# BLOCK_INFO[19:16] reads 1 in release 1.3.1.
[[extra_bench]]
top      = "revision_tb"
files    = ["build/eco/src/tb/sched_model.sv", "build/eco/src/tb/ahb_master.sv", "build/eco/src/tests/revision_tb.sv"]
plusargs = ["+revision=1"]

# ---------------------------------------------------------------- frozen
# Only metal and via shapes may differ from release 1.3.
[frozen]
start  = "build/egress_sched/final/egress_sched.def"
keep   = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.3.1 changes the metal and via layers of release 1.3 only"

# ---------------------------------------------------------------- goals
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
