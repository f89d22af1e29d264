// The platform models of these cells are built on UDP tables and on the delayed_* nets of their
// specify blocks, which Verilator cannot simulate, so they are replaced here by their functions.

// scan flops
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;
    always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;
    always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;
    always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;
    always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

// plain flops
module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
    output reg QN;
    input D, CLK;
    always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
    output reg QN;
    input D, CLK;
    always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
    output reg QN;
    input D, CLK;
    always @(posedge CLK) QN <= ~D;
endmodule

// reset synchronizer flop, SETN wins when both are low
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
    output reg QN;
    input D, RESETN, SETN, CLK;
    always @(posedge CLK or negedge RESETN or negedge SETN)
        if (!SETN)
            QN <= 1'b0;
        else if (!RESETN)
            QN <= 1'b1;
        else
            QN <= ~D;
endmodule

// clock gate, latch open while CLK is low
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable;
    always @(CLK or ENA or SE)
        if (!CLK)
            enable = ENA | SE;
    assign GCLK = CLK & enable;
endmodule
