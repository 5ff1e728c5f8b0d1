# ============================================================================
# scan.tcl : slice scan flop swap and first chains
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
read_db $build/2_power.odb

set block  [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]

# ---------------------------------------------------------------- swap
# Every DFFHQN becomes the SDFH of the same size and flavour, with its name,
# place and nets, and its scan enable on scan_en.
set masters [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] { dict set masters [$master getName] $master }
}
set names {}
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} continue
    set name   [$inst getName]
    set orient [$inst getOrient]
    set origin [$inst getOrigin]
    set status [$inst getPlacementStatus]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block [dict get $masters SDFHx${size}_ASAP7_75t_$flavour] $name]
    $flop setOrient $orient
    $flop setOrigin {*}$origin
    $flop setPlacementStatus $status
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $enable
    lappend names $name
}
puts "scan: [llength $names] flops swapped to SDFH"

# ---------------------------------------------------------------- chains
# Chains follow instance names until the placement gives locations.
set flops [lmap name [lsort -dictionary $names] {$block findInst $name}]
stitch_scan_chains $block $flops $scan_chain_count
global_connect

# ---------------------------------------------------------------- save
write_db  $build/3_scan.odb
write_def $build/3_scan.def
