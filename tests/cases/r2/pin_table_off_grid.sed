# ============================================================================
# pin_table_off_grid.sed : release 2.0 slice pin table with qm_evt_data[3]
# half a track off the M5 grid
# ============================================================================
# expect: qm_evt_data\[3\]: 51.252 um is off the M5 tracks

/^south +4  qm_evt_data\[3\] /s/51\.228$/51.252/
