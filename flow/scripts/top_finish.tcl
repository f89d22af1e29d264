source [file join [file dirname [info script]] top_load.tcl]
source [file join [file dirname [info script]] top_balance.tcl]
source [file join [file dirname [info script]] top_eco_lib.tcl]
set ::clock_tree_built 1
load_top $::env(TOP_WORK)/6_vt4.odb
set block [ord::get_db_block]

# fill
# Each threshold has its own implant, so every gap is filled from the threshold beside it.
set fill_masters {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
check_placement -verbose
global_connect

# names
rename_net_named_cells

# final database, layout and netlist
# The DEF and the database are written ahead of extraction, which drops the router's patches.
save_top 6_final
write_def $::env(TOP_WORK)/6_final.def
write_verilog -remove_cells [concat $fill_masters TAPCELL_ASAP7_75t_L] $::env(TOP_WORK)/6_final.v
write_sdc -no_timestamp $::env(TOP_WORK)/6_final.sdc

# pictures
set ::images [file join [file dirname [info script]] top_images.tcl]
set ::top_image routed
gui::show "source $::images" false

# extracted timing in functional mode
# The SPEF is read for each corner by name, since a single read leaves fast-corner hold a few
# picoseconds off sign-off's.
set spef $::env(TOP_WORK)/6_final.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

set_case_analysis 0 [get_ports scan_en]
report_top 6_final
set report $::env(TOP_WORK)/reports/6_final.rpt
set bank_slow_view [lindex $::env(TOP_SLOW_LIBS) end]
foreach clock {core_clk ring_clk} {
  set out [open $report a]
  puts $out [format "%s register arrival at SS on extracted wires: mean %.1f ps" $clock \
    [balance_report $clock [balance_groups $clock]]]
  set insertion [balance_bank_insertion $bank_slow_view $clock]
  dict for {pin arrivals} [balance_bank_groups $clock] {
    puts $out [format "%s bank tap %s: pin %.1f ps, registers %.1f ps" $clock $pin [lindex $arrivals 0] \
      [expr {[lindex $arrivals 0] + $insertion}]]
  }
  lassign [eco_group_means $clock] keys slow fast sizes
  puts $out [eco_spread_report $clock "6_final" $slow $fast $sizes]
  close $out
}
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded -digits 1 >> $report
