# ==============================================================================
# settings.tcl : egress_sched layout settings by stage
# ==============================================================================

# ------------------------------------------------------------------ revision ties
# The metal revision's tie pairs stand beside the gate that reads them
# (reader) or in a column in the lower half of the top region (region),
# which holds few cells and leaves the router room for a metal change.
set revision_place         reader

# ------------------------------------------------------------------ metal change
# Every net that the change does not touch can be held as fixed wiring while
# the router works, so that it cannot move them. The router otherwise
# redoes the pin access of nets all over the die, mostly their M1 patches.
set eco_hold_others        0

# ------------------------------------------------------------------ hold repair
# Further options of the hold repair after the tree and at global routing.
# A setup margin keeps hold cells off paths that would then miss setup, and
# padding only the ends that miss hold keeps them off the grant outputs,
# whose window is narrow at 1.0 GHz.
set cts_hold_options       {}
set route_hold_options     {}
