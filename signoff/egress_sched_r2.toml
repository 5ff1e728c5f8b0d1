# ============================================================================
# egress_sched_r2.toml : sign-off of release 2.0's top
# ============================================================================

# Release 2.0 is release 1.3.1's function with the re-grant selection rules.
# Its sources, pin table and layout come from the patched copy of the
# project, and its constraints are those of the 850 MHz part.
include = ["signoff/egress_sched_r2.limits.toml", "signoff/egress_sched.common.toml", "signoff/egress_sched_r2.bumps.toml", "signoff/egress_sched.grade_850mhz.toml"]
design  = "build/r2/design.json"

# ---------------------------------------------------------------- files
[files]
synth = "build/r2/build/egress_sched/synth/egress_sched.v"
def   = "build/r2/build/egress_sched/final/egress_sched.def"
gds   = "build/r2/build/egress_sched/final/egress_sched.gds"

# ---------------------------------------------------------------- slice
# The release's slice, from its own flow and sign-off run
[[macro]]
name = "sched_slice"
lef  = "build/r2/build/sched_slice/views/sched_slice.lef"
gds  = "build/r2/build/sched_slice/final/sched_slice.gds"
lib  = { slow = "build/r2/build/sched_slice/views/sched_slice_slow.lib", typical = "build/r2/build/sched_slice/views/sched_slice_typical.lib", fast = "build/r2/build/sched_slice/views/sched_slice_fast.lib" }
report = "build/r2/build/signoff/sched_slice/report.json"

# ---------------------------------------------------------------- revision
# BLOCK_INFO[19:16] reads 1, as in release 1.3.1, and the selection rules
# field BLOCK_INFO[23:20] reads 1.
[[extra_bench]]
top      = "revision_tb"
files    = ["build/r2/tree/tb/sched_model.sv", "build/r2/tree/tb/ahb_master.sv", "build/r2/tree/tests/revision_tb.sv"]
plusargs = ["+revision=1 +rules=1"]
