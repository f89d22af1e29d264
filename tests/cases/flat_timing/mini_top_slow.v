module mgr_top (core_clk,
    rst_n,
    ring_clk,
    ring_rst_n,
    req0_valid,
    req0_ready,
    desc0_valid,
    desc_credit_init,
    credit_return,
    link_state,
    ring_in_valid,
    ring_in_ready,
    ring_out_valid,
    scan_en,
    scan_mode,
    scan_in,
    scan_out);
 input core_clk;
 input rst_n;
 input ring_clk;
 input ring_rst_n;
 input req0_valid;
 output req0_ready;
 output desc0_valid;
 output desc_credit_init;
 input [1:0] credit_return;
 input [1:0] link_state;
 input ring_in_valid;
 output ring_in_ready;
 output ring_out_valid;
 input scan_en;
 input scan_mode;
 input [9:0] scan_in;
 output [9:0] scan_out;

 wire scan_enable;
 wire tie;
 wire reset_in;
 wire ring_reset_in;
 wire request_in;
 wire [1:0] credit_in;
 wire [1:0] link_in;
 wire ring_in;
 wire [1:0] scan_head;
 wire scan_ring_head;
 wire [9:0] hop;
 wire reset_q;
 wire bank_rst_n;
 wire request_q;
 wire lookup_valid;
 wire [1:0] credit_q;
 wire [1:0] lookup_credit;
 wire [1:0] copy_valid;
 wire ready_q;
 wire desc_q;
 wire link_q;
 wire ring_reset_q;
 wire ring_in_q;
 wire ring_hop;
 wire ring_last;
 wire ring_out_q;
 wire [1:0] bank0_scan_out;
 wire [1:0] bank1_scan_out;
 wire _0_;
 wire _1_;
 wire _2_;
 wire _3_;
 wire _4_;
 wire ring_hop_reset;

 BUFx2_ASAP7_75t_R scan_enable_buffer (.A(scan_en),
    .Y(scan_enable));
 TIELOx1_ASAP7_75t_R tie_lo (.L(tie));

 BUFx2_ASAP7_75t_R input_rst_n (.A(rst_n),
    .Y(hop[0]));
 BUFx2_ASAP7_75t_R input_rst_n_delay (.A(hop[0]),
    .Y(reset_in));
 BUFx2_ASAP7_75t_R input_ring_rst_n (.A(ring_rst_n),
    .Y(hop[1]));
 BUFx2_ASAP7_75t_R input_ring_rst_n_delay (.A(hop[1]),
    .Y(ring_reset_in));
 BUFx2_ASAP7_75t_R input_req0_valid (.A(req0_valid),
    .Y(hop[2]));
 BUFx2_ASAP7_75t_R input_req0_valid_delay (.A(hop[2]),
    .Y(request_in));
 BUFx2_ASAP7_75t_R input_credit_return_0 (.A(credit_return[0]),
    .Y(hop[3]));
 BUFx2_ASAP7_75t_R input_credit_return_0_delay (.A(hop[3]),
    .Y(credit_in[0]));
 BUFx2_ASAP7_75t_R input_credit_return_1 (.A(credit_return[1]),
    .Y(hop[4]));
 BUFx2_ASAP7_75t_R input_credit_return_1_delay (.A(hop[4]),
    .Y(credit_in[1]));
 BUFx2_ASAP7_75t_R input_link_state_0 (.A(link_state[0]),
    .Y(hop[5]));
 BUFx2_ASAP7_75t_R input_link_state_0_delay (.A(hop[5]),
    .Y(link_in[0]));
 BUFx2_ASAP7_75t_R input_link_state_1 (.A(link_state[1]),
    .Y(hop[6]));
 BUFx2_ASAP7_75t_R input_link_state_1_delay (.A(hop[6]),
    .Y(link_in[1]));
 BUFx2_ASAP7_75t_R input_ring_in_valid (.A(ring_in_valid),
    .Y(hop[7]));
 BUFx2_ASAP7_75t_R input_ring_in_valid_delay (.A(hop[7]),
    .Y(ring_in));
 BUFx2_ASAP7_75t_R input_scan_0 (.A(scan_in[0]),
    .Y(hop[8]));
 BUFx2_ASAP7_75t_R input_scan_0_delay (.A(hop[8]),
    .Y(scan_head[0]));
 BUFx2_ASAP7_75t_R input_scan_1 (.A(scan_in[1]),
    .Y(hop[9]));
 BUFx2_ASAP7_75t_R input_scan_1_delay (.A(hop[9]),
    .Y(scan_head[1]));
 BUFx2_ASAP7_75t_R input_scan_8 (.A(scan_in[8]),
    .Y(_4_));
 BUFx2_ASAP7_75t_R input_scan_8_delay (.A(_4_),
    .Y(scan_ring_head));

 NAND2x1_ASAP7_75t_R _5_ (.A(reset_in),
    .B(link_q),
    .Y(_3_));
 SDFHx1_ASAP7_75t_R \u_reset_distribution.core_reg  (.CLK(core_clk),
    .D(_3_),
    .SE(scan_enable),
    .SI(link_q),
    .QN(reset_q));
 BUFx2_ASAP7_75t_R bank_reset_buffer (.A(reset_q),
    .Y(bank_rst_n));
 SDFHx1_ASAP7_75t_R \u_request_crossbar.valid_reg  (.CLK(core_clk),
    .D(request_in),
    .SE(scan_enable),
    .SI(bank0_scan_out[0]),
    .QN(request_q));
 HB1xp67_ASAP7_75t_R lookup_buffer (.A(request_q),
    .Y(lookup_valid));
 CKINVDCx20_ASAP7_75t_R lookup_load0 (.A(lookup_valid));
 CKINVDCx20_ASAP7_75t_R lookup_load1 (.A(lookup_valid));
 CKINVDCx20_ASAP7_75t_R lookup_load2 (.A(lookup_valid));
 SDFHx1_ASAP7_75t_R \u_response_crossbar.credit_reg[0]  (.CLK(core_clk),
    .D(credit_in[0]),
    .SE(scan_enable),
    .SI(request_q),
    .QN(credit_q[0]));
 SDFHx1_ASAP7_75t_R \u_response_crossbar.credit_reg[1]  (.CLK(core_clk),
    .D(credit_in[1]),
    .SE(scan_enable),
    .SI(bank1_scan_out[0]),
    .QN(credit_q[1]));
 NAND2x1_ASAP7_75t_R _6_ (.A(lookup_credit[0]),
    .B(lookup_credit[1]),
    .Y(_0_));
 SDFHx1_ASAP7_75t_R \u_request_crossbar.ready_reg  (.CLK(core_clk),
    .D(_0_),
    .SE(scan_enable),
    .SI(credit_q[0]),
    .QN(ready_q));
 NAND2x1_ASAP7_75t_R _7_ (.A(copy_valid[0]),
    .B(copy_valid[1]),
    .Y(_1_));
 SDFHx1_ASAP7_75t_R \u_response_crossbar.desc_reg  (.CLK(core_clk),
    .D(_1_),
    .SE(scan_enable),
    .SI(ready_q),
    .QN(desc_q));
 NAND2x1_ASAP7_75t_R _8_ (.A(link_in[0]),
    .B(link_in[1]),
    .Y(_2_));
 SDFHx1_ASAP7_75t_R \u_link_state.link_reg  (.CLK(core_clk),
    .D(_2_),
    .SE(scan_enable),
    .SI(desc_q),
    .QN(link_q));
 BUFx2_ASAP7_75t_R output_req0_ready (.A(ready_q),
    .Y(req0_ready));
 BUFx2_ASAP7_75t_R output_desc0_valid (.A(desc_q),
    .Y(desc0_valid));
 BUFx2_ASAP7_75t_R output_desc_credit_init (.A(link_q),
    .Y(desc_credit_init));
 BUFx2_ASAP7_75t_R output_scan_0 (.A(reset_q),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R output_scan_1 (.A(credit_q[1]),
    .Y(scan_out[1]));

 NAND2x1_ASAP7_75t_R _9_ (.A(ring_reset_in),
    .B(ring_in_q),
    .Y(ring_hop_reset));
 SDFHx1_ASAP7_75t_R \u_reset_distribution.ring_reg  (.CLK(ring_clk),
    .D(ring_hop_reset),
    .SE(scan_enable),
    .SI(scan_ring_head),
    .QN(ring_reset_q));
 SDFHx1_ASAP7_75t_R \u_ring_port.in_reg  (.CLK(ring_clk),
    .D(ring_in),
    .SE(scan_enable),
    .SI(ring_reset_q),
    .QN(ring_in_q));
 SDFHx1_ASAP7_75t_R \u_ring_port.out_reg  (.CLK(ring_clk),
    .D(ring_last),
    .SE(scan_enable),
    .SI(bank1_scan_out[1]),
    .QN(ring_out_q));
 BUFx2_ASAP7_75t_R output_ring_in_ready (.A(ring_in_q),
    .Y(ring_in_ready));
 BUFx2_ASAP7_75t_R output_ring_out_valid (.A(ring_out_q),
    .Y(ring_out_valid));
 BUFx2_ASAP7_75t_R output_scan_8 (.A(ring_out_q),
    .Y(scan_out[8]));

 mgr_bank u_bank0 (.core_clk(core_clk),
    .ring_clk(ring_clk),
    .rst_n(bank_rst_n),
    .ring_rst_n(ring_reset_q),
    .lkp_valid(lookup_valid),
    .lkp_credit(lookup_credit[0]),
    .cpy_valid(copy_valid[0]),
    .cpy_credit(credit_q[0]),
    .ring_in_valid(ring_in_q),
    .ring_out_valid(ring_hop),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in({ring_in_q, scan_head[0]}),
    .scan_out(bank0_scan_out));
 mgr_bank u_bank1 (.core_clk(core_clk),
    .ring_clk(ring_clk),
    .rst_n(bank_rst_n),
    .ring_rst_n(ring_reset_q),
    .lkp_valid(lookup_valid),
    .lkp_credit(lookup_credit[1]),
    .cpy_valid(copy_valid[1]),
    .cpy_credit(credit_q[1]),
    .ring_in_valid(ring_hop),
    .ring_out_valid(ring_last),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in({bank0_scan_out[1], scan_head[1]}),
    .scan_out(bank1_scan_out));

 assign scan_out[2] = tie;
 assign scan_out[3] = tie;
 assign scan_out[4] = tie;
 assign scan_out[5] = tie;
 assign scan_out[6] = tie;
 assign scan_out[7] = tie;
 assign scan_out[9] = tie;
endmodule
