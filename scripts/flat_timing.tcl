set root [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(FLAT_CORNER)
set started [clock seconds]

proc fail {message} {
    puts "flat fail $message"
    exit 1
}

# tracing through buffers
proc flat_net_pins {pin} {
    set pins {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_leaf] || [$other is_top_level_port]} {
            lappend pins $other
        }
    }
    $connected finish
    return $pins
}

proc repeater_pin {instance direction} {
    if {![get_property $instance is_buffer] && ![get_property $instance is_inverter]} {
        return ""
    }
    set pins [$instance pin_iterator]
    set found ""
    while {[$pins has_next]} {
        set pin [$pins next]
        if {![$pin is_pwr_gnd] && [get_property $pin direction] eq $direction} {
            set found $pin
        }
    }
    $pins finish
    return $found
}

# liberty
# The platform's suppressions are written for openroad, so its command is mapped onto the one in sta.
proc suppress_message {tool id} {
    suppress_msg $id
}
source $root/flow/mgr_bank/settings.tcl
source $root/flow/scripts/bank_load.tcl
read_bank_liberty $corner

# netlists
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_BANK_NETLIST)
link_design mgr_top

set banks [get_cells -quiet -filter "ref_name == mgr_bank" *]
if {![llength $banks]} {
    fail "$::env(FLAT_TOP_NETLIST) has no mgr_bank instance"
}
foreach bank $banks {
    if {![get_property $bank is_hierarchical]} {
        fail "[get_full_name $bank] is left a black box, since $::env(FLAT_BANK_NETLIST) has no module mgr_bank"
    }
}
puts "flat banks [llength $banks]"

# black boxes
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

# parasitics
set unannotated {}
if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach bank $banks {
        read_spef -path [get_full_name $bank] $::env(FLAT_BANK_SPEF)
    }
    sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    foreach line [split $text "\n"] {
        if {[regexp {^\s+(\S+)$} $line -> driver]} {
            lappend unannotated $driver
        }
    }
    # The extraction may leave out a port's own wire and the unconnected outputs of the tree's dummy loads.
    set ports {}
    set missing {}
    foreach driver $unannotated {
        if {[string first / $driver] < 0} {
            lappend ports $driver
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
    set unannotated $ports
    puts "flat unannotated_ports [llength $ports]"
} else {
    puts "flat no_parasitics"
}

# clock tree
# A register clock net far above a tree's leaf fanout means no tree was built there.
set leaf_limit 64
set sinks {}
foreach pin [all_registers -clock_pins] {
    dict incr sinks [get_full_name [[$pin net] highest_connected_net]]
}
set largest_leaf 0
set largest_net ""
dict for {net count} $sinks {
    if {$count > $largest_leaf} {
        set largest_leaf $count
        set largest_net $net
    }
}
if {![dict size $sinks]} {
    fail "no register clock pins"
}
set tree_built [expr {$largest_leaf <= $leaf_limit}]
puts "flat largest_leaf $largest_leaf $largest_net"

if {[info exists clock_levels]} {
    return
}

# constraints
set ideal $::env(FLAT_IDEAL_CLOCKS)
if {!$ideal && !$tree_built} {
    fail "no clock tree, since the net $largest_net drives $largest_leaf register clock pins"
}
set ::clock_tree_built [expr {!$ideal}]
read_sdc $::env(FLAT_SDC)

# bank exceptions
# The top's constraints see each bank through its timing view, so the bank's own memory derate and
# clock crossing exceptions are taken from the bank's constraints of the same mode.
set core_period 941
set bank_sdc [open [string map {mgr_top_ mgr_bank_} $::env(FLAT_SDC)]]
foreach line [split [read $bank_sdc] \n] {
    if {[regexp {^set_timing_derate .*get_lib_cells} $line] || [regexp {^set_(max_delay|false_path) .*-from \[get_clocks} $line]} {
        eval $line
    }
}
close $bank_sdc

# shift mode
# With scan_en held at 1, sta keeps only the clock gates' conditional CLK to GCLK arc, which the
# platform's liberty gives the falling edge alone, so every gated register would lose its clock. The
# registers' scan enables are held at 1 in place of the port, and scan_en, which is static, is not timed.
if {$::env(FLAT_MODE) eq "shift"} {
    set scan_enables {}
    foreach pin [all_registers -data_pins] {
        if {[get_property $pin lib_pin_name] eq "SE"} {
            lappend scan_enables $pin
        }
    }
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $scan_enables
    set_false_path -from [get_ports scan_en]
}

# setup checks
sta::with_output_to_variable text {check_setup -no_clock -multiple_clock -loops}
if {[string trim $text] ne ""} {
    fail [join [split [string trim $text] "\n"] " "]
}

# unconstrained endpoints
# The pins that scan_en reaches through buffers alone are static, so they may stay unconstrained.
set static {}
set loads [flat_net_pins [sta::get_port_pin_error port [get_ports scan_en]]]
while {[llength $loads]} {
    set loads [lassign $loads pin]
    if {![$pin is_load]} {
        continue
    }
    set output [expr {[$pin is_top_level_port] ? "" : [repeater_pin [$pin instance] output]}]
    if {$output eq ""} {
        dict set static [get_full_name $pin] 1
    } else {
        lappend loads {*}[flat_net_pins $output]
    }
}
sta::with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> endpoint] && ![dict exists $static $endpoint]} {
        lappend unconstrained $endpoint
    }
}
if {[llength $unconstrained]} {
    fail "[llength $unconstrained] unconstrained endpoints, among them [lrange $unconstrained 0 2]"
}
puts "flat scan_en_loads [dict size $static]"

