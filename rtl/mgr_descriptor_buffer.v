module mgr_descriptor_buffer #(
    parameter DESC_DEPTH = 10
) (
    input clk,
    input reset,
    input scan_en,
    input announce,
    input write_valid,
    input [87:0] write_descriptor,
    input [127:0] holds_one,
    input [127:0] holds_two,
    input [127:0] link_up,
    input [8*7-1:0] head_ports,
    input [7:0] send0_from,
    input [7:0] send1_from,
    input pop,
    output reg head_valid,
    output reg [87:0] head_descriptor,
    output head_go,
    output head_uses,
    output head_two_left,
    output reg copy_credit
);

function integer width_for;
    input integer value;
    integer power;
    begin
        width_for = 1;
        for (power = 2; power <= value; power = power * 2) begin
            width_for = width_for + 1;
        end
    end
endfunction

localparam QUEUE_DEPTH = DESC_DEPTH - 1;
localparam COUNT_WIDTH = width_for(DESC_DEPTH);
localparam [COUNT_WIDTH-1:0] START_CREDITS = DESC_DEPTH;

reg [QUEUE_DEPTH-1:0] write_pointer;
reg [QUEUE_DEPTH-1:0] read_pointer;
reg [COUNT_WIDTH-1:0] queue_count;
reg [COUNT_WIDTH-1:0] unannounced;
reg [87:0] queue_head;
reg loaded;
reg stay_go;
reg stay_credit;
reg stay_two_left;
reg next_go;
reg next_credit;
reg next_two_left;

wire [QUEUE_DEPTH*88-1:0] entries;
wire queue_empty;
wire head_free;
wire head_waiting;
wire [7:0] stay_match;
wire [7:0] next_match;
wire head_clk;
wire read_advance;
wire [COUNT_WIDTH-1:0] count_written;
wire [COUNT_WIDTH-1:0] count_read;
wire pending;
wire [87:0] next_descriptor;
wire [6:0] stay_port;
wire [6:0] next_port;
wire stay_uses;
wire stay_sent0;
wire stay_sent1;
wire stay_one_left;
wire next_uses;
wire next_sent0;
wire next_sent1;
wire next_one_left;

integer index;
genvar slot;

// queue entries
generate
    for (slot = 0; slot < QUEUE_DEPTH; slot = slot + 1) begin : gen_entry
        reg [87:0] entry;
        wire entry_clk;

        mgr_clock_gate u_gate (
            .clk(clk),
            .enable(write_valid & write_pointer[slot]),
            .test_enable(scan_en),
            .gated_clk(entry_clk)
        );

        always @(posedge entry_clk) begin
            entry <= write_descriptor;
        end

        assign entries[slot*88 +: 88] = entry;
    end
endgenerate

always @* begin
    queue_head = 88'd0;
    for (index = 0; index < QUEUE_DEPTH; index = index + 1) begin
        queue_head = queue_head | ({88{read_pointer[index]}} & entries[index*88 +: 88]);
    end
end

// head register
// The gate opens whenever a descriptor is waiting, and the late pop selects the load at the registers.
// With the pop on the gate's enable, the gate is clocked a subtree ahead of the registers that launch
// the pop, and the enable missed setup by 92.8 ps at SS in the top's routed timing (mgr_top 6_grt.rpt).
assign queue_empty = queue_count == {COUNT_WIDTH{1'b0}};
assign head_free = pop | ~head_valid;
assign head_waiting = ~queue_empty | write_valid;
assign read_advance = head_free & head_waiting;
assign next_descriptor = queue_empty ? write_descriptor : queue_head;

mgr_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_waiting | reset),
    .test_enable(scan_en),
    .gated_clk(head_clk)
);

always @(posedge head_clk) begin
    if (read_advance | reset) begin
        head_descriptor <= next_descriptor;
    end
    if (reset) begin
        read_pointer <= {{(QUEUE_DEPTH-1){1'b0}}, 1'b1};
    end else if (read_advance) begin
        read_pointer <= {read_pointer[QUEUE_DEPTH-2:0], read_pointer[QUEUE_DEPTH-1]};
    end
end

// credit and link state of the head port
// Both the staying head and the next one are checked in every cycle, and the registered load
// picks one of them, so the merge starts from flags. The copies sent in this cycle are taken
// off here, a cycle before the counters see them. After a copy to a port that port is not
// offered two credits in the next cycle.
assign stay_port = head_descriptor[87:81];
assign next_port = next_descriptor[87:81];

generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : gen_match
        assign stay_match[slot] = head_ports[slot*7 +: 7] == stay_port;
        assign next_match[slot] = head_ports[slot*7 +: 7] == next_port;
    end
endgenerate

// a drop from the bank and a copy whose link is down take no credit
assign stay_uses = ~head_descriptor[8] & link_up[stay_port];
assign stay_sent0 = |(send0_from & stay_match);
assign stay_sent1 = |(send1_from & stay_match);
assign stay_one_left = (stay_sent0 | stay_sent1) ? holds_two[stay_port] & ~(stay_sent0 & stay_sent1) : holds_one[stay_port];

assign next_uses = ~next_descriptor[8] & link_up[next_port];
assign next_sent0 = |(send0_from & next_match);
assign next_sent1 = |(send1_from & next_match);
assign next_one_left = (next_sent0 | next_sent1) ? holds_two[next_port] & ~(next_sent0 & next_sent1) : holds_one[next_port];

always @(posedge clk) begin
    loaded <= read_advance;

    stay_go <= ~stay_uses | stay_one_left;
    stay_credit <= stay_uses;
    stay_two_left <= holds_two[stay_port] & ~stay_sent0 & ~stay_sent1;

    next_go <= ~next_uses | next_one_left;
    next_credit <= next_uses;
    next_two_left <= holds_two[next_port] & ~next_sent0 & ~next_sent1;
end

assign head_go = loaded ? next_go : stay_go;
assign head_uses = loaded ? next_credit : stay_credit;
assign head_two_left = loaded ? next_two_left : stay_two_left;

// pointers
// Every descriptor is written to the queue, and one that goes straight to an empty head is read
// out in the same cycle, so only the read side waits for the pop.
assign count_written = queue_count + {{(COUNT_WIDTH-1){1'b0}}, write_valid};
assign count_read = count_written - {{(COUNT_WIDTH-1){1'b0}}, 1'b1};

always @(posedge clk) begin
    if (reset) begin
        head_valid <= 1'b0;
        queue_count <= {COUNT_WIDTH{1'b0}};
        write_pointer <= {{(QUEUE_DEPTH-1){1'b0}}, 1'b1};
    end else begin
        head_valid <= (head_valid & ~pop) | ~queue_empty | write_valid;
        queue_count <= read_advance ? count_read : count_written;
        if (write_valid) begin
            write_pointer <= {write_pointer[QUEUE_DEPTH-2:0], write_pointer[QUEUE_DEPTH-1]};
        end
    end
end

// copy credits
// A pop takes the pulse of its cycle and the start-up credit waits one cycle, so no credit is
// lost when the two meet.
assign pending = unannounced != {COUNT_WIDTH{1'b0}};

always @(posedge clk) begin
    if (reset) begin
        unannounced <= START_CREDITS;
        copy_credit <= 1'b0;
    end else if (announce) begin
        copy_credit <= pop | pending;
        if (~pop & pending) begin
            unannounced <= unannounced - {{(COUNT_WIDTH-1){1'b0}}, 1'b1};
        end
    end
end

endmodule
