// Scan flops and the clock gate for gate-level shift simulation.
`timescale 1ns / 1ps

// Q changes 0.1 ns after the edge, so that a flop behind a clock gate, whose
// edge comes a delta later, samples its neighbour's old value whatever order
// the simulator wakes them in.
module sg13g2_sdfrbpq_1 (
    input  CLK,
    input  D,
    input  RESET_B,
    input  SCD,
    input  SCE,
    output reg Q
);

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= #0.1 1'b0;
    else
      Q <= #0.1 (SCE ? SCD : D);

endmodule

module sg13g2_sdfrbpq_2 (
    input  CLK,
    input  D,
    input  RESET_B,
    input  SCD,
    input  SCE,
    output reg Q
);

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= #0.1 1'b0;
    else
      Q <= #0.1 (SCE ? SCD : D);

endmodule

// Spare flop, with both outputs
module sg13g2_sdfrbp_1 (
    input  CLK,
    input  D,
    input  RESET_B,
    input  SCD,
    input  SCE,
    output reg Q,
    output Q_N
);

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= #0.1 1'b0;
    else
      Q <= #0.1 (SCE ? SCD : D);

  assign Q_N = ~Q;

endmodule

module sg13g2_slgcp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);

  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
