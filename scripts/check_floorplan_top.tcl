check_layers [limit mgr_top top_layer] [limit mgr_top top_supply_layer]

# outline
set aspect [expr {double([$die dx]) / [$die dy]}]
expect {$aspect >= 1.5 && $aspect <= 1.75} "die [format %.1f [microns [$die dx]]] x [format %.1f [microns [$die dy]]] um, [format %.2f $aspect]:1 and wide"

# banks
# Banks 0 to 3 form the north row and 4 to 7 the south row, west to east. Each row is turned as the bank's
# pin order file gives, so that the bank's pin edge faces the spine between the rows.
set bank_pin_order [read_pin_order flow/mgr_bank/pin_order.tsv]
set orientations {}
foreach row {north south} {
    if {[dict exists $bank_pin_order facing $row]} {
        dict set orientations $row [dict get $bank_pin_order facing $row orientation]
    } else {
        expect {0} "the bank's pin order file turns the bank in the $row row"
        dict set orientations $row none
    }
}
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mgr_bank"} {
        dict set banks [$inst getName] $inst
    }
}
expect {[dict size $banks] == 8} "[dict size $banks] banks placed"
for {set bank 0} {$bank < 8} {incr bank} {
    set name u_bank$bank
    if {![dict exists $banks $name]} {
        expect {0} "$name is placed"
        continue
    }
    set inst [dict get $banks $name]
    set north [expr {$bank < 4}]
    set orientation [$inst getOrient]
    set row [expr {$north ? "north" : "south"}]
    expect {$orientation eq [dict get $orientations $row]} "$name is turned $orientation in the $row row"
    expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is fixed"
}
if {[dict size $banks] == 8} {
    set spine_bottom 0
    set spine_top [$die yMax]
    foreach row {{0 1 2 3} {4 5 6 7}} {
        set previous ""
        foreach bank $row {
            set box [[dict get $banks u_bank$bank] getBBox]
            if {$bank < 4} {
                set spine_top [expr {min($spine_top, [$box yMin])}]
            } else {
                set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
            }
            if {$previous ne ""} {
                set channel [microns [expr {[$box xMin] - [$previous xMax]}]]
                expect {$channel > 0 && $channel <= 12.0} "channel west of u_bank$bank is [format %.2f $channel] um"
                expect {[$box yMin] == [$previous yMin]} "u_bank$bank lines up with its row"
            }
            set previous $box
        }
    }
    expect {$spine_top > $spine_bottom} "spine [format %.1f [microns [expr {$spine_top - $spine_bottom}]]] um between the rows"

    # bank pins on the spine
    foreach bank {0 1 2 3 4 5 6 7} {
        set inst [dict get $banks u_bank$bank]
        set row [expr {$bank < 4 ? "north" : "south"}]
        if {![dict exists $bank_pin_order facing $row]} {
            continue
        }
        set edge [dict get $bank_pin_order facing $row edge]
        set box [$inst getBBox]
        set terminals [lmap mterm [[$inst getMaster] getMTerms] {$mterm getName}]
        set facing 0
        set away 0
        dict for {name span} [dict get $bank_pin_order spans] {
            if {[dict get $span edge] ne $edge} {
                continue
            }
            foreach port [pin_order_span_bits $terminals $span] {
                set pin_box [[$inst findITerm $port] getBBox]
                if {($bank < 4 && [$pin_box yMin] == [$box yMin]) || ($bank >= 4 && [$pin_box yMax] == [$box yMax])} {
                    incr facing
                } else {
                    incr away
                }
            }
        }
        expect {$facing > 0 && $away == 0} "u_bank$bank has $facing pins on the spine and $away away from it"
    }
}

# pins
# Requests enter on the west, descriptors and credit returns leave on the east, and the ring, link
# state, scan, clocks and resets come from the north.
set misplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {[string match req* $name]} {
        set edge west
    } elseif {[regexp {^(desc|credit_return)} $name]} {
        set edge east
    } else {
        set edge north
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set on_edge [dict get [list \
                west [expr {[$box xMin] == [$die xMin]}] \
                east [expr {[$box xMax] == [$die xMax]}] \
                north [expr {[$box yMax] == [$die yMax]}]] $edge]
            if {!$on_edge} {
                incr misplaced
                puts "      $name is off the $edge edge"
            }
        }
    }
}
expect {$misplaced == 0} "$misplaced pins off their edge"

# pin order
# The banks are placed up to a track from the columns that the floorplan computes, so that their pins
# fall on tracks, so span ends are held to within 0.1 um.
set marks [dict create \
    die_west [microns [$die xMin]] die_east [microns [$die xMax]] \
    die_south [microns [$die yMin]] die_north [microns [$die yMax]] \
    middle [microns [expr {([$die xMin] + [$die xMax]) / 2.0}]]]
if {[dict size $banks] == 8} {
    dict set marks spine_bottom [microns $spine_bottom]
    dict set marks spine_top [microns $spine_top]
    for {set column 0} {$column < 4} {incr column} {
        set box [[dict get $banks u_bank$column] getBBox]
        dict set marks column${column}_west [microns [$box xMin]]
        dict set marks column${column}_east [microns [$box xMax]]
    }
}
check_pin_order $pin_order $marks 0.1
