# ============================================================================
# egress_sched.toml : sign-off configuration of the block top
# ============================================================================

include = ["signoff/egress_sched.limits.toml", "signoff/egress_sched.common.toml", "signoff/egress_sched.bumps.toml", "signoff/egress_sched.grade_850mhz.toml"]
design  = "design.json"

# ---------------------------------------------------------------- files
[files]
synth = "build/egress_sched/synth/egress_sched.v"
def   = "build/egress_sched/final/egress_sched.def"
gds   = "build/egress_sched/final/egress_sched.gds"

# ---------------------------------------------------------------- slice
# The slice's views come from its own flow and its routed database.
[[macro]]
name = "sched_slice"
lef  = "build/sched_slice/views/sched_slice.lef"
gds  = "build/sched_slice/final/sched_slice.gds"
lib  = { slow = "build/sched_slice/views/sched_slice_slow.lib", typical = "build/sched_slice/views/sched_slice_typical.lib", fast = "build/sched_slice/views/sched_slice_fast.lib" }

# ---------------------------------------------------------------- revision
# BLOCK_INFO[19:16] reads 0 in release 1.3.
[[extra_bench]]
top      = "revision_tb"
files    = ["tb/sched_model.sv", "tb/ahb_master.sv", "tests/revision_tb.sv"]
plusargs = ["+revision=0"]
