module mgr_top_shell (
    input core_clk,
    input req0_valid,
    output desc0_valid
);

mgr_top u_block (
    .core_clk(core_clk),
    .req0_valid(req0_valid),
    .desc0_valid(desc0_valid)
);

endmodule
