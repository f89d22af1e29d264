set root [file dirname [file dirname [file normalize [info script]]]]
set level $::env(HANDOFF_LEVEL)
set corners $::env(HANDOFF_CORNERS)
set report $::env(HANDOFF_REPORT)

proc fail {message} {
    puts "readback fail $message"
    exit 1
}

# liberty
# The platform's suppressions are written for openroad, so its command is mapped onto the one in sta.
proc suppress_message {tool id} {
    suppress_msg $id
}
source $root/flow/mgr_bank/settings.tcl
source $root/flow/scripts/bank_load.tcl
read_bank_liberty $corners
foreach corner $corners {
    foreach library $::env(HANDOFF_BLOCK_LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $library
    }
}

# netlist
read_verilog $::env(HANDOFF_NETLIST)
link_design $level

# Taps, fill and decap have no timing view and carry no signal, so they may stay black boxes.
set black_boxes {}
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
    set instance [$leaves next]
    if {[$instance liberty_cell] eq "NULL"} {
        set cell [get_property $instance ref_name]
        if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
            dict incr black_boxes $cell
        }
    }
}
$leaves finish
if {[dict size $black_boxes]} {
    fail "cells without a timing view: $black_boxes"
}
puts "readback cells [llength [get_cells -hierarchical *]]"

# parasitics
# The SPEF is read for each corner by name, as the finish stages do, since a single read leaves fast-corner
# hold a few picoseconds off sign-off's. The extraction may leave out a port's own wire and the unconnected
# outputs of the tree's dummy loads.
foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF)
}
sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing {}
set ports 0
foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> driver]} {
        continue
    }
    if {[string first / $driver] < 0} {
        incr ports
        continue
    }
    set loads 0
    set connected [[get_pins $driver] connected_pin_iterator]
    while {[$connected has_next]} {
        incr loads [[$connected next] is_load]
    }
    $connected finish
    if {$loads} {
        lappend missing $driver
    }
}
if {[llength $missing]} {
    fail "[llength $missing] driven nets without parasitics, among them the one of [lindex $missing 0]"
}
puts "readback unannotated_ports $ports"

# constraints
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
sta::with_output_to_variable text {check_setup -verbose -unclocked}
if {[string trim $text] ne ""} {
    fail "registers without a clock: [lrange [string trim $text] 0 8]"
}

# worst ends
proc worst_end {args} {
    set ends [find_timing_paths -sort_by_slack -group_path_count 1 {*}$args]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    set slack [expr {[sta::time_ui_sta [get_property $end slack]] * 1e12}]
    return [list [format %.1f $slack] [get_full_name [get_property $end endpoint]]]
}

foreach corner $corners {
    set setup [worst_end -corner $corner -path_delay max]
    set hold [worst_end -corner $corner -path_delay min]
    if {![llength $setup] || ![llength $hold]} {
        fail "no constrained path at the $corner corner"
    }
    puts "readback setup $corner [join $setup]"
    puts "readback hold $corner [join $hold]"
}

# report
set file [open $report w]
puts $file "$level, $::env(HANDOFF_MODE) mode"
puts $file "netlist $::env(HANDOFF_NETLIST)"
puts $file "parasitics $::env(HANDOFF_SPEF)"
puts $file "constraints $::env(HANDOFF_SDC)"
close $file
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
foreach corner $corners {
    set file [open $report a]
    puts $file "\n$corner corner"
    close $file
    report_checks -corner $corner -path_delay max -group_path_count 10 -format end -digits 1 >> $report
    report_checks -corner $corner -path_delay min -group_path_count 10 -format end -digits 1 >> $report
    report_checks -corner $corner -path_delay max -fields {cap slew fanout} -format full_clock_expanded -digits 1 >> $report
    report_checks -corner $corner -path_delay min -fields {cap slew fanout} -format full_clock_expanded -digits 1 >> $report
}

puts "readback done"
