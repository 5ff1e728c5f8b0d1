# ============================================================================
# sched_slice_r13.toml : sign-off of release 1.3.3's slice
# ============================================================================

# Release 1.3.3 is release 1.3.1's function at 850 MHz, laid out anew. Its
# sources and layout come from the patched copy of the project, and its pin
# table and constraints are those of release 1.3.
include = ["signoff/sched_slice.limits.toml", "signoff/sched_slice.common.toml", "signoff/sched_slice.grade_850mhz.toml"]
design  = "build/r13/sched_slice.json"

# ---------------------------------------------------------------- files
[files]
synth = "build/r13/build/sched_slice/synth/sched_slice.v"
def   = "build/r13/build/sched_slice/final/sched_slice.def"
gds   = "build/r13/build/sched_slice/final/sched_slice.gds"
