// Splits the transform into the two channel spectra and accumulates cross and auto spectra.
module pna_averager (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  cfg_scale,
  input  logic        fft_done,
  output logic        acc_done,
  output logic        acc_rd_en,
  output logic [9:0]  acc_rd_point,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] acc_rd_data,     // 27-bit parts, the upper bits are sign copies
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        engine_busy,
  input  logic        cmd_clear,
  input  logic        cmd_readout,
  output logic        clearing,
  output logic        clear_pending,
  output logic [15:0] records_count,
  input  logic        ro_req,
  output logic        ro_grant,
  input  logic        ro_done,
  input  logic        ro_en,
  input  logic        ro_we,
  input  logic [8:0]  ro_addr,
  output logic        cross_en,
  output logic        cross_we,
  output logic [8:0]  cross_addr,
  output logic [63:0] cross_wdata,
  input  logic [63:0] cross_rdata,
  output logic        auto_en,
  output logic        auto_we,
  output logic [8:0]  auto_addr,
  output logic [63:0] auto_wdata,
  input  logic [63:0] auto_rdata
);

  // ARITHMETIC
  localparam int DIGITS       = 9;             // radix-4 digits of an 18-bit operand
  localparam int CROSS_ROWS   = 2 * DIGITS + 1;
  localparam int AUTO_ROWS    = 2 * 17 + 3;
  localparam int CROSS_LEVELS = 6;
  localparam int AUTO_LEVELS  = 8;
  localparam int SPLIT        = 16;            // product bit where the final add splits

  // Round half up after the scaling shift and saturate to 18 bits.
  function automatic logic [17:0] quantize(input logic [27:0] value, input logic [3:0] shift);
    logic [28:0] scaled;
    logic [27:0] truncated;
    logic [18:0] rounded;
    logic        fits;
    scaled = $signed({value, 1'b0}) >>> shift;
    truncated = scaled[28:1];
    fits = (truncated[27:17] == {11{truncated[17]}});
    rounded = {truncated[17], truncated[17:0]} + {18'd0, scaled[0]};
    if (!fits) begin
      quantize = truncated[27] ? 18'h20000 : 18'h1FFFF;
    end else if (rounded[18] != rounded[17]) begin
      quantize = 18'h1FFFF;
    end else begin
      quantize = rounded[17:0];
    end
  endfunction

  // Radix-4 digit {neg, two, one} from bits {b(2k+1), b(2k), b(2k-1)}
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    logic one;
    logic two;
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    return {bits[2], two, one};
  endfunction

  // Sum of the sign constants of the rows of both products, modulo 2^37
  function automatic logic [36:0] sign_constant();
    logic [36:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (37'd2 << (2 * digit + 18));
    end
    return total;
  endfunction

  // Row of one digit, sign bit inverted so that rows need no sign extension
  function automatic logic [36:0] booth_row(input logic [17:0] multiplicand, input logic [2:0] digit,
                                            input int position);
    logic [18:0] selected;
    logic [18:0] product;
    selected = ({19{digit[0]}} & {multiplicand[17], multiplicand}) |
               ({19{digit[1]}} & {multiplicand, 1'b0});
    product  = selected ^ {19{digit[2]}};
    return 37'({~product[18], product[17:0]}) << (2 * position);
  endfunction

  // Row i of the folded square of the low 17 bits, with each cross term taken once and doubled
  function automatic logic [35:0] square_row(input logic [16:0] value, input int i);
    logic [35:0] row;
    row = 36'd0;
    row[2 * i] = value[i];
    for (int j = i + 1; j < 17; j++) begin
      row[i + j + 1] = value[i] & value[j];
    end
    return row;
  endfunction

  // Rows left after a number of carry-save levels
  function automatic int rows_after(input int rows, input int level);
    int count;
    count = rows;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  // Saturating accumulate, the sum in one cycle and the saturation in the next
  function automatic logic [31:0] saturate_signed(input logic [32:0] total);
    if (total[32] != total[31]) begin
      return total[32] ? 32'h80000000 : 32'h7FFFFFFF;
    end
    return total[31:0];
  endfunction

  function automatic logic [31:0] saturate_unsigned(input logic [32:0] total);
    return total[32] ? 32'hFFFFFFFF : total[31:0];
  endfunction

  // SCHEDULER
  // Clears, readouts and the accumulate step of the record in the engine run in the order of their
  // requests. A clear or readout requested while a record is in the engine comes after that record
  // (post side), any other before it (pre side). On each side a clear can wait before and after
  // the waiting readout. A second readout request joins the waiting one at its place. A waiting
  // readout moves behind a record that enters the engine unless a later clear must follow it, so
  // that a readout keeps the whole transform of the next record to finish in.
  logic        fft_done_delayed;
  logic        acc_pending;
  logic        acc_active;
  logic        acc_start;
  logic        clear_start;
  logic        grant_start;
  logic        grant_delayed;
  logic        grant_rise;
  logic [8:0]  clear_addr;
  logic        last_write;
  logic        clear_pre;        // clear waiting before the record in the engine
  logic        clear_post;       // clear waiting after it
  logic        clear_pre_next;   // clear waiting behind the readout that waits behind clear_pre
  logic        clear_post_next;  // the same behind clear_post
  logic        readout_post;     // the waiting readout comes after the record in the engine
  logic        readout_first_pre;
  logic        readout_first_post;
  logic        readout_waiting;
  logic        readout_pre;
  logic        readout_new;
  logic        post_side;
  logic        engine_busy_delayed;
  logic        record_entry;
  logic        readout_moves;

  assign readout_waiting = ro_req & ~ro_grant;
  assign readout_pre     = readout_waiting & ~readout_post;
  assign readout_new     = cmd_readout & (~ro_req | grant_rise);
  assign post_side       = engine_busy & ~acc_done;
  assign record_entry    = engine_busy & ~engine_busy_delayed;
  assign readout_moves   = record_entry & ro_req & ~grant_rise & ~grant_start & ~readout_post &
                           ~(clear_pre & readout_first_pre) & ~clear_pre_next;

  assign acc_start   = acc_pending & ~acc_active & ~clearing & ~ro_grant & ~clear_pre & ~readout_pre;
  assign clear_start = clear_pre & ~clearing & ~ro_grant & ~acc_active & ~(readout_pre & readout_first_pre);
  assign grant_start = readout_pre & ~clearing & ~acc_active & ~(clear_pre & ~readout_first_pre);
  assign grant_rise  = ro_grant & ~grant_delayed;
  assign clear_pending = clear_pre | clear_post;

  // Either a level or a pulse from the engine starts one accumulate step.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_done_delayed <= 1'b0;
      acc_pending      <= 1'b0;
      acc_active       <= 1'b0;
    end else begin
      fft_done_delayed <= fft_done;
      if (fft_done & ~fft_done_delayed) begin
        acc_pending <= 1'b1;
      end else if (acc_start) begin
        acc_pending <= 1'b0;
      end
      if (acc_start) begin
        acc_active <= 1'b1;
      end else if (acc_done) begin
        acc_active <= 1'b0;
      end
    end
  end

  // REQUEST ORDER
  // When the record leaves the engine, the post side becomes the pre side. In one CMD write the
  // clear comes first. A clear is merged into the waiting clear of its side unless a readout was
  // written between the two; it then waits as the next clear, behind that readout, and becomes
  // the side's clear when the first one starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pre           <= 1'b0;
      clear_post          <= 1'b0;
      clear_pre_next      <= 1'b0;
      clear_post_next     <= 1'b0;
      readout_post        <= 1'b0;
      readout_first_pre   <= 1'b0;
      readout_first_post  <= 1'b0;
      engine_busy_delayed <= 1'b0;
    end else begin
      engine_busy_delayed <= engine_busy;
      if (acc_done) begin
        clear_pre         <= clear_post | cmd_clear;
        clear_post        <= 1'b0;
        clear_pre_next    <= clear_post_next |
                             (cmd_clear & clear_post & ~readout_first_post & ro_req & ~grant_rise & readout_post);
        clear_post_next   <= 1'b0;
        readout_post      <= 1'b0;
        readout_first_pre <= clear_post ? readout_first_post : (ro_req & ~grant_rise);
      end else begin
        if (clear_start) begin
          clear_pre      <= clear_pre_next;
          clear_pre_next <= 1'b0;
          if (clear_pre_next) begin
            readout_first_pre <= 1'b1;
          end
        end
        if (cmd_clear) begin
          if (post_side) begin
            if (!clear_post) begin
              clear_post         <= 1'b1;
              readout_first_post <= ro_req & ~grant_rise & (readout_post | readout_moves);
            end else if (ro_req & ~grant_rise & readout_post & ~readout_first_post) begin
              clear_post_next <= 1'b1;
            end
          end else if (!clear_pre || clear_start) begin
            clear_pre         <= 1'b1;
            readout_first_pre <= ro_req & ~grant_rise & ~readout_post;
          end else if (ro_req & ~grant_rise & ~readout_post & ~readout_first_pre) begin
            clear_pre_next <= 1'b1;
          end
        end
        if (readout_moves) begin
          readout_post <= 1'b1;
        end
        if (readout_new) begin
          readout_post <= post_side;
          if (post_side) begin
            if (clear_post | cmd_clear) begin
              readout_first_post <= 1'b0;
            end
          end else if ((clear_pre & ~clear_start) | cmd_clear) begin
            readout_first_pre <= 1'b0;
          end
        end
      end
    end
  end

  // The spectra are cleared after every reset release.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing   <= 1'b1;
      clear_addr <= 9'd0;
    end else begin
      if (clear_start) begin
        clearing   <= 1'b1;
        clear_addr <= 9'd0;
      end else if (clearing) begin
        clearing   <= (clear_addr != 9'd511);
        clear_addr <= clear_addr + 9'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ro_grant      <= 1'b0;
      grant_delayed <= 1'b0;
    end else begin
      grant_delayed <= ro_grant;
      if (grant_start) begin
        ro_grant <= 1'b1;
      end else if (ro_done) begin
        ro_grant <= 1'b0;
      end
    end
  end

  // The readout latches the old count at the same edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      records_count <= 16'd0;
    end else if (clear_start | grant_rise) begin
      records_count <= 16'd0;
    end else if (last_write) begin
      records_count <= records_count + 16'd1;
    end
  end

  // POINT READS
  logic       acc_run;
  logic       acc_second;
  logic [8:0] acc_bin;
  logic [9:0] acc_mirror;   // (1024 - bin) mod 1024
  logic [3:0] scale;
  logic       first_read;

  assign acc_rd_en    = acc_run;
  assign acc_rd_point = acc_second ? acc_mirror : {1'b0, acc_bin};
  assign first_read   = acc_run & ~acc_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_run    <= 1'b0;
      acc_second <= 1'b0;
      acc_bin    <= 9'd0;
      acc_mirror <= 10'd0;
      scale      <= 4'd0;
    end else if (acc_start) begin
      acc_run    <= 1'b1;
      acc_second <= 1'b0;
      acc_bin    <= 9'd0;
      acc_mirror <= 10'd0;
      scale      <= cfg_scale;
    end else if (acc_run) begin
      acc_second <= ~acc_second;
      if (acc_second) begin
        acc_run    <= (acc_bin != 9'd511);
        acc_bin    <= acc_bin + 9'd1;
        acc_mirror <= acc_mirror - 10'd1;
      end
    end
  end

  // PIPELINE CONTROL
  // stage[d] marks the cycle d cycles after the first point read of a bin. The bin is read from
  // the spectra at stage 8 and written back at stage 11, so reads and writes take alternate cycles.
  logic [11:1] stage;
  logic [8:0]  spectrum_read_bin;
  logic [8:0]  spectrum_write_bin;
  logic        spectrum_read;
  logic        spectrum_write;

  assign spectrum_read  = stage[8];
  assign spectrum_write = stage[11];
  assign last_write     = spectrum_write & (spectrum_write_bin == 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage              <= '0;
      spectrum_read_bin  <= 9'd0;
      spectrum_write_bin <= 9'd0;
      acc_done           <= 1'b0;
    end else begin
      stage    <= {stage[10:1], first_read};
      acc_done <= last_write;
      if (acc_start) begin
        spectrum_read_bin <= 9'd0;
      end else if (spectrum_read) begin
        spectrum_read_bin <= spectrum_read_bin + 9'd1;
      end
      if (acc_start) begin
        spectrum_write_bin <= 9'd0;
      end else if (spectrum_write) begin
        spectrum_write_bin <= spectrum_write_bin + 9'd1;
      end
    end
  end

  // DATAPATH CLOCK
  logic datapath_clk;

  pna_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (|stage[10:3]),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  // SPLIT
  // X[k] is on the read port while stage 3 is set, and X[N-k] one cycle later. Each of the four
  // sums has its own adder, so the select of the cycle acts after the adds.
  logic [26:0] bus_re;
  logic [26:0] bus_im;
  logic [26:0] held_re;
  logic [26:0] held_im;
  logic [26:0] older_re;
  logic [26:0] older_im;
  logic        split_first;
  logic [27:0] split_ar;
  logic [27:0] split_ai;
  logic [27:0] split_br;
  logic [27:0] split_bi;
  logic [27:0] sum_plus;    // ar, then br
  logic [27:0] sum_minus;   // ai, then bi

  assign bus_re      = acc_rd_data[26:0];
  assign bus_im      = acc_rd_data[58:32];
  assign split_first = stage[4];

  assign split_ar = {held_re[26], held_re} + {bus_re[26], bus_re};
  assign split_ai = {held_im[26], held_im} - {bus_im[26], bus_im};
  assign split_br = {older_im[26], older_im} + {held_im[26], held_im};
  assign split_bi = {held_re[26], held_re} - {older_re[26], older_re};

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_re   <= '0;
      held_im   <= '0;
      older_re  <= '0;
      older_im  <= '0;
      sum_plus  <= '0;
      sum_minus <= '0;
    end else begin
      held_re   <= bus_re;
      held_im   <= bus_im;
      older_re  <= held_re;
      older_im  <= held_im;
      sum_plus  <= split_first ? split_ar : split_br;
      sum_minus <= split_first ? split_ai : split_bi;
    end
  end

  // ROUNDING AND OPERANDS
  // The pairs (ar, br) and (ai, bi) load at stage 6, then (ai, br) and (ar, bi) at stage 7.
  logic [17:0] round_plus;
  logic [17:0] round_minus;
  logic [17:0] first_plus;
  logic [17:0] first_minus;
  logic [17:0] square_re;
  logic [17:0] square_im;
  logic [17:0] left_0;
  logic [17:0] right_0;
  logic [17:0] left_1;
  logic [17:0] right_1;
  logic        operand_first;

  assign round_plus    = quantize(sum_plus, scale);
  assign round_minus   = quantize(sum_minus, scale);
  assign operand_first = stage[6];

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_plus  <= '0;
      first_minus <= '0;
      square_re   <= '0;
      square_im   <= '0;
      left_0      <= '0;
      right_0     <= '0;
      left_1      <= '0;
      right_1     <= '0;
    end else begin
      first_plus  <= round_plus;
      first_minus <= round_minus;
      square_re   <= first_plus;
      square_im   <= first_minus;
      if (operand_first) begin
        left_0  <= first_plus;
        right_0 <= round_plus;
        left_1  <= first_minus;
        right_1 <= round_minus;
      end else begin
        left_0  <= left_1;
        right_0 <= first_plus;
        left_1  <= left_0;
        right_1 <= first_minus;
      end
    end
  end

  // PRODUCT TREES
  // Both products of a cross field are reduced in one carry-save tree, the second negated for
  // the imaginary part by flipping the sign of every digit, and so are both squares of an auto
  // field. The carry out of the low bits is resolved in the same cycle.
  logic        cross_subtract;
  logic [18:0] right_bits [2];
  logic [2:0]  digits [2][DIGITS];
  logic [36:0] cross_negate_row;   // plus one for every negative digit of either product
  logic [35:0] auto_constant_row;

  assign cross_subtract = stage[8];          // second operand pairs, (ai, br) and (ar, bi)
  assign right_bits[0]  = {right_0, 1'b0};
  assign right_bits[1]  = {right_1, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0] second;

    assign second           = booth_digit(right_bits[1][2*digit +: 3]);
    assign digits[0][digit] = booth_digit(right_bits[0][2*digit +: 3]);
    assign digits[1][digit] = {second[2] ^ cross_subtract, second[1:0]};

    // Both signs of a digit position as a two-bit count
    assign cross_negate_row[2*digit +: 2] = {digits[0][digit][2] & digits[1][digit][2],
                                             digits[0][digit][2] ^ digits[1][digit][2]};
  end

  assign cross_negate_row[36:2*DIGITS] = '0;

  // Each square adds 2^34 and subtracts 2^18 times its low bits when negative. The subtraction
  // is an inverted row plus one, and both ones sit in bit 1 of the constant row.
  assign auto_constant_row = {square_re[17] & square_im[17], square_re[17] ^ square_im[17], 34'd2};

  for (genvar level = 0; level <= CROSS_LEVELS; level++) begin : g_cross
    localparam int COUNT = rows_after(CROSS_ROWS, level);
    logic [36:0] rows [COUNT];

    if (level == 0) begin : g_rows
      for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
        assign rows[digit]          = booth_row(left_0, digits[0][digit], digit);
        assign rows[DIGITS + digit] = booth_row(left_1, digits[1][digit], digit);
      end

      // The sign constant has no bits below 19, clear of the digit signs
      assign rows[2*DIGITS] = cross_negate_row | sign_constant();
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(CROSS_ROWS, level - 1);
      localparam int GROUPS   = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_csa
        logic [36:0] a;
        logic [36:0] b;
        logic [36:0] c;
        logic [35:0] majority;

        assign a        = g_cross[level-1].rows[3*group];
        assign b        = g_cross[level-1].rows[3*group + 1];
        assign c        = g_cross[level-1].rows[3*group + 2];
        assign majority = (a[35:0] & b[35:0]) | (a[35:0] & c[35:0]) | (b[35:0] & c[35:0]);
        assign rows[2*group]     = a ^ b ^ c;
        assign rows[2*group + 1] = {majority, 1'b0};
      end

      for (genvar row = 3 * GROUPS; row < PREVIOUS; row++) begin : g_pass
        assign rows[row - GROUPS] = g_cross[level-1].rows[row];
      end
    end
  end

  for (genvar level = 0; level <= AUTO_LEVELS; level++) begin : g_auto
    localparam int COUNT = rows_after(AUTO_ROWS, level);
    logic [35:0] rows [COUNT];

    if (level == 0) begin : g_rows
      for (genvar i = 0; i < 17; i++) begin : g_square
        assign rows[i]      = square_row(square_re[16:0], i);
        assign rows[17 + i] = square_row(square_im[16:0], i);
      end

      assign rows[34] = ~(36'(square_re[16:0] & {17{square_re[17]}}) << 18);
      assign rows[35] = ~(36'(square_im[16:0] & {17{square_im[17]}}) << 18);
      assign rows[36] = auto_constant_row;
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(AUTO_ROWS, level - 1);
      localparam int GROUPS   = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_csa
        logic [35:0] a;
        logic [35:0] b;
        logic [35:0] c;
        logic [34:0] majority;

        assign a        = g_auto[level-1].rows[3*group];
        assign b        = g_auto[level-1].rows[3*group + 1];
        assign c        = g_auto[level-1].rows[3*group + 2];
        assign majority = (a[34:0] & b[34:0]) | (a[34:0] & c[34:0]) | (b[34:0] & c[34:0]);
        assign rows[2*group]     = a ^ b ^ c;
        assign rows[2*group + 1] = {majority, 1'b0};
      end

      for (genvar row = 3 * GROUPS; row < PREVIOUS; row++) begin : g_pass
        assign rows[row - GROUPS] = g_auto[level-1].rows[row];
      end
    end
  end

  logic [36:0]       cross_tree_sum;
  logic [36:0]       cross_tree_carry;
  logic [35:0]       auto_tree_sum;
  logic [35:0]       auto_tree_carry;
  logic [SPLIT:0]    cross_tree_low;
  logic [SPLIT:0]    auto_tree_low;

  assign cross_tree_sum   = g_cross[CROSS_LEVELS].rows[0];
  assign cross_tree_carry = g_cross[CROSS_LEVELS].rows[1];
  assign auto_tree_sum    = g_auto[AUTO_LEVELS].rows[0];
  assign auto_tree_carry  = g_auto[AUTO_LEVELS].rows[1];
  assign cross_tree_low   = {1'b0, cross_tree_sum[SPLIT-1:0]} + {1'b0, cross_tree_carry[SPLIT-1:0]};
  assign auto_tree_low    = {1'b0, auto_tree_sum[SPLIT-1:0]} + {1'b0, auto_tree_carry[SPLIT-1:0]};

  logic [36-SPLIT:0] cross_sum;
  logic [36-SPLIT:0] cross_carry;
  logic [SPLIT-7:0]  cross_low;       // bits 15:6, the ones below are dropped by the shift
  logic              cross_low_carry;
  logic [35-SPLIT:0] auto_sum;
  logic [35-SPLIT:0] auto_carry;
  logic [SPLIT-7:0]  auto_low;
  logic              auto_low_carry;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_sum       <= '0;
      cross_carry     <= '0;
      cross_low       <= '0;
      cross_low_carry <= 1'b0;
      auto_sum        <= '0;
      auto_carry      <= '0;
      auto_low        <= '0;
      auto_low_carry  <= 1'b0;
    end else begin
      cross_sum       <= cross_tree_sum[36:SPLIT];
      cross_carry     <= cross_tree_carry[36:SPLIT];
      cross_low       <= cross_tree_low[SPLIT-1:6];
      cross_low_carry <= cross_tree_low[SPLIT];
      auto_sum        <= auto_tree_sum[35:SPLIT];
      auto_carry      <= auto_tree_carry[35:SPLIT];
      auto_low        <= auto_tree_low[SPLIT-1:6];
      auto_low_carry  <= auto_tree_low[SPLIT];
    end
  end

  // PRODUCT SUMS
  // Cross real and auto A come first, cross imaginary and auto B one cycle later.
  logic [36-SPLIT:0] cross_high;
  logic [35-SPLIT:0] auto_high;
  logic [30:0]       cross_delta;
  logic [29:0]       auto_delta;
  logic [30:0]       cross_delta_first;
  logic [29:0]       auto_delta_first;

  assign cross_high = cross_sum + cross_carry + {{(36-SPLIT){1'b0}}, cross_low_carry};
  assign auto_high  = auto_sum + auto_carry + {{(35-SPLIT){1'b0}}, auto_low_carry};

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_delta       <= '0;
      auto_delta        <= '0;
      cross_delta_first <= '0;
      auto_delta_first  <= '0;
    end else begin
      cross_delta       <= {cross_high, cross_low};
      auto_delta        <= {auto_high, auto_low};
      cross_delta_first <= cross_delta;
      auto_delta_first  <= auto_delta;
    end
  end

  // READ-MODIFY-WRITE
  // The sums are registered with their carry, and saturate on the way to the SRAM.
  logic [32:0] cross_total [2];   // real then imaginary
  logic [32:0] auto_total [2];    // A then B
  logic [63:0] cross_next;
  logic [63:0] auto_next;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int field = 0; field < 2; field++) begin
        cross_total[field] <= '0;
        auto_total[field]  <= '0;
      end
    end else begin
      cross_total[0] <= {cross_rdata[31], cross_rdata[31:0]} + {{2{cross_delta_first[30]}}, cross_delta_first};
      cross_total[1] <= {cross_rdata[63], cross_rdata[63:32]} + {{2{cross_delta[30]}}, cross_delta};
      auto_total[0]  <= {1'b0, auto_rdata[31:0]} + {3'd0, auto_delta_first};
      auto_total[1]  <= {1'b0, auto_rdata[63:32]} + {3'd0, auto_delta};
    end
  end

  assign cross_next = {saturate_signed(cross_total[1]), saturate_signed(cross_total[0])};
  assign auto_next  = {saturate_unsigned(auto_total[1]), saturate_unsigned(auto_total[0])};

  // SPECTRUM PORTS
  // Clear and readout write zeros, so only an accumulate write passes data.
  logic       port_en;
  logic       port_we;
  logic [8:0] port_addr;

  always_comb begin
    if (clearing) begin
      port_en   = 1'b1;
      port_we   = 1'b1;
      port_addr = clear_addr;
    end else if (ro_grant) begin
      port_en   = ro_en;
      port_we   = ro_we;
      port_addr = ro_addr;
    end else begin
      port_en   = spectrum_read | spectrum_write;
      port_we   = spectrum_write;
      port_addr = spectrum_write ? spectrum_write_bin : spectrum_read_bin;
    end
  end

  assign cross_en    = port_en;
  assign cross_we    = port_we;
  assign cross_addr  = port_addr;
  assign cross_wdata = cross_next & {64{spectrum_write & ~clearing & ~ro_grant}};
  assign auto_en     = port_en;
  assign auto_we     = port_we;
  assign auto_addr   = port_addr;
  assign auto_wdata  = auto_next & {64{spectrum_write & ~clearing & ~ro_grant}};

endmodule
