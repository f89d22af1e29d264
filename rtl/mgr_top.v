module mgr_top #(
    parameter DESC_DEPTH = 10
) (
    input core_clk,
    input rst_n,
    input ring_clk,
    input ring_rst_n,
    input req0_valid,
    output req0_ready,
    input [127:0] req0_mgid,
    input [15:0] req0_pkey,
    input [3:0] req0_sl,
    input [6:0] req0_src_port,
    input [15:0] req0_handle,
    input req1_valid,
    output req1_ready,
    input [127:0] req1_mgid,
    input [15:0] req1_pkey,
    input [3:0] req1_sl,
    input [6:0] req1_src_port,
    input [15:0] req1_handle,
    output desc0_valid,
    output [6:0] desc0_port,
    output [63:0] desc0_lrh,
    output [15:0] desc0_vcrc,
    output [15:0] desc0_handle,
    output desc0_last,
    output desc0_drop,
    output [7:0] desc0_count,
    output desc1_valid,
    output [6:0] desc1_port,
    output [63:0] desc1_lrh,
    output [15:0] desc1_vcrc,
    output [15:0] desc1_handle,
    output desc1_last,
    output desc1_drop,
    output [7:0] desc1_count,
    output desc_credit_init,
    input [127:0] credit_return,
    input [127:0] link_state,
    input ring_in_valid,
    input [31:0] ring_in_data,
    output ring_in_ready,
    output ring_out_valid,
    output [31:0] ring_out_data,
    input scan_en,
    input scan_mode,
    input [9:0] scan_in,
    output [9:0] scan_out
);

wire core_reset;
wire ring_reset;
wire [7:0] bank_rst_n;
wire [7:0] bank_ring_rst_n;

wire [7:0] credit_available;
wire [7:0] lane0_first_target;
wire [7:0] lane0_second_target;
wire lane0_take_first;
wire lane0_take_second;
wire [178:0] lane0_issue_request;
wire [7:0] lane1_first_target;
wire [7:0] lane1_second_target;
wire lane1_take_first;
wire lane1_take_second;
wire [178:0] lane1_issue_request;

wire [7:0] lookup_valid;
wire [63:0] lookup_bucket;
wire [1023:0] lookup_mgid;
wire [127:0] lookup_pkey;
wire [31:0] lookup_sl;
wire [55:0] lookup_src_port;
wire [127:0] lookup_handle;
wire [7:0] lookup_credit;

wire [7:0] copy_valid;
wire [55:0] copy_port;
wire [23:0] copy_vl;
wire [31:0] copy_sl;
wire [127:0] copy_dlid;
wire [127:0] copy_slid;
wire [127:0] copy_vcrc;
wire [127:0] copy_handle;
wire [7:0] copy_last;
wire [7:0] copy_drop;
wire [63:0] copy_count;
wire [7:0] copy_credit;

wire [4*128-1:0] link_column;
wire [127:0] holds_one;
wire [127:0] holds_two;

wire [8*5-1:0] bank_scan_in;
wire [8*5-1:0] bank_scan_out;

wire [8:0] ring_hop_valid;
wire [9*32-1:0] ring_hop_data;

// scan chains
// Chain k (0 to 7) runs through chains 0 to 3 of bank k, chain 8 through chain 4 of banks 0 to 3 and
// chain 9 through chain 4 of banks 4 to 7. The flow stitches the top's own flops between each chain's
// last bank and its scan_out.
genvar bank;
generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : gen_scan
        assign bank_scan_in[bank*5 +: 4] = {bank_scan_out[bank*5 +: 3], scan_in[bank]};
        if (bank % 4 == 0) begin : gen_head
            assign bank_scan_in[bank*5 + 4] = scan_in[8 + bank / 4];
        end else begin : gen_next
            assign bank_scan_in[bank*5 + 4] = bank_scan_out[(bank - 1)*5 + 4];
        end
        assign scan_out[bank] = bank_scan_out[bank*5 + 3];
    end
endgenerate
assign scan_out[8] = bank_scan_out[3*5 + 4];
assign scan_out[9] = bank_scan_out[7*5 + 4];

// resets
mgr_reset_distribution u_reset_distribution (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .bank_rst_n(bank_rst_n),
    .bank_ring_rst_n(bank_ring_rst_n),
    .core_reset(core_reset),
    .ring_reset(ring_reset)
);

