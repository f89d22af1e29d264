module mgr_bank (core_clk,
    ring_clk,
    rst_n,
    ring_rst_n,
    lkp_valid,
    lkp_credit,
    cpy_valid,
    cpy_credit,
    ring_in_valid,
    ring_out_valid,
    scan_en,
    scan_mode,
    scan_in,
    scan_out);
 input core_clk;
 input ring_clk;
 input rst_n;
 input ring_rst_n;
 input lkp_valid;
 output lkp_credit;
 output cpy_valid;
 input cpy_credit;
 input ring_in_valid;
 output ring_out_valid;
 input scan_en;
 input scan_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire scan_enable;
 wire reset_q;
 wire lookup_q;
 wire credit_in_q;
 wire copy_q;
 wire credit_out_q;
 wire ring_reset_q;
 wire ring_in_q;
 wire ring_out_q;
 wire _0_;
 wire _1_;
 wire _2_;
 wire _3_;

 BUFx2_ASAP7_75t_R scan_enable_buffer (.A(scan_en),
    .Y(scan_enable));
 SDFHx1_ASAP7_75t_R \u_input.reset_reg  (.CLK(core_clk),
    .D(rst_n),
    .SE(scan_enable),
    .SI(scan_in[0]),
    .QN(reset_q));
 SDFHx1_ASAP7_75t_R \u_input.lookup_reg  (.CLK(core_clk),
    .D(lkp_valid),
    .SE(scan_enable),
    .SI(reset_q),
    .QN(lookup_q));
 SDFHx1_ASAP7_75t_R \u_input.credit_reg  (.CLK(core_clk),
    .D(cpy_credit),
    .SE(scan_enable),
    .SI(lookup_q),
    .QN(credit_in_q));
 NAND2x1_ASAP7_75t_R _4_ (.A(lookup_q),
    .B(credit_in_q),
    .Y(_0_));
 NAND2x1_ASAP7_75t_R _5_ (.A(_0_),
    .B(reset_q),
    .Y(_1_));
 SDFHx1_ASAP7_75t_R \u_header.copy_reg  (.CLK(core_clk),
    .D(_1_),
    .SE(scan_enable),
    .SI(credit_in_q),
    .QN(copy_q));
 INVx1_ASAP7_75t_R _6_ (.A(lookup_q),
    .Y(_2_));
 SDFHx1_ASAP7_75t_R \u_queue.credit_reg  (.CLK(core_clk),
    .D(_2_),
    .SE(scan_enable),
    .SI(copy_q),
    .QN(credit_out_q));
 BUFx2_ASAP7_75t_R output_cpy_valid (.A(copy_q),
    .Y(cpy_valid));
 BUFx2_ASAP7_75t_R output_lkp_credit (.A(credit_out_q),
    .Y(lkp_credit));
 BUFx2_ASAP7_75t_R output_scan_0 (.A(credit_out_q),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_ring_node.reset_reg  (.CLK(ring_clk),
    .D(ring_rst_n),
    .SE(scan_enable),
    .SI(scan_in[1]),
    .QN(ring_reset_q));
 SDFHx1_ASAP7_75t_R \u_ring_node.in_reg  (.CLK(ring_clk),
    .D(ring_in_valid),
    .SE(scan_enable),
    .SI(ring_reset_q),
    .QN(ring_in_q));
 NAND2x1_ASAP7_75t_R _7_ (.A(ring_in_q),
    .B(ring_reset_q),
    .Y(_3_));
 SDFHx1_ASAP7_75t_R \u_ring_node.out_reg  (.CLK(ring_clk),
    .D(_3_),
    .SE(scan_enable),
    .SI(ring_in_q),
    .QN(ring_out_q));
 BUFx2_ASAP7_75t_R output_ring_out_valid (.A(ring_out_q),
    .Y(ring_out_valid));
 BUFx2_ASAP7_75t_R output_scan_1 (.A(ring_out_q),
    .Y(scan_out[1]));
endmodule
