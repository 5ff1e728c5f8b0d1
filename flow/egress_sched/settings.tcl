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
