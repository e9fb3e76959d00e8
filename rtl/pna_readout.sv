// Streams the gain-corrected spectra over AXI4-Stream and clears each bin behind the read.
module pna_readout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cmd_readout,
  output logic        ro_req,
  input  logic        ro_grant,
  output logic        ro_done,
  output logic        ro_en,
  output logic        ro_we,
  output logic [8:0]  ro_addr,
  input  logic [63:0] cross_rdata,
  input  logic [63:0] auto_rdata,
  input  logic [15:0] records_count,
  output logic [15:0] readout_records,
  output logic        readout_busy,
  output logic        readout_pending,
  output logic        readout_done,
  output logic        gain_en,
  output logic        gain_we,
  output logic [8:0]  gain_addr,
  output logic [15:0] gain_wdata,
  input  logic [15:0] gain_rdata,
  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [8:0]  tbl_addr,
  input  logic [15:0] tbl_wdata,
  output logic        tbl_ack,
  output logic [15:0] tbl_rdata,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  // ARITHMETIC
  // The low 14 bits of a product are dropped by the rounding shift.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [31:0] saturate_signed(input logic [48:0] product);
    if (product[48:45] != {4{product[45]}}) begin
      return product[48] ? 32'h80000000 : 32'h7FFFFFFF;
    end
    return product[45:14];
  endfunction

  function automatic logic [31:0] saturate_unsigned(input logic [48:0] product);
    return (product[48:46] != 3'd0) ? 32'hFFFFFFFF : product[45:14];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Radix-4 Booth product of a 33-bit signed value and the unsigned gain, plus the rounding half.
  function automatic logic [48:0] scale_by_gain(input logic [32:0] value, input logic [15:0] factor);
    logic [18:0] digits;
    logic [48:0] magnitude;
    logic [48:0] negate_bits;
    logic [48:0] total;
    logic        one;
    logic        two;
    logic        negative;
    digits = {2'b00, factor, 1'b0};
    negate_bits = 49'd8192;
    total = 49'd0;
    for (int i = 0; i < 9; i++) begin
      one = digits[2 * i + 1] ^ digits[2 * i];
      two = (digits[2 * i + 2] ^ digits[2 * i + 1]) & ~one;
      negative = digits[2 * i + 2] & (one | two);
      magnitude = one ? {{16{value[32]}}, value} : (two ? {{15{value[32]}}, value, 1'b0} : 49'd0);
      negate_bits[2 * i] = negative;
      total = total + ((magnitude ^ {49{negative}}) << (2 * i));
    end
    return total + negate_bits;
  endfunction

  // REQUEST AND GRANT
  logic grant_delayed;
  logic start;
  logic finish;

  assign start        = ro_grant & ~grant_delayed;
  assign ro_req       = readout_pending;
  assign readout_done = ro_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_delayed   <= 1'b0;
      readout_pending <= 1'b0;
      readout_busy    <= 1'b0;
      readout_records <= 16'd0;
      ro_done         <= 1'b0;
    end else begin
      grant_delayed   <= ro_grant;
      readout_pending <= cmd_readout | (readout_pending & ~start);
      ro_done         <= finish;
      if (start) begin
        readout_busy    <= 1'b1;
        readout_records <= records_count;
      end else if (finish) begin
        readout_busy <= 1'b0;
      end
    end
  end

  // SEQUENCER
  // Reads and clears alternate on the single-port spectra. A bin is cleared once both of
  // its beats are queued for the output. Reads run at most two bins ahead of the queued
  // beats, which is just enough for one beat per cycle.
  logic        clear_slot;
  logic [9:0]  issue_bin;
  logic [9:0]  clear_bin;
  logic [10:0] next_beat;
  logic [9:0]  done_bins;
  logic        issue;
  logic        clear;
  logic        take;
  logic        miss;

  assign done_bins = next_beat[10:1];
  assign issue     = readout_busy & ~clear_slot & ~issue_bin[9] & ({1'b0, issue_bin} <= {1'b0, done_bins} + 11'd2);
  assign clear     = readout_busy & clear_slot & (clear_bin != done_bins);
  assign finish    = readout_busy & next_beat[10] & ~m_axis_tvalid & clear_bin[9];

  assign ro_en   = issue | clear;
  assign ro_we   = clear;
  assign ro_addr = clear_slot ? clear_bin[8:0] : issue_bin[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_slot <= 1'b0;
      issue_bin  <= 10'd0;
      clear_bin  <= 10'd0;
      next_beat  <= 11'd0;
    end else if (start) begin
      clear_slot <= 1'b0;
      issue_bin  <= 10'd0;
      clear_bin  <= 10'd0;
      next_beat  <= 11'd0;
    end else begin
      clear_slot <= ~clear_slot;
      if (miss) begin
        issue_bin <= done_bins;
      end else if (issue) begin
        issue_bin <= issue_bin + 10'd1;
      end
      if (clear) begin
        clear_bin <= clear_bin + 10'd1;
      end
      if (take) begin
        next_beat <= next_beat + 11'd1;
      end
    end
  end

  // READ TAGS
  // Tag d marks the cycle d cycles after a read; the cross beat lands at 4, the auto beat at 5.
  logic [5:1] tag_valid;
  logic [8:0] tag_bin [1:5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      for (int d = 1; d <= 5; d++) begin
        tag_bin[d] <= 9'd0;
      end
    end else begin
      tag_valid  <= {tag_valid[4:1], issue};
      tag_bin[1] <= issue_bin[8:0];
      for (int d = 2; d <= 5; d++) begin
        tag_bin[d] <= tag_bin[d - 1];
      end
    end
  end

  // DATAPATH CLOCK
  logic datapath_clk;

  pna_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (readout_busy),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  // GAIN PRODUCTS
  // The gain is held for the auto beat, since a table read may replace the SRAM output.
  logic [32:0] operand_0;
  logic [32:0] operand_1;
  logic [15:0] gain;
  logic [48:0] product_0;
  logic [48:0] product_1;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_0 <= '0;
      operand_1 <= '0;
      gain      <= '0;
      product_0 <= '0;
      product_1 <= '0;
    end else begin
      if (tag_valid[2]) begin
        operand_0 <= {cross_rdata[31], cross_rdata[31:0]};
        operand_1 <= {cross_rdata[63], cross_rdata[63:32]};
        gain      <= gain_rdata;
      end else begin
        operand_0 <= {1'b0, auto_rdata[31:0]};
        operand_1 <= {1'b0, auto_rdata[63:32]};
      end
      product_0 <= scale_by_gain(operand_0, gain);
      product_1 <= scale_by_gain(operand_1, gain);
    end
  end

  // OUTPUT QUEUE
  // The output register is backed by a short skid buffer. A beat that finds both full is
  // dropped and its bin is read again, so the buffer need not cover the whole read latency.
  localparam int SKID_DEPTH = 2;
  localparam int POINTER_BITS = $clog2(SKID_DEPTH);

  logic                    land_cross;
  logic                    land_valid;
  logic [9:0]              land_beat;
  logic                    land_match;
  logic [63:0]             beat;
  logic                    beat_last;
  logic                    output_load;
  logic                    skid_empty;
  logic                    skid_full;
  logic                    bypass;
  logic                    unload;
  logic                    push;
  logic [63:0]             skid_data [SKID_DEPTH];
  logic [SKID_DEPTH-1:0]   skid_last;
  logic [POINTER_BITS-1:0] skid_read;
  logic [POINTER_BITS-1:0] skid_write;
  logic [POINTER_BITS:0]   skid_count;

  assign land_cross  = tag_valid[4];
  assign land_valid  = tag_valid[4] | tag_valid[5];
  assign land_beat   = land_cross ? {tag_bin[4], 1'b0} : {tag_bin[5], 1'b1};
  assign land_match  = land_valid & ~next_beat[10] & (land_beat == next_beat[9:0]);
  assign beat_last   = (next_beat == 11'd1023);
  assign output_load = ~m_axis_tvalid | m_axis_tready;
  assign skid_empty  = (skid_count == '0);
  assign skid_full   = (skid_count == SKID_DEPTH[POINTER_BITS:0]);
  assign take        = land_match & (output_load | ~skid_full);
  assign miss        = land_match & ~output_load & skid_full;
  assign bypass      = take & output_load & skid_empty;
  assign unload      = output_load & ~skid_empty;
  assign push        = take & ~bypass;

  always_comb begin
    if (land_cross) begin
      beat = {saturate_signed(product_1), saturate_signed(product_0)};
    end else begin
      beat = {saturate_unsigned(product_1), saturate_unsigned(product_0)};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      skid_last     <= '0;
      skid_read     <= '0;
      skid_write    <= '0;
      skid_count    <= '0;
    end else begin
      if (unload) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tlast  <= skid_last[skid_read];
        skid_read     <= (skid_read == POINTER_BITS'(SKID_DEPTH - 1)) ? '0 : skid_read + 1'b1;
      end else if (output_load) begin
        m_axis_tvalid <= bypass;
        m_axis_tlast  <= bypass & beat_last;
      end
      if (push) begin
        skid_last[skid_write] <= beat_last;
        skid_write            <= (skid_write == POINTER_BITS'(SKID_DEPTH - 1)) ? '0 : skid_write + 1'b1;
      end
      skid_count <= skid_count + {{POINTER_BITS{1'b0}}, push} - {{POINTER_BITS{1'b0}}, unload};
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tdata <= '0;
      for (int i = 0; i < SKID_DEPTH; i++) begin
        skid_data[i] <= '0;
      end
    end else begin
      if (unload) begin
        m_axis_tdata <= skid_data[skid_read];
      end else if (bypass) begin
        m_axis_tdata <= beat;
      end
      if (push) begin
        skid_data[skid_write] <= beat;
      end
    end
  end

  // TABLE ACCESS
  // An access waits for a cycle in which the readout does not read the gain SRAM.
  logic       table_pending;
  logic       table_go;
  logic [1:0] table_wait;

  assign table_go   = table_pending & ~issue;
  assign gain_en    = issue | table_go;
  assign gain_we    = table_go & tbl_write;
  assign gain_addr  = issue ? issue_bin[8:0] : tbl_addr;
  assign gain_wdata = tbl_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
      table_wait    <= 2'd0;
      tbl_ack       <= 1'b0;
      tbl_rdata     <= 16'd0;
    end else begin
      table_pending <= tbl_req | (table_pending & ~table_go);
      table_wait    <= {table_wait[0], table_go};
      tbl_ack       <= table_wait[1];
      if (table_wait[1]) begin
        tbl_rdata <= gain_rdata;
      end
    end
  end

endmodule
