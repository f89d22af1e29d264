source [file join [file dirname [info script]] top_load.tcl]
load_top $::env(TOP_WORK)/4_place.odb

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Each bank draws its macros' 7.6 mW and an estimated 17 mW of logic, until its
# own power run gives the figure.
set bank_watts 0.0246
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "mgr_bank"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $bank_watts -corner slow
  }
}
set_power_activity -input -activity 0.2
set_power_activity -input_port core_clk -activity 2.0
set_power_activity -input_port ring_clk -activity 2.0
estimate_parasitics -placement
report_power -corner slow > $::env(TOP_WORK)/reports/4_place_power.rpt

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -vsrc $::env(TOP_WORK)/$net.vsrc \
    -voltage_file $::env(TOP_WORK)/reports/4_place_$net.voltage.csv
}
