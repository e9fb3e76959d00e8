// Carrier tracker of one channel: NCO removal, per-pulse phase average and loop update.
module pna_carrier_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [31:0] cfg_nco_freq,
  input  logic [4:0]  cfg_kp_shift,
  input  logic [4:0]  cfg_ki_shift,
  input  logic [3:0]  cfg_min_on,
  input  logic        in_valid,
  input  logic [15:0] in_phase,
  input  logic        in_gate,
  input  logic        in_count,
  output logic        res_valid,
  output logic [15:0] res_phase,
  output logic        res_ok
);

  // RECIPROCAL TABLE
  // Entries are round(2**16 / c), computed in Python.
  function automatic logic [16:0] reciprocal(input logic [4:0] c);
    case (c)
      5'd1:    reciprocal = 17'd65536;
      5'd2:    reciprocal = 17'd32768;
      5'd3:    reciprocal = 17'd21845;
      5'd4:    reciprocal = 17'd16384;
      5'd5:    reciprocal = 17'd13107;
      5'd6:    reciprocal = 17'd10923;
      5'd7:    reciprocal = 17'd9362;
      5'd8:    reciprocal = 17'd8192;
      5'd9:    reciprocal = 17'd7282;
      5'd10:   reciprocal = 17'd6554;
      5'd11:   reciprocal = 17'd5958;
      5'd12:   reciprocal = 17'd5461;
      5'd13:   reciprocal = 17'd5041;
      5'd14:   reciprocal = 17'd4681;
      5'd15:   reciprocal = 17'd4369;
      5'd16:   reciprocal = 17'd4096;
      default: reciprocal = 17'd0;
    endcase
  endfunction

  // PRODUCT ROWS
  localparam int DIGITS = 9;                   // radix-4 digits of the 17-bit reciprocal
  localparam int ROWS   = DIGITS + 1;
  localparam int LEVELS = 5;
  localparam int SPLIT  = 12;                  // product bit where the final add splits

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

  // Sum of the sign constants of all rows, modulo 2^32
  function automatic logic [31:0] sign_constant();
    logic [31:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (32'd1 << (2 * digit + 20));
    end
    return total;
  endfunction

  // Row of one digit, sign bit inverted so that rows need no sign extension
  function automatic logic [31:0] booth_row(input logic [19:0] multiplicand, input logic [2:0] digit,
                                            input int position);
    logic [20:0] selected;
    logic [20:0] product;
    selected = ({21{digit[0]}} & {multiplicand[19], multiplicand}) |
               ({21{digit[1]}} & {multiplicand, 1'b0});
    product  = selected ^ {21{digit[2]}};
    return 32'({~product[20], product[19:0]}) << (2 * position);
  endfunction

  // CONTROL
  logic pulse_active;
  logic pulse_begin;
  logic pulse_end;
  logic end_valid;
  logic partial_valid;
  logic [2:0] update_due;   // bit k: a pulse ended k + 1 valid samples ago
  logic apply_update;
  logic fifo_write_index;
  logic fifo_read_index;

  logic [4:0] pulse_count;

  assign pulse_begin = in_valid & in_gate & in_count;
  assign pulse_end   = in_valid & pulse_active & ~pulse_begin & (~in_gate | (pulse_count == 5'd15));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_active     <= 1'b0;
      end_valid        <= 1'b0;
      partial_valid    <= 1'b0;
      res_valid        <= 1'b0;
      update_due       <= '0;
      fifo_write_index <= 1'b0;
      fifo_read_index  <= 1'b0;
    end else if (start) begin
      pulse_active     <= 1'b0;
      end_valid        <= 1'b0;
      partial_valid    <= 1'b0;
      res_valid        <= 1'b0;
      update_due       <= '0;
      fifo_write_index <= 1'b0;
      fifo_read_index  <= 1'b0;
    end else begin
      if (pulse_begin) begin
        pulse_active <= 1'b1;
      end else if (pulse_end) begin
        pulse_active <= 1'b0;
      end

      end_valid     <= pulse_end;
      partial_valid <= end_valid;
      res_valid     <= partial_valid;

      if (in_valid) begin
        update_due <= {update_due[1:0], pulse_end};
      end

      if (partial_valid) begin
        fifo_write_index <= ~fifo_write_index;
      end

      if (in_valid & update_due[2]) begin
        fifo_read_index <= ~fifo_read_index;
      end
    end
  end

  // CLOCK GATE
  logic gclk;

  pna_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | in_valid | end_valid | partial_valid),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // RESIDUAL AND PULSE SUM
  // The NCO phase is kept as two halves with the carry between them one sample late, so
  // bits 31:16 of the phase are phase_high + phase_carry.
  logic [15:0] phase_low;
  logic [15:0] phase_high;
  logic [1:0]  phase_carry;
  logic [15:0] residual;
  logic [19:0] pulse_sum;
  logic [19:0] sum_next;
  logic [19:0] end_sum;
  logic [4:0]  end_count;
  logic [16:0] end_reciprocal;

  assign residual = in_phase - phase_high - {14'd0, phase_carry};
  assign sum_next = pulse_sum + {{4{residual[15]}}, residual};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_sum      <= '0;
      pulse_count    <= '0;
      end_sum        <= '0;
      end_count      <= '0;
      end_reciprocal <= '0;
    end else if (in_valid) begin
      if (pulse_begin) begin
        pulse_sum   <= {{4{residual[15]}}, residual};
        pulse_count <= 5'd1;
      end else if (pulse_active) begin
        pulse_sum   <= sum_next;
        pulse_count <= pulse_count + 5'd1;
      end

      // The closing sample is outside the pulse, the 16th on-pulse sample is inside.
      if (pulse_end) begin
        end_sum        <= in_gate ? sum_next : pulse_sum;
        end_count      <= in_gate ? 5'd16 : pulse_count;
        end_reciprocal <= in_gate ? reciprocal(5'd16) : reciprocal(pulse_count);
      end
    end
  end

  // PULSE PHASE
  // The product sum * R + 2^15 is reduced to a sum and a carry word in the cycle after the
  // pulse end, together with the carry out of the low bits. The next cycle adds the upper bits.
  logic [18:0] reciprocal_bits;
  logic [31:0] negate_row;   // plus one for every negative digit

  assign reciprocal_bits         = {1'b0, end_reciprocal, 1'b0};
  assign negate_row[31:2*DIGITS] = '0;

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    logic [31:0] rows [COUNT];

    if (level == 0) begin : g_rows
      for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
        logic [2:0] code;

        assign code                     = booth_digit(reciprocal_bits[2*digit +: 3]);
        assign rows[digit]              = booth_row(end_sum, code, digit);
        assign negate_row[2*digit +: 2] = {1'b0, code[2]};
      end

      // The rounding half goes to bit 15, which no digit sign uses, and the sign constant
      // has no bits below 20.
      assign rows[DIGITS] = negate_row | 32'h0000_8000 | sign_constant();
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int GROUPS   = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_csa
        logic [31:0] a;
        logic [31:0] b;
        logic [31:0] c;
        logic [30:0] majority;

        assign a        = g_level[level-1].rows[3*group];
        assign b        = g_level[level-1].rows[3*group + 1];
        assign c        = g_level[level-1].rows[3*group + 2];
        assign majority = (a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]);
        assign rows[2*group]     = a ^ b ^ c;
        assign rows[2*group + 1] = {majority, 1'b0};
      end

      for (genvar row = 3 * GROUPS; row < PREVIOUS; row++) begin : g_pass
        assign rows[row - GROUPS] = g_level[level-1].rows[row];
      end
    end
  end

  logic [31:0]       tree_sum;
  logic [31:0]       tree_carry;
  logic [SPLIT:0]    tree_low;
  logic [31-SPLIT:0] product_sum;
  logic [31-SPLIT:0] product_carry;
  logic              product_low_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31-SPLIT:0] product_high;   // bits below 16 only carry
  /* verilator lint_on UNUSEDSIGNAL */

  assign tree_sum   = g_level[LEVELS].rows[0];
  assign tree_carry = g_level[LEVELS].rows[1];
  assign tree_low   = {1'b0, tree_sum[SPLIT-1:0]} + {1'b0, tree_carry[SPLIT-1:0]};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      product_sum       <= '0;
      product_carry     <= '0;
      product_low_carry <= 1'b0;
    end else begin
      product_sum       <= tree_sum[31:SPLIT];
      product_carry     <= tree_carry[31:SPLIT];
      product_low_carry <= tree_low[SPLIT];
    end
  end

  assign product_high = product_sum + product_carry + {{(31-SPLIT){1'b0}}, product_low_carry};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      res_phase <= '0;
      res_ok    <= 1'b0;
    end else begin
      res_phase <= product_high[31-SPLIT:16-SPLIT];
      res_ok    <= end_count >= {1'b0, cfg_min_on};
    end
  end

  // UPDATE QUEUE
  // A pulse updates the loop at the third valid sample after its end. Pulses end at least
  // two valid samples apart, so two entries cover the results still waiting for their sample.
  logic [15:0] fifo_phase [0:1];
  logic        fifo_ok [0:1];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_phase[0] <= '0;
      fifo_phase[1] <= '0;
      fifo_ok[0]    <= 1'b0;
      fifo_ok[1]    <= 1'b0;
    end else if (partial_valid) begin
      fifo_phase[fifo_write_index] <= product_high[31-SPLIT:16-SPLIT];
      fifo_ok[fifo_write_index]    <= end_count >= {1'b0, cfg_min_on};
    end
  end

  // NCO
  // Phase and frequency are each kept as two 16-bit halves. The carry out of a low half joins
  // the high half at the next valid sample, which keeps every carry chain at 16 bits. The values
  // equal those of 32-bit registers once the pending carries are counted.
  logic signed [31:0] update_error;
  logic [31:0]        correction_phase;
  logic [31:0]        correction_freq;
  logic [15:0]        freq_low;
  logic [15:0]        freq_high;
  logic               freq_carry;
  logic [17:0]        phase_low_next;
  logic [15:0]        phase_high_next;
  logic [16:0]        freq_low_next;
  logic [15:0]        freq_high_next;

  assign apply_update     = in_valid & update_due[2] & fifo_ok[fifo_read_index];
  assign update_error     = {fifo_phase[fifo_read_index], 16'd0};
  assign correction_phase = apply_update ? 32'(update_error >>> cfg_kp_shift) : 32'd0;
  assign correction_freq  = apply_update ? 32'(update_error >>> cfg_ki_shift) : 32'd0;

  assign phase_low_next  = {2'b00, phase_low} + {2'b00, freq_low} + {2'b00, correction_phase[15:0]};
  assign phase_high_next = phase_high + freq_high + correction_phase[31:16] + {14'd0, phase_carry} +
                           {15'd0, freq_carry};
  assign freq_low_next   = {1'b0, freq_low} + {1'b0, correction_freq[15:0]};
  assign freq_high_next  = freq_high + correction_freq[31:16] + {15'd0, freq_carry};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      phase_low   <= '0;
      phase_high  <= '0;
      phase_carry <= '0;
      freq_low    <= '0;
      freq_high   <= '0;
      freq_carry  <= 1'b0;
    end else if (start) begin
      phase_low   <= '0;
      phase_high  <= '0;
      phase_carry <= '0;
      freq_low    <= cfg_nco_freq[15:0];
      freq_high   <= cfg_nco_freq[31:16];
      freq_carry  <= 1'b0;
    end else if (in_valid) begin
      phase_low   <= phase_low_next[15:0];
      phase_high  <= phase_high_next;
      phase_carry <= phase_low_next[17:16];
      freq_low    <= freq_low_next[15:0];
      freq_high   <= freq_high_next;
      freq_carry  <= freq_low_next[16];
    end
  end

endmodule
