module mgr_bank_header (
    input clk,
    input reset,
    input stage_valid,
    input stage_first,
    input stage_last,
    input stage_drop,
    input [6:0] stage_port,
    input [3:0] stage_sl,
    input [15:0] stage_handle,
    input [2:0] stage_entry,
    input [23:0] stage_counts,
    input [127:0] list_entries,
    input [63:0] port_entry,
    output reg cpy_valid,
    output reg [6:0] cpy_port,
    output reg [2:0] cpy_vl,
    output reg [3:0] cpy_sl,
    output reg [15:0] cpy_dlid,
    output reg [15:0] cpy_slid,
    output reg [15:0] cpy_vcrc,
    output reg [15:0] cpy_handle,
    output reg cpy_last,
    output reg cpy_drop,
    output reg [7:0] cpy_count
);

reg copy_valid;
reg copy_last;
reg copy_drop;
reg [6:0] copy_port;
reg [3:0] copy_sl;
reg [15:0] copy_handle;
reg [2:0] copy_entry;
reg [7:0] copy_count;
reg [7:0] entry_count;

function [15:0] vcrc_seed;
    input [63:0] header;
    integer index;
    reg [15:0] crc;
    reg feedback;
    begin
        crc = 16'hFFFF;
        for (index = 63; index >= 0; index = index - 1) begin
            feedback = crc[15] ^ header[index];
            crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h100B : 16'h0000);
        end
        vcrc_seed = crc;
    end
endfunction

// header bits that feed one bit of the seed
function [63:0] vcrc_row;
    input [3:0] bit_index;
    integer column;
    reg [15:0] zero_state;
    reg [15:0] state;
    begin
        zero_state = vcrc_seed(64'd0);
        for (column = 0; column < 64; column = column + 1) begin
            state = vcrc_seed(64'd1 << column) ^ zero_state;
            vcrc_row[column] = state[bit_index];
        end
    end
endfunction

localparam [15:0] VCRC_EMPTY = vcrc_seed(64'd0);

// copy count
// the first copy of an entry adds itself to the bits left behind it, and later copies
// repeat the count of the first
wire [7:0] count_sum = ({2'd0, stage_counts[5:0]} + {2'd0, stage_counts[11:6]}) + ({2'd0, stage_counts[17:12]} + {2'd0, stage_counts[23:18]}) + {7'd0, !stage_drop};
wire [7:0] count = stage_first ? count_sum : entry_count;

always @(posedge clk) begin
    if (stage_valid) begin
        entry_count <= count;
    end
end

// read stage
always @(posedge clk) begin
    if (reset) begin
        copy_valid <= 1'b0;
    end else begin
        copy_valid <= stage_valid;
    end
end

always @(posedge clk) begin
    copy_last <= stage_last;
    copy_drop <= stage_drop;
    copy_port <= stage_port;
    copy_sl <= stage_sl;
    copy_handle <= stage_handle;
    copy_entry <= stage_entry;
    copy_count <= count;
end

// header fields
wire [7:0] entry_select = 8'd1 << copy_entry;
wire [15:0] sl_select = 16'd1 << copy_sl;

reg [15:0] dlid;
reg [2:0] vl;

integer select;
always @(*) begin
    dlid = 16'd0;
    for (select = 0; select < 8; select = select + 1) begin
        dlid = dlid | ({16{entry_select[select]}} & list_entries[16*select +: 16]);
    end
end

always @(*) begin
    vl = 3'd0;
    for (select = 0; select < 16; select = select + 1) begin
        vl = vl | ({3{sl_select[select]}} & port_entry[3*select +: 3]);
    end
end

wire [15:0] slid = port_entry[63:48];
wire [63:0] header = {1'b0, vl, 4'd0, copy_sl, 2'b00, 2'b11, dlid, 5'd0, 11'd0, slid};
wire keep = !copy_drop;

// the seed is affine in the header, so each bit is the parity of a fixed set of header
// bits, which keeps the tree balanced instead of following the serial register
wire [15:0] vcrc;

genvar seed_bit;
generate
    for (seed_bit = 0; seed_bit < 16; seed_bit = seed_bit + 1) begin : vcrc_tree
        localparam [63:0] ROW = vcrc_row(seed_bit);

        assign vcrc[seed_bit] = VCRC_EMPTY[seed_bit] ^ (^(header & ROW));
    end
endgenerate

// bank outputs
always @(posedge clk) begin
    if (reset) begin
        cpy_valid <= 1'b0;
        cpy_last <= 1'b0;
        cpy_drop <= 1'b0;
    end else begin
        cpy_valid <= copy_valid;
        cpy_last <= copy_valid & copy_last;
        cpy_drop <= copy_valid & copy_drop;
    end
end

always @(posedge clk) begin
    cpy_port <= {7{keep}} & copy_port;
    cpy_vl <= {3{keep}} & vl;
    cpy_sl <= {4{keep}} & copy_sl;
    cpy_dlid <= {16{keep}} & dlid;
    cpy_slid <= {16{keep}} & slid;
    cpy_vcrc <= {16{keep}} & vcrc;
    cpy_handle <= copy_handle;
    cpy_count <= copy_count;
end

endmodule
