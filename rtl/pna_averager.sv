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

  // Radix-4 Booth product of two 18-bit signed values.
  function automatic logic [35:0] multiply(input logic [17:0] left, input logic [17:0] right);
    logic [18:0] digits;
    logic [35:0] magnitude;
    logic [35:0] negate_bits;
    logic [35:0] total;
    logic        one;
    logic        two;
    logic        negative;
    digits = {right, 1'b0};
    negate_bits = 36'd0;
    total = 36'd0;
    for (int i = 0; i < 9; i++) begin
      one = digits[2 * i + 1] ^ digits[2 * i];
      two = (digits[2 * i + 2] ^ digits[2 * i + 1]) & ~one;
      negative = digits[2 * i + 2] & (one | two);
      magnitude = one ? {{18{left[17]}}, left} : (two ? {{17{left[17]}}, left, 1'b0} : 36'd0);
      negate_bits[2 * i] = negative;
      total = total + ((magnitude ^ {36{negative}}) << (2 * i));
    end
    return total + negate_bits;
  endfunction

  // Folded square of an 18-bit signed value, with each cross term of the low bits taken once and doubled.
  function automatic logic [34:0] square(input logic [17:0] value);
    logic [34:0] total;
    logic [34:0] row;
    total = value[17] ? 35'h400000000 : 35'd0;
    for (int i = 0; i < 17; i++) begin
      row = 35'd0;
      row[2 * i] = value[i];
      for (int j = i + 1; j < 17; j++) begin
        row[i + j + 1] = value[i] & value[j];
      end
      total = total + row;
    end
    total = total - (value[17] ? {value[16:0], 18'd0} : 35'd0);
    return total;
  endfunction

  // Saturating accumulate
  function automatic logic [31:0] add_signed(input logic [31:0] sum, input logic [30:0] delta);
    logic [32:0] total;
    total = {sum[31], sum} + {{2{delta[30]}}, delta};
    if (total[32] != total[31]) begin
      return total[32] ? 32'h80000000 : 32'h7FFFFFFF;
    end
    return total[31:0];
  endfunction

  function automatic logic [31:0] add_unsigned(input logic [31:0] sum, input logic [29:0] delta);
    logic [32:0] total;
    total = {1'b0, sum} + {3'd0, delta};
    return total[32] ? 32'hFFFFFFFF : total[31:0];
  endfunction

  // SCHEDULER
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

  assign acc_start   = acc_pending & ~acc_active & ~clearing & ~ro_grant;
  assign clear_start = clear_pending & ~clearing & ~engine_busy & ~ro_grant & ~acc_pending & ~acc_active;
  assign grant_start = ro_req & ~ro_grant & ~engine_busy & ~clearing & ~clear_pending & ~acc_pending & ~acc_active;
  assign grant_rise  = ro_grant & ~grant_delayed;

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

  // The spectra are cleared after every reset release.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
      clearing      <= 1'b1;
      clear_addr    <= 9'd0;
    end else begin
      clear_pending <= cmd_clear | (clear_pending & ~clear_start);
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
  // X[k] is on the read port while stage 3 is set, and X[N-k] one cycle later.
  logic [26:0] bus_re;
  logic [26:0] bus_im;
  logic [26:0] held_re;
  logic [26:0] held_im;
  logic [26:0] older_re;
  logic [26:0] older_im;
  logic        split_first;
  logic [26:0] plus_a;
  logic [26:0] plus_b;
  logic [26:0] minus_a;
  logic [26:0] minus_b;
  logic [27:0] sum_plus;    // ar, then br
  logic [27:0] sum_minus;   // ai, then bi

  assign bus_re      = acc_rd_data[26:0];
  assign bus_im      = acc_rd_data[58:32];
  assign split_first = stage[4];

  assign plus_a  = split_first ? held_re : older_im;
  assign plus_b  = split_first ? bus_re : held_im;
  assign minus_a = split_first ? held_im : held_re;
  assign minus_b = split_first ? bus_im : older_re;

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
      sum_plus  <= {plus_a[26], plus_a} + {plus_b[26], plus_b};
      sum_minus <= {minus_a[26], minus_a} - {minus_b[26], minus_b};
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

  // PRODUCTS
  logic [35:0] product_0;
  logic [35:0] product_1;
  logic [34:0] product_2;
  logic [34:0] product_3;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_0 <= '0;
      product_1 <= '0;
      product_2 <= '0;
      product_3 <= '0;
    end else begin
      product_0 <= multiply(left_0, right_0);
      product_1 <= multiply(left_1, right_1);
      product_2 <= square(square_re);
      product_3 <= square(square_im);
    end
  end

  // PRODUCT SUMS
  // Cross real and auto A come first, cross imaginary and auto B one cycle later.
  logic        sum_first;
  logic [36:0] cross_term;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [36:0] cross_sum;   // low six bits dropped by the shift
  logic [35:0] auto_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [30:0] cross_delta;
  logic [29:0] auto_delta;
  logic [30:0] cross_delta_first;
  logic [29:0] auto_delta_first;

  assign sum_first  = stage[8];
  assign cross_term = {product_1[35], product_1} ^ {37{~sum_first}};
  assign cross_sum  = {product_0[35], product_0} + cross_term + {36'd0, ~sum_first};
  assign auto_sum   = {1'b0, product_2} + {1'b0, product_3};

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_delta       <= '0;
      auto_delta        <= '0;
      cross_delta_first <= '0;
      auto_delta_first  <= '0;
    end else begin
      cross_delta       <= cross_sum[36:6];
      auto_delta        <= auto_sum[35:6];
      cross_delta_first <= cross_delta;
      auto_delta_first  <= auto_delta;
    end
  end

  // READ-MODIFY-WRITE
  logic [63:0] cross_next;
  logic [63:0] auto_next;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_next <= '0;
      auto_next  <= '0;
    end else begin
      cross_next <= {add_signed(cross_rdata[63:32], cross_delta), add_signed(cross_rdata[31:0], cross_delta_first)};
      auto_next  <= {add_unsigned(auto_rdata[63:32], auto_delta), add_unsigned(auto_rdata[31:0], auto_delta_first)};
    end
  end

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
