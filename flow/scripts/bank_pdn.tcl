source flow/mgr_bank/settings.tcl
source flow/scripts/bank_load.tcl

load_bank_stage $::env(BANK_BUILD)/2_2_scan.odb

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The top joins the bank on its M6 straps, so M6 carries the pins.
define_pdn_grid -name bank -voltage_domains CORE -pins $grid_top_layer
add_pdn_stripe -grid bank -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid bank -layer M2 -width $rail_width -followpins
lassign $m5_strap width spacing pitch
add_pdn_stripe -grid bank -layer M5 -width $width -spacing $spacing -pitch $pitch -offset 0.300
lassign $m6_strap width spacing pitch
add_pdn_stripe -grid bank -layer M6 -width $width -spacing $spacing -pitch $pitch -offset 0.513
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}
add_pdn_connect -grid bank -layers {M5 M6}

# memories
# The macros' supply pins run east to west on M4 under their obstruction, so the M5 straps that cross
# them take them down.
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
    -halo [lrepeat 4 $macro_grid_halo] -default
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_bank_stage 2_3_pdn
