# ============================================================================
# sched_slice_r2.toml : sign-off of release 2.0's slice
# ============================================================================

# Release 2.0 is release 1.3.1's function with the re-grant selection rules.
# Its sources, pin table and layout come from the patched copy of the
# project, and its constraints are those of the 850 MHz part.
include = ["signoff/sched_slice_r2.limits.toml", "signoff/sched_slice.common.toml", "signoff/sched_slice.grade_850mhz.toml"]
design  = "build/r2/sched_slice.json"

# ---------------------------------------------------------------- files
[files]
synth = "build/r2/build/sched_slice/synth/sched_slice.v"
def   = "build/r2/build/sched_slice/final/sched_slice.def"
gds   = "build/r2/build/sched_slice/final/sched_slice.gds"
