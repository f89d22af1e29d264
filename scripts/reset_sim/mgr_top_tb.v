`timescale 1ps/1ps

module mgr_top_reset_tb;

localparam CORE_PERIOD = 941;
localparam RING_PERIOD = 5000;
localparam CORE_RESET_CYCLES = 20;
localparam RING_RESET_CYCLES = 16;
localparam POWER_UP_RING_CYCLES = 56;
localparam SETTLE_CYCLES = 8;
localparam CORE_RUN_CYCLES = 64;
localparam RING_RUN_CYCLES = 24;
localparam CONTROL_COUNT = 11;

reg rst_n = 1'b0;
reg ring_rst_n = 1'b0;

wire req0_ready;
wire req1_ready;
wire desc0_valid;
wire [6:0] desc0_port;
wire [63:0] desc0_lrh;
wire [15:0] desc0_vcrc;
wire [15:0] desc0_handle;
wire desc0_last;
wire desc0_drop;
wire [7:0] desc0_count;
wire desc1_valid;
wire [6:0] desc1_port;
wire [63:0] desc1_lrh;
wire [15:0] desc1_vcrc;
wire [15:0] desc1_handle;
wire desc1_last;
wire desc1_drop;
wire [7:0] desc1_count;
wire desc_credit_init;
wire ring_in_ready;
wire ring_out_valid;
wire [31:0] ring_out_data;
wire [9:0] scan_out;

`include "reset_watch.vh"

mgr_top dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .req0_valid(1'b0),
    .req0_ready(req0_ready),
    .req0_mgid(128'd0),
    .req0_pkey(16'd0),
    .req0_sl(4'd0),
    .req0_src_port(7'd0),
    .req0_handle(16'd0),
    .req1_valid(1'b0),
    .req1_ready(req1_ready),
    .req1_mgid(128'd0),
    .req1_pkey(16'd0),
    .req1_sl(4'd0),
    .req1_src_port(7'd0),
    .req1_handle(16'd0),
    .desc0_valid(desc0_valid),
    .desc0_port(desc0_port),
    .desc0_lrh(desc0_lrh),
    .desc0_vcrc(desc0_vcrc),
    .desc0_handle(desc0_handle),
    .desc0_last(desc0_last),
    .desc0_drop(desc0_drop),
    .desc0_count(desc0_count),
    .desc1_valid(desc1_valid),
    .desc1_port(desc1_port),
    .desc1_lrh(desc1_lrh),
    .desc1_vcrc(desc1_vcrc),
    .desc1_handle(desc1_handle),
    .desc1_last(desc1_last),
    .desc1_drop(desc1_drop),
    .desc1_count(desc1_count),
    .desc_credit_init(desc_credit_init),
    .credit_return(128'd0),
    .link_state({128{1'b1}}),
    .ring_in_valid(1'b0),
    .ring_in_data(32'd0),
    .ring_in_ready(ring_in_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(10'd0),
    .scan_out(scan_out)
);

// control outputs
always @(negedge core_clk) begin
    if (watch_core) begin
        sample_control(0, req0_ready);
        sample_control(1, req1_ready);
        sample_control(2, desc0_valid);
        sample_control(3, desc1_valid);
        sample_control(4, desc0_last);
        sample_control(5, desc1_last);
        sample_control(6, desc0_drop);
        sample_control(7, desc1_drop);
        sample_control(8, desc_credit_init);
    end
end

always @(negedge ring_clk) begin
    if (watch_ring) begin
        sample_control(9, ring_in_ready);
        sample_control(10, ring_out_valid);
    end
end

task core_held(input [8*24-1:0] phase);
begin
    expect_level(phase, "core_held", "req0_ready", req0_ready, 1'b0);
    expect_level(phase, "core_held", "req1_ready", req1_ready, 1'b0);
    expect_level(phase, "core_held", "desc0_valid", desc0_valid, 1'b0);
    expect_level(phase, "core_held", "desc1_valid", desc1_valid, 1'b0);
    expect_level(phase, "core_held", "desc_credit_init", desc_credit_init, 1'b1);
end
endtask

task core_running(input [8*24-1:0] phase);
begin
    expect_level(phase, "core_running", "req0_ready", req0_ready, 1'b1);
    expect_level(phase, "core_running", "req1_ready", req1_ready, 1'b1);
    expect_level(phase, "core_running", "desc0_valid", desc0_valid, 1'b0);
    expect_level(phase, "core_running", "desc1_valid", desc1_valid, 1'b0);
    expect_level(phase, "core_running", "desc_credit_init", desc_credit_init, 1'b0);
end
endtask

task ring_held(input [8*24-1:0] phase);
begin
    expect_level(phase, "ring_held", "ring_in_ready", ring_in_ready, 1'b0);
    expect_level(phase, "ring_held", "ring_out_valid", ring_out_valid, 1'b0);
end
endtask

task ring_running(input [8*24-1:0] phase);
begin
    expect_level(phase, "ring_running", "ring_in_ready", ring_in_ready, 1'b1);
    expect_level(phase, "ring_running", "ring_out_valid", ring_out_valid, 1'b0);
end
endtask

// data outputs
task report_all_data(input [8*24-1:0] phase);
begin
    report_data(phase, "desc0_port", desc0_port, 7);
    report_data(phase, "desc0_lrh", desc0_lrh, 64);
    report_data(phase, "desc0_vcrc", desc0_vcrc, 16);
    report_data(phase, "desc0_handle", desc0_handle, 16);
    report_data(phase, "desc0_count", desc0_count, 8);
    report_data(phase, "desc1_port", desc1_port, 7);
    report_data(phase, "desc1_lrh", desc1_lrh, 64);
    report_data(phase, "desc1_vcrc", desc1_vcrc, 16);
    report_data(phase, "desc1_handle", desc1_handle, 16);
    report_data(phase, "desc1_count", desc1_count, 8);
    report_data(phase, "ring_out_data", ring_out_data, 32);
    report_data(phase, "scan_out", scan_out, 10);
end
endtask

initial begin
    name_control(0, "req0_ready", "core");
    name_control(1, "req1_ready", "core");
    name_control(2, "desc0_valid", "core");
    name_control(3, "desc1_valid", "core");
    name_control(4, "desc0_last", "core");
    name_control(5, "desc1_last", "core");
    name_control(6, "desc0_drop", "core");
    name_control(7, "desc1_drop", "core");
    name_control(8, "desc_credit_init", "core");
    name_control(9, "ring_in_ready", "ring");
    name_control(10, "ring_out_valid", "ring");
    run_phases;
    $finish;
end

endmodule
