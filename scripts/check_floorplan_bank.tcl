# settings against the locked limits
expect {$max_route_layer eq [limit mgr_bank top_layer]} "signal routing stops at $max_route_layer, the limit is [limit mgr_bank top_layer]"
expect {$grid_top_layer eq [limit mgr_bank top_supply_layer]} "power grid stops at $grid_top_layer, the limit is [limit mgr_bank top_supply_layer]"
expect {$bank_utilization == 0.52} "starting utilization is set to $bank_utilization"
set pin_layers [lsort -unique [lmap span [dict values [dict get $pin_order spans]] {dict get $span layer}]]
expect {[llength $pin_layers] == 1 && $pin_layers in {M4 M5}} "pins are set on [join $pin_layers { and }]"
check_layers [limit mgr_bank top_layer] [limit mgr_bank top_supply_layer]

read_bank_liberty slow
read_sdc $bank_sdc

# utilization
# Starting cells are all but the well taps, tie cells, fill and whatever repair, the tree and port
# buffering have added.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![regexp {^(TAPCELL|TIE|FILLER|DECAP)} [$master getName]] \
                  && ![regexp {^(place|rebuffer|split|clone|wire|clkbuf|clkload|delaybuf|hold|input|output)} [$inst getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
expect {abs($utilization - $bank_utilization) <= 0.01} \
    "starting utilization [format %.1f [expr {100 * $utilization}]]% within one point of [expr {100 * $bank_utilization}]%"

# macros
# Every macro lies in the band along the south edge with its read data turned north, and its pin edge faces
# either a channel shared with a macro that faces back, or the logic. Back to back is allowed only behind.
expect {[llength $macros] == 8} "[llength $macros] macros placed"
# The band is as tall as its tallest column: the memories that share an x span, stacked with
# stack_gap between them.
set band_top [$core yMin]
foreach macro $macros {
    set box [$macro getBBox]
    set column_height [expr {-[ord::microns_to_dbu $stack_gap]}]
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax]} {
            set column_height [expr {$column_height + ([$other_box yMax] - [$other_box yMin]) + [ord::microns_to_dbu $stack_gap]}]
        }
    }
    set band_top [expr {max($band_top, [$core yMin] + $column_height)}]
}
set overlaps 0
set outside 0
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] &&
            [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
            incr overlaps
        }
    }
}
expect {$outside == 0} "$outside macros outside the core"
expect {$overlaps == 0} "$overlaps macro overlaps"
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    set orientation [$macro getOrient]
    expect {$orientation in {R180 MX}} "$name is turned $orientation, read data north"
    expect {[$macro getPlacementStatus] in {FIRM LOCKED COVER}} "$name is fixed"
    expect {[$box yMax] <= $band_top} "$name lies in the south band"
    set faces_east [expr {$orientation eq "R180"}]
    set nearest ""
    set gap 1e9
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $macro || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
            continue
        }
        set distance [expr {$faces_east ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
        if {$distance >= 0 && $distance < $gap} {
            set gap $distance
            set nearest $other
        }
    }
    set gap [microns $gap]
    if {$nearest eq ""} {
        expect {1} "$name faces the logic"
    } elseif {$gap <= $pair_channel + 0.5} {
        set facing_back [expr {[$nearest getOrient] eq ($faces_east ? "MX" : "R180")}]
        expect {$facing_back && $gap >= $pair_channel - 0.5} \
            "$name shares a [format %.2f $gap] um channel with [$nearest getName], pin edge to pin edge"
    } else {
        expect {1} "$name faces the logic across [format %.2f $gap] um"
    }
}

# keep-outs
set halo [expr {round($macro_halo * [$block getDefUnits]) - 1}]
set intrusions 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$row_box xMax] > [$box xMin] - $halo && [$row_box xMin] < [$box xMax] + $halo &&
            [$row_box yMax] > [$box yMin] - $halo && [$row_box yMin] < [$box yMax] + $halo} {
            incr intrusions
        }
    }
}
expect {$intrusions == 0} "$intrusions rows enter a macro halo of $macro_halo um"
set channels [macro_channels]
expect {[llength $channels] == 3} "[llength $channels] shared macro channels"

# pins
set lookup_east 0
set copy_west [$die xMax]
foreach macro $macros {
    set box [$macro getBBox]
    if {[string match *u_lookup_tables* [$macro getName]]} {
        set lookup_east [expr {max($lookup_east, [$box xMax])}]
    } else {
        set copy_west [expr {min($copy_west, [$box xMin])}]
    }
}
set divide [expr {($lookup_east + $copy_west) / 2}]
set off_edge 0
set lookup_east_of_divide 0
set copy_west_of_divide 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] != [$die yMax]} {
                incr off_edge
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {[string match lkp_* $name] && [$bterm getIoType] eq "INPUT" && $x > $divide} {
                incr lookup_east_of_divide
            }
            if {[string match cpy_* $name] && $x < $divide} {
                incr copy_west_of_divide
            }
        }
    }
}
expect {$off_edge == 0} "$off_edge signal pins off the north edge"
expect {$lookup_east_of_divide == 0} "$lookup_east_of_divide lookup pins east of the memory divide"
expect {$copy_west_of_divide == 0} "$copy_west_of_divide copy pins west of the memory divide"

