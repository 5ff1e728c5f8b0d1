
# ============================================================================
# Eight-queue part
# ============================================================================

# The shorter slice needs a wider top region to hold both profile tables
# and the top's cells at about half utilization (design specification,
# section 11.2).
set top_region_width       63.024
