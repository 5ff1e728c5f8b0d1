# ============================================================================
# sched_slice_1ghz.toml : sign-off of the slice at 1.0 GHz
# ============================================================================

# Release 1.4 is release 1.3.1's function at a 1.000 ns core clock. Its
# sources, constraints and layout come from the patched copy of the project.
include = ["signoff/sched_slice_1ghz.limits.toml", "signoff/sched_slice.common.toml", "signoff/sched_slice.grade_1ghz.toml"]
design  = "build/1ghz/sched_slice.json"

# ---------------------------------------------------------------- files
[files]
synth = "build/1ghz/build/sched_slice/synth/sched_slice.v"
def   = "build/1ghz/build/sched_slice/final/sched_slice.def"
gds   = "build/1ghz/build/sched_slice/final/sched_slice.gds"
