// Transform engine and averager against a copy whose acc_active reads as 0 in the scheduler.
module acc_active_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  cfg_scale,
  input  logic        record_done,
  input  logic [31:0] rec_a_rdata,
  input  logic [31:0] rec_b_rdata,
  input  logic [63:0] bank0_rdata,
  input  logic [63:0] bank1_rdata,
  input  logic [15:0] tw_c,
  input  logic        tw_c_negate,
  input  logic [15:0] tw_s,
  input  logic        cmd_clear,
  input  logic        cmd_readout,
  input  logic        ro_done,
  input  logic        ro_en,
  input  logic        ro_we,
  input  logic [8:0]  ro_addr,
  input  logic [63:0] cross_rdata,
  input  logic [63:0] auto_rdata
);

  // READOUT REQUEST
  // As in the readout unit: set by a READOUT command, cleared when the granted readout starts.
  logic ro_req;
  logic ro_req_held;

  assign ro_req = ro_req_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ro_req_held <= 1'b0;
    end else begin
      ro_req_held <= cmd_readout | (ro_req_held & ~original_averager.grant_rise);
    end
  end

  // ORIGINAL
  logic        fft_done_o;
  logic        busy_o;
  logic        acc_done_o;
  logic        acc_rd_en_o;
  logic [9:0]  acc_rd_point_o;
  logic [63:0] acc_rd_data_o;

  pna_fft_engine original_engine (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .record_done    (record_done),
    .record_release (),
    .record_dropped (),
    .busy           (busy_o),
    .cfg_scale      (cfg_scale),
    .record_scale   (),
    .rec_ren        (),
    .rec_raddr      (),
    .rec_a_rdata    (rec_a_rdata),
    .rec_b_rdata    (rec_b_rdata),
    .bank0_en       (),
    .bank0_we       (),
    .bank0_addr     (),
    .bank0_wdata    (),
    .bank0_rdata    (bank0_rdata),
    .bank1_en       (),
    .bank1_we       (),
    .bank1_addr     (),
    .bank1_wdata    (),
    .bank1_rdata    (bank1_rdata),
    .tw_rd_en       (),
    .tw_index       (),
    .tw_c           (tw_c),
    .tw_c_negate    (tw_c_negate),
    .tw_s           (tw_s),
    .fft_done       (fft_done_o),
    .acc_done       (acc_done_o),
    .acc_rd_en      (acc_rd_en_o),
    .acc_rd_point   (acc_rd_point_o),
    .acc_rd_data    (acc_rd_data_o)
  );

  pna_averager original_averager (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg_scale     (cfg_scale),
    .fft_done      (fft_done_o),
    .acc_done      (acc_done_o),
    .acc_rd_en     (acc_rd_en_o),
    .acc_rd_point  (acc_rd_point_o),
    .acc_rd_data   (acc_rd_data_o),
    .engine_busy   (busy_o),
    .cmd_clear     (cmd_clear),
    .clearing      (),
    .clear_pending (),
    .records_count (),
    .ro_req        (ro_req),
    .cmd_readout   (cmd_readout),
    .ro_grant      (),
    .ro_done       (ro_done),
    .ro_en         (ro_en),
    .ro_we         (ro_we),
    .ro_addr       (ro_addr),
    .cross_en      (),
    .cross_we      (),
    .cross_addr    (),
    .cross_wdata   (),
    .cross_rdata   (cross_rdata),
    .auto_en       (),
    .auto_we       (),
    .auto_addr     (),
    .auto_wdata    (),
    .auto_rdata    (auto_rdata)
  );

  // MUTANT
  logic        fft_done_m;
  logic        busy_m;
  logic        acc_done_m;
  logic        acc_rd_en_m;
  logic [9:0]  acc_rd_point_m;
  logic [63:0] acc_rd_data_m;

  pna_fft_engine mutant_engine (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .record_done    (record_done),
    .record_release (),
    .record_dropped (),
    .busy           (busy_m),
    .cfg_scale      (cfg_scale),
    .record_scale   (),
    .rec_ren        (),
    .rec_raddr      (),
    .rec_a_rdata    (rec_a_rdata),
    .rec_b_rdata    (rec_b_rdata),
    .bank0_en       (),
    .bank0_we       (),
    .bank0_addr     (),
    .bank0_wdata    (),
    .bank0_rdata    (bank0_rdata),
    .bank1_en       (),
    .bank1_we       (),
    .bank1_addr     (),
    .bank1_wdata    (),
    .bank1_rdata    (bank1_rdata),
    .tw_rd_en       (),
    .tw_index       (),
    .tw_c           (tw_c),
    .tw_c_negate    (tw_c_negate),
    .tw_s           (tw_s),
    .fft_done       (fft_done_m),
    .acc_done       (acc_done_m),
    .acc_rd_en      (acc_rd_en_m),
    .acc_rd_point   (acc_rd_point_m),
    .acc_rd_data    (acc_rd_data_m)
  );

  pna_averager_mutant mutant_averager (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg_scale     (cfg_scale),
    .fft_done      (fft_done_m),
    .acc_done      (acc_done_m),
    .acc_rd_en     (acc_rd_en_m),
    .acc_rd_point  (acc_rd_point_m),
    .acc_rd_data   (acc_rd_data_m),
    .engine_busy   (busy_m),
    .cmd_clear     (cmd_clear),
    .clearing      (),
    .clear_pending (),
    .records_count (),
    .ro_req        (ro_req),
    .cmd_readout   (cmd_readout),
    .ro_grant      (),
    .ro_done       (ro_done),
    .ro_en         (ro_en),
    .ro_we         (ro_we),
    .ro_addr       (ro_addr),
    .cross_en      (),
    .cross_we      (),
    .cross_addr    (),
    .cross_wdata   (),
    .cross_rdata   (cross_rdata),
    .auto_en       (),
    .auto_we       (),
    .auto_addr     (),
    .auto_wdata    (),
    .auto_rdata    (auto_rdata)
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

  // MUTATED NETS
  // The mutant differs only in these three starts. While they agree in every cycle, both copies go
  // through the same states, so every output of the engine and the averager agrees as well.
  always_comb begin
    if (!first_cycle) begin
      assert (mutant_averager.acc_start == original_averager.acc_start);
      assert (mutant_averager.clear_start == original_averager.clear_start);
      assert (mutant_averager.grant_start == original_averager.grant_start);
    end
  end

  // INVARIANTS
`ifdef INVARIANTS
  // Bins whose first point has been read are those that the spectrum counters have passed plus those
  // still in the pipeline. The counters wrap to 0 after bin 511, which counts as 512 here.
  logic [9:0] first_reads;
  logic [9:0] spectrum_reads;
  logic [9:0] spectrum_writes;
  logic       run_over;

  assign run_over        = original_averager.acc_active & ~original_averager.acc_run;
  assign first_reads     = run_over ? 10'd512 : 10'(original_averager.acc_bin) + 10'(original_averager.acc_second);
  assign spectrum_reads  = (run_over && original_averager.spectrum_read_bin == 9'd0) ? 10'd512 : 10'(original_averager.spectrum_read_bin);
  assign spectrum_writes = (run_over && original_averager.spectrum_write_bin == 9'd0) ? 10'd512 : 10'(original_averager.spectrum_write_bin);

  always_comb begin
    if (!first_cycle) begin
      assert (mutant_engine.state == original_engine.state);
      assert (busy_m == busy_o);
      assert (fft_done_m == fft_done_o);
      assert (mutant_engine.step == original_engine.step);
      assert (mutant_engine.stage == original_engine.stage);
      assert (mutant_engine.load_valid == original_engine.load_valid);
      assert (mutant_engine.load_word1 == original_engine.load_word1);
      assert (mutant_engine.load_word2 == original_engine.load_word2);
      assert (mutant_engine.rec_ren == original_engine.rec_ren);
      assert (mutant_engine.rec_raddr == original_engine.rec_raddr);

      assert (mutant_averager.fft_done_delayed == original_averager.fft_done_delayed);
      assert (mutant_averager.acc_pending == original_averager.acc_pending);
      assert (mutant_averager.clear_pre == original_averager.clear_pre);
      assert (mutant_averager.clear_post == original_averager.clear_post);
      assert (mutant_averager.clear_pre_next == original_averager.clear_pre_next);
      assert (mutant_averager.clear_post_next == original_averager.clear_post_next);
      assert (mutant_averager.readout_post == original_averager.readout_post);
      assert (mutant_averager.readout_first_pre == original_averager.readout_first_pre);
      assert (mutant_averager.readout_first_post == original_averager.readout_first_post);
      assert (mutant_averager.clearing == original_averager.clearing);
      assert (mutant_averager.clear_addr == original_averager.clear_addr);
      assert (mutant_averager.ro_grant == original_averager.ro_grant);
      assert (mutant_averager.grant_delayed == original_averager.grant_delayed);
      assert (mutant_averager.acc_run == original_averager.acc_run);
      assert (mutant_averager.acc_second == original_averager.acc_second);
      assert (mutant_averager.acc_bin == original_averager.acc_bin);
      assert (mutant_averager.acc_mirror == original_averager.acc_mirror);
      assert (mutant_averager.stage == original_averager.stage);
      assert (mutant_averager.spectrum_read_bin == original_averager.spectrum_read_bin);
      assert (mutant_averager.spectrum_write_bin == original_averager.spectrum_write_bin);
      assert (acc_done_m == acc_done_o);

      assert (busy_o == (original_engine.state != 2'd0));
      assert (fft_done_o == (original_engine.state == 2'd3));
      if (original_averager.acc_pending) begin
        assert (fft_done_o && original_averager.fft_done_delayed);
      end
      if (original_averager.acc_active) begin
        assert (fft_done_o && original_averager.fft_done_delayed && !original_averager.acc_pending);
        assert (!original_averager.clear_pre && !original_averager.readout_pre);
        assert (!original_averager.ro_grant && !original_averager.grant_delayed && !original_averager.clearing);
      end
      if (original_averager.acc_run || original_averager.stage != 11'd0 || acc_done_o) begin
        assert (original_averager.acc_active);
      end
      if (original_averager.acc_active) begin
        assert (original_averager.acc_run || original_averager.stage != 11'd0 || acc_done_o);
      end
      assert (original_averager.stage[1] == original_averager.acc_second);
      assert ((original_averager.stage[10:1] & original_averager.stage[11:2]) == 10'd0);
      if (!original_averager.acc_run) begin
        assert (original_averager.acc_bin == 9'd0 && !original_averager.acc_second);
      end
      assert (first_reads == spectrum_reads + 10'($countones(original_averager.stage[8:1])));
      assert (first_reads == spectrum_writes + 10'($countones(original_averager.stage[11:1])));
    end
  end
`endif

endmodule
