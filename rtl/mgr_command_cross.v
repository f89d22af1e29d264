module mgr_command_cross (
    input core_clk,
    input core_reset,
    input cold_reset,
    input request_toggle,
    input held_fence,
    input [2:0] held_table,
    input [7:0] held_row,
    input [127:0] held_data,
    output acknowledge_toggle,
    output command_valid,
    output command_fence,
    output [2:0] command_table,
    output [7:0] command_row,
    output [127:0] command_data,
    input command_done
);

wire request_seen;
wire cold_seen;

reg seen_toggle;

// ring domain flags
mgr_sync u_request_sync (
    .clk(core_clk),
    .data_in(request_toggle),
    .data_out(request_seen)
);

mgr_sync u_cold_reset_sync (
    .clk(core_clk),
    .data_in(cold_reset),
    .data_out(cold_seen)
);

// last toggle seen
// seen_toggle has no core reset and moves only when a command completes, so a command taken
// before a core or ring reset is performed after it. only a cold reset clears it, together
// with the ring side's toggle.
always @(posedge core_clk) begin
    if (cold_seen) begin
        seen_toggle <= 1'b0;
    end else if (command_done) begin
        seen_toggle <= request_seen;
    end
end

assign acknowledge_toggle = seen_toggle;

assign command_valid = (request_seen != seen_toggle) && !core_reset && !cold_seen;

// held word, read only while command_valid
assign command_fence = held_fence;
assign command_table = held_table;
assign command_row = held_row;
assign command_data = held_data;

endmodule
