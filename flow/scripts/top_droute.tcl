source [file join [file dirname [info script]] top_load.tcl]
set ::clock_tree_built 1
load_top $::env(TOP_WORK)/6_grt.odb
set reports $::env(TOP_WORK)/reports

# detailed route
detailed_route -output_drc $reports/6_route_drc.rpt -output_maze $::env(TOP_WORK)/maze.log -verbose 1
check_antennas -report_file $reports/6_route_antennas.rpt
report_design_area

save_top 6_route
