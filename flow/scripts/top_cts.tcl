source [file join [file dirname [info script]] top_load.tcl]
load_top $::env(TOP_WORK)/4_place.odb
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M4-M7
# Clock wires are estimated on M5, where the tree runs, since the platform's figure is for the thin layers.
set_wire_rc -clock -layer M5

# tree
# The banks are sinks whose insertion delay comes from their timing views, so the tree builder clocks
# them early by that much and the top's registers meet the banks' registers near the same time. It finds
# no layout for the dummy load it picks (CTS-0118), so it places none.
repair_clock_inverters
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -balance_levels \
  -dont_use_dummy_load -repair_clock_nets
estimate_parasitics -placement
detailed_placement -max_displacement {2000 400}

foreach clock {core_clk ring_clk} {
  foreach iterm [[$block findNet $clock] getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    puts [format "clock tree: %s drives %s at %.1f %.1f um" $clock [[$iterm getInst] getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}

# repair with the tree's latencies
# The SDC is read again once the tree is built, so that the port delays count from the registers' mean
# clock arrival. scan_en is left free, so the shift paths get hold repair with the rest.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement
source [file join [file dirname [info script]] top_stitch.tcl]

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
# Repair after the tree is bounded to the worst path of each endpoint, and hold waits for global route,
# since the first tree left the top's registers spread over 200 ps and hold repair on it ran for hours.
repair_timing -setup -skip_last_gasp -repair_tns 0
detailed_placement -max_displacement {2000 400}
check_placement -verbose

# tree timing in functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_top 5_cts
set report $::env(TOP_WORK)/reports/5_cts.rpt
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded -digits 1 >> $report

global_connect
save_top 5_cts
