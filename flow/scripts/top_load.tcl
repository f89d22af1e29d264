set ::top_scripts [file dirname [file normalize [info script]]]

proc load_top {database} {
  read_db $database

  define_corners slow fast
  foreach library $::env(TOP_SLOW_LIBS) {
    read_liberty -corner slow $library
  }
  foreach library $::env(TOP_FAST_LIBS) {
    read_liberty -corner fast $library
  }

  read_sdc $::env(TOP_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::top_scripts/wire_rc.tcl
  set_dont_use $::env(TOP_DONT_USE)
}

proc save_top {stage} {
  write_db $::env(TOP_WORK)/$stage.odb
}

proc report_top {stage} {
  set file $::env(TOP_WORK)/reports/$stage.rpt
  report_design_area
  report_worst_slack -max -digits 1 > $file
  report_tns -digits 1 >> $file
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded -digits 1 >> $file
}

# The bank trunk's buffers of the first passes share their nets' names. A Verilog netlist cannot hold
# that, and a SPEF written so gives those nets' nodes to the buffers' pins, so the nets read back
# without parasitics and the banks' clock pins 70 to 130 ps early.
proc rename_net_named_cells {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
      $inst rename ${name}_buffer
    }
  }
}
