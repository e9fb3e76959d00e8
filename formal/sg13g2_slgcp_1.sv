// Empty stand-in for the clock gate cell, so that the gated registers are cut from the proof.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);
endmodule
