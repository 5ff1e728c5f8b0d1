
# ============================================================================
# Release 2.0
# ============================================================================

# The slice keeps release 1.3's height, so the top region keeps its width and
# only the slices widen.
set top_region_width       57.0
