// Radix-2 butterfly of the transform engine, with the bank write stage shared by the loader.
module pna_butterfly (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        capture,        // bank read data valid
  input  logic        capture_swap,   // point u is in bank 1
  input  logic [63:0] bank0_rdata,
  input  logic [63:0] bank1_rdata,
  input  logic [15:0] tw_c,
  input  logic        tw_c_negate,    // the twiddle's real part is -tw_c
  input  logic [15:0] tw_s,

  input  logic        run,            // pipeline clock enable
  input  logic        load,
  input  logic [31:0] load_point0,    // {im, re} for bank 0
  input  logic [31:0] load_point1,    // {im, re} for bank 1

  output logic [63:0] bank0_wdata,
  output logic [63:0] bank1_wdata
);

  localparam int WIDTH      = 27;              // point part
  localparam int DIGITS     = 8;               // radix-4 digits of a 16-bit twiddle
  localparam int TREE_WIDTH = 42;              // product bits that can reach the result
  localparam int ROWS       = 2 * DIGITS + 3;
  localparam int LEVELS     = 6;

  // Rows left after a number of carry-save levels
  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  // Sum of the sign constants of all 2 x DIGITS rows, modulo 2^TREE_WIDTH
  function automatic logic [TREE_WIDTH-1:0] sign_constant();
    logic [TREE_WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (TREE_WIDTH'(2) << (2 * digit + WIDTH));
    end
    return total;
  endfunction

  // Radix-4 digit {neg, two, one} from bits {b(2k+1), b(2k), b(2k-1)}
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    logic one;
    logic two;
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    return {bits[2], two, one};
  endfunction

  // Row of one digit, sign bit inverted so that rows need no sign extension
  function automatic logic [TREE_WIDTH-1:0] booth_row(input logic [WIDTH-1:0] multiplicand,
                                                input logic [2:0] digit, input int position);
    logic [WIDTH:0] selected;
    logic [WIDTH:0] product;
    selected = ({WIDTH+1{digit[0]}} & {multiplicand[WIDTH-1], multiplicand}) |
               ({WIDTH+1{digit[1]}} & {multiplicand, 1'b0});
    product  = selected ^ {WIDTH+1{digit[2]}};
    return TREE_WIDTH'({~product[WIDTH], product[WIDTH-1:0]}) << (2 * position);
  endfunction

  // CLOCK GATES
  logic                   capture_clk;
  logic                   run_clk;

  pna_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  pna_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gclk        (run_clk)
  );

  // BANK SELECT AND DIGITS
  // The select stage loads only when read data is valid and then holds for two cycles,
  // so every later stage sees its inputs stable over the read and the write cycle.
  // The engine writes in the first of the two cycles in which the output holds a result,
  // so a further stage would move its write step.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]            word_u;         // 27-bit parts, the upper bits are sign copies
  logic [63:0]            word_x;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [16:0]            c_bits;
  logic [16:0]            s_bits;
  logic [WIDTH-1:0]       select_u_re;
  logic [WIDTH-1:0]       select_u_im;
  logic [WIDTH-1:0]       select_x_re;
  logic [WIDTH-1:0]       select_x_im;
  logic [2:0]             select_c_digits [DIGITS];
  logic [2:0]             select_s_digits [DIGITS];
  logic                   select_swap;

  assign word_u = capture_swap ? bank1_rdata : bank0_rdata;
  assign word_x = capture_swap ? bank0_rdata : bank1_rdata;
  assign c_bits = {tw_c, 1'b0};
  assign s_bits = {tw_s, 1'b0};

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_u_re <= '0;
      select_u_im <= '0;
      select_x_re <= '0;
      select_x_im <= '0;
      select_swap <= 1'b0;
      for (int digit = 0; digit < DIGITS; digit++) begin
        select_c_digits[digit] <= '0;
        select_s_digits[digit] <= '0;
      end
    end else begin
      select_u_re <= word_u[WIDTH-1:0];
      select_u_im <= word_u[32+WIDTH-1:32];
      select_x_re <= word_x[WIDTH-1:0];
      select_x_im <= word_x[32+WIDTH-1:32];
      select_swap <= capture_swap;
      for (int digit = 0; digit < DIGITS; digit++) begin
        select_c_digits[digit] <= booth_digit(c_bits[2*digit +: 3]) ^ {tw_c_negate, 2'b00};
        select_s_digits[digit] <= booth_digit(s_bits[2*digit +: 3]);
      end
    end
  end

  // PARTIAL PRODUCTS
  // Part 0 sums x_re*c + x_im*s and part 1 sums x_im*c - x_re*s, the second product
  // negated by flipping the sign of every digit of s. Each part is reduced to a sum and a
  // carry word by carry-save levels, with no carry-propagate adder in this stage.
  logic [TREE_WIDTH-1:0]  tree_sum [2];
  logic [TREE_WIDTH-1:0]  tree_carry [2];

  for (genvar part = 0; part < 2; part++) begin : g_part
    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
      localparam int COUNT = rows_after(level);
      logic [TREE_WIDTH-1:0] rows [COUNT];

      if (level == 0) begin : g_rows
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [TREE_WIDTH-1:0] first_negate;
        logic [TREE_WIDTH-1:0] second_negate;

        assign first  = (part == 0) ? select_x_re : select_x_im;
        assign second = (part == 0) ? select_x_im : select_x_re;

        for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
          logic [2:0] second_digit;

          assign second_digit = {select_s_digits[digit][2] ^ (part == 1), select_s_digits[digit][1:0]};
          assign rows[digit]          = booth_row(first, select_c_digits[digit], digit);
          assign rows[DIGITS + digit] = booth_row(second, second_digit, digit);
          assign first_negate[2*digit +: 2]  = {1'b0, select_c_digits[digit][2]};
          assign second_negate[2*digit +: 2] = {1'b0, second_digit[2]};
        end

        assign first_negate[TREE_WIDTH-1:2*DIGITS]  = '0;
        assign second_negate[TREE_WIDTH-1:2*DIGITS] = '0;
        assign rows[2*DIGITS]     = first_negate;
        assign rows[2*DIGITS + 1] = second_negate;
        assign rows[2*DIGITS + 2] = sign_constant();
      end else begin : g_reduce
        localparam int PREVIOUS = rows_after(level - 1);
        localparam int GROUPS   = PREVIOUS / 3;

        for (genvar group = 0; group < GROUPS; group++) begin : g_csa
          logic [TREE_WIDTH-1:0] a;
          logic [TREE_WIDTH-1:0] b;
          logic [TREE_WIDTH-1:0] c;
          logic [TREE_WIDTH-2:0] majority;

          assign a        = g_level[level-1].rows[3*group];
          assign b        = g_level[level-1].rows[3*group + 1];
          assign c        = g_level[level-1].rows[3*group + 2];
          assign majority = (a[TREE_WIDTH-2:0] & b[TREE_WIDTH-2:0]) |
                            (a[TREE_WIDTH-2:0] & c[TREE_WIDTH-2:0]) |
                            (b[TREE_WIDTH-2:0] & c[TREE_WIDTH-2:0]);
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
  end

  logic [TREE_WIDTH-1:0]  partial_sum [2];
  logic [TREE_WIDTH-1:0]  partial_carry [2];
  logic [WIDTH-1:0]       partial_u_re;
  logic [WIDTH-1:0]       partial_u_im;
  logic                   partial_swap;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_sum[0]   <= '0;
      partial_sum[1]   <= '0;
      partial_carry[0] <= '0;
      partial_carry[1] <= '0;
      partial_u_re     <= '0;
      partial_u_im     <= '0;
      partial_swap     <= 1'b0;
    end else begin
      partial_sum[0]   <= tree_sum[0];
      partial_sum[1]   <= tree_sum[1];
      partial_carry[0] <= tree_carry[0];
      partial_carry[1] <= tree_carry[1];
      partial_u_re     <= select_u_re;
      partial_u_im     <= select_u_im;
      partial_swap     <= select_swap;
    end
  end

  // PRODUCT SUM, LOW PART
  // The 42-bit product add is split over two stages with a registered carry. Bits 13:0 only
  // feed that carry, since adding the rounding constant 2^14 cannot carry out of them.
  localparam int SPLIT = 22;                   // tree bit where the product add splits
  localparam int LOW   = SPLIT - 14;           // product bits left of the rounding from the low part
  localparam int HIGH  = TREE_WIDTH - SPLIT;

  logic [SPLIT:0]         low_sum [2];
  logic [LOW-1:0]         low_product [2];
  logic                   low_carry [2];
  logic [HIGH-1:0]        high_sum [2];
  logic [HIGH-1:0]        high_carry [2];
  logic [WIDTH-1:0]       low_u_re;
  logic [WIDTH-1:0]       low_u_im;
  logic                   low_swap;

  assign low_sum[0] = {1'b0, partial_sum[0][SPLIT-1:0]} + {1'b0, partial_carry[0][SPLIT-1:0]};
  assign low_sum[1] = {1'b0, partial_sum[1][SPLIT-1:0]} + {1'b0, partial_carry[1][SPLIT-1:0]};

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int part = 0; part < 2; part++) begin
        low_product[part] <= '0;
        low_carry[part]   <= 1'b0;
        high_sum[part]    <= '0;
        high_carry[part]  <= '0;
      end
      low_u_re <= '0;
      low_u_im <= '0;
      low_swap <= 1'b0;
    end else begin
      for (int part = 0; part < 2; part++) begin
        low_product[part] <= low_sum[part][SPLIT-1:14];
        low_carry[part]   <= low_sum[part][SPLIT];
        high_sum[part]    <= partial_sum[part][TREE_WIDTH-1:SPLIT];
        high_carry[part]  <= partial_carry[part][TREE_WIDTH-1:SPLIT];
      end
      low_u_re <= partial_u_re;
      low_u_im <= partial_u_im;
      low_swap <= partial_swap;
    end
  end

  // PRODUCT SUM, HIGH PART
  // With q = product >>> 14, u + t = (2u + q + 1) >>> 1 and u - t = (2u + ~q + 1) >>> 1,
  // which folds the rounding into the carry-in of one adder per output. The low LOW bits
  // of both adds run here beside the high part of the product add.
  logic [HIGH-1:0]        high_product [2];
  logic [WIDTH:0]         double_u [2];       // 2u + 1, real then imaginary
  logic [LOW:0]           plus_low [2];
  logic [LOW:0]           minus_low [2];

  logic [HIGH-1:0]        product_high [2];
  logic [LOW:0]           product_plus [2];   // low bits of 2u + q + 1 and their carry
  logic [LOW:0]           product_minus [2];  // low bits of 2u + ~q + 1 and their carry
  logic [WIDTH-LOW:0]     product_u [2];      // bits of 2u + 1 above the low part
  logic                   product_swap;

  assign double_u[0] = {low_u_re, 1'b1};
  assign double_u[1] = {low_u_im, 1'b1};

  for (genvar part = 0; part < 2; part++) begin : g_high
    assign high_product[part] = high_sum[part] + high_carry[part] + HIGH'(low_carry[part]);
    assign plus_low[part]     = {1'b0, double_u[part][LOW-1:0]} + {1'b0, low_product[part]};
    assign minus_low[part]    = {1'b0, double_u[part][LOW-1:0]} + {1'b0, ~low_product[part]};
  end

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int part = 0; part < 2; part++) begin
        product_high[part]  <= '0;
        product_plus[part]  <= '0;
        product_minus[part] <= '0;
        product_u[part]     <= '0;
      end
      product_swap <= 1'b0;
    end else begin
      for (int part = 0; part < 2; part++) begin
        product_high[part]  <= high_product[part];
        product_plus[part]  <= plus_low[part];
        product_minus[part] <= minus_low[part];
        product_u[part]     <= double_u[part][WIDTH:LOW];
      end
      product_swap <= low_swap;
    end
  end

  // ADD AND SUBTRACT
  logic [WIDTH-LOW:0]     plus_high [2];
  logic [WIDTH-LOW:0]     minus_high [2];
  logic [WIDTH-1:0]       new_u [2];
  logic [WIDTH-1:0]       new_x [2];

  for (genvar part = 0; part < 2; part++) begin : g_sum
    assign plus_high[part]  = product_u[part] + product_high[part] + (WIDTH-LOW+1)'(product_plus[part][LOW]);
    assign minus_high[part] = product_u[part] + ~product_high[part] + (WIDTH-LOW+1)'(product_minus[part][LOW]);
    assign new_u[part]      = {plus_high[part], product_plus[part][LOW-1:1]};
    assign new_x[part]      = {minus_high[part], product_minus[part][LOW-1:1]};
  end

  // Output mux, loader first
  logic [WIDTH-1:0]       load_re0;
  logic [WIDTH-1:0]       load_im0;
  logic [WIDTH-1:0]       load_re1;
  logic [WIDTH-1:0]       load_im1;
  logic [WIDTH-1:0]       next_re0;
  logic [WIDTH-1:0]       next_im0;
  logic [WIDTH-1:0]       next_re1;
  logic [WIDTH-1:0]       next_im1;

  assign load_re0 = {{(WIDTH-16){load_point0[15]}}, load_point0[15:0]};
  assign load_im0 = {{(WIDTH-16){load_point0[31]}}, load_point0[31:16]};
  assign load_re1 = {{(WIDTH-16){load_point1[15]}}, load_point1[15:0]};
  assign load_im1 = {{(WIDTH-16){load_point1[31]}}, load_point1[31:16]};

  always_comb begin
    if (load) begin
      next_re0 = load_re0;
      next_im0 = load_im0;
      next_re1 = load_re1;
      next_im1 = load_im1;
    end else if (product_swap) begin
      next_re0 = new_x[0];
      next_im0 = new_x[1];
      next_re1 = new_u[0];
      next_im1 = new_u[1];
    end else begin
      next_re0 = new_u[0];
      next_im0 = new_u[1];
      next_re1 = new_x[0];
      next_im1 = new_x[1];
    end
  end

  logic [WIDTH-1:0]       out_re0;
  logic [WIDTH-1:0]       out_im0;
  logic [WIDTH-1:0]       out_re1;
  logic [WIDTH-1:0]       out_im1;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_re0 <= '0;
      out_im0 <= '0;
      out_re1 <= '0;
      out_im1 <= '0;
    end else begin
      out_re0 <= next_re0;
      out_im0 <= next_im0;
      out_re1 <= next_re1;
      out_im1 <= next_im1;
    end
  end

  assign bank0_wdata = {{(32-WIDTH){out_im0[WIDTH-1]}}, out_im0, {(32-WIDTH){out_re0[WIDTH-1]}}, out_re0};
  assign bank1_wdata = {{(32-WIDTH){out_im1[WIDTH-1]}}, out_im1, {(32-WIDTH){out_re1[WIDTH-1]}}, out_re1};

endmodule
