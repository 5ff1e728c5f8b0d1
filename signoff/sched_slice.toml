# ============================================================================
# sched_slice.toml : sign-off configuration of the slice
# ============================================================================

include = ["signoff/sched_slice.limits.toml", "signoff/sched_slice.common.toml", "signoff/sched_slice.grade_850mhz.toml"]
design  = "designs/sched_slice.json"

# ---------------------------------------------------------------- files
[files]
synth = "build/sched_slice/synth/sched_slice.v"
def   = "build/sched_slice/final/sched_slice.def"
gds   = "build/sched_slice/final/sched_slice.gds"
