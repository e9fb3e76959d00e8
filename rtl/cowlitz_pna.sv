// Pulsed-carrier phase noise analyzer, top level.
module cowlitz_pna #(
  parameter int CORDIC_ITERATIONS = 12
) (
  input  logic        smp_a,
  input  logic        smp_b,
  input  logic        rst_n,

  input  logic        sample_valid,
  input  logic [63:0] sample_data,
  output logic        pulse_present,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        apb_irq,

  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // CLOCKS AND RESETS
  logic core_clk;
  logic apb_clk;
  logic core_rst_n;
  logic apb_rst_n;
  logic sel_b;
  logic alive_a;
  logic alive_b;
  logic seen_a;
  logic seen_b;
  logic ack_a;
  logic ack_b;

  pna_clock_mux u_clock_mux (
    .smp_a     (smp_a),
    .smp_b     (smp_b),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .pclk_in   (pclk),
    .presetn   (presetn),
    .rst_n     (rst_n),
    .pclk      (apb_clk),
    .apb_rst_n (apb_rst_n),
    .sel_b     (sel_b),
    .core_clk  (core_clk),
    .alive_a   (alive_a),
    .alive_b   (alive_b),
    .seen_a    (seen_a),
    .seen_b    (seen_b),
    .ack_a     (ack_a),
    .ack_b     (ack_b)
  );

  pna_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  pna_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n)
  );

  // REGISTERS AND CONTROL
  logic        collect_run;
  logic        collect_start;
  logic        cfg_interp;
  logic        cfg_pp_a_only;
  logic [7:0]  cfg_on_frac;
  logic [7:0]  cfg_off_frac;
  logic [3:0]  cfg_decay_shift;
  logic [15:0] cfg_level;
  logic [4:0]  cfg_kp_shift;
  logic [4:0]  cfg_ki_shift;
  logic [3:0]  cfg_min_on;
  logic [23:0] cfg_period;
  logic [31:0] cfg_nco_freq;
  logic [4:0]  cfg_max_gap;
  logic [3:0]  cfg_scale;
  logic        cmd_clear;
  logic        cmd_readout;
  logic        tbl_req;
  logic        tbl_gain;
  logic        tbl_write;
  logic [8:0]  tbl_addr;
  logic [31:0] tbl_wdata;
  logic        tw_tbl_ack;
  logic [31:0] tw_tbl_rdata;
  logic        gain_tbl_ack;
  logic [15:0] gain_tbl_rdata;
  logic        clearing;
  logic        clear_pending;
  logic        engine_busy;
  logic        readout_busy;
  logic        readout_pending;
  logic [15:0] dropped_count;
  logic [15:0] records_count;
  logic [15:0] readout_records;
  logic [15:0] gaps_a;
  logic [15:0] gaps_b;
  logic        readout_done;
  logic        record_dropped;

  pna_apb_regs u_apb_regs (
    .pclk             (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .apb_addr         (apb_addr),
    .apb_sel          (apb_sel),
    .apb_enable       (apb_enable),
    .apb_write        (apb_write),
    .apb_wdata        (apb_wdata),
    .apb_rdata        (apb_rdata),
    .apb_ready        (apb_ready),
    .apb_slverr       (apb_slverr),
    .apb_irq          (apb_irq),
    .alive_a          (alive_a),
    .alive_b          (alive_b),
    .seen_a           (seen_a),
    .seen_b           (seen_b),
    .ack_a            (ack_a),
    .ack_b            (ack_b),
    .sel_b            (sel_b),
    .clk              (core_clk),
    .core_rst_n       (core_rst_n),
    .collect_run      (collect_run),
    .collect_start    (collect_start),
    .cfg_interp       (cfg_interp),
    .cfg_pp_a_only    (cfg_pp_a_only),
    .cfg_on_frac      (cfg_on_frac),
    .cfg_off_frac     (cfg_off_frac),
    .cfg_decay_shift  (cfg_decay_shift),
    .cfg_level        (cfg_level),
    .cfg_kp_shift     (cfg_kp_shift),
    .cfg_ki_shift     (cfg_ki_shift),
    .cfg_min_on       (cfg_min_on),
    .cfg_period       (cfg_period),
    .cfg_nco_freq     (cfg_nco_freq),
    .cfg_max_gap      (cfg_max_gap),
    .cfg_scale        (cfg_scale),
    .cmd_clear        (cmd_clear),
    .cmd_readout      (cmd_readout),
    .tbl_req          (tbl_req),
    .tbl_gain         (tbl_gain),
    .tbl_write        (tbl_write),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata),
    .tw_tbl_ack       (tw_tbl_ack),
    .tw_tbl_rdata     (tw_tbl_rdata),
    .gain_tbl_ack     (gain_tbl_ack),
    .gain_tbl_rdata   (gain_tbl_rdata),
    .clearing         (clearing),
    .clear_pending    (clear_pending),
    .engine_busy      (engine_busy),
    .readout_busy     (readout_busy),
    .readout_pending  (readout_pending),
    .dropped_count    (dropped_count),
    .records_count    (records_count),
    .readout_records  (readout_records),
    .gaps_a           (gaps_a),
    .gaps_b           (gaps_b),
    .readout_done     (readout_done),
    .record_dropped   (record_dropped)
  );

  // FRONT END, PER CHANNEL
  logic        gate_valid;
  logic [15:0] gate_i_a;
  logic [15:0] gate_q_a;
  logic        gate_a;
  logic        rise_a;
  logic [15:0] gate_i_b;
  logic [15:0] gate_q_b;
  logic        gate_b;
  logic        rise_b;
  logic        valid_b_unused;

  pna_pulse_gate u_pulse_gate_a (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .start           (collect_start),
    .in_valid        (sample_valid & collect_run),
    .in_i            (sample_data[15:0]),
    .in_q            (sample_data[31:16]),
    .cfg_on_frac     (cfg_on_frac),
    .cfg_off_frac    (cfg_off_frac),
    .cfg_decay_shift (cfg_decay_shift),
    .cfg_level       (cfg_level),
    .out_valid       (gate_valid),
    .out_i           (gate_i_a),
    .out_q           (gate_q_a),
    .out_gate        (gate_a),
    .out_rise        (rise_a)
  );

  pna_pulse_gate u_pulse_gate_b (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .start           (collect_start),
    .in_valid        (sample_valid & collect_run),
    .in_i            (sample_data[47:32]),
    .in_q            (sample_data[63:48]),
    .cfg_on_frac     (cfg_on_frac),
    .cfg_off_frac    (cfg_off_frac),
    .cfg_decay_shift (cfg_decay_shift),
    .cfg_level       (cfg_level),
    .out_valid       (valid_b_unused),
    .out_i           (gate_i_b),
    .out_q           (gate_q_b),
    .out_gate        (gate_b),
    .out_rise        (rise_b)
  );

  // Registered in one place so that the trigger unit sees one flop.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pulse_present <= 1'b0;
    end else begin
      pulse_present <= collect_run & (gate_a | (gate_b & ~cfg_pp_a_only));
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dropped_count <= 16'd0;
    end else if (record_dropped) begin
      dropped_count <= dropped_count + 16'd1;
    end
  end

  // SLOT TRACKER
  logic       count_a;
  logic       count_b;
  logic       close_valid;
  logic       close_got_a;
  logic       close_got_b;
  logic [9:0] close_slot;

  pna_slot_tracker u_slot_tracker (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .start       (collect_start),
    .in_valid    (gate_valid),
    .rise_a      (rise_a),
    .rise_b      (rise_b),
    .cfg_period  (cfg_period),
    .count_a     (count_a),
    .count_b     (count_b),
    .close_valid (close_valid),
    .close_got_a (close_got_a),
    .close_got_b (close_got_b),
    .close_slot  (close_slot)
  );

  // PHASE AND TRACKING, PER CHANNEL
  logic        phase_valid_a;
  logic [15:0] phase_a;
  logic [1:0]  phase_tag_a;
  logic        phase_valid_b;
  logic [15:0] phase_b;
  logic [1:0]  phase_tag_b;

  pna_cordic #(
    .ITERATIONS (CORDIC_ITERATIONS),
    .TAG_WIDTH  (2)
  ) u_cordic_a (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (gate_valid),
    .in_i      (gate_i_a),
    .in_q      (gate_q_a),
    .in_tag    ({count_a, gate_a}),
    .out_valid (phase_valid_a),
    .out_phase (phase_a),
    .out_tag   (phase_tag_a)
  );

  pna_cordic #(
    .ITERATIONS (CORDIC_ITERATIONS),
    .TAG_WIDTH  (2)
  ) u_cordic_b (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (gate_valid),
    .in_i      (gate_i_b),
    .in_q      (gate_q_b),
    .in_tag    ({count_b, gate_b}),
    .out_valid (phase_valid_b),
    .out_phase (phase_b),
    .out_tag   (phase_tag_b)
  );

  logic        result_valid_a;
  logic [15:0] result_phase_a;
  logic        result_ok_a;
  logic        result_valid_b;
  logic [15:0] result_phase_b;
  logic        result_ok_b;

  pna_carrier_tracker u_carrier_tracker_a (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .start        (collect_start),
    .cfg_nco_freq (cfg_nco_freq),
    .cfg_kp_shift (cfg_kp_shift),
    .cfg_ki_shift (cfg_ki_shift),
    .cfg_min_on   (cfg_min_on),
    .in_valid     (phase_valid_a),
    .in_phase     (phase_a),
    .in_gate      (phase_tag_a[0]),
    .in_count     (phase_tag_a[1]),
    .res_valid    (result_valid_a),
    .res_phase    (result_phase_a),
    .res_ok       (result_ok_a)
  );

  pna_carrier_tracker u_carrier_tracker_b (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .start        (collect_start),
    .cfg_nco_freq (cfg_nco_freq),
    .cfg_kp_shift (cfg_kp_shift),
    .cfg_ki_shift (cfg_ki_shift),
    .cfg_min_on   (cfg_min_on),
    .in_valid     (phase_valid_b),
    .in_phase     (phase_b),
    .in_gate      (phase_tag_b[0]),
    .in_count     (phase_tag_b[1]),
    .res_valid    (result_valid_b),
    .res_phase    (result_phase_b),
    .res_ok       (result_ok_b)
  );

  // GAP FILLING AND RECORD
  logic        write_valid_a;
  logic [9:0]  write_slot_a;
  logic [15:0] write_phase_a;
  logic        write_valid_b;
  logic [9:0]  write_slot_b;
  logic [15:0] write_phase_b;

  pna_gap_filler u_gap_filler_a (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .start         (collect_start),
    .cfg_interp    (cfg_interp),
    .cfg_max_gap   (cfg_max_gap),
    .close_valid   (close_valid),
    .close_present (close_got_a),
    .close_slot    (close_slot),
    .res_valid     (result_valid_a),
    .res_phase     (result_phase_a),
    .res_ok        (result_ok_a),
    .wr_valid      (write_valid_a),
    .wr_slot       (write_slot_a),
    .wr_phase      (write_phase_a),
    .gaps          (gaps_a)
  );

  pna_gap_filler u_gap_filler_b (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .start         (collect_start),
    .cfg_interp    (cfg_interp),
    .cfg_max_gap   (cfg_max_gap),
    .close_valid   (close_valid),
    .close_present (close_got_b),
    .close_slot    (close_slot),
    .res_valid     (result_valid_b),
    .res_phase     (result_phase_b),
    .res_ok        (result_ok_b),
    .wr_valid      (write_valid_b),
    .wr_slot       (write_slot_b),
    .wr_phase      (write_phase_b),
    .gaps          (gaps_b)
  );

  logic        record_done;
  logic        record_release;
  logic        rec_a_wen;
  logic [8:0]  rec_a_waddr;
  logic [31:0] rec_a_wdata;
  logic [31:0] rec_a_bmask;
  logic        rec_b_wen;
  logic [8:0]  rec_b_waddr;
  logic [31:0] rec_b_wdata;
  logic [31:0] rec_b_bmask;

  pna_record_writer u_record_writer (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .start          (collect_start),
    .collect_run    (collect_run),
    .wa_valid       (write_valid_a),
    .wa_slot        (write_slot_a),
    .wa_phase       (write_phase_a),
    .wb_valid       (write_valid_b),
    .wb_slot        (write_slot_b),
    .wb_phase       (write_phase_b),
    .rec_a_wen      (rec_a_wen),
    .rec_a_waddr    (rec_a_waddr),
    .rec_a_wdata    (rec_a_wdata),
    .rec_a_bmask    (rec_a_bmask),
    .rec_b_wen      (rec_b_wen),
    .rec_b_waddr    (rec_b_waddr),
    .rec_b_wdata    (rec_b_wdata),
    .rec_b_bmask    (rec_b_bmask),
    .record_done    (record_done),
    .record_release (record_release)
  );

  logic        rec_ren;
  logic [8:0]  rec_raddr;
  logic [31:0] rec_a_rdata;
  logic [31:0] rec_b_rdata;

  pna_sram_2p_512x32 u_record_a (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .a_en    (rec_a_wen),
    .a_addr  (rec_a_waddr),
    .a_wdata (rec_a_wdata),
    .a_bmask (rec_a_bmask),
    .b_en    (rec_ren),
    .b_addr  (rec_raddr),
    .b_rdata (rec_a_rdata)
  );

  pna_sram_2p_512x32 u_record_b (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .a_en    (rec_b_wen),
    .a_addr  (rec_b_waddr),
    .a_wdata (rec_b_wdata),
    .a_bmask (rec_b_bmask),
    .b_en    (rec_ren),
    .b_addr  (rec_raddr),
    .b_rdata (rec_b_rdata)
  );

  // TRANSFORM ENGINE
  logic        bank0_en;
  logic        bank0_we;
  logic [8:0]  bank0_addr;
  logic [63:0] bank0_wdata;
  logic [63:0] bank0_rdata;
  logic        bank1_en;
  logic        bank1_we;
  logic [8:0]  bank1_addr;
  logic [63:0] bank1_wdata;
  logic [63:0] bank1_rdata;
  logic        tw_rd_en;
  logic [8:0]  tw_index;
  logic [15:0] tw_c;
  logic        tw_c_negate;
  logic [15:0] tw_s;
  logic        fft_done;
  logic [3:0]  record_scale;
  logic        acc_done;
  logic        acc_rd_en;
  logic [9:0]  acc_rd_point;
  logic [63:0] acc_rd_data;

  pna_fft_engine u_fft_engine (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .record_done    (record_done),
    .record_release (record_release),
    .record_dropped (record_dropped),
    .busy           (engine_busy),
    .cfg_scale      (cfg_scale),
    .record_scale   (record_scale),
    .rec_ren        (rec_ren),
    .rec_raddr      (rec_raddr),
    .rec_a_rdata    (rec_a_rdata),
    .rec_b_rdata    (rec_b_rdata),
    .bank0_en       (bank0_en),
    .bank0_we       (bank0_we),
    .bank0_addr     (bank0_addr),
    .bank0_wdata    (bank0_wdata),
    .bank0_rdata    (bank0_rdata),
    .bank1_en       (bank1_en),
    .bank1_we       (bank1_we),
    .bank1_addr     (bank1_addr),
    .bank1_wdata    (bank1_wdata),
    .bank1_rdata    (bank1_rdata),
    .tw_rd_en       (tw_rd_en),
    .tw_index       (tw_index),
    .tw_c           (tw_c),
    .tw_c_negate    (tw_c_negate),
    .tw_s           (tw_s),
    .fft_done       (fft_done),
    .acc_done       (acc_done),
    .acc_rd_en      (acc_rd_en),
    .acc_rd_point   (acc_rd_point),
    .acc_rd_data    (acc_rd_data)
  );

  pna_sram_1p_512x64 u_fft_bank0 (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .en    (bank0_en),
    .we    (bank0_we),
    .addr  (bank0_addr),
    .wdata (bank0_wdata),
    .rdata (bank0_rdata)
  );

  pna_sram_1p_512x64 u_fft_bank1 (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .en    (bank1_en),
    .we    (bank1_we),
    .addr  (bank1_addr),
    .wdata (bank1_wdata),
    .rdata (bank1_rdata)
  );

  logic        tw_sram_en;
  logic        tw_sram_we;
  logic [7:0]  tw_sram_addr;
  logic [31:0] tw_sram_wdata;
  logic [31:0] tw_sram_rdata;

  pna_twiddle u_twiddle_unit (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .tw_rd_en    (tw_rd_en),
    .tw_index    (tw_index),
    .tw_c        (tw_c),
    .tw_c_negate (tw_c_negate),
    .tw_s        (tw_s),
    .sram_en     (tw_sram_en),
    .sram_we     (tw_sram_we),
    .sram_addr   (tw_sram_addr),
    .sram_wdata  (tw_sram_wdata),
    .sram_rdata  (tw_sram_rdata),
    .tbl_req     (tbl_req & ~tbl_gain),
    .tbl_write   (tbl_write),
    .tbl_addr    (tbl_addr[7:0]),
    .tbl_wdata   (tbl_wdata),
    .tbl_ack     (tw_tbl_ack),
    .tbl_rdata   (tw_tbl_rdata)
  );

  pna_sram_1p_256x32 u_twiddle (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .en    (tw_sram_en),
    .we    (tw_sram_we),
    .addr  (tw_sram_addr),
    .wdata (tw_sram_wdata),
    .rdata (tw_sram_rdata)
  );

  // SPECTRA
  logic        ro_req;
  logic        ro_grant;
  logic        ro_done;
  logic        ro_en;
  logic        ro_we;
  logic [8:0]  ro_addr;
  logic        cross_en;
  logic        cross_we;
  logic [8:0]  cross_addr;
  logic [63:0] cross_wdata;
  logic [63:0] cross_rdata;
  logic        auto_en;
  logic        auto_we;
  logic [8:0]  auto_addr;
  logic [63:0] auto_wdata;
  logic [63:0] auto_rdata;

  pna_averager u_averager (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cfg_scale     (record_scale),
    .fft_done      (fft_done),
    .acc_done      (acc_done),
    .acc_rd_en     (acc_rd_en),
    .acc_rd_point  (acc_rd_point),
    .acc_rd_data   (acc_rd_data),
    .engine_busy   (engine_busy),
    .cmd_clear     (cmd_clear),
    .cmd_readout   (cmd_readout),
    .clearing      (clearing),
    .clear_pending (clear_pending),
    .records_count (records_count),
    .ro_req        (ro_req),
    .ro_grant      (ro_grant),
    .ro_done       (ro_done),
    .ro_en         (ro_en),
    .ro_we         (ro_we),
    .ro_addr       (ro_addr),
    .cross_en      (cross_en),
    .cross_we      (cross_we),
    .cross_addr    (cross_addr),
    .cross_wdata   (cross_wdata),
    .cross_rdata   (cross_rdata),
    .auto_en       (auto_en),
    .auto_we       (auto_we),
    .auto_addr     (auto_addr),
    .auto_wdata    (auto_wdata),
    .auto_rdata    (auto_rdata)
  );

  pna_sram_1p_512x64 u_cross_spectrum (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .en    (cross_en),
    .we    (cross_we),
    .addr  (cross_addr),
    .wdata (cross_wdata),
    .rdata (cross_rdata)
  );

  pna_sram_1p_512x64 u_auto_spectrum (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .en    (auto_en),
    .we    (auto_we),
    .addr  (auto_addr),
    .wdata (auto_wdata),
    .rdata (auto_rdata)
  );

  // READOUT
  logic        gain_en;
  logic        gain_we;
  logic [8:0]  gain_addr;
  logic [15:0] gain_wdata;
  logic [15:0] gain_rdata;

  pna_readout u_readout (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cmd_readout     (cmd_readout),
    .ro_req          (ro_req),
    .ro_grant        (ro_grant),
    .ro_done         (ro_done),
    .ro_en           (ro_en),
    .ro_we           (ro_we),
    .ro_addr         (ro_addr),
    .cross_rdata     (cross_rdata),
    .auto_rdata      (auto_rdata),
    .records_count   (records_count),
    .readout_records (readout_records),
    .readout_busy    (readout_busy),
    .readout_pending (readout_pending),
    .readout_done    (readout_done),
    .gain_en         (gain_en),
    .gain_we         (gain_we),
    .gain_addr       (gain_addr),
    .gain_wdata      (gain_wdata),
    .gain_rdata      (gain_rdata),
    .tbl_req         (tbl_req & tbl_gain),
    .tbl_write       (tbl_write),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata[15:0]),
    .tbl_ack         (gain_tbl_ack),
    .tbl_rdata       (gain_tbl_rdata),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tready   (m_axis_tready)
  );

  pna_sram_1p_512x16 u_gain (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .en    (gain_en),
    .we    (gain_we),
    .addr  (gain_addr),
    .wdata (gain_wdata),
    .rdata (gain_rdata)
  );

  // SCAN
  // Chains are stitched after placement; the outputs stand here so that RTL, netlist and LEF agree.
  assign scan_out = 8'h00;

endmodule
