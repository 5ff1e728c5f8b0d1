# ============================================================================
# pin_table_extra_row.sed : slice pin table with a row for a port that the
# netlist does not have
# ============================================================================
# expect: row without a port: grant_spare

/^south +43  grant_valid /s/grant_valid             /grant_spare             /