// request side
mgr_request_lane u_request_lane0 (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .request_valid(req0_valid),
    .request_ready(req0_ready),
    .request_mgid(req0_mgid),
    .request_pkey(req0_pkey),
    .request_sl(req0_sl),
    .request_src_port(req0_src_port),
    .request_handle(req0_handle),
    .credit_available(credit_available),
    .first_target(lane0_first_target),
    .second_target(lane0_second_target),
    .take_first(lane0_take_first),
    .take_second(lane0_take_second),
    .issue_request(lane0_issue_request)
);

mgr_request_lane u_request_lane1 (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .request_valid(req1_valid),
    .request_ready(req1_ready),
    .request_mgid(req1_mgid),
    .request_pkey(req1_pkey),
    .request_sl(req1_sl),
    .request_src_port(req1_src_port),
    .request_handle(req1_handle),
    .credit_available(credit_available),
    .first_target(lane1_first_target),
    .second_target(lane1_second_target),
    .take_first(lane1_take_first),
    .take_second(lane1_take_second),
    .issue_request(lane1_issue_request)
);

mgr_request_crossbar u_request_crossbar (
    .clk(core_clk),
    .reset(core_reset),
    .lane0_first_target(lane0_first_target),
    .lane0_second_target(lane0_second_target),
    .lane0_take_first(lane0_take_first),
    .lane0_take_second(lane0_take_second),
    .lane0_issue_request(lane0_issue_request),
    .lane1_first_target(lane1_first_target),
    .lane1_second_target(lane1_second_target),
    .lane1_take_first(lane1_take_first),
    .lane1_take_second(lane1_take_second),
    .lane1_issue_request(lane1_issue_request),
    .credit_available(credit_available),
    .lookup_credit(lookup_credit),
    .lookup_valid(lookup_valid),
    .lookup_bucket(lookup_bucket),
    .lookup_mgid(lookup_mgid),
    .lookup_pkey(lookup_pkey),
    .lookup_sl(lookup_sl),
    .lookup_src_port(lookup_src_port),
    .lookup_handle(lookup_handle)
);

// link state
mgr_link_state u_link_state (
    .clk(core_clk),
    .link_state(link_state),
    .link_column(link_column)
);

