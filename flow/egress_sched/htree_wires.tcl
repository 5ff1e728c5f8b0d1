# ==============================================================================
# htree_wires.tcl : H-tree wiring, routed first and then held
# ==============================================================================

# The H-tree nets are the clk port's net and every net that an H-tree cell
# drives, found from the cells that the clock tree stage placed.
proc htree_nets {} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm clk] getNet]]
  foreach inst [$block getInsts] {
    if {[string match {htree_[rbt]*} [$inst getName]] && ![string match htree_core* [$inst getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  return $nets
}

# Every other signal net is made special for the moment, so that the
# global and detailed routers see the H-tree nets alone and take the
# straight mirrored paths that an empty die offers.
proc route_htree_alone {nets report} {
  set hidden {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || $net in $nets} {
      continue
    }
    $net setSpecial
    lappend hidden $net
  }
  foreach net $nets {
    $net setSigType CLOCK
  }
  global_route -verbose
  detailed_route -output_drc $report -bottom_routing_layer M1 -top_routing_layer M7 \
    -droute_end_iter 64 -verbose 0
  foreach net $hidden {
    $net clearSpecial
  }
}

# A held net's routed wire is set aside and its shapes become special
# wiring. The routers treat special nets as fixed shapes and never route
# them, so other nets keep clear of the H-tree and cannot move it. Releasing
# the net drops the copy and gives the wire back, so that extraction and the
# DEF see an ordinary routed net.
proc hold_nets {nets} {
  set shape    [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "[$net getName] has no wire to hold"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
    set ::held_wires([$net getName]) $wire
    $net setSpecial
  }
}

proc release_nets {nets} {
  foreach net $nets {
    $net destroySWires
    $net clearSpecial
    $::held_wires([$net getName]) attach $net
    unset ::held_wires([$net getName])
  }
}

# Length of each net's wire by layer and width, in um
proc wire_layers {net} {
  set lengths  [dict create]
  set shape    [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set key "[[$shape getTechLayer] getName]/[expr {min([$shape getDX], [$shape getDY]) / 1000.0}]"
    set length [expr {max([$shape getDX], [$shape getDY]) / 1000.0}]
    if {[dict exists $lengths $key]} {
      set length [expr {$length + [dict get $lengths $key]}]
    }
    dict set lengths $key [format %.3f $length]
  }
  return $lengths
}
