source flow/mgr_bank/settings.tcl
source flow/scripts/bank_load.tcl

read_bank_lefs
read_bank_liberty
read_verilog $::env(BANK_NETLIST)
link_design mgr_bank
read_sdc $bank_sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.054
set row_height 0.27

# outline
# Flops count at the area of their scan twins, since the swap follows at once and placement sees those.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro pattern $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

# Offsets of each column from the group's west edge. A channel opens where two columns face each other
# and a narrow gap where they stand back to back.
proc column_offsets {columns} {
    global pair_channel back_gap dbu
    set offsets {}
    set x 0.0
    set previous ""
    foreach column $columns {
        lassign $column face patterns
        if {$previous eq "east" && $face eq "west"} {
            set x [expr {$x + $pair_channel}]
        } elseif {$previous ne ""} {
            set x [expr {$x + $back_gap}]
        }
        set width 0.0
        foreach pattern $patterns {
            set width [expr {max($width, [[[find_macro $pattern] getMaster] getWidth] / double($dbu))}]
        }
        lappend offsets [list $x $width]
        set x [expr {$x + $width}]
        set previous $face
    }
    return [list $offsets $x]
}

lassign [column_offsets $lookup_columns] lookup_offsets lookup_width
lassign [column_offsets $copy_columns] copy_offsets copy_width
set least_width [expr {$lookup_width + $copy_width + $pair_channel}]
set core_area [expr {($cell_area + $macro_area) / $bank_utilization}]
set core_width [expr {max(sqrt($core_area), $least_width)}]
set core_height [expr {$core_area / $core_width}]
# The height steps by 2.16 um, where rows (0.27 um) and M4 tracks (0.048 um) meet again.
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / 2.16) * 2.16}]
puts "bank outline: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2,\
    core [format %.3f $core_width] x [format %.3f $core_height] um"

set core_left $bank_core_margin
set core_bottom $bank_core_margin
set die_width [expr {$core_width + 2 * $bank_core_margin}]
set die_height [expr {$core_height + 2 * $bank_core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom [expr {$core_left + $core_width}] [expr {$core_bottom + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# macros
# Pins face the channel or the logic, with read data turned north towards the logic. The band is as tall
# as its tallest column, stacked memories and their gap included.
set band_height 0.0
foreach column [concat $lookup_columns $copy_columns] {
    set height [expr {-$stack_gap}]
    foreach pattern [lindex $column 1] {
        set height [expr {$height + [[[find_macro $pattern] getMaster] getHeight] / double($dbu) + $stack_gap}]
    }
    set band_height [expr {max($band_height, $height)}]
}
set band_top [expr {$core_bottom + $band_height}]
set core_right [expr {$core_left + $core_width}]
foreach {columns offsets group_left} [list \
        $lookup_columns $lookup_offsets $core_left \
        $copy_columns $copy_offsets [expr {$core_right - $copy_width}]] {
    foreach column $columns offset $offsets {
        lassign $column face patterns
        lassign $offset x width
        set orientation [expr {$face eq "east" ? "R180" : "MX"}]
        set top $band_top
        foreach pattern $patterns {
            set inst [find_macro $pattern]
            set master [$inst getMaster]
            set height [expr {[$master getHeight] / double($dbu)}]
            set left [expr {$group_left + $x + ($face eq "east" ? $width - [$master getWidth] / double($dbu) : 0)}]
            place_macro -macro_name [$inst getName] -orientation $orientation \
                -location [list $left [expr {$top - $height}]]
            set top [expr {$top - $height - $stack_gap}]
        }
    }
}

# routing obstructions over the gaps between back-to-back columns
# Those gaps face no memory pin and hold no cell, and the memories block M1 to M4 on both sides. With the
# M5 straps there, a signal that dropped into a gap found its M4 end too close to a memory's obstruction
# (6 spacing and 5 end-of-line markers along bitmap_way1's east edge), so M1 to M4 are closed over them
# and signals cross the memory band on M5 and M6.
set band_bottom $core_bottom
set gap_obstructions 0
foreach {columns offsets group_left} [list \
        $lookup_columns $lookup_offsets $core_left \
        $copy_columns $copy_offsets [expr {$core_right - $copy_width}]] {
    set previous ""
    set previous_right 0.0
    foreach column $columns offset $offsets {
        lassign $column face patterns
        lassign $offset x width
        set left [expr {$group_left + $x}]
        if {$previous eq "west" && $face eq "east"} {
            foreach layer {M1 M2 M3 M4} {
                odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
                    [expr {round($previous_right * $dbu)}] [expr {round($band_bottom * $dbu)}] \
                    [expr {round($left * $dbu)}] [expr {round($band_top * $dbu)}]
            }
            incr gap_obstructions
        }
        set previous $face
        set previous_right [expr {$left + $width}]
    }
}
puts "bank floorplan: M1 to M4 closed over $gap_obstructions back-to-back gaps"

# pins
source flow/scripts/bank_pins.tcl

# well taps
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

save_bank_stage 2_1_floorplan
