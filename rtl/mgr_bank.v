module mgr_bank #(
    parameter RQ_DEPTH = 6,
    parameter LKP_BUFFER = 4
) (
    input core_clk,
    input ring_clk,
    input rst_n,
    input ring_rst_n,
    input lkp_valid,
    input [7:0] lkp_bucket,
    input [127:0] lkp_mgid,
    input [15:0] lkp_pkey,
    input [3:0] lkp_sl,
    input [6:0] lkp_src_port,
    input [15:0] lkp_handle,
    output lkp_credit,
    output cpy_valid,
    output [6:0] cpy_port,
    output [2:0] cpy_vl,
    output [3:0] cpy_sl,
    output [15:0] cpy_dlid,
    output [15:0] cpy_slid,
    output [15:0] cpy_vcrc,
    output [15:0] cpy_handle,
    output cpy_last,
    output cpy_drop,
    output [7:0] cpy_count,
    input cpy_credit,
    input [127:0] link_state,
    input ring_in_valid,
    input [31:0] ring_in_data,
    output ring_out_valid,
    output [31:0] ring_out_data,
    input scan_en,
    // scan_mode and scan_in only reach the flops once the chains are stitched
    // verilator lint_off UNUSEDSIGNAL
    input scan_mode,
    input [4:0] scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output [4:0] scan_out
);

reg core_reset;
reg ring_reset;

reg arrival_valid;
reg [7:0] arrival_bucket;
reg [127:0] arrival_mgid;
reg [15:0] arrival_pkey;
reg [3:0] arrival_sl;
reg [6:0] arrival_src_port;
reg [15:0] arrival_handle;
reg copy_credit;
reg [127:0] link_up;

// ring to core command path
wire request_toggle;
wire acknowledge_toggle;
wire cold_reset;
wire held_fence;
wire [2:0] held_table;
wire [7:0] held_row;
wire [127:0] held_data;
wire command_valid;
wire command_fence;
wire [2:0] command_table;
wire [7:0] command_row;
wire [127:0] command_data;
wire command_done;
wire table_write;
wire list_write_due;
wire list_write;
wire port_write;

// lookup pipeline
wire lookup_issue;
wire [7:0] lookup_bucket;
wire issue_valid;
wire [170:0] issue_request;
wire [127:0] tag_way0;
wire [127:0] tag_way1;
wire [33:0] status;
wire [127:0] bitmap_way0;
wire [127:0] bitmap_way1;
wire [31:0] list_pointer;

wire result_valid;
wire [127:0] result_masked;
wire [127:0] result_unmasked;
wire [10:0] result_pointer;
wire [59:0] result_quarters;
wire [17:0] result_groups;
wire [3:0] result_sl;
wire [15:0] result_handle;
wire result_drop;

wire queue_push;
wire queue_pop;
wire queue_empty;
wire [365:0] queue_head;
wire [127:0] head_masked;
wire [127:0] head_unmasked;
wire [10:0] head_pointer;
wire [59:0] head_quarters;
wire [17:0] head_groups;
wire [3:0] head_sl;
wire [15:0] head_handle;
wire head_drop;

// copy pipeline
wire entry_taken;
wire engine_issue_valid;
wire engine_issue_first;
wire engine_issue_last;
wire [6:0] engine_issue_port;
wire [15:0] engine_issue_slice;
wire [127:0] remaining;
wire [43:0] entry_bases;
wire [59:0] entry_quarters;
wire [127:0] entry_unmasked;
wire [3:0] entry_sl;
wire [15:0] entry_handle;
wire entry_drop;

wire read_enable;
wire [7:0] list_row;
wire stage_valid;
wire stage_first;
wire stage_last;
wire stage_drop;
wire [6:0] stage_port;
wire [3:0] stage_sl;
wire [15:0] stage_handle;
wire [2:0] stage_entry;
wire [23:0] stage_counts;
wire [127:0] list_entries;
wire [63:0] port_entry;

// reset port registers
always @(posedge core_clk) begin
    core_reset <= !rst_n;
end

always @(posedge ring_clk) begin
    ring_reset <= !ring_rst_n;
end

