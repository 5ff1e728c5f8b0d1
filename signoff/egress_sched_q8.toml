# ============================================================================
# egress_sched_q8.toml : sign-off of the eight-queue part's top
# ============================================================================

# Release 1.5 is release 1.3.1's function at eight queues per port. Its
# sources, pin table and layout come from the patched copy of the project,
# and its constraints are those of the 850 MHz part.
include = ["signoff/egress_sched_q8.limits.toml", "signoff/egress_sched.common.toml", "signoff/egress_sched_q8.bumps.toml", "signoff/egress_sched.grade_850mhz.toml"]
design  = "build/q8/design.json"

# ---------------------------------------------------------------- files
[files]
synth = "build/q8/build/egress_sched/synth/egress_sched.v"
def   = "build/q8/build/egress_sched/final/egress_sched.def"
gds   = "build/q8/build/egress_sched/final/egress_sched.gds"

# ---------------------------------------------------------------- slice
# The part's slice, from its own flow and sign-off run
[[macro]]
name = "sched_slice"
lef  = "build/q8/build/sched_slice/views/sched_slice.lef"
gds  = "build/q8/build/sched_slice/final/sched_slice.gds"
lib  = { slow = "build/q8/build/sched_slice/views/sched_slice_slow.lib", typical = "build/q8/build/sched_slice/views/sched_slice_typical.lib", fast = "build/q8/build/sched_slice/views/sched_slice_fast.lib" }
report = "build/q8/build/signoff/sched_slice/report.json"

# ---------------------------------------------------------------- revision
# BLOCK_INFO[19:16] reads 1, as in releases 1.3.1 and 1.4.
[[extra_bench]]
top      = "revision_tb"
files    = ["build/q8/tree/tb/sched_model.sv", "build/q8/tree/tb/ahb_master.sv", "build/q8/tree/tests/revision_tb.sv"]
plusargs = ["+revision=1"]
