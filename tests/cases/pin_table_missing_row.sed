# ============================================================================
# pin_table_missing_row.sed : slice pin table without the grant_valid row
# ============================================================================
# expect: port without a row: grant_valid

/^south +[0-9]+  grant_valid /d
