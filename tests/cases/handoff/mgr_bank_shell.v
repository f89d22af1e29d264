module mgr_bank_shell (
    input core_clk,
    input lkp_valid,
    output cpy_valid
);

mgr_bank u_block (
    .core_clk(core_clk),
    .lkp_valid(lkp_valid),
    .cpy_valid(cpy_valid)
);

endmodule
