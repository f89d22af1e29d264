source flow/mgr_bank/settings.tcl
source flow/scripts/bank_load.tcl

set failures {}
proc expect {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        lappend failures $message
    }
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc limit {level key} {
    set file [open signoff/$level.limits.toml]
    set text [read $file]
    close $file
    if {![regexp "\n$key\\s*=\\s*\"(\\w+)\"" $text -> value]} {
        error "no $key in signoff/$level.limits.toml"
    }
    return $value
}

# Signal and supply wires stay at or below the levels' locked layers.
proc check_layers {signal_layer supply_layer} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set highest 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                set layer [$wire getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
                    set highest [$layer getRoutingLevel]
                }
            }
        }
    }
    set supply_limit [[$tech findLayer $supply_layer] getRoutingLevel]
    expect {$highest > 0 && $highest <= $supply_limit} "supply wires reach routing level $highest of $supply_limit"
    set signal_limit [[$tech findLayer $signal_layer] getRoutingLevel]
    set above 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $signal_limit} {
                    incr above
                }
            }
        }
    }
    expect {$above == 0} "$above signal pins above $signal_layer"
}

# Pins of each span lie on its edge and layer, between its ends and in the order of the file, and no other
# pin lies among them.
proc check_pin_order {pin_order marks tolerance} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDefUnits]
    set slack [expr {round($tolerance * $dbu)}]
    set terminals [lmap bterm [$block getBTerms] {$bterm getName}]
    set listed {}
    set edges {}
    dict for {name span} [dict get $pin_order spans] {
        set edge [dict get $span edge]
        set layer [dict get $span layer]
        set from [expr {round([pin_order_position $marks [dict get $span from]] * $dbu)}]
        set to [expr {round([pin_order_position $marks [dict get $span to]] * $dbu)}]
        set ports [pin_order_span_bits $terminals $span]
        set shapes 0
        set off_edge 0
        set wrong_layer 0
        set outside 0
        set breaks 0
        set previous ""
        foreach port $ports {
            dict set listed $port $name
            set boxes {}
            foreach bpin [[$block findBTerm $port] getBPins] {
                lappend boxes {*}[$bpin getBoxes]
            }
            if {[llength $boxes] != 1} {
                incr shapes
                continue
            }
            set box [lindex $boxes 0]
            set on_edge [dict get [list \
                north [expr {[$box yMax] == [$die yMax]}] \
                south [expr {[$box yMin] == [$die yMin]}] \
                east [expr {[$box xMax] == [$die xMax]}] \
                west [expr {[$box xMin] == [$die xMin]}]] $edge]
            if {!$on_edge} {
                incr off_edge
            }
            if {[[$box getTechLayer] getName] ne $layer} {
                incr wrong_layer
            }
            if {$edge in {north south}} {
                set position [expr {([$box xMin] + [$box xMax]) / 2}]
            } else {
                set position [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            if {$position < $from - $slack || $position > $to + $slack} {
                incr outside
            }
            if {$previous ne "" && $position <= [lindex $previous 1]} {
                incr breaks
                puts "      $port at [format %.3f [expr {$position / double($dbu)}]] um follows\
                    [lindex $previous 0] at [format %.3f [expr {[lindex $previous 1] / double($dbu)}]] um"
            }
            set previous [list $port $position]
            dict lappend edges $edge [list $position $port]
        }
        set count [llength $ports]
        expect {$shapes == 0} "span $name: $shapes of $count pins without exactly one shape"
        expect {$off_edge == 0} "span $name: $off_edge of $count pins off the $edge edge"
        expect {$wrong_layer == 0} "span $name: $wrong_layer of $count pins off $layer"
        expect {$outside == 0} "span $name: $outside of $count pins outside\
            [format %.3f [expr {$from / double($dbu)}]] to [format %.3f [expr {$to / double($dbu)}]] um"
        expect {$breaks == 0} "span $name: $breaks breaks in the order of its $count pins"
    }

    set unlisted 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
            incr unlisted
            puts "      [$bterm getName] is in no span"
        }
    }
    expect {$unlisted == 0} "$unlisted signal pins in no span of the pin order file"

    # A span's pins are one run along its edge, with no pin of another span among them.
    dict for {edge pins} $edges {
        set runs {}
        set index 0
        foreach pin [lsort -integer -index 0 $pins] {
            dict lappend runs [dict get $listed [lindex $pin 1]] $index
            incr index
        }
        dict for {name indices} $runs {
            set spread [expr {[tcl::mathfunc::max {*}$indices] - [tcl::mathfunc::min {*}$indices] + 1}]
            expect {$spread == [llength $indices]} "span $name: [expr {$spread - [llength $indices]}] other pins among its own"
        }
    }
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set tech [[ord::get_db] getTech]

# the level's own targets
# CHECK_PIN_ORDER names another pin order file to hold the design to, for the check's own test.
source flow/scripts/pin_order.tcl
if {[info exists ::env(CHECK_PIN_ORDER)]} {
    set pin_order_file $::env(CHECK_PIN_ORDER)
} else {
    set pin_order_file flow/[$block getName]/pin_order.tsv
}
set pin_order [read_pin_order $pin_order_file]
puts "pin order: $pin_order_file"
source scripts/check_floorplan_[string map {mgr_ ""} [$block getName]].tcl

if {[llength $failures]} {
    puts "floorplan check: [llength $failures] failed"
    exit 1
}
puts "floorplan check: all passed"
