module mgr_bank (core_clk,
    lkp_credit,
    lkp_valid,
    ring_clk,
    ring_rst_n,
    rst_n,
    scan_en,
    scan_mode,
    scan_in,
    scan_out);
 input core_clk;
 output lkp_credit;
 input lkp_valid;
 input ring_clk;
 input ring_rst_n;
 input rst_n;
 input scan_en;
 input scan_mode;
 input [4:0] scan_in;
 output [4:0] scan_out;

 wire _00_;
 wire _01_;
 wire _02_;
 wire _03_;
 wire _04_;
 wire _05_;
 wire _06_;
 wire _07_;
 wire _08_;
 wire _09_;
 wire _10_;
 wire _11_;
 wire _12_;
 wire \gated_clk ;
 wire clknet_0;
 wire clknet_1;
 wire \rst_sync ;

 DFFASRHQNx1_ASAP7_75t_L \u_reset_sync.stage$_DFF_PN0_  (.CLK(core_clk),
    .QN(\rst_sync ),
    .D(scan_mode),
    .RESETN(rst_n),
    .SETN(scan_en));
 TIELOx1_ASAP7_75t_L tie_lo (.L(_00_));
 AND2x2_ASAP7_75t_SL _13_ (.A(lkp_valid),
    .B(\rst_sync ),
    .Y(_01_));
 ICGx1_ASAP7_75t_R \u_gate.u_gate  (.ENA(_00_),
    .GCLK(\gated_clk ),
    .SE(scan_en),
    .CLK(core_clk));
 SDFHx1_ASAP7_75t_L \chain0_a$_DFF_P_  (.CLK(core_clk),
    .QN(_02_),
    .D(_01_),
    .SE(scan_en),
    .SI(scan_in[0]));
 BUFx4_ASAP7_75t_R clkbuf_0 (.A(core_clk),
    .Y(clknet_0));
 BUFx4_ASAP7_75t_R clkbuf_1 (.A(clknet_0),
    .Y(clknet_1));
 SDFHx1_ASAP7_75t_R \chain0_b$_DFF_P_  (.CLK(clknet_1),
    .QN(_03_),
    .D(_02_),
    .SE(scan_en),
    .SI(_02_));
 BUFx2_ASAP7_75t_L hold1 (.A(_03_),
    .Y(_04_));
 SDFHx2_ASAP7_75t_SL \chain0_c$_DFF_P_  (.CLK(core_clk),
    .QN(scan_out[0]),
    .D(_01_),
    .SE(scan_en),
    .SI(_04_));
 SDFHx1_ASAP7_75t_L \chain1_a$_DFF_P_  (.CLK(core_clk),
    .QN(_05_),
    .D(lkp_valid),
    .SE(scan_en),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_R hold2 (.A(_05_),
    .Y(_06_));
 SDFHx1_ASAP7_75t_L \chain1_b$_DFF_P_  (.CLK(core_clk),
    .QN(_07_),
    .D(_05_),
    .SE(scan_en),
    .SI(_06_));
 SDFHx1_ASAP7_75t_L \chain2_a$_DFF_P_  (.CLK(\gated_clk ),
    .QN(_08_),
    .D(_07_),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L \chain2_b$_DFF_P_  (.CLK(\gated_clk ),
    .QN(scan_out[2]),
    .D(_01_),
    .SE(scan_en),
    .SI(_08_));
 SDFHx1_ASAP7_75t_R \chain3_a$_DFF_P_  (.CLK(core_clk),
    .QN(_09_),
    .D(_08_),
    .SE(scan_en),
    .SI(scan_in[3]));
 FILLERxp5_ASAP7_75t_R FILLER_0_1 ();
 DECAPx2_ASAP7_75t_R FILLER_0_2 ();
 SDFHx1_ASAP7_75t_L \chain4_a$_DFF_P_  (.CLK(ring_clk),
    .QN(_10_),
    .D(ring_rst_n),
    .SE(scan_en),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_L \chain4_b$_DFF_P_  (.CLK(ring_clk),
    .QN(_11_),
    .D(_10_),
    .SE(scan_en),
    .SI(_10_));
 BUFx2_ASAP7_75t_L output1 (.A(_11_),
    .Y(scan_out[4]));
 AND2x2_ASAP7_75t_R _14_ (.A(_09_),
    .B(_07_),
    .Y(_12_));
 assign scan_out[1] = _07_;
 assign scan_out[3] = _09_;
 assign lkp_credit = _12_;
endmodule
