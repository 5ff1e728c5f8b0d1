# ============================================================================
# crossing_toggle_unbounded.sed : constraints without the request toggle bound
# ============================================================================

/-from \$request_toggle /d
