source [file join [file dirname [info script]] top_load.tcl]
load_top $::env(TOP_WORK)/3_pdn.odb
top_bank_margin
source [file join [file dirname [info script]] top_scan.tcl]

# port buffers
# buffer_ports passes over scan_en, which the functional constraints hold at 0,
# so its buffer is inserted by name.
remove_buffers
buffer_ports
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net scan_en -buffer_name input_scan_en

# global placement
# At a density of 0.60 the descriptor buffers packed east of the spine centre, and detailed routing
# left 24,126 markers after its first pass, most of them M2 end-of-line and short markers there, so the
# spine's cells are spread further.
global_placement -timing_driven -routability_driven -density 0.45 -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_top 4_place_global
save_top 4_place_global

# repair
# Buffers on nets that cross a bank row land over the bank and must move
# beyond the default reach of the legalizer to the spine, a strip or a channel.
repair_design -slew_margin 20 -cap_margin 20
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement -max_displacement {2000 400}
check_placement -verbose

estimate_parasitics -placement
report_top 4_place
global_connect
save_top 4_place
