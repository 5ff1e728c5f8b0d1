# ==============================================================================
# slice_views.tcl : provisional sched_slice abstract and timing model
# ==============================================================================

set_thread_count $::env(THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(CORNER)

foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz
                 OA_%_@_nldm_211120.lib.gz SIMPLE_%_@_nldm_211120.lib.gz
                 SEQ_%_@_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt @ $corner] $group]
  }
}
foreach macro {fakeregfile_32x46 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(SLICE_DB)
set timing_model 1
read_sdc $::env(VIEWS_DIR)/sched_slice.func.sdc
source $platform/setRC.tcl

# ------------------------------------------------------------------ trial tree
# A placed slice has no tree, so its model would show no insertion and the
# whole register load on clk. A trial tree stands in until the slice's own
# routed views exist. It is never written back.
set clock_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    incr clock_buffers
  }
}
if {$clock_buffers == 0} {
  set_dont_use {*DFFHQx4* *DFFASRHQN* *SDF* *x1p*_ASAP7* *xp*_ASAP7*}
  set_wire_rc -clock -layer M5
  clock_tree_synthesis -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
    -root_buf BUFx12f_ASAP7_75t_L -max_skew 30
  detailed_placement
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------ insertion
set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_property $pin instance] is_macro]} {
    continue
  }
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
puts [format "slice insertion %s min %.1f mean %.1f max %.1f ps over %d flops" $corner \
  [lindex $arrivals 0] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
  [lindex $arrivals end] [llength $arrivals]]

# ------------------------------------------------------------------ views
set name sched_slice_[dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name $name $::env(VIEWS_DIR)/$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/sched_slice.lef
}
