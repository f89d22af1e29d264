source flow/mgr_bank/settings.tcl
source flow/scripts/bank_load.tcl

set corner $::env(VIEW_CORNER)
read_bank_liberty $corner
# The views come from the routed bank (6_final.odb, extracted wires) or, early, from its clock tree
# stage (4_1_cts.odb, placement estimates): the top is built against the early ones.
set source_db $::env(VIEW_SOURCE)
set routed [string match *6_final.odb $source_db]
read_db $source_db
set ::clock_tree_built 1
source $platform_dir/setRC.tcl

# constraints without drivers
# write_timing_model would count the clock port's driving cell into every arc, so the view is written
# from a copy of the SDC without set_driving_cell. The top applies its own drivers.
set views $::env(VIEW_DIR)
set source [open $bank_sdc]
set copy [open $views/mgr_bank_views.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $copy $line
    }
}
close $source
close $copy
read_sdc $views/mgr_bank_views.sdc

if {$routed} {
    # The extraction annotates the database, not the timer: without the SPEF read back, the view was
    # timed on pin loads alone and gave the bank's core_clk registers 198 ps of insertion at SS, against
    # 263 ps on its extracted wires.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $views/mgr_bank_$corner.spef
    read_spef $views/mgr_bank_$corner.spef
} else {
    # the clock wires as the tree was built on them (bank_cts.tcl), not the platform's estimate
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}
write_timing_model -library_name mgr_bank_$corner -cell_name mgr_bank $views/mgr_bank_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/mgr_bank.lef
}
