// Clock gate cell that is always open, for proofs whose gated registers must stay in.
// The proofs clock every flop in each step, so a gated register then loads in every cycle. This
// covers the gated design when both copies share the gate: their gated registers hold together.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  assign GCLK = CLK;

endmodule
