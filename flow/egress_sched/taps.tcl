# ==============================================================================
# taps.tcl : H-tree tap arrivals and spread at one corner
# ==============================================================================

source $::env(FLOW_DIR)/corners.tcl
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

set corner         [lindex $corners 0]
set spread_limit   15.0
set after_root_max 120.0
set htree_max      260.0

# ------------------------------------------------------------------ objects
# The taps are the slices' clock pins, west to east. Each tap's path is
# traced back to the clk port through the cells that drive it, so that two
# taps' common path ends at the output of the last cell they share.
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sched_slice"} {
    lappend slices [list [lindex [$inst getLocation] 0] $inst]
  }
}
set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
if {[llength $slices] != 4 || [llength [[[$block findBTerm clk] getNet] getITerms]] != 1} {
  puts "FAIL  the clk port must drive one root cell and the tree must reach 4 slices"
  exit 1
}

proc drivers {iterm} {
  set chain {}
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return $chain
    }
    set inst [$driver getInst]
    set chain [linsert $chain 0 "[$inst getName]/[[$driver getMTerm] getName]"]
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      error "[$inst getName] is no buffer on the H-tree"
    }
  }
}

set taps  {}
set paths {}
foreach slice $slices {
  lappend taps  [get_pins [$slice getName]/clk]
  lappend paths [drivers [$slice findITerm clk]]
}
set root [lindex $paths 0 0]

proc arrival {pin edge} {
  return [get_property [get_pins $pin] arrival_${edge}_rise]
}

# Common path pessimism of two taps: late less early arrival at the output
# of the last cell on both paths.
proc common_pessimism {first second} {
  set shared {}
  foreach a $first b $second {
    if {$a ne $b} {
      break
    }
    set shared $a
  }
  if {$shared eq ""} {
    error "taps share no driver"
  }
  return [list $shared [expr {[arrival $shared max] - [arrival $shared min]}]]
}

# ------------------------------------------------------------------ arrivals
set late  [lmap pin $taps {get_property $pin arrival_max_rise}]
set early [lmap pin $taps {get_property $pin arrival_min_rise}]

# The OCV spread is the worst of each ordered pair of taps: latest late
# arrival at one less earliest early arrival at the other, less the
# pessimism of their common path.
set ocv_spread 0.0
set worst_pair {}
for {set i 0} {$i < 4} {incr i} {
  for {set j 0} {$j < 4} {incr j} {
    if {$i == $j} {
      continue
    }
    lassign [common_pessimism [lindex $paths $i] [lindex $paths $j]] shared pessimism
    set value [expr {[lindex $late $i] - [lindex $early $j] - $pessimism}]
    if {$value > $ocv_spread} {
      set ocv_spread $value
      set worst_pair [list [get_full_name [lindex $taps $i]] [get_full_name [lindex $taps $j]] $shared $pessimism]
    }
  }
}

unset_timing_derate
set plain      [lmap pin $taps {get_property $pin arrival_max_rise}]
set root_plain [arrival $root max]

puts "tap arrivals at the $corner corner, ps from the clk port"
puts [format "%-10s %10s %10s %10s %12s  %s" tap nominal early late "after root" path]
foreach pin $taps value $plain low $early high $late path $paths {
  puts [format "%-10s %10.1f %10.1f %10.1f %12.1f  %s" [get_full_name $pin] $value $low $high \
    [expr {$value - $root_plain}] [join $path " > "]]
}

set nominal_spread [expr {[tcl::mathfunc::max {*}$plain] - [tcl::mathfunc::min {*}$plain]}]
set after_root     [expr {[tcl::mathfunc::max {*}$plain] - $root_plain}]
set htree          [tcl::mathfunc::max {*}$plain]
lassign $worst_pair late_tap early_tap shared pessimism
puts ""
puts [format "worst pair: late %s, early %s, common path to %s, %.1f ps of pessimism removed" \
  $late_tap $early_tap $shared $pessimism]

# ------------------------------------------------------------------ verdict
set failed 0
puts ""
foreach {name value limit} [list "tap spread" $ocv_spread $spread_limit \
                                 "after root" $after_root $after_root_max \
                                 "H-tree" $htree $htree_max] {
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "%s  %-6s %-12s %8.1f ps, limit %.0f ps" $verdict $corner $name $value $limit]
}
puts [format "INFO  %-6s %-12s %8.1f ps, nominal, without derates" $corner "tap spread" $nominal_spread]

if {$failed} {
  exit 1
}
