# ==============================================================================
# settings.tcl : egress_sched layout settings by stage
# ==============================================================================

# ------------------------------------------------------------------ placement
# The final placement can inflate cells where the router's estimate crowds,
# which spreads the top's logic out of the busy north band.
set place_routability      0

# ------------------------------------------------------------------ revision ties
# The metal revision's tie pairs stand beside the gate that reads them
# (reader) or in a column in the lower half of the top region (region),
# which holds few cells and leaves the router room for a metal change.
set revision_place         reader
