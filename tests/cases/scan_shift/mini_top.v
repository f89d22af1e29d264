module mgr_top (core_clk,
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
 input [9:0] scan_in;
 output [9:0] scan_out;

 wire \bank_credit[0] ;
 wire \bank_credit[1] ;
 wire \bank_credit[2] ;
 wire \bank_credit[3] ;
 wire \bank_credit[4] ;
 wire \bank_credit[5] ;
 wire \bank_credit[6] ;
 wire \bank_credit[7] ;
 wire \bank_scan_out[0] ;
 wire \bank_scan_out[10] ;
 wire \bank_scan_out[11] ;
 wire \bank_scan_out[12] ;
 wire \bank_scan_out[13] ;
 wire \bank_scan_out[14] ;
 wire \bank_scan_out[15] ;
 wire \bank_scan_out[16] ;
 wire \bank_scan_out[17] ;
 wire \bank_scan_out[18] ;
 wire \bank_scan_out[19] ;
 wire \bank_scan_out[1] ;
 wire \bank_scan_out[20] ;
 wire \bank_scan_out[21] ;
 wire \bank_scan_out[22] ;
 wire \bank_scan_out[23] ;
 wire \bank_scan_out[24] ;
 wire \bank_scan_out[25] ;
 wire \bank_scan_out[26] ;
 wire \bank_scan_out[27] ;
 wire \bank_scan_out[28] ;
 wire \bank_scan_out[29] ;
 wire \bank_scan_out[2] ;
 wire \bank_scan_out[30] ;
 wire \bank_scan_out[31] ;
 wire \bank_scan_out[32] ;
 wire \bank_scan_out[33] ;
 wire \bank_scan_out[34] ;
 wire \bank_scan_out[35] ;
 wire \bank_scan_out[36] ;
 wire \bank_scan_out[37] ;
 wire \bank_scan_out[38] ;
 wire \bank_scan_out[39] ;
 wire \bank_scan_out[3] ;
 wire \bank_scan_out[4] ;
 wire \bank_scan_out[5] ;
 wire \bank_scan_out[6] ;
 wire \bank_scan_out[7] ;
 wire \bank_scan_out[8] ;
 wire \bank_scan_out[9] ;
 wire \pair_credit[0] ;
 wire \pair_credit[1] ;
 wire \pair_credit[2] ;
 wire \pair_credit[3] ;
 wire \top_q[0] ;
 wire \top_q[1] ;
 wire \top_q[2] ;
 wire \top_q[3] ;
 wire \top_q[4] ;
 wire \top_q[5] ;
 wire \top_q[6] ;
 wire \top_q[7] ;

 SDFHx1_ASAP7_75t_R \top_stage[0]$_DFF_P_  (.CLK(core_clk),
    .QN(\top_q[0] ),
    .D(lkp_valid),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \top_stage[1]$_DFF_P_  (.CLK(core_clk),
    .QN(\top_q[1] ),
    .D(lkp_valid),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \top_stage[2]$_DFF_P_  (.CLK(core_clk),
    .QN(\top_q[2] ),
    .D(lkp_valid),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R \top_stage[3]$_DFF_P_  (.CLK(core_clk),
    .QN(\top_q[3] ),
    .D(lkp_valid),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R \top_stage[4]$_DFF_P_  (.CLK(core_clk),
    .QN(\top_q[4] ),
    .D(lkp_valid),
    .SE(scan_en),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_R \top_stage[5]$_DFF_P_  (.CLK(core_clk),
    .QN(\top_q[5] ),
    .D(lkp_valid),
    .SE(scan_en),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_R \top_stage[6]$_DFF_P_  (.CLK(core_clk),
    .QN(\top_q[6] ),
    .D(lkp_valid),
    .SE(scan_en),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_R \top_stage[7]$_DFF_P_  (.CLK(core_clk),
    .QN(\top_q[7] ),
    .D(lkp_valid),
    .SE(scan_en),
    .SI(scan_in[7]));
 mgr_bank u_bank0 (.core_clk(core_clk),
    .lkp_credit(\bank_credit[0] ),
    .lkp_valid(lkp_valid),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in({scan_in[8],
    \bank_scan_out[2] ,
    \bank_scan_out[1] ,
    \bank_scan_out[0] ,
    \top_q[0] }),
    .scan_out({\bank_scan_out[4] ,
    \bank_scan_out[3] ,
    \bank_scan_out[2] ,
    \bank_scan_out[1] ,
    \bank_scan_out[0] }));
 mgr_bank u_bank1 (.core_clk(core_clk),
    .lkp_credit(\bank_credit[1] ),
    .lkp_valid(lkp_valid),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in({\bank_scan_out[4] ,
    \bank_scan_out[7] ,
    \bank_scan_out[6] ,
    \bank_scan_out[5] ,
    \top_q[1] }),
    .scan_out({\bank_scan_out[9] ,
    \bank_scan_out[8] ,
    \bank_scan_out[7] ,
    \bank_scan_out[6] ,
    \bank_scan_out[5] }));
 mgr_bank u_bank2 (.core_clk(core_clk),
    .lkp_credit(\bank_credit[2] ),
    .lkp_valid(lkp_valid),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in({\bank_scan_out[9] ,
    \bank_scan_out[12] ,
    \bank_scan_out[11] ,
    \bank_scan_out[10] ,
    \top_q[2] }),
    .scan_out({\bank_scan_out[14] ,
    \bank_scan_out[13] ,
    \bank_scan_out[12] ,
    \bank_scan_out[11] ,
    \bank_scan_out[10] }));
 mgr_bank u_bank3 (.core_clk(core_clk),
    .lkp_credit(\bank_credit[3] ),
    .lkp_valid(lkp_valid),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in({\bank_scan_out[14] ,
    \bank_scan_out[17] ,
    \bank_scan_out[16] ,
    \bank_scan_out[15] ,
    \top_q[3] }),
    .scan_out({\bank_scan_out[19] ,
    \bank_scan_out[18] ,
    \bank_scan_out[17] ,
    \bank_scan_out[16] ,
    \bank_scan_out[15] }));
 mgr_bank u_bank4 (.core_clk(core_clk),
    .lkp_credit(\bank_credit[4] ),
    .lkp_valid(lkp_valid),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in({scan_in[9],
    \bank_scan_out[22] ,
    \bank_scan_out[21] ,
    \bank_scan_out[20] ,
    \top_q[4] }),
    .scan_out({\bank_scan_out[24] ,
    \bank_scan_out[23] ,
    \bank_scan_out[22] ,
    \bank_scan_out[21] ,
    \bank_scan_out[20] }));
 mgr_bank u_bank5 (.core_clk(core_clk),
    .lkp_credit(\bank_credit[5] ),
    .lkp_valid(lkp_valid),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in({\bank_scan_out[24] ,
    \bank_scan_out[27] ,
    \bank_scan_out[26] ,
    \bank_scan_out[25] ,
    \top_q[5] }),
    .scan_out({\bank_scan_out[29] ,
    \bank_scan_out[28] ,
    \bank_scan_out[27] ,
    \bank_scan_out[26] ,
    \bank_scan_out[25] }));
 mgr_bank u_bank6 (.core_clk(core_clk),
    .lkp_credit(\bank_credit[6] ),
    .lkp_valid(lkp_valid),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in({\bank_scan_out[29] ,
    \bank_scan_out[32] ,
    \bank_scan_out[31] ,
    \bank_scan_out[30] ,
    \top_q[6] }),
    .scan_out({\bank_scan_out[34] ,
    \bank_scan_out[33] ,
    \bank_scan_out[32] ,
    \bank_scan_out[31] ,
    \bank_scan_out[30] }));
 mgr_bank u_bank7 (.core_clk(core_clk),
    .lkp_credit(\bank_credit[7] ),
    .lkp_valid(lkp_valid),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in({\bank_scan_out[34] ,
    \bank_scan_out[37] ,
    \bank_scan_out[36] ,
    \bank_scan_out[35] ,
    \top_q[7] }),
    .scan_out({\bank_scan_out[39] ,
    \bank_scan_out[38] ,
    \bank_scan_out[37] ,
    \bank_scan_out[36] ,
    \bank_scan_out[35] }));
 AND2x2_ASAP7_75t_R _00_ (.A(\bank_credit[0] ),
    .B(\bank_credit[1] ),
    .Y(\pair_credit[0] ));
 AND2x2_ASAP7_75t_R _01_ (.A(\bank_credit[2] ),
    .B(\bank_credit[3] ),
    .Y(\pair_credit[1] ));
 AND2x2_ASAP7_75t_R _02_ (.A(\bank_credit[4] ),
    .B(\bank_credit[5] ),
    .Y(\pair_credit[2] ));
 AND2x2_ASAP7_75t_R _03_ (.A(\bank_credit[6] ),
    .B(\bank_credit[7] ),
    .Y(\pair_credit[3] ));
 assign scan_out[0] = \bank_scan_out[3] ;
 assign scan_out[1] = \bank_scan_out[8] ;
 assign scan_out[2] = \bank_scan_out[13] ;
 assign scan_out[3] = \bank_scan_out[18] ;
 assign scan_out[4] = \bank_scan_out[23] ;
 assign scan_out[5] = \bank_scan_out[28] ;
 assign scan_out[6] = \bank_scan_out[33] ;
 assign scan_out[7] = \bank_scan_out[38] ;
 assign scan_out[8] = \bank_scan_out[19] ;
 assign scan_out[9] = \bank_scan_out[39] ;
 AND4x1_ASAP7_75t_SL _04_ (.A(\pair_credit[0] ),
    .B(\pair_credit[1] ),
    .C(\pair_credit[2] ),
    .D(\pair_credit[3] ),
    .Y(lkp_credit));
endmodule
