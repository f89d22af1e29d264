source flow/mgr_bank/settings.tcl
source flow/scripts/bank_load.tcl

set ::clock_tree_built 1
load_bank_stage $::env(BANK_BUILD)/4_1_cts.odb

set_dont_use $bank_dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_route_layers
free_scan_enable

# global route
# Without -allow_congestion an overflow stops the stage here, ahead of detailed routing.
set reports $::env(BANK_BUILD)/reports
file mkdir $reports
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_layer_adjustment
pin_access
global_route -verbose -congestion_report_file $reports/5_1_grt_congestion.rpt

# repair on routed parasitics
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_repair.rpt

# The extracted wires read up to 45 ps slower than these estimates on the match stage's wide select
# nets (u_match.result_masked[118]: +35.0 ps here, -9.6 ps extracted, most of it in the wire to one of
# a BUFx5's 78 loads), so setup is repaired with a margin.
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp -setup_margin 50
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
# Hold buffers on the shift paths load the scan inputs: the first routed bank kept eight pins over the
# slow corner's 320 ps slew limit, four of them seen here already. Slew is repaired again with a margin,
# and hold once more after it. A 104 um scan hop read 259 ps here and 322.8 ps on extracted wires, so the
# margin covers 25%.
repair_design -slew_margin 30 -cap_margin 10
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_timing.rpt
check_placement -verbose

# antennas
# The kit's technology LEF has no antenna rules and the library no diode, so repair has nothing to act
# on and the check stands in for it.
check_antennas -report_file $reports/5_1_grt_antennas.rpt

# routed timing in functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
set report $reports/5_1_grt.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout net} -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 5 -fields {fanout net} -format full_clock_expanded >> $report
report_design_area

# pictures
set ::bank_image placed
gui::show "source flow/scripts/bank_images.tcl" false

save_bank_stage 5_1_grt

# detailed route
detailed_route -output_drc $reports/5_2_route_drc.rpt -output_maze $::env(BANK_BUILD)/maze.log \
    -droute_end_iter $route_end_iteration -verbose 1
check_antennas -report_file $reports/5_2_route_antennas.rpt
report_design_area

save_bank_stage 5_2_route
