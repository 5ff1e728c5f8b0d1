# ==============================================================================
# htree_tap_resized.tcl : weakens one H-tree tap buffer
# ==============================================================================

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(DB_IN)

# The third tap from the west drops to a BUFx2, which slows its slice's clock.
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sched_slice"} {
    lappend slices [list [lindex [$inst getLocation] 0] $inst]
  }
}
set slice [lindex [lsort -integer -index 0 $slices] 2 1]
set tap [[[$slice findITerm clk] getNet] getFirstOutput]
[$tap getInst] setDoNotTouch 0
[$tap getInst] swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

write_db $::env(DB_OUT)
