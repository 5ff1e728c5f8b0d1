# ==============================================================================
# settings.tcl : egress_sched layout settings by stage
# ==============================================================================

# ------------------------------------------------------------------ revision ties
# The metal revision's tie pairs stand beside the gate that reads them
# (reader) or in a column in the lower half of the top region (region),
# which holds few cells and leaves the router room for a metal change.
set revision_place         reader
