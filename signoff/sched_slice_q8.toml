# ============================================================================
# sched_slice_q8.toml : sign-off of the eight-queue part's slice
# ============================================================================

# Release 1.5 is release 1.3.1's function at eight queues per port. Its
# sources, pin table and layout come from the patched copy of the project,
# and its constraints are those of the 850 MHz part.
include = ["signoff/sched_slice_q8.limits.toml", "signoff/sched_slice.common.toml", "signoff/sched_slice.grade_850mhz.toml"]
design  = "build/q8/sched_slice.json"

# ---------------------------------------------------------------- files
[files]
synth = "build/q8/build/sched_slice/synth/sched_slice.v"
def   = "build/q8/build/sched_slice/final/sched_slice.def"
gds   = "build/q8/build/sched_slice/final/sched_slice.gds"
