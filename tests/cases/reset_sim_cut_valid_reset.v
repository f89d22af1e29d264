// A bank netlist reduced to its output registers. The clear term of the cpy_valid register is cut,
// so the register only reloads itself and never leaves X. The reset simulation must fail on it.
module mgr_bank (core_clk, ring_clk, rst_n, ring_rst_n, lkp_valid, lkp_bucket, lkp_mgid, lkp_pkey,
    lkp_sl, lkp_src_port, lkp_handle, lkp_credit, cpy_valid, cpy_port, cpy_vl, cpy_sl, cpy_dlid,
    cpy_slid, cpy_vcrc, cpy_handle, cpy_last, cpy_drop, cpy_count, cpy_credit, link_state,
    ring_in_valid, ring_in_data, ring_out_valid, ring_out_data, scan_en, scan_mode, scan_in,
    scan_out);
  input core_clk;
  input ring_clk;
  input rst_n;
  input ring_rst_n;
  input lkp_valid;
  input [7:0] lkp_bucket;
  input [127:0] lkp_mgid;
  input [15:0] lkp_pkey;
  input [3:0] lkp_sl;
  input [6:0] lkp_src_port;
  input [15:0] lkp_handle;
  output lkp_credit;
  output cpy_valid;
  output [6:0] cpy_port;
  output [2:0] cpy_vl;
  output [3:0] cpy_sl;
  output [15:0] cpy_dlid;
  output [15:0] cpy_slid;
  output [15:0] cpy_vcrc;
  output [15:0] cpy_handle;
  output cpy_last;
  output cpy_drop;
  output [7:0] cpy_count;
  input cpy_credit;
  input [127:0] link_state;
  input ring_in_valid;
  input [31:0] ring_in_data;
  output ring_out_valid;
  output [31:0] ring_out_data;
  input scan_en;
  input scan_mode;
  input [4:0] scan_in;
  output [4:0] scan_out;

  wire zero;
  wire credit_next;
  wire credit_qn;
  wire valid_next;
  wire valid_qn;
  wire no_credit;
  wire last_next;
  wire last_qn;
  wire drop_next;
  wire drop_qn;
  wire ring_next;
  wire ring_qn;

  TIELOx1_ASAP7_75t_L tie_low (.L(zero));

  AND2x2_ASAP7_75t_R credit_clear (.A(rst_n), .B(lkp_valid), .Y(credit_next));
  DFFHQNx1_ASAP7_75t_L credit_reg (.CLK(core_clk), .D(credit_next), .QN(credit_qn));
  INVx1_ASAP7_75t_R credit_out (.A(credit_qn), .Y(lkp_credit));

  INVx1_ASAP7_75t_R credit_invert (.A(cpy_credit), .Y(no_credit));
  AO21x1_ASAP7_75t_R valid_hold (.A1(cpy_valid), .A2(no_credit), .B(lkp_valid), .Y(valid_next));
  DFFHQNx1_ASAP7_75t_L valid_reg (.CLK(core_clk), .D(valid_next), .QN(valid_qn));
  INVx1_ASAP7_75t_R valid_out (.A(valid_qn), .Y(cpy_valid));

  AND2x2_ASAP7_75t_R last_clear (.A(rst_n), .B(lkp_valid), .Y(last_next));
  DFFHQNx1_ASAP7_75t_L last_reg (.CLK(core_clk), .D(last_next), .QN(last_qn));
  INVx1_ASAP7_75t_R last_out (.A(last_qn), .Y(cpy_last));

  AND2x2_ASAP7_75t_R drop_clear (.A(rst_n), .B(lkp_valid), .Y(drop_next));
  DFFHQNx1_ASAP7_75t_L drop_reg (.CLK(core_clk), .D(drop_next), .QN(drop_qn));
  INVx1_ASAP7_75t_R drop_out (.A(drop_qn), .Y(cpy_drop));

  AND2x2_ASAP7_75t_R ring_clear (.A(ring_rst_n), .B(ring_in_valid), .Y(ring_next));
  DFFHQNx1_ASAP7_75t_L ring_reg (.CLK(ring_clk), .D(ring_next), .QN(ring_qn));
  INVx1_ASAP7_75t_R ring_out (.A(ring_qn), .Y(ring_out_valid));

  assign cpy_port = {7{zero}};
  assign cpy_vl = {3{zero}};
  assign cpy_sl = {4{zero}};
  assign cpy_dlid = {16{zero}};
  assign cpy_slid = {16{zero}};
  assign cpy_vcrc = {16{zero}};
  assign cpy_handle = {16{zero}};
  assign cpy_count = {8{zero}};
  assign ring_out_data = {32{zero}};
  assign scan_out = {5{zero}};
endmodule
