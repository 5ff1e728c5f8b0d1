
# ============================================================================
# Speed grade at 1.0 GHz
# ============================================================================

# ---------------------------------------------------------------- spares
# The spares join after the repair at global routing, so that the buffers
# on the scan enable's gating paths find the sites beside their loads.
set spare_stage            repair