# worst ends
proc worst_end {args} {
    set ends [find_timing_paths -sort_by_slack -group_path_count 1 {*}$args]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    return [list [format %.1f [get_property $end slack]] [get_full_name [get_property $end endpoint]]]
}

set setup [worst_end -path_delay max]
set hold [worst_end -path_delay min]
if {![llength $setup] || ![llength $hold]} {
    fail "no constrained path"
}
puts "flat setup [lindex $setup 0] [format %.1f [total_negative_slack -max]] [lindex $setup 1]"
puts "flat hold [lindex $hold 0] [format %.1f [total_negative_slack -min]] [lindex $hold 1]"

# hold inside each bank
foreach bank $banks {
    set name [get_full_name $bank]
    set end [worst_end -path_delay min -to [get_cells $name/*]]
    if {![llength $end]} {
        fail "no hold check inside $name"
    }
    puts "flat bank_hold $name [join $end]"
}

# boundary paths of each bank
# Each group takes the worst path to every endpoint, setup and hold in one search. Paths between two banks
# (ring hops, scan chains) are counted at the bank that captures them.
set bank_names [lmap bank $banks {get_full_name $bank}]

proc bank_owner {name} {
    if {[regexp {^([^/]+)/} $name -> first] && $first in $::bank_names} {
        return $first
    }
    return ""
}

set top_starts [all_inputs -no_clocks]
set bank_starts {}
foreach pin [all_registers -clock_pins] {
    set owner [bank_owner [get_full_name $pin]]
    if {$owner eq ""} {
        lappend top_starts $pin
    } else {
        dict lappend bank_starts $owner $pin
    }
}

# sta crashes on the properties of a top-level port, so clock ports are taken from the clock sources.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set bank_inputs {}
set bank_outputs {}
foreach bank $bank_names {
    foreach pin [get_pins $bank/*] {
        set direction [get_property $pin direction]
        if {$direction eq "output"} {
            dict lappend bank_outputs $bank $pin
            continue
        }
        if {$direction ne "input"} {
            continue
        }
        set clock 0
        foreach other [flat_net_pins $pin] {
            if {![$other is_driver]} {
                continue
            }
            if {[$other is_top_level_port]} {
                set clock [expr {[get_full_name $other] in $clock_ports}]
            } else {
                set clock [get_property $other is_clock]
            }
        }
        if {!$clock} {
            lappend bank_inputs $pin
        }
    }
    if {![dict exists $bank_starts $bank] || ![dict exists $bank_outputs $bank]} {
        fail "$bank has no registers or no outputs, so it has no boundary"
    }
}

# {bank group check} -> endpoint count, and -> {slack startpoint endpoint} of the worst path
set boundary_count {}
set boundary_worst {}
proc tally {group capture_side ends {bank ""}} {
    foreach end $ends {
        set startpoint [get_full_name [get_property $end startpoint]]
        set endpoint [get_full_name [get_property $end endpoint]]
        set capture [bank_owner $endpoint]
        if {$capture_side eq "bank"} {
            set bank $capture
        } elseif {$capture ne ""} {
            continue
        }
        if {$bank eq ""} {
            continue
        }
        set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
        set slack [get_property $end slack]
        set key [list $bank $group $check]
        dict incr ::boundary_count $key
        if {![dict exists $::boundary_worst $key] || $slack < [lindex [dict get $::boundary_worst $key] 0]} {
            dict set ::boundary_worst $key [list $slack $startpoint $endpoint]
        }
    }
}

proc worst_per_endpoint {args} {
    return [find_timing_paths -path_delay min_max -endpoint_path_count 1 -group_path_count 1000000 {*}$args]
}

set began [clock seconds]
tally from_top bank [worst_per_endpoint -from $top_starts -through $bank_inputs]
tally from_banks bank [worst_per_endpoint -from [concat {*}[dict values $bank_starts]] -through $bank_inputs]
foreach bank $bank_names {
    tally to_top top [worst_per_endpoint -from [dict get $bank_starts $bank] -through [dict get $bank_outputs $bank]] $bank
}

foreach bank $bank_names {
    foreach group {from_top to_top from_banks} {
        set line [list $bank $group]
        foreach check {setup hold} {
            set key [list $bank $group $check]
            if {[dict exists $boundary_count $key]} {
                lassign [dict get $boundary_worst $key] slack startpoint endpoint
                lappend line [dict get $boundary_count $key] [format %.1f $slack] $startpoint $endpoint
            } else {
                lappend line 0 - - -
            }
        }
        puts "flat boundary [join $line]"
    }
}
puts "flat boundary_time [expr {[clock seconds] - $began}]"

# slew
# {pin slew limit slack} rows of a report_check_types report, worst first
# with_output_to_variable runs its body in a scope of its own and drops any error, so the report is caught
# here by hand.
proc slew_rows {args} {
    sta::redirect_string_begin
    set failed [catch {report_check_types -max_slew -no_line_splits -digits 1 {*}$args} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        fail "report_check_types -max_slew $args: $message"
    }
    set rows {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin limit slew slack]} {
            lappend rows [list $pin $slew $limit $slack]
        } elseif {$line ne "" && $line ne "max slew" && ![regexp {^(Pin\s+Limit\s+Slew\s+Slack|-+)$} $line]} {
            fail "slew report line '$line' can't be read"
        }
    }
    return $rows
}

# An empty list of violators also follows from a check that judged no pin, so the worst pin must be there too.
set worst_slew [slew_rows]
if {[llength $worst_slew] != 1} {
    fail "the slew report gives [llength $worst_slew] worst pins, not one"
}
set slew_over [slew_rows -violators -max_count 1000000]
puts "flat slew_worst [join [lindex $worst_slew 0]]"
puts "flat slew_over [llength $slew_over]"
foreach row [lrange $slew_over 0 9] {
    puts "flat slew_pin [join $row]"
}

# bank input slew
# A flat bank's port is a hierarchical pin without a slew of its own, so its edge is read at the loads on
# the port's net inside the bank.
foreach bank $bank_names {
    set worst {}
    foreach pin [get_pins $bank/*] {
        if {[get_property $pin direction] ne "input" || [$pin term] eq "NULL" || [[$pin term] net] eq "NULL"} {
            continue
        }
        foreach row [slew_rows -net [[$pin term] net]] {
            if {![llength $worst] || [lindex $row 3] < [lindex $worst 4]} {
                set worst [list [$pin port_name] {*}$row]
            }
        }
    }
    if {![llength $worst]} {
        fail "no slew limit at the inputs of $bank"
    }
    puts "flat bank_slew $bank [join $worst]"
}

# report
set report $::env(FLAT_REPORT)
set wires [expr {$::env(FLAT_TOP_SPEF) eq "" ? "no parasitics" : "$::env(FLAT_TOP_SPEF), $::env(FLAT_BANK_SPEF)"}]
set clocks [expr {$ideal ? "ideal" : "propagated"}]
set file [open $report w]
puts $file "$::env(FLAT_MODE) mode at the $corner corner, netlists $::env(FLAT_TOP_NETLIST) and $::env(FLAT_BANK_NETLIST)"
puts $file "parasitics: $wires"
puts $file "clocks: $clocks"
puts $file "ports without parasitics: [join $unannotated { }]"
close $file
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $report
foreach bank $banks {
    report_checks -path_delay min -to [get_cells [get_full_name $bank]/*] -format end -digits 1 >> $report
}
report_checks -path_delay max -fields {cap slew fanout} -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -fields {cap slew fanout} -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -violators -max_count 1000000 -no_line_splits -digits 1 >> $report

puts "flat done [expr {[clock seconds] - $started}]"
