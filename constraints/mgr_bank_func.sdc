set core_period 941
set ring_period 5000

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# test controls
# scan_en is held low in functional mode, which closes the scan multiplexers and the clock gates' test enable.
set_case_analysis 0 [get_ports scan_en]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAM macros have a typical view only, so they get twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_* */fakeram7_* */fakeregfile_*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_* */fakeram7_* */fakeregfile_*}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# core_clk interfaces
# Every port is registered at its pin, so the bank keeps 40% of the period between pin and register and
# leaves 60% to the top in any of the eight placements.
set core_budget [expr {0.6 * $core_period}]
set core_inputs [get_ports {lkp_* cpy_* link_state* rst_n} -filter "direction == input"]
set core_outputs [get_ports {lkp_* cpy_*} -filter "direction == output"]
set_input_delay {*}[at_mean_arrival core_clk] -max $core_budget $core_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $core_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max $core_budget $core_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $core_outputs

# ring_clk interfaces
set ring_budget [expr {0.6 * $ring_period}]
set ring_inputs [get_ports {ring_in_* ring_rst_n}]
set ring_outputs [get_ports {ring_out_*}]
set_input_delay {*}[at_mean_arrival ring_clk] -max $ring_budget $ring_inputs
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_inputs
set_output_delay {*}[at_mean_arrival ring_clk] -max $ring_budget $ring_outputs
set_output_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_outputs

# scan ports
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}[at_mean_arrival core_clk] -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $core_scan_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $core_scan_outputs
set_input_delay {*}[at_mean_arrival ring_clk] -max [expr {0.4 * $ring_period}] [get_ports {scan_in[4]}]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}[at_mean_arrival ring_clk] -max [expr {0.4 * $ring_period}] [get_ports {scan_out[4]}]
set_output_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports {scan_out[4]}]

# crossings between core_clk and ring_clk
# Ring to core carries the request toggle and the cold reset flag into synchronizers, and the held
# command word, which the core reads only while the synchronized toggle qualifies it. One core period bounds
# the skew between the toggle and the word.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# the clocks are asynchronous, so a hold check across the crossing has no meaning
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Core to ring carries the acknowledge toggle and the registered core reset, each into a synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# asynchronous clocks, as above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
