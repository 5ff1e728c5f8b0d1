# ============================================================================
# pin_table_off_grid.sed : eight-queue slice pin table with qm_evt_data[3]
# half a track off the M5 grid
# ============================================================================
# expect: qm_evt_data\[3\]: 36.852 um is off the M5 tracks

/^south +4  qm_evt_data\[3\] /s/36\.828$/36.852/
