module mgr_ring_node (
    input ring_clk,
    input ring_reset,
    input core_reset,
    input ring_in_valid,
    input [31:0] ring_in_data,
    output reg ring_out_valid,
    output reg [31:0] ring_out_data,
    output reg request_toggle,
    output reg held_fence,
    output reg [2:0] held_table,
    output reg [7:0] held_row,
    output reg [127:0] held_data,
    output cold_reset,
    input acknowledge_toggle
);

localparam OPCODE_WRITE = 4'd1;
localparam OPCODE_FENCE = 4'd2;
localparam OPCODE_STATUS = 4'd3;

localparam RESULT_NONE = 2'd0;
localparam RESULT_ACCEPTED = 2'd1;
localparam RESULT_REFUSED = 2'd2;

reg word_valid;
reg [31:0] word;
reg [2:0] words_left;
reg write_taken;
reg status_taken;
reg refused;

wire core_in_reset;
wire acknowledge_seen;

// input port register
always @(posedge ring_clk) begin
    if (ring_reset) begin
        word_valid <= 1'b0;
    end else begin
        word_valid <= ring_in_valid;
    end
end

always @(posedge ring_clk) begin
    word <= ring_in_data;
end

// core domain flags
mgr_sync u_core_reset_sync (
    .clk(ring_clk),
    .data_in(core_reset),
    .data_out(core_in_reset)
);

mgr_sync u_acknowledge_sync (
    .clk(ring_clk),
    .data_in(acknowledge_toggle),
    .data_out(acknowledge_seen)
);

wire busy = request_toggle != acknowledge_seen;

// cold reset
// both resets held together as at power-up start the command handshake afresh. a shift register
// rather than a counter, so it leaves an unknown power-up state by itself. the resets reach this
// node up to five ring cycles longer than they are held at the ports, so 38 edges here keep a
// command through any overlap of less than 32 ring cycles at the ports.
localparam COLD_RESET_EDGES = 38;

reg [COLD_RESET_EDGES-1:0] reset_overlap;

always @(posedge ring_clk) begin
    if (ring_reset && core_in_reset) begin
        reset_overlap <= {reset_overlap[COLD_RESET_EDGES-2:0], 1'b1};
    end else begin
        reset_overlap <= {COLD_RESET_EDGES{1'b0}};
    end
end

assign cold_reset = reset_overlap[COLD_RESET_EDGES-1];

// header decode
wire [3:0] opcode = word[31:28];
wire [2:0] position = word[27:25];
wire [1:0] result = word[1:0];

wire header = word_valid && (words_left == 3'd0);
wire is_write = opcode == OPCODE_WRITE;
wire is_fence = opcode == OPCODE_FENCE;
wire is_status = opcode == OPCODE_STATUS;
wire is_command = is_write || is_fence;
wire known = is_command || is_status;
wire open_frame = header && known && (result == RESULT_NONE);
wire addressed = open_frame && (position == 3'd0);
wire forward = open_frame && (position != 3'd0);
wire refuse = addressed && is_command && (busy || core_in_reset);
wire accept = addressed && !refuse;

wire data_word = word_valid && (words_left != 3'd0);
wire last_data_word = data_word && (words_left == 3'd1);

wire [31:0] status_word = {29'd0, refused, core_in_reset, busy};

// frame length
always @(posedge ring_clk) begin
    if (ring_reset) begin
        words_left <= 3'd0;
        write_taken <= 1'b0;
        status_taken <= 1'b0;
    end else if (header) begin
        words_left <= is_write ? 3'd4 : (is_status ? 3'd1 : 3'd0);
        write_taken <= accept && is_write;
        status_taken <= accept && is_status;
    end else if (data_word) begin
        words_left <= words_left - 3'd1;
    end
end

// held command
// the data words go straight into the held word, because a frame is taken only when no
// command is pending, and the core side reads the held word only while one is
always @(posedge ring_clk) begin
    if (accept && is_command) begin
        held_fence <= is_fence;
        held_table <= word[24:22];
        held_row <= word[21:14];
    end
end

always @(posedge ring_clk) begin
    if (data_word && write_taken) begin
        case (words_left)
            3'd4: held_data[31:0] <= word;
            3'd3: held_data[63:32] <= word;
            3'd2: held_data[95:64] <= word;
            default: held_data[127:96] <= word;
        endcase
    end
end

// the ring reset leaves the toggle alone, so a command taken whole is still performed
always @(posedge ring_clk) begin
    if (cold_reset) begin
        request_toggle <= 1'b0;
    end else if ((accept && is_fence) || (last_data_word && write_taken)) begin
        request_toggle <= !request_toggle;
    end
end

// sticky refused bit
always @(posedge ring_clk) begin
    if (ring_reset) begin
        refused <= 1'b0;
    end else if (refuse) begin
        refused <= 1'b1;
    end else if (data_word && status_taken) begin
        refused <= 1'b0;
    end
end

// output register
always @(posedge ring_clk) begin
    if (ring_reset) begin
        ring_out_valid <= 1'b0;
    end else begin
        ring_out_valid <= word_valid;
    end
end

always @(posedge ring_clk) begin
    if (forward) begin
        ring_out_data <= {word[31:28], position - 3'd1, word[24:0]};
    end else if (accept) begin
        ring_out_data <= {word[31:2], RESULT_ACCEPTED};
    end else if (refuse) begin
        ring_out_data <= {word[31:2], RESULT_REFUSED};
    end else if (data_word && status_taken) begin
        ring_out_data <= status_word;
    end else begin
        ring_out_data <= word;
    end
end

endmodule
