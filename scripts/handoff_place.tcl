set level $::env(HANDOFF_LEVEL)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set report $::env(HANDOFF_REPORT)
set corners {slow typical fast}

proc fail {message} {
    puts "readback fail $message"
    exit 1
}

# views
# The tech LEF gives the layers and a cell LEF gives the row site. Nothing else is read, so the block is the
# only cell of the test design.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(HANDOFF_LEF)
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $::env(HANDOFF_LIB_[string toupper $corner])
}

set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    fail "$::env(HANDOFF_LEF) defines no macro $level"
}
if {![$master isBlock]} {
    fail "$level in $::env(HANDOFF_LEF) is of class [$master getType], not a block"
}
foreach corner $corners {
    if {![llength [get_lib_cells -quiet ${level}_$corner/$level]]} {
        fail "$::env(HANDOFF_LIB_[string toupper $corner]) defines no cell $level in a library ${level}_$corner"
    }
}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
puts "readback macro $level $width $height"

# test design
read_verilog $::env(HANDOFF_SHELL)
link_design ${level}_shell
set block [ord::get_db_block]
set inst [$block findInst u_block]
if {$inst eq "NULL"} {
    fail "the test design has no instance u_block"
}

# floorplan and placement
set margin 20.0
set die [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set core [list 5 5 [expr {$width + 2 * $margin - 5}] [expr {$height + 2 * $margin - 5}]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
place_macro -macro_name u_block -location [list $margin $margin] -orientation R0 -exact
if {![$inst isPlaced]} {
    fail "u_block is not placed"
}
set box [$inst getBBox]
set core_box [$block getCoreArea]
if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] || [$box xMax] > [$core_box xMax] \
        || [$box yMax] > [$core_box yMax]} {
    fail "u_block lies outside the core"
}
puts "readback placed [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient]"

# pins
# Every signal pin of the LEF must have a port in the Liberty cell of every corner.
set file [open $report w]
puts $file "$level from $::env(HANDOFF_LEF)"
puts $file "pin direction layer x y"
set counts {}
set unmatched {}
foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    set direction [$mterm getIoType]
    if {$type in {POWER GROUND}} {
        dict incr counts $type
        continue
    }
    dict incr counts $direction
    set name [$mterm getName]
    foreach corner $corners {
        if {![llength [get_lib_pins -quiet ${level}_$corner/$level/$name]]} {
            lappend unmatched "$name ($corner)"
        }
    }
    set shapes [[lindex [$mterm getMPins] 0] getGeometry]
    if {![llength $shapes]} {
        fail "pin $name has no shape"
    }
    set shape [lindex $shapes 0]
    set layer [[$shape getTechLayer] getName]
    set x [ord::dbu_to_microns [expr {[$box xMin] + ([$shape xMin] + [$shape xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {[$box yMin] + ([$shape yMin] + [$shape yMax]) / 2}]]
    puts $file "$name $direction $layer $x $y"
}
close $file
if {[llength $unmatched]} {
    fail "[llength $unmatched] LEF pins without a Liberty port, among them [lrange $unmatched 0 2]"
}
if {![dict exists $counts INPUT] || ![dict exists $counts OUTPUT]} {
    fail "no input or no output pin in the LEF: $counts"
}
puts "readback pins $counts"

# one timing arc
# The Liberty gives times in its own unit, so the clock is set and the figures are read in seconds.
create_clock -name core_clk -period [sta::time_sta_ui 0.941e-9] [get_ports core_clk]
set input [all_inputs -no_clocks]
set output [all_outputs]
set_input_delay 0 -clock core_clk $input
set_output_delay 0 -clock core_clk $output

set output_pin [get_pins u_block/[get_name $output]]
set slacks {}
foreach corner $corners {
    set paths [find_timing_paths -corner $corner -path_delay max -to $output]
    if {![llength $paths]} {
        fail "no path to [get_name $output] at the $corner corner"
    }
    lappend slacks [format %.1f [expr {[sta::time_ui_sta [get_property [lindex $paths 0] slack]] * 1e12}]]
}

# openroad's reports go around with_output_to_variable, so the arc is taken through sta's own redirection
sta::redirect_string_begin
report_edges -from [get_pins u_block/core_clk] -to $output_pin
set arc [sta::redirect_string_end]
if {![regexp {\^ -> \^ (\S+)} $arc -> figures]} {
    fail "no rising arc from u_block/core_clk to [get_full_name $output_pin]"
}
set delays {}
foreach {early late} [split $figures :] {
    lappend delays [format %.1f [expr {[sta::time_ui_sta $late] * 1e12}]]
}
if {[llength $delays] != [llength $corners]} {
    fail "the arc from u_block/core_clk to [get_full_name $output_pin] has [llength $delays] corners: $figures"
}
puts "readback arc core_clk [get_name $output] [join $delays /] [join $slacks /]"

set file [open $report a]
puts $file "\narc from u_block/core_clk to [get_full_name $output_pin], early and late at the $corners corners"
puts $file $arc
close $file
foreach corner $corners {
    report_checks -corner $corner -path_delay max -to $output -format full_clock_expanded >> $report
    report_checks -corner $corner -path_delay max -from $input >> $report
}

puts "readback done"
