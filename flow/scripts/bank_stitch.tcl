# scan chains
# Chains 0 to 3 take the core_clk flops and chain 4 the ring_clk flops, so no chain changes clock. The
# chains are stitched once the tree is built. Flops that share a leaf of the tree follow each other, so
# the shift hop between them sees no variation of the tree, and the leaves follow each other from the
# latest clock arrival to the earliest, so each hop between leaves is launched no earlier than it is
# captured. Without that, the hops between branches needed about 5,000 hold buffers.
proc chain_order {flops} {
    set leaves {}
    foreach flop $flops {
        dict lappend leaves [[$flop findITerm CLK] getNet] $flop
    }
    set keyed {}
    dict for {leaf members} $leaves {
        set clock_pin [sta::find_pin [[lindex $members 0] getName]/CLK]
        set located {}
        foreach flop $members {
            lassign [$flop getLocation] x y
            lappend located [list $x $y $flop]
        }
        set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $located]] {lindex $entry 2}]
        lappend keyed [list [get_property $clock_pin arrival_max_rise] $ordered]
    }
    return [concat {*}[lmap entry [lsort -real -decreasing -index 0 $keyed] {lindex $entry 1}]]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc stitch_chain {index flops} {
    set block [ord::get_db_block]

    # a chain must not end on a synchronizer's first stage
    set last [lindex $flops end]
    if {[string match *first_stage* [$last getName]]} {
        set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
    }

    set previous [port_net "scan_in\[$index\]"]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # scan_out leaves its tie and takes the last QN
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    puts "scan: chain $index has [llength $flops] flops"
}

set db_flops {}
foreach clock {core_clk ring_clk} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    dict set db_flops $clock [chain_order $flops]
}

# chain lengths differ by one flop at most
set core_flops [dict get $db_flops core_clk]
set core_count [llength $core_flops]
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
    set first [expr {$chain * $core_count / $scan_chains_core}]
    set last [expr {($chain + 1) * $core_count / $scan_chains_core - 1}]
    stitch_chain $chain [lrange $core_flops $first $last]
}
stitch_chain $scan_chains_core [dict get $db_flops ring_clk]

set unchained 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        incr unchained
    }
}
if {$unchained} {
    error "scan: $unchained flops are on no chain"
}
