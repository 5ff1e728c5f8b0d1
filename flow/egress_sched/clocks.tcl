# ==============================================================================
# clocks.tcl : slice insertion from its timing model
# ==============================================================================

# The slices' own insertion comes from their timing models, as the clock
# tree path of the clk pin at the slew that the tap gives.
proc slice_insertion {liberty kind slew} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set table [string range $text [string first {pin("clk")} $text] end]
  regexp "timing_type : $kind;\\s*cell_rise\\((\\w+)\\)\\s*\{\\s*values\\(\"(\[^\"\]*)\"" $table -> template row
  regexp "lu_table_template\\($template\\)\\s*\{\[^\}\]*index_1\\(\"(\[^\"\]*)\"" $text -> index
  set index [split $index ,]
  set row   [split $row ,]
  for {set i 1} {$i < [llength $index]} {incr i} {
    if {$slew <= [lindex $index $i]} {
      set low   [lindex $index [expr {$i - 1}]]
      set share [expr {($slew - $low) / ([lindex $index $i] - $low)}]
      return [expr {[lindex $row [expr {$i - 1}]] + $share * ([lindex $row $i] - [lindex $row [expr {$i - 1}]])}]
    }
  }
  return [lindex $row end]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ==============================================================================
# Core branch against the slices
# ==============================================================================

# Late arrivals stand for the slow corner and early ones for the fast corner.
set views [dict create max [list $::env(SLICE_LIB) max_clock_tree_path] \
                       min [list $::env(SLICE_LIB_FAST) min_clock_tree_path]]

proc core_mean {edge} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![get_property [get_property $pin instance] is_macro]} {
      lappend arrivals [get_property $pin arrival_${edge}_rise]
    }
  }
  return [mean $arrivals]
}

proc slice_mean {edge} {
  lassign [dict get $::views $edge] liberty kind
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sched_slice"} {
      continue
    }
    set pin [get_pins [$inst getName]/clk]
    set slew [get_property $pin slew_${edge}_rise]
    lappend arrivals [expr {[get_property $pin arrival_${edge}_rise] + [slice_insertion $liberty $kind $slew]}]
  }
  return [mean $arrivals]
}

proc core_gap {edge} {
  return [expr {[slice_mean $edge] - [core_mean $edge]}]
}
