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

# paths into the banks
# The banks' timing views leave out the 5% derate on the bank's own paths and the edge at the pin
# (their checks are scalars): flat timing of the eleventh pass read the path into u_bank7's
# lkp_handle[2] at -33.9 ps at SS where the views gave +9.0 ps. The repairing stages time the banks'
# core_clk checks with 40 ps more setup uncertainty than the SDC's 28 ps, so that they aim at the flat
# figure. Sign-off and the views keep the SDC alone.
proc top_bank_margin {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match mgr_bank* [[$inst getMaster] getName]]} {
      lappend pins [get_pins [$inst getName]/core_clk]
    }
  }
  set_clock_uncertainty -setup [expr {28 + 40}] $pins
}