// port registers
// scan_en has none, because it drives the clock gate test enables in shift
always @(posedge core_clk) begin
    if (core_reset) begin
        arrival_valid <= 1'b0;
        copy_credit <= 1'b0;
    end else begin
        arrival_valid <= lkp_valid;
        copy_credit <= cpy_credit;
    end
end

always @(posedge core_clk) begin
    arrival_bucket <= lkp_bucket;
    arrival_mgid <= lkp_mgid;
    arrival_pkey <= lkp_pkey;
    arrival_sl <= lkp_sl;
    arrival_src_port <= lkp_src_port;
    arrival_handle <= lkp_handle;
    link_up <= link_state;
end

assign scan_out = 5'd0;

// ring node and command crossing
mgr_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .core_reset(core_reset),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .request_toggle(request_toggle),
    .held_fence(held_fence),
    .held_table(held_table),
    .held_row(held_row),
    .held_data(held_data),
    .cold_reset(cold_reset),
    .acknowledge_toggle(acknowledge_toggle)
);

mgr_command_cross u_command_cross (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .cold_reset(cold_reset),
    .request_toggle(request_toggle),
    .held_fence(held_fence),
    .held_table(held_table),
    .held_row(held_row),
    .held_data(held_data),
    .acknowledge_toggle(acknowledge_toggle),
    .command_valid(command_valid),
    .command_fence(command_fence),
    .command_table(command_table),
    .command_row(command_row),
    .command_data(command_data),
    .command_done(command_done)
);

mgr_bank_command u_command (
    .clk(core_clk),
    .reset(core_reset),
    .command_valid(command_valid),
    .command_fence(command_fence),
    .command_table(command_table),
    .lookup_issue(lookup_issue),
    .last_sent(cpy_valid && cpy_last),
    .table_write(table_write),
    .list_write_due(list_write_due),
    .list_write(list_write),
    .port_write(port_write),
    .command_done(command_done)
);

