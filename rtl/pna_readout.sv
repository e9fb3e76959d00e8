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
  // Each gain product is reduced to a sum and a carry word in one cycle and added up in the
  // next. Bits 13:0 of a product are dropped by the rounding shift.
  localparam int DIGITS = 9;                   // radix-4 digits of the 16-bit gain
  localparam int ROWS   = DIGITS + 1;
  localparam int LEVELS = 5;
  localparam int SPLIT  = 21;                  // product bit where the final add splits
  localparam int HIGH   = 49 - SPLIT;

  function automatic logic [31:0] saturate_signed(input logic [34:0] product);
    if (product[34:31] != {4{product[31]}}) begin
      return product[34] ? 32'h80000000 : 32'h7FFFFFFF;
    end
    return product[31:0];
  endfunction

  function automatic logic [31:0] saturate_unsigned(input logic [34:0] product);
    return (product[34:32] != 3'd0) ? 32'hFFFFFFFF : product[31:0];
  endfunction

  // Rows left after a number of carry-save levels
  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  // Radix-4 digit {neg, two, one} from bits {b(2k+1), b(2k), b(2k-1)}
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    logic one;
    logic two;
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    return {bits[2], two, one};
  endfunction

  // Sum of the sign constants of all rows, modulo 2^49
  function automatic logic [48:0] sign_constant();
    logic [48:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (49'd1 << (2 * digit + 33));
    end
    return total;
  endfunction

  // Row of one digit, sign bit inverted so that rows need no sign extension
  function automatic logic [48:0] booth_row(input logic [32:0] multiplicand, input logic [2:0] digit,
                                            input int position);
    logic [33:0] selected;
    logic [33:0] product;
    selected = ({34{digit[0]}} & {multiplicand[32], multiplicand}) |
               ({34{digit[1]}} & {multiplicand, 1'b0});
    product  = selected ^ {34{digit[2]}};
    return 49'({~product[33], product[32:0]}) << (2 * position);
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
  // its beats are queued for the output. Reads run at most three bins ahead of the queued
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
  assign issue     = readout_busy & ~clear_slot & ~issue_bin[9] & ({1'b0, issue_bin} <= {1'b0, done_bins} + 11'd3);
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
  // Tag d marks the cycle d cycles after a read; the cross beat lands at 5, the auto beat at 6.
  logic [6:1] tag_valid;
  logic [8:0] tag_bin [1:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      for (int d = 1; d <= 6; d++) begin
        tag_bin[d] <= 9'd0;
      end
    end else begin
      tag_valid  <= {tag_valid[5:1], issue};
      tag_bin[1] <= issue_bin[8:0];
      for (int d = 2; d <= 6; d++) begin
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
  // The gain digits are held for the auto beat, since a table read may replace the SRAM output.
  logic [32:0] operand [2];
  logic [18:0] gain_bits;
  logic [2:0]  gain_digits [DIGITS];
  logic [48:0] negate_row;   // plus one for every negative digit

  assign gain_bits = {2'b00, gain_rdata, 1'b0};

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand[0] <= '0;
      operand[1] <= '0;
      for (int digit = 0; digit < DIGITS; digit++) begin
        gain_digits[digit] <= '0;
      end
    end else if (tag_valid[2]) begin
      operand[0] <= {cross_rdata[31], cross_rdata[31:0]};
      operand[1] <= {cross_rdata[63], cross_rdata[63:32]};
      for (int digit = 0; digit < DIGITS; digit++) begin
        gain_digits[digit] <= booth_digit(gain_bits[2*digit +: 3]);
      end
    end else begin
      operand[0] <= {1'b0, auto_rdata[31:0]};
      operand[1] <= {1'b0, auto_rdata[63:32]};
    end
  end

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_negate
    assign negate_row[2*digit +: 2] = {1'b0, gain_digits[digit][2]};
  end

  assign negate_row[48:2*DIGITS] = '0;

  logic [48:0]     tree_sum [2];
  logic [48:0]     tree_carry [2];
  logic [SPLIT:0]  tree_low [2];

  for (genvar part = 0; part < 2; part++) begin : g_part
    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
      localparam int COUNT = rows_after(level);
      logic [48:0] rows [COUNT];

      if (level == 0) begin : g_rows
        for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
          assign rows[digit] = booth_row(operand[part], gain_digits[digit], digit);
        end

        // The rounding half goes to bit 13, which no digit sign uses, and the sign constant
        // has no bits below 33.
        assign rows[DIGITS] = negate_row | 49'd8192 | sign_constant();
      end else begin : g_reduce
        localparam int PREVIOUS = rows_after(level - 1);
        localparam int GROUPS   = PREVIOUS / 3;

        for (genvar group = 0; group < GROUPS; group++) begin : g_csa
          logic [48:0] a;
          logic [48:0] b;
          logic [48:0] c;
          logic [47:0] majority;

          assign a        = g_level[level-1].rows[3*group];
          assign b        = g_level[level-1].rows[3*group + 1];
          assign c        = g_level[level-1].rows[3*group + 2];
          assign majority = (a[47:0] & b[47:0]) | (a[47:0] & c[47:0]) | (b[47:0] & c[47:0]);
          assign rows[2*group]     = a ^ b ^ c;
          assign rows[2*group + 1] = {majority, 1'b0};
        end

        for (genvar row = 3 * GROUPS; row < PREVIOUS; row++) begin : g_pass
          assign rows[row - GROUPS] = g_level[level-1].rows[row];
        end
      end
    end

    assign tree_sum[part]   = g_level[LEVELS].rows[0];
    assign tree_carry[part] = g_level[LEVELS].rows[1];
    assign tree_low[part]   = {1'b0, tree_sum[part][SPLIT-1:0]} + {1'b0, tree_carry[part][SPLIT-1:0]};
  end

  logic [HIGH-1:0]     partial_sum [2];
  logic [HIGH-1:0]     partial_carry [2];
  logic [SPLIT-15:0]   partial_low [2];
  logic                partial_low_carry [2];
  logic [HIGH-1:0]     partial_high [2];
  logic [34:0]         product [2];   // bits 48:14 of the product

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int part = 0; part < 2; part++) begin
        partial_sum[part]       <= '0;
        partial_carry[part]     <= '0;
        partial_low[part]       <= '0;
        partial_low_carry[part] <= 1'b0;
        product[part]           <= '0;
      end
    end else begin
      for (int part = 0; part < 2; part++) begin
        partial_sum[part]       <= tree_sum[part][48:SPLIT];
        partial_carry[part]     <= tree_carry[part][48:SPLIT];
        partial_low[part]       <= tree_low[part][SPLIT-1:14];
        partial_low_carry[part] <= tree_low[part][SPLIT];
        product[part]           <= {partial_high[part], partial_low[part]};
      end
    end
  end

  for (genvar part = 0; part < 2; part++) begin : g_high
    assign partial_high[part] = partial_sum[part] + partial_carry[part] + HIGH'(partial_low_carry[part]);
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

  assign land_cross  = tag_valid[5];
  assign land_valid  = tag_valid[5] | tag_valid[6];
  assign land_beat   = land_cross ? {tag_bin[5], 1'b0} : {tag_bin[6], 1'b1};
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
      beat = {saturate_signed(product[1]), saturate_signed(product[0])};
    end else begin
      beat = {saturate_unsigned(product[1]), saturate_unsigned(product[0])};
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
