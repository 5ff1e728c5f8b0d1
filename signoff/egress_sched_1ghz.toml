# ============================================================================
# egress_sched_1ghz.toml : sign-off of the top at 1.0 GHz
# ============================================================================

# Release 1.4 is release 1.3.1's function at a 1.000 ns core clock. Its
# sources, constraints and layout come from the patched copy of the project.
include = ["signoff/egress_sched_1ghz.limits.toml", "signoff/egress_sched.common.toml", "signoff/egress_sched.bumps.toml", "signoff/egress_sched.grade_1ghz.toml"]
design  = "build/1ghz/design.json"

# ---------------------------------------------------------------- files
[files]
synth = "build/1ghz/build/egress_sched/synth/egress_sched.v"
def   = "build/1ghz/build/egress_sched/final/egress_sched.def"
gds   = "build/1ghz/build/egress_sched/final/egress_sched.gds"

# ---------------------------------------------------------------- slice
# The grade's slice, from its own flow and sign-off run
[[macro]]
name = "sched_slice"
lef  = "build/1ghz/build/sched_slice/views/sched_slice.lef"
gds  = "build/1ghz/build/sched_slice/final/sched_slice.gds"
lib  = { slow = "build/1ghz/build/sched_slice/views/sched_slice_slow.lib", typical = "build/1ghz/build/sched_slice/views/sched_slice_typical.lib", fast = "build/1ghz/build/sched_slice/views/sched_slice_fast.lib" }
report = "build/1ghz/build/signoff/sched_slice/report.json"

# ---------------------------------------------------------------- revision
# BLOCK_INFO[19:16] reads 1, as in release 1.3.1.
[[extra_bench]]
top      = "revision_tb"
files    = ["build/1ghz/tree/tb/sched_model.sv", "build/1ghz/tree/tb/ahb_master.sv", "build/1ghz/tree/tests/revision_tb.sv"]
plusargs = ["+revision=1"]
