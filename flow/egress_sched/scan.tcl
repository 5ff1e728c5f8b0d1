# ==============================================================================
# scan.tcl : top scan flop swap and chains by location
# ==============================================================================

# Chains 16 and 17 hold the top's core flops and chain 18 its fabric flops.
# The slices' own chains reach scan_in and scan_out 0 to 15 in the netlist.
set core_chains   {16 17}
set fabric_chains {18}

# Clock domain of a flop, traced back through the clock gates to a port
proc clock_domain {block inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {clk hclk}} { return [$bterm getName] }
    }
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    if {$gate eq "" || [$gate findITerm CLK] eq "NULL"} break
    set net [[$gate findITerm CLK] getNet]
  }
  error "[$inst getName]: no clock port behind CLK"
}

# ------------------------------------------------------------------ swap
# Every DFFHQN becomes the SDFH of the same size and flavour, as in the slice,
# and is sorted into its clock domain.
proc swap_scan_flops {block} {
  set masters [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] { dict set masters [$master getName] $master }
  }
  set enable [[$block findBTerm scan_en] getNet]
  set domains [dict create clk {} hclk {}]
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} continue
    set name   [$inst getName]
    set domain [clock_domain $block $inst]
    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block [dict get $masters SDFHx${size}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $enable
    dict lappend domains $domain $name
  }
  puts "scan: [llength [dict get $domains clk]] core and [llength [dict get $domains hclk]] fabric flops swapped to SDFH"
  return $domains
}

# ------------------------------------------------------------------ order
# Columns of 8 um from west to east, walked up and down in turn.
proc location_order {block names} {
  set keyed {}
  foreach name $names {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set column [expr {int([ord::dbu_to_microns $x] / 8.0)}]
    set row [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $row $inst]
  }
  return [lmap item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {lindex $item 2}]
}

# A chain must never end on a synchronizer's first stage, whose output would
# then reach a port. Such a flop trades places with the one before it.
proc keep_off_chain_end {flops} {
  set last [expr {[llength $flops] - 1}]
  if {[regexp {_sync\.stage\\?\[0\\?\]} [[lindex $flops end] getName]]} {
    set flops [lreplace $flops $last-1 $last [lindex $flops end] [lindex $flops end-1]]
  }
  return $flops
}

# ------------------------------------------------------------------ stitch
# Chains scan_in[i] to scan_out[i] over equal shares of the ordered flops
proc stitch_top_chains {block flops chains} {
  set count [llength $flops]
  set shares [llength $chains]
  for {set share 0} {$share < $shares} {incr share} {
    set chain [lindex $chains $share]
    set first [expr {$share * $count / $shares}]
    set last  [expr {($share + 1) * $count / $shares - 1}]
    set members [keep_off_chain_end [lrange $flops $first $last]]

    set port [$block findBTerm "scan_in\[$chain\]"]
    if {[$port getNet] eq "NULL"} { $port connect [odb::dbNet_create $block "scan_in_$chain"] }
    set previous [$port getNet]
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set qn [$flop findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        $qn connect [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      }
      set previous [$qn getNet]
    }

    # Synthesis left a buffer from a shared tie net on each scan output.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set buffer ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    set input [$buffer findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $previous
    if {[llength [$old getITerms]] == 1} {
      set tie [[lindex [$old getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      }
    }
    puts "scan: chain $chain, [llength $members] flops, ends on [[lindex $members end] getName]"
  }
}
