// The kit's clock gate cell for two-state simulation of the RTL, since its own model is built
// from a UDP that the two-state simulator does not take
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule

// The kit's mux cell, likewise from a UDP in the kit
module sg13g2_mux2_1 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);

  assign X = S ? A1 : A0;

endmodule
