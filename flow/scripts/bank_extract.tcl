source flow/mgr_bank/settings.tcl
source flow/scripts/bank_load.tcl
load_bank_stage $::env(BANK_BUILD)/5_2_route.odb

# Extraction runs in a session of its own and the database is not written back, since extraction drops
# the router's patches from the wires that it reads.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(BANK_BUILD)/5_2_route.spef