// ring port
mgr_ring_port u_ring_port (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_in_ready(ring_in_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .chain_in_valid(ring_hop_valid[0]),
    .chain_in_data(ring_hop_data[0 +: 32]),
    .chain_out_valid(ring_hop_valid[8]),
    .chain_out_data(ring_hop_data[8*32 +: 32])
);

// banks, ring order 0 1 2 3 7 6 5 4
mgr_bank u_bank0 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .rst_n(bank_rst_n[0]),
    .ring_rst_n(bank_ring_rst_n[0]),
    .lkp_valid(lookup_valid[0]),
    .lkp_bucket(lookup_bucket[0 +: 8]),
    .lkp_mgid(lookup_mgid[0 +: 128]),
    .lkp_pkey(lookup_pkey[0 +: 16]),
    .lkp_sl(lookup_sl[0 +: 4]),
    .lkp_src_port(lookup_src_port[0 +: 7]),
    .lkp_handle(lookup_handle[0 +: 16]),
    .lkp_credit(lookup_credit[0]),
    .cpy_valid(copy_valid[0]),
    .cpy_port(copy_port[0 +: 7]),
    .cpy_vl(copy_vl[0 +: 3]),
    .cpy_sl(copy_sl[0 +: 4]),
    .cpy_dlid(copy_dlid[0 +: 16]),
    .cpy_slid(copy_slid[0 +: 16]),
    .cpy_vcrc(copy_vcrc[0 +: 16]),
    .cpy_handle(copy_handle[0 +: 16]),
    .cpy_last(copy_last[0]),
    .cpy_drop(copy_drop[0]),
    .cpy_count(copy_count[0 +: 8]),
    .cpy_credit(copy_credit[0]),
    .link_state(link_column[0 +: 128]),
    .ring_in_valid(ring_hop_valid[0]),
    .ring_in_data(ring_hop_data[0 +: 32]),
    .ring_out_valid(ring_hop_valid[1]),
    .ring_out_data(ring_hop_data[32 +: 32]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(bank_scan_in[0 +: 5]),
    .scan_out(bank_scan_out[0 +: 5])
);

mgr_bank u_bank1 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .rst_n(bank_rst_n[1]),
    .ring_rst_n(bank_ring_rst_n[1]),
    .lkp_valid(lookup_valid[1]),
    .lkp_bucket(lookup_bucket[8 +: 8]),
    .lkp_mgid(lookup_mgid[128 +: 128]),
    .lkp_pkey(lookup_pkey[16 +: 16]),
    .lkp_sl(lookup_sl[4 +: 4]),
    .lkp_src_port(lookup_src_port[7 +: 7]),
    .lkp_handle(lookup_handle[16 +: 16]),
    .lkp_credit(lookup_credit[1]),
    .cpy_valid(copy_valid[1]),
    .cpy_port(copy_port[7 +: 7]),
    .cpy_vl(copy_vl[3 +: 3]),
    .cpy_sl(copy_sl[4 +: 4]),
    .cpy_dlid(copy_dlid[16 +: 16]),
    .cpy_slid(copy_slid[16 +: 16]),
    .cpy_vcrc(copy_vcrc[16 +: 16]),
    .cpy_handle(copy_handle[16 +: 16]),
    .cpy_last(copy_last[1]),
    .cpy_drop(copy_drop[1]),
    .cpy_count(copy_count[8 +: 8]),
    .cpy_credit(copy_credit[1]),
    .link_state(link_column[128 +: 128]),
    .ring_in_valid(ring_hop_valid[1]),
    .ring_in_data(ring_hop_data[32 +: 32]),
    .ring_out_valid(ring_hop_valid[2]),
    .ring_out_data(ring_hop_data[64 +: 32]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(bank_scan_in[5 +: 5]),
    .scan_out(bank_scan_out[5 +: 5])
);

mgr_bank u_bank2 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .rst_n(bank_rst_n[2]),
    .ring_rst_n(bank_ring_rst_n[2]),
    .lkp_valid(lookup_valid[2]),
    .lkp_bucket(lookup_bucket[16 +: 8]),
    .lkp_mgid(lookup_mgid[256 +: 128]),
    .lkp_pkey(lookup_pkey[32 +: 16]),
    .lkp_sl(lookup_sl[8 +: 4]),
    .lkp_src_port(lookup_src_port[14 +: 7]),
    .lkp_handle(lookup_handle[32 +: 16]),
    .lkp_credit(lookup_credit[2]),
    .cpy_valid(copy_valid[2]),
    .cpy_port(copy_port[14 +: 7]),
    .cpy_vl(copy_vl[6 +: 3]),
    .cpy_sl(copy_sl[8 +: 4]),
    .cpy_dlid(copy_dlid[32 +: 16]),
    .cpy_slid(copy_slid[32 +: 16]),
    .cpy_vcrc(copy_vcrc[32 +: 16]),
    .cpy_handle(copy_handle[32 +: 16]),
    .cpy_last(copy_last[2]),
    .cpy_drop(copy_drop[2]),
    .cpy_count(copy_count[16 +: 8]),
    .cpy_credit(copy_credit[2]),
    .link_state(link_column[256 +: 128]),
    .ring_in_valid(ring_hop_valid[2]),
    .ring_in_data(ring_hop_data[64 +: 32]),
    .ring_out_valid(ring_hop_valid[3]),
    .ring_out_data(ring_hop_data[96 +: 32]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(bank_scan_in[10 +: 5]),
    .scan_out(bank_scan_out[10 +: 5])
);

mgr_bank u_bank3 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .rst_n(bank_rst_n[3]),
    .ring_rst_n(bank_ring_rst_n[3]),
    .lkp_valid(lookup_valid[3]),
    .lkp_bucket(lookup_bucket[24 +: 8]),
    .lkp_mgid(lookup_mgid[384 +: 128]),
    .lkp_pkey(lookup_pkey[48 +: 16]),
    .lkp_sl(lookup_sl[12 +: 4]),
    .lkp_src_port(lookup_src_port[21 +: 7]),
    .lkp_handle(lookup_handle[48 +: 16]),
    .lkp_credit(lookup_credit[3]),
    .cpy_valid(copy_valid[3]),
    .cpy_port(copy_port[21 +: 7]),
    .cpy_vl(copy_vl[9 +: 3]),
    .cpy_sl(copy_sl[12 +: 4]),
    .cpy_dlid(copy_dlid[48 +: 16]),
    .cpy_slid(copy_slid[48 +: 16]),
    .cpy_vcrc(copy_vcrc[48 +: 16]),
    .cpy_handle(copy_handle[48 +: 16]),
    .cpy_last(copy_last[3]),
    .cpy_drop(copy_drop[3]),
    .cpy_count(copy_count[24 +: 8]),
    .cpy_credit(copy_credit[3]),
    .link_state(link_column[384 +: 128]),
    .ring_in_valid(ring_hop_valid[3]),
    .ring_in_data(ring_hop_data[96 +: 32]),
    .ring_out_valid(ring_hop_valid[4]),
    .ring_out_data(ring_hop_data[128 +: 32]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(bank_scan_in[15 +: 5]),
    .scan_out(bank_scan_out[15 +: 5])
);

mgr_bank u_bank4 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .rst_n(bank_rst_n[4]),
    .ring_rst_n(bank_ring_rst_n[4]),
    .lkp_valid(lookup_valid[4]),
    .lkp_bucket(lookup_bucket[32 +: 8]),
    .lkp_mgid(lookup_mgid[512 +: 128]),
    .lkp_pkey(lookup_pkey[64 +: 16]),
    .lkp_sl(lookup_sl[16 +: 4]),
    .lkp_src_port(lookup_src_port[28 +: 7]),
    .lkp_handle(lookup_handle[64 +: 16]),
    .lkp_credit(lookup_credit[4]),
    .cpy_valid(copy_valid[4]),
    .cpy_port(copy_port[28 +: 7]),
    .cpy_vl(copy_vl[12 +: 3]),
    .cpy_sl(copy_sl[16 +: 4]),
    .cpy_dlid(copy_dlid[64 +: 16]),
    .cpy_slid(copy_slid[64 +: 16]),
    .cpy_vcrc(copy_vcrc[64 +: 16]),
    .cpy_handle(copy_handle[64 +: 16]),
    .cpy_last(copy_last[4]),
    .cpy_drop(copy_drop[4]),
    .cpy_count(copy_count[32 +: 8]),
    .cpy_credit(copy_credit[4]),
    .link_state(link_column[0 +: 128]),
    .ring_in_valid(ring_hop_valid[7]),
    .ring_in_data(ring_hop_data[224 +: 32]),
    .ring_out_valid(ring_hop_valid[8]),
    .ring_out_data(ring_hop_data[256 +: 32]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(bank_scan_in[20 +: 5]),
    .scan_out(bank_scan_out[20 +: 5])
);

mgr_bank u_bank5 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .rst_n(bank_rst_n[5]),
    .ring_rst_n(bank_ring_rst_n[5]),
    .lkp_valid(lookup_valid[5]),
    .lkp_bucket(lookup_bucket[40 +: 8]),
    .lkp_mgid(lookup_mgid[640 +: 128]),
    .lkp_pkey(lookup_pkey[80 +: 16]),
    .lkp_sl(lookup_sl[20 +: 4]),
    .lkp_src_port(lookup_src_port[35 +: 7]),
    .lkp_handle(lookup_handle[80 +: 16]),
    .lkp_credit(lookup_credit[5]),
    .cpy_valid(copy_valid[5]),
    .cpy_port(copy_port[35 +: 7]),
    .cpy_vl(copy_vl[15 +: 3]),
    .cpy_sl(copy_sl[20 +: 4]),
    .cpy_dlid(copy_dlid[80 +: 16]),
    .cpy_slid(copy_slid[80 +: 16]),
    .cpy_vcrc(copy_vcrc[80 +: 16]),
    .cpy_handle(copy_handle[80 +: 16]),
    .cpy_last(copy_last[5]),
    .cpy_drop(copy_drop[5]),
    .cpy_count(copy_count[40 +: 8]),
    .cpy_credit(copy_credit[5]),
    .link_state(link_column[128 +: 128]),
    .ring_in_valid(ring_hop_valid[6]),
    .ring_in_data(ring_hop_data[192 +: 32]),
    .ring_out_valid(ring_hop_valid[7]),
    .ring_out_data(ring_hop_data[224 +: 32]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(bank_scan_in[25 +: 5]),
    .scan_out(bank_scan_out[25 +: 5])
);

mgr_bank u_bank6 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .rst_n(bank_rst_n[6]),
    .ring_rst_n(bank_ring_rst_n[6]),
    .lkp_valid(lookup_valid[6]),
    .lkp_bucket(lookup_bucket[48 +: 8]),
    .lkp_mgid(lookup_mgid[768 +: 128]),
    .lkp_pkey(lookup_pkey[96 +: 16]),
    .lkp_sl(lookup_sl[24 +: 4]),
    .lkp_src_port(lookup_src_port[42 +: 7]),
    .lkp_handle(lookup_handle[96 +: 16]),
    .lkp_credit(lookup_credit[6]),
    .cpy_valid(copy_valid[6]),
    .cpy_port(copy_port[42 +: 7]),
    .cpy_vl(copy_vl[18 +: 3]),
    .cpy_sl(copy_sl[24 +: 4]),
    .cpy_dlid(copy_dlid[96 +: 16]),
    .cpy_slid(copy_slid[96 +: 16]),
    .cpy_vcrc(copy_vcrc[96 +: 16]),
    .cpy_handle(copy_handle[96 +: 16]),
    .cpy_last(copy_last[6]),
    .cpy_drop(copy_drop[6]),
    .cpy_count(copy_count[48 +: 8]),
    .cpy_credit(copy_credit[6]),
    .link_state(link_column[256 +: 128]),
    .ring_in_valid(ring_hop_valid[5]),
    .ring_in_data(ring_hop_data[160 +: 32]),
    .ring_out_valid(ring_hop_valid[6]),
    .ring_out_data(ring_hop_data[192 +: 32]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(bank_scan_in[30 +: 5]),
    .scan_out(bank_scan_out[30 +: 5])
);

mgr_bank u_bank7 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .rst_n(bank_rst_n[7]),
    .ring_rst_n(bank_ring_rst_n[7]),
    .lkp_valid(lookup_valid[7]),
    .lkp_bucket(lookup_bucket[56 +: 8]),
    .lkp_mgid(lookup_mgid[896 +: 128]),
    .lkp_pkey(lookup_pkey[112 +: 16]),
    .lkp_sl(lookup_sl[28 +: 4]),
    .lkp_src_port(lookup_src_port[49 +: 7]),
    .lkp_handle(lookup_handle[112 +: 16]),
    .lkp_credit(lookup_credit[7]),
    .cpy_valid(copy_valid[7]),
    .cpy_port(copy_port[49 +: 7]),
    .cpy_vl(copy_vl[21 +: 3]),
    .cpy_sl(copy_sl[28 +: 4]),
    .cpy_dlid(copy_dlid[112 +: 16]),
    .cpy_slid(copy_slid[112 +: 16]),
    .cpy_vcrc(copy_vcrc[112 +: 16]),
    .cpy_handle(copy_handle[112 +: 16]),
    .cpy_last(copy_last[7]),
    .cpy_drop(copy_drop[7]),
    .cpy_count(copy_count[56 +: 8]),
    .cpy_credit(copy_credit[7]),
    .link_state(link_column[384 +: 128]),
    .ring_in_valid(ring_hop_valid[4]),
    .ring_in_data(ring_hop_data[128 +: 32]),
    .ring_out_valid(ring_hop_valid[5]),
    .ring_out_data(ring_hop_data[160 +: 32]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(bank_scan_in[35 +: 5]),
    .scan_out(bank_scan_out[35 +: 5])
);

// response side
mgr_egress_credits u_egress_credits (
    .clk(core_clk),
    .reset(core_reset),
    .credit_return(credit_return),
    .desc0_valid(desc0_valid),
    .desc0_drop(desc0_drop),
    .desc0_port(desc0_port),
    .desc1_valid(desc1_valid),
    .desc1_drop(desc1_drop),
    .desc1_port(desc1_port),
    .desc_credit_init(desc_credit_init),
    .holds_one(holds_one),
    .holds_two(holds_two)
);

mgr_response_crossbar #(
    .DESC_DEPTH(DESC_DEPTH)
) u_response_crossbar (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .copy_valid(copy_valid),
    .copy_port(copy_port),
    .copy_vl(copy_vl),
    .copy_sl(copy_sl),
    .copy_dlid(copy_dlid),
    .copy_slid(copy_slid),
    .copy_vcrc(copy_vcrc),
    .copy_handle(copy_handle),
    .copy_last(copy_last),
    .copy_drop(copy_drop),
    .copy_count(copy_count),
    .copy_credit(copy_credit),
    .holds_one(holds_one),
    .holds_two(holds_two),
    .link_up(link_column[3*128 +: 128]),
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
    .desc1_count(desc1_count)
);

endmodule
