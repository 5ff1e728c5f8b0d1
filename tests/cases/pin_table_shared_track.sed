# ============================================================================
# pin_table_shared_track.sed : slice pin table with qm_evt_data[3] on the
# track of qm_evt_data[2]
# ============================================================================
# expect: share one M5 track at 42.060 um on the south edge

/^south +4  qm_evt_data\[3\] /s/42\.156$/42.060/
