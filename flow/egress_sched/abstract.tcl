# ==============================================================================
# abstract.tcl : egress_sched LEF abstract and timing model
# ==============================================================================

set_thread_count $::env(THREADS)

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(CORNER)
set views    $::env(BUILD_DIR)
file mkdir $views

# ------------------------------------------------------------------ libraries
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz
                 OA_%_@_nldm_211120.lib.gz SIMPLE_%_@_nldm_211120.lib.gz
                 SEQ_%_@_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt @ $corner] $group]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(SLICE_LIB)

read_db $::env(TOP_DB)

# ------------------------------------------------------------------ timing model
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)

set name egress_sched_[dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name $name $views/$name.lib
puts "timing model: $views/$name.lib"

# ------------------------------------------------------------------ abstract
# The writer blocks every layer in use, M8 and M9 included, and gives the
# supply pins only the grid's stubs at the die edge on M1, M2, M6 and M8.
# The abstract is rewritten so that M1 to M7 are blocked over the whole
# outline and the supply pins are the M8 and M9 straps of the mesh.
if {$corner ne "SS"} {
  exit
}
set raw $views/egress_sched.raw.lef
write_abstract_lef -bloat_occupied_layers $raw

set block  [ord::get_db_block]
set die    [$block getDieArea]
set width  [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set blocked_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers  {M8 M9}

proc strap_lines {net_name} {
  global block die supply_layers
  set lines {}
  foreach layer $supply_layers {
    lappend lines "      LAYER $layer ;"
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        set corners {}
        foreach {value low high} [list [$box xMin] [$die xMin] [$die xMax] [$box yMin] [$die yMin] [$die yMax] \
                                       [$box xMax] [$die xMin] [$die xMax] [$box yMax] [$die yMin] [$die yMax]] {
          lappend corners [ord::dbu_to_microns [expr {min(max($value, $low), $high)}]]
        }
        lappend lines "        RECT  [join $corners { }] ;"
      }
    }
  }
  return $lines
}

set raw_file [open $raw]
set lines [split [read $raw_file] "\n"]
close $raw_file

set output {}
set skip_to ""
set straps 0
set rewritten {}
foreach line $lines {
  if {$skip_to ne ""} {
    if {$line eq $skip_to} {
      set skip_to ""
    }
    continue
  }
  if {[regexp {^  PIN (VDD|VSS)$} $line -> net_name]} {
    set pin_lines [strap_lines $net_name]
    incr straps [expr {[llength $pin_lines] - [llength $supply_layers]}]
    lappend rewritten $net_name
    lappend output $line "    DIRECTION INOUT ;" \
      "    USE [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}] ;" "    PORT" {*}$pin_lines "    END" "  END $net_name"
    set skip_to "  END $net_name"
  } elseif {$line eq "  OBS"} {
    lappend output $line
    foreach layer $blocked_layers {
      lappend output "    LAYER $layer ;" "     RECT  0 0 $width $height ;"
    }
    lappend output "  END"
    set skip_to "  END"
    lappend rewritten OBS
  } else {
    lappend output $line
  }
}

if {[lsort $rewritten] ne {OBS VDD VSS} || $straps < 4} {
  error "abstract: the writer's LEF has [join $rewritten {, }] and $straps straps, expected VDD, VSS and OBS"
}

set lef [open $views/egress_sched.lef w]
puts -nonewline $lef [join $output "\n"]
close $lef
file delete $raw
puts "abstract: $views/egress_sched.lef, $straps supply straps on [join $supply_layers { and }], obstructions on [join $blocked_layers { }]"
