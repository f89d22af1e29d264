`timescale 1ns/1ps

module scan_shift_tb;
    parameter CHAINS = 5;
    parameter CYCLES = 1000;

    reg clock = 1'b0;
    reg [CHAINS-1:0] scan_in = 0;
    wire [CHAINS-1:0] scan_out;
    reg [CHAINS-1:0] stimulus [0:CYCLES-1];
    integer cycle;
    integer log;

    // instance of the netlist under test, written by scan_shift_sim.py
    `include "dut.vh"

    always #5 clock = ~clock;

    // scan_out is logged after the new scan_in has settled, so a chain without flops shows a length of 0
    initial begin
        $readmemb("scan_in.mem", stimulus);
        log = $fopen("scan_out.txt", "w");
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge clock);
            scan_in = stimulus[cycle];
            #1 $fdisplay(log, "%b", scan_out);
        end
        $fdisplay(log, "end");
        $fclose(log);
        $finish;
    end
endmodule
