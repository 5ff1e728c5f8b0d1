# ============================================================================
# pin_table_shared_track.sed : release 2.0 slice pin table with
# qm_evt_data[3] on the track of qm_evt_data[2]
# ============================================================================
# expect: share one M5 track at 51.132 um on the south edge

/^south +4  qm_evt_data\[3\] /s/51\.228$/51.132/
