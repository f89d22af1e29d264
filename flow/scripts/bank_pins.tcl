source flow/scripts/pin_order.tcl
set pin_order [read_pin_order flow/mgr_bank/pin_order.tsv]

set marks [dict create \
    die_west 0.0 die_east $die_width die_south 0.0 die_north $die_height \
    core_west $core_left core_east $core_right \
    divide [expr {($core_left + $lookup_width + $core_right - $copy_width) / 2}]]
set terminals [lmap bterm [$block getBTerms] {$bterm getName}]

# Spread each span's pins evenly over its stretch of the edge, on the tracks of its layer.
set pin_list [open $::env(BANK_BUILD)/pin_order.txt w]
dict for {name span} [dict get $pin_order spans] {
    if {[dict get $span spread] ne "even"} {
        error "span $name: the bank's pins are spread evenly, not by [dict get $span spread]"
    }
    if {[dict get $span least_unit] ne "um"} {
        error "span $name: the least spacing of an even span is given in um"
    }
    set edge [dict get $span edge]
    set layer [dict get $span layer]
    set width [dict get $pin_order pins $layer width]
    set depth [dict get $pin_order pins $layer depth]
    set left [pin_order_position $marks [dict get $span from]]
    set right [pin_order_position $marks [dict get $span to]]
    set ports [pin_order_span_bits $terminals $span]
    set pitch [expr {($right - $left) / [llength $ports]}]
    set pin_pitch_min [dict get $span least_value]
    if {$pitch < $pin_pitch_min} {
        error "span $name: [llength $ports] pins need [expr {$pin_pitch_min * [llength $ports]}] um of edge, and have [expr {$right - $left}]"
    }

    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$edge in {north south}} {
        lassign [$grid getGridPatternX 0] track_origin - track_step
    } else {
        lassign [$grid getGridPatternY 0] track_origin - track_step
    }
    set track_offset [expr {$track_origin / double($dbu)}]
    set track_pitch [expr {$track_step / double($dbu)}]

    set position [expr {$left + $pitch / 2}]
    foreach port $ports {
        set track [expr {$track_offset + round(($position - $track_offset) / $track_pitch) * $track_pitch}]
        switch $edge {
            north {set location [list $track [expr {$die_height - $depth / 2}]]}
            south {set location [list $track [expr {$depth / 2}]]}
            east {set location [list [expr {$die_width - $depth / 2}] $track]}
            west {set location [list [expr {$depth / 2}] $track]}
        }
        set size [expr {$edge in {north south} ? [list $width $depth] : [list $depth $width]}]
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
        puts $pin_list "$port [format %.3f $track]"
        set position [expr {$position + $pitch}]
    }
}
close $pin_list