// input buffer and memory stage
mgr_bank_input #(
    .RQ_DEPTH(RQ_DEPTH),
    .LKP_BUFFER(LKP_BUFFER)
) u_input (
    .clk(core_clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .arrival_valid(arrival_valid),
    .arrival_bucket(arrival_bucket),
    .arrival_request({arrival_handle, arrival_src_port, arrival_sl, arrival_pkey, arrival_mgid}),
    .table_write(table_write),
    .entry_taken(entry_taken),
    .lookup_issue(lookup_issue),
    .lookup_bucket(lookup_bucket),
    .issue_valid(issue_valid),
    .issue_request(issue_request),
    .lookup_credit(lkp_credit)
);

mgr_bank_lookup_tables u_lookup_tables (
    .clk(core_clk),
    .test_enable(scan_en),
    .lookup_issue(lookup_issue),
    .lookup_bucket(lookup_bucket),
    .table_write(table_write),
    .write_table(command_table),
    .write_row(command_row),
    .write_data(command_data),
    .read_valid(issue_valid),
    .tag_way0(tag_way0),
    .tag_way1(tag_way1),
    .status(status),
    .bitmap_way0(bitmap_way0),
    .bitmap_way1(bitmap_way1),
    .list_pointer(list_pointer)
);

// match
mgr_bank_match u_match (
    .clk(core_clk),
    .reset(core_reset),
    .read_valid(issue_valid),
    .request_mgid(issue_request[127:0]),
    .request_pkey(issue_request[143:128]),
    .request_sl(issue_request[147:144]),
    .request_src_port(issue_request[154:148]),
    .request_handle(issue_request[170:155]),
    .tag_way0(tag_way0),
    .tag_way1(tag_way1),
    .status(status),
    .bitmap_way0(bitmap_way0),
    .bitmap_way1(bitmap_way1),
    .list_pointer(list_pointer),
    .link_up(link_up),
    .result_valid(result_valid),
    .result_masked(result_masked),
    .result_unmasked(result_unmasked),
    .result_pointer(result_pointer),
    .result_quarters(result_quarters),
    .result_groups(result_groups),
    .result_sl(result_sl),
    .result_handle(result_handle),
    .result_drop(result_drop)
);

// result queue
mgr_bank_queue #(
    .DEPTH(RQ_DEPTH),
    .WIDTH(366),
    .FAST_WIDTH(128)
) u_result_queue (
    .clk(core_clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .push(queue_push),
    .push_data({result_drop, result_handle, result_sl, result_groups, result_quarters, result_pointer, result_unmasked, result_masked}),
    .pop(queue_pop),
    .empty(queue_empty),
    .head_data(queue_head)
);

assign {head_drop, head_handle, head_sl, head_groups, head_quarters, head_pointer, head_unmasked, head_masked} = queue_head;

// copy engine
mgr_bank_copy_engine u_copy_engine (
    .clk(core_clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .result_valid(result_valid),
    .result_masked(result_masked),
    .result_unmasked(result_unmasked),
    .result_pointer(result_pointer),
    .result_quarters(result_quarters),
    .result_groups(result_groups),
    .result_sl(result_sl),
    .result_handle(result_handle),
    .result_drop(result_drop),
    .queue_empty(queue_empty),
    .head_masked(head_masked),
    .head_unmasked(head_unmasked),
    .head_pointer(head_pointer),
    .head_quarters(head_quarters),
    .head_groups(head_groups),
    .head_sl(head_sl),
    .head_handle(head_handle),
    .head_drop(head_drop),
    .copy_credit(copy_credit),
    .list_write_due(list_write_due),
    .queue_push(queue_push),
    .queue_pop(queue_pop),
    .entry_taken(entry_taken),
    .issue_valid(engine_issue_valid),
    .issue_first(engine_issue_first),
    .issue_last(engine_issue_last),
    .issue_port(engine_issue_port),
    .issue_slice(engine_issue_slice),
    .remaining(remaining),
    .entry_bases(entry_bases),
    .entry_quarters(entry_quarters),
    .entry_unmasked(entry_unmasked),
    .entry_sl(entry_sl),
    .entry_handle(entry_handle),
    .entry_drop(entry_drop)
);

// rank, list and port table, header
mgr_bank_rank u_rank (
    .clk(core_clk),
    .reset(core_reset),
    .issue_valid(engine_issue_valid),
    .issue_first(engine_issue_first),
    .issue_last(engine_issue_last),
    .issue_port(engine_issue_port),
    .issue_slice(engine_issue_slice),
    .remaining(remaining),
    .entry_bases(entry_bases),
    .entry_quarters(entry_quarters),
    .entry_unmasked(entry_unmasked),
    .entry_sl(entry_sl),
    .entry_handle(entry_handle),
    .entry_drop(entry_drop),
    .read_enable(read_enable),
    .list_row(list_row),
    .stage_valid(stage_valid),
    .stage_first(stage_first),
    .stage_last(stage_last),
    .stage_drop(stage_drop),
    .stage_port(stage_port),
    .stage_sl(stage_sl),
    .stage_handle(stage_handle),
    .stage_entry(stage_entry),
    .stage_counts(stage_counts)
);

mgr_bank_list_tables u_list_tables (
    .clk(core_clk),
    .test_enable(scan_en),
    .read_enable(read_enable),
    .list_row(list_row),
    .port_address(engine_issue_port),
    .list_write(list_write),
    .port_write(port_write),
    .write_row(command_row),
    .write_data(command_data),
    .read_valid(stage_valid && !stage_drop),
    .list_entries(list_entries),
    .port_entry(port_entry)
);

mgr_bank_header u_header (
    .clk(core_clk),
    .reset(core_reset),
    .stage_valid(stage_valid),
    .stage_first(stage_first),
    .stage_last(stage_last),
    .stage_drop(stage_drop),
    .stage_port(stage_port),
    .stage_sl(stage_sl),
    .stage_handle(stage_handle),
    .stage_entry(stage_entry),
    .stage_counts(stage_counts),
    .list_entries(list_entries),
    .port_entry(port_entry),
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
    .cpy_count(cpy_count)
);

// port rule, checked at the falling edge, so that every register has been written once since time zero; a
// netlist simulation starts its nets at random, and its clock can fall at time zero, where nothing is checked
always @(negedge core_clk) begin
    if (!cpy_valid) begin
        assert (`ifndef SYNTHESIS $time == 0 || `endif !cpy_last && !cpy_drop);
    end
end

endmodule
