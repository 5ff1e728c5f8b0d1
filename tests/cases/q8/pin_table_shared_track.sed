# ============================================================================
# pin_table_shared_track.sed : eight-queue slice pin table with qm_evt_data[3]
# on the track of qm_evt_data[2]
# ============================================================================
# expect: share one M5 track at 36.732 um on the south edge

/^south +4  qm_evt_data\[3\] /s/36\.828$/36.732/