# pin order
set marks [dict create \
    die_west [microns [$die xMin]] die_east [microns [$die xMax]] \
    die_south [microns [$die yMin]] die_north [microns [$die yMax]] \
    core_west [microns [$core xMin]] core_east [microns [$core xMax]] divide [microns $divide]]
check_pin_order $pin_order $marks 0.001

# In the top each row turns the bank so that the edge the file names faces the spine, which lies south of
# the north row and north of the south row.
foreach {row spine_side} {north south south north} {
    if {![dict exists $pin_order facing $row]} {
        expect {0} "the pin order file turns the bank in the $row row"
        continue
    }
    set facing [dict get $pin_order facing $row]
    set orientation [dict get $facing orientation]
    set edge [dict get $facing edge]
    set facing_pins 0
    dict for {name span} [dict get $pin_order spans] {
        if {[dict get $span edge] eq $edge} {
            incr facing_pins [llength [pin_order_span_bits [lmap bterm [$block getBTerms] {$bterm getName}] $span]]
        }
    }
    expect {[turned_edge $orientation $edge] eq $spine_side && $facing_pins > 0} \
        "turned $orientation in the $row row, the bank's $edge edge faces $spine_side to the spine with $facing_pins pins"
}

# supplies
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne [$iterm getSigType])} {
            incr unconnected
        }
    }
}
expect {$unconnected == 0} "$unconnected supply pins off their supply net"

# placement
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
        incr placed
    }
}
if {$placed} {
    # read data registers in the channels
    set far 0
    set total 0
    foreach macro $macros {
        set box [$macro getBBox]
        foreach iterm [$macro getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach sink [[$iterm getNet] getITerms] {
                if {[[$sink getMTerm] getName] ne "D"} {
                    continue
                }
                incr total
                lassign [[$sink getInst] getLocation] x y
                set distance [expr {min(abs($x - [$box xMin]), abs($x - [$box xMax]))}]
                if {[microns $distance] > $pair_channel} {
                    incr far
                }
            }
        }
    }
    expect {$total > 0 && $far <= $total / 100} "$far of $total read data registers lie outside their macro's channel"

    # scan chains
    # Each chain runs from scan_in through SI and QN to scan_out on one clock, through any buffers that
    # repair has put on the way, and none ends on a synchronizer's first stage.
    proc buffered_nets {net} {
        set nets [list $net]
        for {set index 0} {$index < [llength $nets]} {incr index} {
            foreach iterm [[lindex $nets $index] getITerms] {
                set master [[$iterm getInst] getMaster]
                if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend nets [$output getNet]
                        }
                    }
                }
            }
        }
        return $nets
    }

    # Chains are stitched once the clock tree is built, so a database without a tree has none yet.
    set tree 0
    foreach inst [$block getInsts] {
        if {[string match clkbuf_* [$inst getName]]} {
            set tree 1
            break
        }
    }
    if {!$tree} {
        puts "skip  scan chains: stitched after the clock tree, so checked on the tree database"
        return
    }

    set core_flops {}
    foreach cell [all_registers -clock core_clk -cells] {
        dict set core_flops [sta::sta_to_db_inst $cell] 1
    }
    set chain_lengths {}
    for {set chain 0} {$chain <= $scan_chains_core} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set length 0
        set clocks {}
        set last ""
        set reached 0
        while {$net ne "NULL" && $length < 100000} {
            set nets [buffered_nets $net]
            if {$length > 0 && $out_net in $nets} {
                set reached 1
                break
            }
            set next "NULL"
            foreach hop $nets {
                foreach iterm [$hop getITerms] {
                    if {[[$iterm getMTerm] getName] eq "SI"} {
                        set flop [$iterm getInst]
                        set next [[$flop findITerm QN] getNet]
                        dict set clocks [expr {[dict exists $core_flops $flop] ? "core_clk" : "ring_clk"}] 1
                        set last [$flop getName]
                        incr length
                    }
                }
            }
            set net $next
        }
        lappend chain_lengths $length
        expect {$reached} "chain $chain reaches scan_out with $length flops"
        expect {[dict size $clocks] == 1} "chain $chain stays on [join [dict keys $clocks] { and }]"
        expect {![string match *first_stage* $last]} "chain $chain ends on $last"
    }
    set core_lengths [lrange $chain_lengths 0 end-1]
    expect {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1} \
        "core chains balanced at [join $core_lengths {, }] flops"
    set unchained 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
            incr unchained
        }
    }
    expect {$unchained == 0} "$unchained scan flops on no chain"
}
