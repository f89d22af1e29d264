`timescale 1ps/1ps

module mgr_bank_reset_tb;

localparam CORE_PERIOD = 941;
localparam RING_PERIOD = 5000;
localparam CORE_RESET_CYCLES = 20;
localparam RING_RESET_CYCLES = 16;
localparam POWER_UP_RING_CYCLES = 56;
localparam SETTLE_CYCLES = 8;
localparam CORE_RUN_CYCLES = 64;
localparam RING_RUN_CYCLES = 24;
localparam CONTROL_COUNT = 5;

// The bank takes resets that the top has already synchronized, so they change just after an edge.
reg rst_n = 1'b0;
reg ring_rst_n = 1'b0;

wire lkp_credit;
wire cpy_valid;
wire [6:0] cpy_port;
wire [2:0] cpy_vl;
wire [3:0] cpy_sl;
wire [15:0] cpy_dlid;
wire [15:0] cpy_slid;
wire [15:0] cpy_vcrc;
wire [15:0] cpy_handle;
wire cpy_last;
wire cpy_drop;
wire [7:0] cpy_count;
wire ring_out_valid;
wire [31:0] ring_out_data;
wire [4:0] scan_out;

`include "reset_watch.vh"

mgr_bank dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .lkp_valid(1'b0),
    .lkp_bucket(8'd0),
    .lkp_mgid(128'd0),
    .lkp_pkey(16'd0),
    .lkp_sl(4'd0),
    .lkp_src_port(7'd0),
    .lkp_handle(16'd0),
    .lkp_credit(lkp_credit),
    .cpy_valid(cpy_valid),
    .cpy_port(cpy_port),
    .cpy_vl(cpy_vl),
    .cpy_sl(cpy_sl),
    .cpy_dlid(cpy_dlid),
    .cpy_slid(cpy_slid),
    .cpy_vcrc(cpy_vcrc),
    .cpy_handle(cpy_handle),
    .cpy_last(cpy_last),
    .cpy_drop(cpy_drop),
    .cpy_count(cpy_count),
    .cpy_credit(1'b0),
    .link_state({128{1'b1}}),
    .ring_in_valid(1'b0),
    .ring_in_data(32'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(5'd0),
    .scan_out(scan_out)
);

// control outputs
always @(negedge core_clk) begin
    if (watch_core) begin
        sample_control(0, lkp_credit);
        sample_control(1, cpy_valid);
        sample_control(2, cpy_last);
        sample_control(3, cpy_drop);
    end
end

always @(negedge ring_clk) begin
    if (watch_ring) begin
        sample_control(4, ring_out_valid);
    end
end

task core_held(input [8*24-1:0] phase);
begin
    expect_level(phase, "core_held", "lkp_credit", lkp_credit, 1'b0);
    expect_level(phase, "core_held", "cpy_valid", cpy_valid, 1'b0);
end
endtask

task core_running(input [8*24-1:0] phase);
begin
    expect_level(phase, "core_running", "lkp_credit", lkp_credit, 1'b0);
    expect_level(phase, "core_running", "cpy_valid", cpy_valid, 1'b0);
end
endtask

task ring_held(input [8*24-1:0] phase);
begin
    expect_level(phase, "ring_held", "ring_out_valid", ring_out_valid, 1'b0);
end
endtask

task ring_running(input [8*24-1:0] phase);
begin
    expect_level(phase, "ring_running", "ring_out_valid", ring_out_valid, 1'b0);
end
endtask

// data outputs
task report_all_data(input [8*24-1:0] phase);
begin
    report_data(phase, "cpy_port", cpy_port, 7);
    report_data(phase, "cpy_vl", cpy_vl, 3);
    report_data(phase, "cpy_sl", cpy_sl, 4);
    report_data(phase, "cpy_dlid", cpy_dlid, 16);
    report_data(phase, "cpy_slid", cpy_slid, 16);
    report_data(phase, "cpy_vcrc", cpy_vcrc, 16);
    report_data(phase, "cpy_handle", cpy_handle, 16);
    report_data(phase, "cpy_count", cpy_count, 8);
    report_data(phase, "ring_out_data", ring_out_data, 32);
    report_data(phase, "scan_out", scan_out, 5);
end
endtask

initial begin
    name_control(0, "lkp_credit", "core");
    name_control(1, "cpy_valid", "core");
    name_control(2, "cpy_last", "core");
    name_control(3, "cpy_drop", "core");
    name_control(4, "ring_out_valid", "ring");
    run_phases;
    $finish;
end

endmodule
