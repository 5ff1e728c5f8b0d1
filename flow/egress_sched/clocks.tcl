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
