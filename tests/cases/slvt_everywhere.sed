# ============================================================================
# slvt_everywhere.sed : placed slice with every cell swapped to SLVT
# ============================================================================

/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_[RL]\b/_ASAP7_75t_SL/
