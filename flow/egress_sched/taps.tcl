# ==============================================================================
# taps.tcl : H-tree tap arrivals and spread at one corner
# ==============================================================================

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clocks.tcl
read_db $::env(TAP_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(TAP_SPEF)]} {
  read_spef $::env(TAP_SPEF)
} else {
  estimate_parasitics -placement
}

set corner          [lindex $corners 0]
set spread_limit    15.0
set after_root_max  120.0
set htree_max       260.0
set insertion_max   595.0
set skew_max        100.0

# ------------------------------------------------------------------ objects
# The taps are the slices' clock pins, west to east, and the root is the
# cell that the clk port drives.
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sched_slice"} {
    lappend slices [list [lindex [$inst getLocation] 0] [$inst getName]]
  }
}
set taps [lmap entry [lsort -integer -index 0 $slices] {get_pins [lindex $entry 1]/clk}]
set root_input [lindex [[[$block findBTerm clk] getNet] getITerms] 0]
set root [get_pins [[$root_input getInst] getName]/Y]
if {[llength $taps] != 4 || [llength [[[$block findBTerm clk] getNet] getITerms]] != 1} {
  puts "FAIL  the clk port must drive one root cell and the tree must reach 4 slices"
  exit 1
}

proc arrival {pin edge} {
  return [get_property $pin arrival_${edge}_rise]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# ------------------------------------------------------------------ arrivals
set late  [lmap pin $taps {arrival $pin max}]
set early [lmap pin $taps {arrival $pin min}]
set root_late [arrival $root max]
unset_timing_derate
set plain [lmap pin $taps {arrival $pin max}]
set root_plain [arrival $root max]

puts "tap arrivals at the $corner corner, ps from the clk port"
puts [format "%-10s %10s %10s %10s %12s" tap plain early late "after root"]
foreach pin $taps value $plain low $early high $late {
  puts [format "%-10s %10.1f %10.1f %10.1f %12.1f" [get_full_name $pin] $value $low $high [expr {$value - $root_plain}]]
}

# Core domain: the top's own flops, and each slice's flops as its clock pin
# plus the earliest and latest clock tree path of its timing model.
set liberty [dict get $slice_libs $corner]
set core {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![get_property [get_property $pin instance] is_macro]} {
    lappend core [arrival $pin max]
  }
}
set top_low  [tcl::mathfunc::min {*}$core]
set top_high [tcl::mathfunc::max {*}$core]
foreach pin $taps value $plain {
  set slew [get_property $pin slew_max_rise]
  lappend core [expr {$value + [slice_insertion $liberty min_clock_tree_path $slew]}]
  lappend core [expr {$value + [slice_insertion $liberty max_clock_tree_path $slew]}]
}
puts ""
puts [format "top flops %.1f to %.1f ps, with the slices %.1f to %.1f ps" $top_low $top_high \
  [tcl::mathfunc::min {*}$core] [tcl::mathfunc::max {*}$core]]

set plain_spread   [spread $plain]
set derated_spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
set after_root     [expr {[tcl::mathfunc::max {*}$plain] - $root_plain}]
set htree          [tcl::mathfunc::max {*}$plain]

# ------------------------------------------------------------------ verdict
# The limit holds on the plain spread. The derated early-to-late spread is
# printed for the reviewer, since derates enter the timing checks themselves.
set failed 0
puts ""
foreach {name value limit} [list "tap spread" $plain_spread $spread_limit \
                                 "after root" $after_root $after_root_max \
                                 "H-tree" $htree $htree_max \
                                 "insertion" [tcl::mathfunc::max {*}$core] $insertion_max \
                                 "core skew" [spread $core] $skew_max] {
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "%s  %-6s %-12s %8.1f ps, limit %.0f ps" $verdict $corner $name $value $limit]
}
puts [format "INFO  %-6s %-12s %8.1f ps, early to late with derates" $corner "tap spread" $derated_spread]

if {$failed} {
  exit 1
}
