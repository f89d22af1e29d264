set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# buffer chain
set stages 12
set netlist [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] wire_delay_[pid].v]
set file [open $netlist w]
puts $file "module chain (clk, a, y);\n input clk;\n input a;\n output y;"
for {set i 0} {$i <= $stages} {incr i} {
    puts $file " wire n$i;"
}
puts $file " SDFHx1_ASAP7_75t_R launch (.CLK(clk), .D(a), .SE(1'b0), .SI(1'b0), .QN(n0));"
puts $file " SDFHx1_ASAP7_75t_R capture (.CLK(clk), .D(n$stages), .SE(1'b0), .SI(1'b0), .QN(y));"
for {set i 0} {$i < $stages} {incr i} {
    puts $file " BUFx4_ASAP7_75t_R b$i (.A(n$i), .Y(n[expr {$i + 1}]));"
}
puts $file "endmodule"
close $file
read_verilog $netlist
link_design chain
file delete $netlist

create_clock -name clk -period 1000 [get_ports clk]
set_input_transition 30 [get_ports clk]
set input_cap [get_property [get_lib_pins */BUFx4_ASAP7_75t_R/A] capacitance]

# repeated wire
# The r (kohm/um) and c (fF/um) figures are the platform's setRC.tcl figures for the flow's signal estimate,
# M4 and M7. Each wire is a pi model with its Elmore delay to the next buffer.
puts "layer   spacing (um)  per stage (ps)  ps/mm  slew (ps)"
foreach {layer r c} {signal 0.0323151 0.173323 M4 0.0203083 0.189434 M7 0.0125311 0.147030} {
    foreach length {50 100 150 200} {
        set wire_r [expr {$r * $length}]
        set wire_c [expr {$c * $length}]
        for {set i 0} {$i < $stages - 1} {incr i} {
            sta::set_pi_model b$i/Y [expr {$wire_c / 2}] $wire_r [expr {$wire_c / 2}]
            sta::set_elmore b$i/Y b[expr {$i + 1}]/A [expr {$wire_r * ($wire_c / 2 + $input_cap)}]
        }
        # sta crashed when the arrivals were read before any report, so a report runs first
        report_checks -to capture/D > /dev/null
        set stage [expr {([get_property [get_pins b9/A] arrival_max_rise] - [get_property [get_pins b3/A] arrival_max_rise]) / 6.0}]
        puts [format "%-7s %12d  %14.1f  %5.0f  %9.1f" $layer $length $stage [expr {$stage / $length * 1000}] \
            [get_property [get_pins b8/A] slew_max_rise]]
    }
}

# register ends
sta::with_output_to_variable text {report_checks -to capture/D -digits 1}
regexp {(\S+)\s+\S+\s+\S+ launch/QN} $text -> clock_to_output
regexp {(-\S+)\s+\S+\s+library setup time} $text -> setup
puts [format "SDFHx1 clock to output %.1f ps, setup %.1f ps, at the last spacing of M7" $clock_to_output [expr {-$setup}]]
