// Slot tracker and gap filler against a copy whose head slot load sees close_valid inverted.
module head_slot_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        in_valid,
  input  logic        rise_a,
  input  logic        rise_b,
  input  logic [23:0] cfg_period,
  input  logic        cfg_interp,
  input  logic [4:0]  cfg_max_gap,
  input  logic        res_valid,
  input  logic [15:0] res_phase,
  input  logic        res_ok
);

  // ORIGINAL
  logic       close_valid_o;
  logic       close_got_b_o;
  logic [9:0] close_slot_o;
  logic        wr_valid_o;
  logic [9:0]  wr_slot_o;
  logic [15:0] wr_phase_o;
  logic [15:0] gaps_o;

  pna_slot_tracker original_tracker (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .in_valid    (in_valid),
    .rise_a      (rise_a),
    .rise_b      (rise_b),
    .cfg_period  (cfg_period),
    .count_a     (),
    .count_b     (),
    .close_valid (close_valid_o),
    .close_got_a (),
    .close_got_b (close_got_b_o),
    .close_slot  (close_slot_o)
  );

  pna_gap_filler original_filler (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .cfg_interp    (cfg_interp),
    .cfg_max_gap   (cfg_max_gap),
    .close_valid   (close_valid_o),
    .close_present (close_got_b_o),
    .close_slot    (close_slot_o),
    .res_valid     (res_valid),
    .res_phase     (res_phase),
    .res_ok        (res_ok),
    .wr_valid      (wr_valid_o),
    .wr_slot       (wr_slot_o),
    .wr_phase      (wr_phase_o),
    .gaps          (gaps_o)
  );

  // MUTANT
  logic       close_valid_m;
  logic       close_got_b_m;
  logic [9:0] close_slot_m;
  logic        wr_valid_m;
  logic [9:0]  wr_slot_m;
  logic [15:0] wr_phase_m;
  logic [15:0] gaps_m;

  pna_slot_tracker mutant_tracker (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .in_valid    (in_valid),
    .rise_a      (rise_a),
    .rise_b      (rise_b),
    .cfg_period  (cfg_period),
    .count_a     (),
    .count_b     (),
    .close_valid (close_valid_m),
    .close_got_a (),
    .close_got_b (close_got_b_m),
    .close_slot  (close_slot_m)
  );

  pna_gap_filler_mutant mutant_filler (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .cfg_interp    (cfg_interp),
    .cfg_max_gap   (cfg_max_gap),
    .close_valid   (close_valid_m),
    .close_present (close_got_b_m),
    .close_slot    (close_slot_m),
    .res_valid     (res_valid),
    .res_phase     (res_phase),
    .res_ok        (res_ok),
    .wr_valid      (wr_valid_m),
    .wr_slot       (wr_slot_m),
    .wr_phase      (wr_phase_m),
    .gaps          (gaps_m)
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

  // CLOSE QUEUE LIMIT
  // The close queue never holds more than its 8 entries. The bench checks this at the specified pulse
  // rates through the queue assertion of the gap filler.
  always_comb begin
    assume (original_filler.close_level <= 4'd8);
  end

  // OUTPUTS
  always_comb begin
    if (!first_cycle) begin
      assert (wr_valid_m == wr_valid_o);
      assert (wr_slot_m == wr_slot_o);
      assert (wr_phase_m == wr_phase_o);
      assert (gaps_m == gaps_o);
    end
  end

  // INVARIANTS
`ifdef INVARIANTS
  // Everything but the head slot is equal in both copies, and the head slot is equal while a close waits.
  // In the original the head slot plus the level is the number of the next slot to close. The mutant
  // reloads its head slot from close_slot while the queue is empty, so it holds the right number when a
  // close arrives.
  logic [9:0] next_close;

  assign next_close = close_valid_o ? close_slot_o : original_tracker.slot;

  always_comb begin
    if (!first_cycle) begin
      assert (mutant_tracker.running == original_tracker.running);
      assert (mutant_tracker.slot == original_tracker.slot);
      assert (mutant_tracker.got_a == original_tracker.got_a);
      assert (mutant_tracker.got_b == original_tracker.got_b);
      assert (mutant_tracker.offset == original_tracker.offset);
      assert (mutant_tracker.step_back == original_tracker.step_back);
      assert (mutant_tracker.half_neg == original_tracker.half_neg);
      assert (close_valid_m == close_valid_o);
      assert (close_got_b_m == close_got_b_o);
      assert (close_slot_m == close_slot_o);

      for (int k = 0; k < 8; k++) begin
        assert (mutant_filler.close_queue[k] == original_filler.close_queue[k]);
        assert (mutant_filler.result_phase_queue[k] == original_filler.result_phase_queue[k]);
        assert (mutant_filler.result_ok_queue[k] == original_filler.result_ok_queue[k]);
      end
      assert (mutant_filler.close_write_index == original_filler.close_write_index);
      assert (mutant_filler.close_read_index == original_filler.close_read_index);
      assert (mutant_filler.close_level == original_filler.close_level);
      assert (mutant_filler.result_write_index == original_filler.result_write_index);
      assert (mutant_filler.result_read_index == original_filler.result_read_index);
      assert (mutant_filler.result_level == original_filler.result_level);
      assert (mutant_filler.state == original_filler.state);
      assert (mutant_filler.gap_count == original_filler.gap_count);
      assert (mutant_filler.gap_over == original_filler.gap_over);
      assert (mutant_filler.last_value == original_filler.last_value);
      assert (mutant_filler.final_value == original_filler.final_value);
      assert (mutant_filler.fill_slot == original_filler.fill_slot);
      assert (mutant_filler.fill_left == original_filler.fill_left);
      assert (mutant_filler.delta == original_filler.delta);
      assert (mutant_filler.recip == original_filler.recip);
      assert (mutant_filler.bit_count == original_filler.bit_count);
      assert (mutant_filler.step == original_filler.step);
      assert (mutant_filler.interp_sum == original_filler.interp_sum);

      if (original_filler.close_level != 4'd0) begin
        assert (mutant_filler.head_slot == original_filler.head_slot);
        assert (original_filler.head_slot + 10'(original_filler.close_level) == next_close);
      end
      if (close_valid_m && mutant_filler.close_level == 4'd0) begin
        assert (mutant_filler.head_slot == close_slot_m);
      end

      if (!original_tracker.running) begin
        assert (original_tracker.slot == 10'd0);
      end
      if (close_valid_o) begin
        assert (original_tracker.slot == close_slot_o + 10'd1);
      end
    end
  end
`endif

  // REACH
  always_comb begin
    cover (original_filler.close_level == 4'd8 && wr_valid_o);
    cover (original_filler.state == 3'd4 && close_valid_o && original_filler.close_level == 4'd0);
  end

endmodule
