# ============================================================================
# scan_chains.tcl : scan chain stitching in the database
# ============================================================================

# Links the flops into chains scan_in[i] to scan_out[i], in the order given,
# each chain taking an equal consecutive share. SDFH has only QN, so every
# chain inverts at each flop. The chain's last flop drives the scan output in
# place of the tie cell that held it low.
proc stitch_scan_chains {block flops chains} {
    set count [llength $flops]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last  [expr {($chain + 1) * $count / $chains - 1}]

        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach flop [lrange $flops $first $last] {
            set si [$flop findITerm SI]
            if {[$si getNet] ne "NULL"} { $si disconnect }
            $si connect $previous
            set qn [$flop findITerm QN]
            if {[$qn getNet] eq "NULL"} {
                $qn connect [odb::dbNet_create $block "[$flop getName]_scan_qn"]
            }
            set previous [$qn getNet]
        }

        set port [$block findBTerm "scan_out\[$chain\]"]
        set old [$port getNet]
        if {$old eq $previous} continue
        $port disconnect
        $port connect $previous
        set readers [lmap iterm [$old getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
        if {[llength $readers] || [llength [$old getBTerms]]} continue
        foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
        }
        odb::dbNet_destroy $old
    }
}
