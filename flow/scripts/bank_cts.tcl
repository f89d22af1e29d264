source flow/mgr_bank/settings.tcl
source flow/scripts/bank_load.tcl

load_bank_stage $::env(BANK_BUILD)/3_2_place.odb
set block [ord::get_db_block]

set_dont_use $bank_dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_route_layers
set_wire_rc -clock -layer $clock_wire_layer
free_scan_enable

# memory clock pins off the tree
# The tree builder would give the memories a tree of their own, clocked well before the registers, so
# their clock pins leave the net here and join the register tree once it is built.
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] in {core_clk ring_clk}} {
            lappend memory_clocks $iterm
            $iterm disconnect
        }
    }
}
puts "clock tree: [llength $memory_clocks] memory clock pins held off the tree"

# tree
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable -balance_levels -repair_clock_nets

# memory clock buffers
# The memories' clock is ungated, so only leaves that reach core_clk through buffers alone will serve.
# Those lie away from the memories, so each memory pin gets a buffer of its own beside it, fed from the
# net two levels above the nearest such leaf. Hung straight on a distant leaf, the memories were clocked
# about 280 ps after the registers, and one level above it still about 60 ps after.
set leaves {}
foreach cell [all_registers -clock core_clk -cells] {
    set leaf [[[sta::sta_to_db_inst $cell] findITerm CLK] getNet]
    set net $leaf
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [$net getFirstOutput]
    }
    if {$leaf ne $net && [$net getName] eq "core_clk" && $driver eq "NULL"} {
        dict set leaves [$leaf getName] [[$leaf getFirstOutput] getInst]
    }
}

set index 0
foreach iterm $memory_clocks {
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 0
    dict for {name leaf_buffer} $leaves {
        lassign [$leaf_buffer getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf_buffer
            set best_distance $distance
        }
    }
    set feed [[$best findITerm A] getNet]
    set upstream [$feed getFirstOutput]
    if {$upstream ne "NULL" && [string match BUF* [[[$upstream getInst] getMaster] getName]]} {
        set feed [[[$upstream getInst] findITerm A] getNet]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkbuf_memory_$index]
    set net [odb::dbNet_create $block clknet_memory_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts "clock tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$feed getName] by [$buffer getName]"
    incr index
}

estimate_parasitics -placement
detailed_placement

# repair with the tree's latencies
# The SDC is read again once the tree is built, so that the port delays count from the registers' mean
# clock arrival.
set ::clock_tree_built 1
read_sdc $bank_sdc
free_scan_enable
estimate_parasitics -placement
source flow/scripts/bank_stitch.tcl
estimate_parasitics -placement

# port buffers
# Every switching port gets a buffer of its own, the scan ports too once their chains are stitched.
buffer_ports

estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
optimize_mirroring
check_placement -verbose

# tree timing in functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set report $::env(BANK_BUILD)/reports/4_1_cts.rpt
file mkdir [file dirname $report]
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_clock_latency >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout net} -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 5 -fields {fanout net} -format full_clock_expanded >> $report
report_design_area

save_bank_stage 4_1_cts
