source [file join [file dirname [info script]] top_load.tcl]
set ::clock_tree_built 1
load_top $::env(TOP_WORK)/5_cts.odb
top_bank_margin
set block [ord::get_db_block]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# global route
# Without -allow_congestion an overflow stops the stage here, ahead of detailed routing.
set reports $::env(TOP_WORK)/reports
set_routing_layers -signal M2-M7 -clock M4-M7
# M2 and M3 are reserved more than the upper layers: at 0.25 on all, the first detailed-route pass left
# 24,126 markers, most of them on M2 in the spine. On the placed database these settings moved a quarter
# of M2's demand to M4 and M6 with no overflow and no loss of slack.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.2
pin_access
global_route -verbose -congestion_report_file $reports/6_grt_congestion.rpt

# repair on routed parasitics, at both corners
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement -max_displacement {2000 400}
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp -skip_crit_vt_swap -repair_tns 0
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_report_file $reports/6_grt_congestion_repair.rpt

check_placement -verbose
check_antennas -report_file $reports/6_grt_antennas.rpt

# routed timing in functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_top 6_grt
set report $reports/6_grt.rpt
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded -digits 1 >> $report

# pictures
set ::images [file join [file dirname [info script]] top_images.tcl]
gui::show "source $::images" false

global_connect
save_top 6_grt
