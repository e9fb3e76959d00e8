// Channel B CORDIC against a copy whose iteration 7 reads bit 0 of z[7] as 0.
module cordic_angle_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [1:0]  in_tag
);

  localparam int ITERATIONS = 12;

  // ORIGINAL
  logic        out_valid_o;
  logic [15:0] out_phase_o;
  logic [1:0]  out_tag_o;

  pna_cordic #(
    .ITERATIONS (ITERATIONS),
    .TAG_WIDTH  (2)
  ) original_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_i      (in_i),
    .in_q      (in_q),
    .in_tag    (in_tag),
    .out_valid (out_valid_o),
    .out_phase (out_phase_o),
    .out_tag   (out_tag_o)
  );

  // MUTANT
  logic        out_valid_m;
  logic [15:0] out_phase_m;
  logic [1:0]  out_tag_m;

  pna_cordic_mutant #(
    .ITERATIONS (ITERATIONS),
    .TAG_WIDTH  (2)
  ) mutant_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_i      (in_i),
    .in_q      (in_q),
    .in_tag    (in_tag),
    .out_valid (out_valid_m),
    .out_phase (out_phase_m),
    .out_tag   (out_tag_m)
  );

  // RESET AT THE START
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // OUTPUTS
  always_comb begin
    if (!first_cycle) begin
      assert (out_valid_m == out_valid_o);
      assert (out_phase_m == out_phase_o);
      assert (out_tag_m == out_tag_o);
    end
  end

  // INVARIANTS
`ifdef INVARIANTS
  // Bit 0 of z[7] is not always 0: the reset leaves zeros in every stage, and a zero in stage 4 or
  // 6 reaches z[7] as an odd sum of entries. Behind stage 7 the mutant's z is then one less than
  // the original's. Entries 7 to 11 add up to an even number, so that z[12] is odd and one less
  // changes only its bit 0, which the rounding drops. Bit k of TAIL_PARITY is the parity of
  // entries k to 11, so z[12] is odd exactly when bit 0 of z[k] differs from bit k.
  localparam logic [ITERATIONS:0] TAIL_PARITY = 13'b0_1000_0101_0000;

  for (genvar k = 0; k <= ITERATIONS; k++) begin : g_stage
    always_comb begin
      if (!first_cycle) begin
        assert (mutant_cordic.stage_valid[k] == original_cordic.stage_valid[k]);
        assert (mutant_cordic.x[k] == original_cordic.x[k]);
        assert (mutant_cordic.y[k] == original_cordic.y[k]);
        assert (mutant_cordic.tag[k] == original_cordic.tag[k]);
        if (k <= 7) begin
          assert (mutant_cordic.z[k] == original_cordic.z[k]);
        end else begin
          assert (mutant_cordic.z[k] == original_cordic.z[k] ||
                  (mutant_cordic.z[k] == original_cordic.z[k] - 20'd1 &&
                   original_cordic.z[k][0] != TAIL_PARITY[k]));
        end
      end
    end
  end
`endif

  // REACH
  // An odd z[7] after a reset, and the two copies' z[12] apart while the outputs agree.
  always_comb begin
    if (!first_cycle) begin
      cover (original_cordic.z[7][0]);
      cover (mutant_cordic.z[ITERATIONS] != original_cordic.z[ITERATIONS]);
    end
  end

endmodule
