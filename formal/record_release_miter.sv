// Record writer and the engine's record strobe against a copy whose release_seen ignores record_release.
module record_release_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        collect_run,
  input  logic        wa_valid,
  input  logic [9:0]  wa_slot,
  input  logic [15:0] wa_phase,
  input  logic        wb_valid,
  input  logic [9:0]  wb_slot,
  input  logic [15:0] wb_phase,
  input  logic        acc_done,
  input  logic        acc_rd_en,
  input  logic [9:0]  acc_rd_point
);

  // ORIGINAL
  logic       wen_o [0:1];
  logic [8:0] waddr_o [0:1];
  logic [31:0] bmask_o [0:1];
  logic       record_done_o;
  logic       record_release;
  logic       rec_ren;
  logic [8:0] rec_raddr;

  pna_record_writer original_writer (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .collect_run    (collect_run),
    .wa_valid       (wa_valid),
    .wa_slot        (wa_slot),
    .wa_phase       (wa_phase),
    .wb_valid       (wb_valid),
    .wb_slot        (wb_slot),
    .wb_phase       (wb_phase),
    .rec_a_wen      (wen_o[0]),
    .rec_a_waddr    (waddr_o[0]),
    .rec_a_wdata    (),
    .rec_a_bmask    (bmask_o[0]),
    .rec_b_wen      (wen_o[1]),
    .rec_b_waddr    (waddr_o[1]),
    .rec_b_wdata    (),
    .rec_b_bmask    (bmask_o[1]),
    .record_done    (record_done_o),
    .record_release (record_release)
  );

  // MUTANT
  logic       wen_m [0:1];
  logic [8:0] waddr_m [0:1];
  logic [31:0] bmask_m [0:1];
  logic       record_done_m;

  pna_record_writer_mutant mutant_writer (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .collect_run    (collect_run),
    .wa_valid       (wa_valid),
    .wa_slot        (wa_slot),
    .wa_phase       (wa_phase),
    .wb_valid       (wb_valid),
    .wb_slot        (wb_slot),
    .wb_phase       (wb_phase),
    .rec_a_wen      (wen_m[0]),
    .rec_a_waddr    (waddr_m[0]),
    .rec_a_wdata    (),
    .rec_a_bmask    (bmask_m[0]),
    .rec_b_wen      (wen_m[1]),
    .rec_b_waddr    (waddr_m[1]),
    .rec_b_wdata    (),
    .rec_b_bmask    (bmask_m[1]),
    .record_done    (record_done_m),
    .record_release (record_release)
  );

  // ENGINE
  // One engine serves both copies. It follows the original's strobe, which the mutant's must equal.
  pna_fft_engine engine (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .record_done    (record_done_o),
    .record_release (record_release),
    .record_dropped (),
    .busy           (),
    .rec_ren        (rec_ren),
    .rec_raddr      (rec_raddr),
    .rec_a_rdata    (32'd0),
    .rec_b_rdata    (32'd0),
    .bank0_en       (),
    .bank0_we       (),
    .bank0_addr     (),
    .bank0_wdata    (),
    .bank0_rdata    (64'd0),
    .bank1_en       (),
    .bank1_we       (),
    .bank1_addr     (),
    .bank1_wdata    (),
    .bank1_rdata    (64'd0),
    .tw_rd_en       (),
    .tw_index       (),
    .tw_c           (16'd0),
    .tw_s           (16'd0),
    .fft_done       (),
    .acc_done       (acc_done),
    .acc_rd_en      (acc_rd_en),
    .acc_rd_point   (acc_rd_point),
    .acc_rd_data    ()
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

  // COLLECTION CONTROL
  // Collection runs from the cycle after a start, as the register block drives it.
  logic run_before;
  logic start_before;

  always_ff @(posedge clk) begin
    run_before   <= collect_run;
    start_before <= start;
  end

  always_comb begin
    if (!first_cycle && collect_run && !run_before) begin
      assume (start_before);
    end
    if (start) begin
      assume (!collect_run);
    end
  end

  // WRITE STREAMS
  // Each channel writes its slots in order from FIRST_SLOT after a start. A record's last slot reaches
  // the queue only when the queue has drained, and the queue never overflows. Both hold at the specified
  // pulse rates, where the queue takes at most a few entries around a record end.
  localparam logic [9:0] FIRST_SLOT = 10'd0;

  logic       push [0:1];
  logic [9:0] push_slot [0:1];
  logic [3:0] level_o [0:1];
  logic       pop_o [0:1];
  logic [9:0] next_slot [0:1];

  assign push[0]      = wa_valid & collect_run;
  assign push[1]      = wb_valid & collect_run;
  assign push_slot[0] = wa_slot;
  assign push_slot[1] = wb_slot;
  assign level_o[0]   = original_writer.g_channel[0].level;
  assign level_o[1]   = original_writer.g_channel[1].level;
  assign pop_o[0]     = original_writer.g_channel[0].pop;
  assign pop_o[1]     = original_writer.g_channel[1].pop;

  for (genvar c = 0; c < 2; c++) begin : g_stream
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        next_slot[c] <= FIRST_SLOT;
      end else if (start) begin
        next_slot[c] <= FIRST_SLOT;
      end else if (push[c]) begin
        next_slot[c] <= next_slot[c] + 10'd1;
      end
    end

    always_comb begin
      if (push[c]) begin
        assume (push_slot[c] == next_slot[c]);
        assume (!(level_o[c] == 4'd8 && !pop_o[c]));
        if (push_slot[c] == 10'd1023) begin
          assume (level_o[c] == 4'd0);
        end
      end
    end
  end

  // WRITES SO FAR
  // Slots are written in order, so the count of SRAM writes since the start names every slot written.
  // The mutant may be ahead of the original by a few writes, never behind.
  logic [9:0] written_o [0:1];
  logic [9:0] written_m [0:1];
  logic [9:0] ahead [0:1];

  for (genvar c = 0; c < 2; c++) begin : g_written
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        written_o[c] <= FIRST_SLOT;
        written_m[c] <= FIRST_SLOT;
      end else if (start) begin
        written_o[c] <= FIRST_SLOT;
        written_m[c] <= FIRST_SLOT;
      end else begin
        if (wen_o[c]) begin
          written_o[c] <= written_o[c] + 10'd1;
        end
        if (wen_m[c]) begin
          written_m[c] <= written_m[c] + 10'd1;
        end
      end
    end

    assign ahead[c] = written_m[c] - written_o[c];
  end

  // WORDS LEFT BEHIND
  // Collection can stop while the mutant is ahead, and the original never writes those slots. The next
  // start writes them again from slot 0 before the engine can read them.
  logic       stale [0:1];
  logic [9:0] stale_first [0:1];
  logic [9:0] stale_end [0:1];

  for (genvar c = 0; c < 2; c++) begin : g_stale
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stale[c]       <= 1'b0;
        stale_first[c] <= 10'd0;
        stale_end[c]   <= 10'd0;
      end else if ((start || !collect_run) && written_m[c] + 10'(wen_m[c]) != written_o[c] + 10'(wen_o[c])) begin
        stale[c]       <= 1'b1;
        stale_first[c] <= written_o[c] + 10'(wen_o[c]);
        stale_end[c]   <= written_m[c] + 10'(wen_m[c]);
      end else if (wen_o[c] && written_o[c] + 10'd1 == stale_end[c]) begin
        stale[c] <= 1'b0;
      end
    end
  end

  // STROBE
  always_comb begin
    if (!first_cycle) begin
      assert (record_done_m == record_done_o);
    end
  end

  // LOADER READS
  // A word that the loader reads holds the same slots in both copies: no slot that only the mutant has
  // written, or that it wrote before collection stopped, lies in it, and neither copy writes it then.
  for (genvar c = 0; c < 2; c++) begin : g_check
    always_comb begin
      if (!first_cycle) begin
        assert (ahead[c] <= 10'd3);
        if (wen_o[c]) begin
          assert (waddr_o[c] == written_o[c][9:1]);
          assert (bmask_o[c] == (written_o[c][0] ? 32'hFFFF_0000 : 32'h0000_FFFF));
        end
        if (wen_m[c]) begin
          assert (waddr_m[c] == written_m[c][9:1]);
          assert (bmask_m[c] == (written_m[c][0] ? 32'hFFFF_0000 : 32'h0000_FFFF));
        end
        if (rec_ren) begin
          assert (!(wen_o[c] && waddr_o[c] == rec_raddr));
          assert (!(wen_m[c] && waddr_m[c] == rec_raddr));
          for (int j = 0; j < 3; j++) begin
            if (10'(j) < ahead[c]) begin
              assert (10'(written_o[c] + 10'(j)) >> 1 != 10'(rec_raddr));
            end
          end
          if (stale[c]) begin
            for (int j = 0; j < 3; j++) begin
              if (10'(j) < 10'(stale_end[c] - stale_first[c])) begin
                assert (10'(stale_first[c] + 10'(j)) >> 1 != 10'(rec_raddr));
              end
            end
          end
        end
      end
    end
  end

  // INVARIANTS
`ifdef INVARIANTS
  // Both copies queue the same slots. The mutant has popped at most two entries more than the original,
  // only after a record end, and the engine reads each word of the released record before the mutant
  // writes it. The original holds its record through the release window, which ends at the engine's
  // record_release, one cycle after a drop or two after an accept.
  logic [9:0] pops_o [0:1];
  logic [9:0] pops_m [0:1];
  logic       window;

  assign window = original_writer.announced & ~mutant_writer.announced;

  always_comb begin
    if (!first_cycle) begin
      assert (engine.busy == (engine.state != 2'd0));
      if (rec_ren) begin
        assert (engine.state == 2'd1);
      end
      if (record_release || (rec_ren && rec_raddr == 9'd0)) begin
        assert (!mutant_writer.announced && !record_done_o);
      end
      if (mutant_writer.announced) begin
        assert (original_writer.announced && record_done_m);
      end
      if (record_done_o) begin
        assert (original_writer.announced);
      end
      if (window) begin
        assert (!record_done_o);
        assert (record_release || (rec_ren && rec_raddr == 9'd0));
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_invariant
    assign pops_o[c] = written_o[c] + 10'(wen_o[c]);
    assign pops_m[c] = written_m[c] + 10'(wen_m[c]);

    always_comb begin
      if (!first_cycle) begin
        for (int k = 0; k < 8; k++) begin
          assert (mutant_writer.g_channel[c].queue_slot[k] == original_writer.g_channel[c].queue_slot[k]);
        end
        assert (mutant_writer.g_channel[c].write_index == original_writer.g_channel[c].write_index);

        if (window) begin
          assert (original_writer.finished[c] && !mutant_writer.finished[c]);
        end else begin
          assert (mutant_writer.finished[c] == original_writer.finished[c]);
        end
        if (original_writer.finished[c]) begin
          assert (pops_o[c] == 10'd0);
        end
        if (mutant_writer.finished[c]) begin
          assert (pops_m[c] == 10'd0);
        end

        if (collect_run) begin
          assert (original_writer.g_channel[c].read_index == pops_o[c][2:0]);
          assert (mutant_writer.g_channel[c].read_index == pops_m[c][2:0]);
          assert (original_writer.g_channel[c].write_index == next_slot[c][2:0]);
          assert (10'(original_writer.g_channel[c].level) == 10'(next_slot[c] - pops_o[c]));
          assert (10'(mutant_writer.g_channel[c].level) == 10'(next_slot[c] - pops_m[c]));
          assert (original_writer.g_channel[c].level <= 4'd8);
          for (int j = 0; j < 8; j++) begin
            if (4'(j) < original_writer.g_channel[c].level) begin
              assert (original_writer.g_channel[c].queue_slot[3'(pops_o[c] + 10'(j))] == 10'(pops_o[c] + 10'(j)));
            end
          end
        end else if (!run_before) begin
          assert (original_writer.g_channel[c].level == 4'd0);
          assert (mutant_writer.g_channel[c].level == 4'd0);
          assert (!wen_o[c] && !wen_m[c]);
        end

        assert (ahead[c] == 10'(pops_m[c] - pops_o[c]) + 10'(wen_o[c]) - 10'(wen_m[c]));
        assert (10'(pops_m[c] - pops_o[c]) <= 10'd2);
        if (ahead[c] != 10'd0) begin
          assert (written_o[c] < written_m[c]);
        end
        if (pops_m[c] != pops_o[c]) begin
          assert (pops_o[c] < pops_m[c]);
          assert (!original_writer.finished[c] || window);
          if (collect_run) begin
            assert (pops_m[c] <= next_slot[c] && next_slot[c] != 10'd0);
          end
        end
        if (rec_ren) begin
          assert (written_m[c] <= 10'(rec_raddr));
        end

        if (stale[c]) begin
          assert (written_o[c] < stale_end[c]);
          assert (stale_first[c] < stale_end[c] && 10'(stale_end[c] - stale_first[c]) <= 10'd3);
          if (rec_ren) begin
            assert (stale_end[c] <= 10'(rec_raddr));
          end
          if (original_writer.finished[c]) begin
            assert (original_writer.announced);
          end
          assert (!record_done_o);
        end
      end
    end
  end
`endif

endmodule
