`timescale 1ps/1ps

module cells_tb;

reg clock = 1'b0;
reg data = 1'b0;
reg scan_enable = 1'b0;
reg scan_data = 1'b0;
reg reset_n = 1'b1;
reg set_n = 1'b1;
reg enable = 1'b0;
reg test_enable = 1'b0;
integer failures = 0;

wire plain_qn;
wire scan_qn;
wire async_qn;
wire gated_clock;

DFFHQNx1_ASAP7_75t_L plain (.QN(plain_qn), .D(data), .CLK(clock));
SDFHx1_ASAP7_75t_L scan (.QN(scan_qn), .D(data), .SE(scan_enable), .SI(scan_data), .CLK(clock));
DFFASRHQNx1_ASAP7_75t_L async (.QN(async_qn), .D(data), .RESETN(reset_n), .SETN(set_n), .CLK(clock));
ICGx1_ASAP7_75t_R gate (.GCLK(gated_clock), .ENA(enable), .SE(test_enable), .CLK(clock));

task expect(input [8*32-1:0] what, input value, input expected);
begin
    if (value === expected) begin
        $display("CELL %0s ok", what);
    end else begin
        $display("CELL %0s bad, %b where %b was expected", what, value, expected);
        failures = failures + 1;
    end
end
endtask

task edge_up;
begin
    #500 clock = 1'b1;
end
endtask

task edge_down;
begin
    #500 clock = 1'b0;
end
endtask

initial begin
    #100;
    expect("plain_starts_unknown", plain_qn, 1'bx);
    expect("async_starts_unknown", async_qn, 1'bx);

    // asynchronous reset and set, no clock edge
    reset_n = 1'b0;
    #50 expect("async_reset", async_qn, 1'b1);
    reset_n = 1'b1;
    data = 1'b1;
    edge_up;
    #1 expect("async_holds_until_clock_to_q", async_qn, 1'b1);
    #50 expect("async_takes_d", async_qn, 1'b0);
    expect("plain_takes_d", plain_qn, 1'b0);
    expect("scan_takes_d", scan_qn, 1'b0);
    edge_down;
    data = 1'b0;
    edge_up;
    #50 expect("async_takes_zero", async_qn, 1'b1);
    set_n = 1'b0;
    #50 expect("async_set", async_qn, 1'b0);
    set_n = 1'b1;
    edge_down;

    // scan path
    scan_enable = 1'b1;
    scan_data = 1'b1;
    edge_up;
    #50 expect("scan_takes_si", scan_qn, 1'b0);
    expect("plain_ignores_se", plain_qn, 1'b1);
    edge_down;
    scan_enable = 1'b0;

    // clock gate
    expect("gate_low_while_clock_low", gated_clock, 1'b0);
    edge_up;
    #50 expect("gate_blocks_when_disabled", gated_clock, 1'b0);
    enable = 1'b1;
    #50 expect("gate_ignores_enable_while_high", gated_clock, 1'b0);
    edge_down;
    edge_up;
    #50 expect("gate_passes_when_enabled", gated_clock, 1'b1);
    enable = 1'b0;
    #50 expect("gate_holds_while_high", gated_clock, 1'b1);
    edge_down;
    #50 expect("gate_falls_with_clock", gated_clock, 1'b0);
    edge_up;
    #50 expect("gate_blocks_again", gated_clock, 1'b0);
    edge_down;
    test_enable = 1'b1;
    edge_up;
    #50 expect("gate_passes_in_test", gated_clock, 1'b1);
    edge_down;

    $display("CELLS DONE %0d", failures);
    $finish;
end

endmodule
