# ============================================================================
# sched_slice_eco.toml : sign-off of the slice's metal change
# ============================================================================

# Release 1.3.1 is the grant count change of release 1.3, made in metal and
# via layers on spare cells. The patched RTL and testbench stand in a copy,
# and the patched RTL's synthesis is the reference of the equivalence proof.
include = ["signoff/sched_slice.limits.toml", "signoff/sched_slice.common.toml", "signoff/sched_slice.grade_850mhz.toml"]
design  = "build/eco/src/designs/sched_slice.json"

# ---------------------------------------------------------------- files
[files]
synth = "build/eco/sched_slice/synth/sched_slice.v"
def   = "build/sched_slice_eco/final/sched_slice.def"
gds   = "build/sched_slice_eco/final/sched_slice.gds"

# ---------------------------------------------------------------- frozen
# Only metal and via shapes may differ from release 1.3.
[frozen]
start  = "build/sched_slice/final/sched_slice.def"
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
