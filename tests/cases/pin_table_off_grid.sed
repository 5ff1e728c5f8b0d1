# ============================================================================
# pin_table_off_grid.sed : slice pin table with qm_evt_data[3] half a track
# off the M5 grid
# ============================================================================
# expect: qm_evt_data\[3\]: 42.180 um is off the M5 tracks

/^south +4  qm_evt_data\[3\] /s/42\.156$/42.180/
