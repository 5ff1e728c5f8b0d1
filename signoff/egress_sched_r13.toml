# ============================================================================
# egress_sched_r13.toml : sign-off of release 1.3.3's top
# ============================================================================

# Release 1.3.3 is release 1.3.1's function at 850 MHz, laid out anew. Its
# sources and layout come from the patched copy of the project, and its pin
# table and constraints are those of release 1.3.
include = ["signoff/egress_sched.limits.toml", "signoff/egress_sched.common.toml", "signoff/egress_sched.bumps.toml", "signoff/egress_sched.grade_850mhz.toml"]
design  = "build/r13/design.json"

# ---------------------------------------------------------------- files
[files]
synth = "build/r13/build/egress_sched/synth/egress_sched.v"
def   = "build/r13/build/egress_sched/final/egress_sched.def"
gds   = "build/r13/build/egress_sched/final/egress_sched.gds"

# ---------------------------------------------------------------- slice
# The release's slice, from its own flow and sign-off run
[[macro]]
name = "sched_slice"
lef  = "build/r13/build/sched_slice/views/sched_slice.lef"
gds  = "build/r13/build/sched_slice/final/sched_slice.gds"
lib  = { slow = "build/r13/build/sched_slice/views/sched_slice_slow.lib", typical = "build/r13/build/sched_slice/views/sched_slice_typical.lib", fast = "build/r13/build/sched_slice/views/sched_slice_fast.lib" }
report = "build/r13/build/signoff/sched_slice/report.json"

# ---------------------------------------------------------------- revision
# BLOCK_INFO[19:16] reads 1, as in release 1.3.1.
[[extra_bench]]
top      = "revision_tb"
files    = ["build/r13/tree/tb/sched_model.sv", "build/r13/tree/tb/ahb_master.sv", "build/r13/tree/tests/revision_tb.sv"]
plusargs = ["+revision=1"]
