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
  logic [31:0] nco_phase;
  logic [31:0] nco_freq;
  logic [15:0] residual;
  logic [19:0] pulse_sum;
  logic [19:0] sum_next;
  logic [19:0] end_sum;
  logic [4:0]  end_count;

  assign residual = in_phase - nco_phase[31:16];
  assign sum_next = pulse_sum + {{4{residual[15]}}, residual};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_sum   <= '0;
      pulse_count <= '0;
      end_sum     <= '0;
      end_count   <= '0;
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
        end_sum   <= in_gate ? sum_next : pulse_sum;
        end_count <= in_gate ? 5'd16 : pulse_count;
      end
    end
  end

  // PULSE PHASE
  // One 20 x 9 multiplier forms sum * R over the two cycles after the pulse end, low part
  // of R and the rounding constant first. Pulses end two valid samples apart at the
  // earliest, so it is free again in time. Only the low 32 bits of the sum are kept.
  logic [16:0]        recip;
  logic [8:0]         recip_part;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [29:0] part_product;   // bits 31:0 of the shifted part are used
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]        part_shifted;
  logic [31:0]        part_addend;
  logic [31:0]        product_sum;
  logic [31:0]        partial;

  assign recip        = reciprocal(end_count);
  assign recip_part   = partial_valid ? {1'b0, recip[16:9]} : recip[8:0];
  assign part_product = $signed(end_sum) * $signed({1'b0, recip_part});
  assign part_shifted = partial_valid ? {part_product[22:0], 9'd0} : {{2{part_product[29]}}, part_product};
  assign part_addend  = partial_valid ? partial : 32'h0000_8000;
  assign product_sum  = part_addend + part_shifted;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      partial   <= '0;
      res_phase <= '0;
      res_ok    <= 1'b0;
    end else begin
      partial   <= product_sum;
      res_phase <= product_sum[31:16];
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
      fifo_phase[fifo_write_index] <= product_sum[31:16];
      fifo_ok[fifo_write_index]    <= end_count >= {1'b0, cfg_min_on};
    end
  end

  // NCO
  logic signed [31:0] update_error;
  logic [31:0]        correction_phase;
  logic [31:0]        correction_freq;

  assign apply_update     = in_valid & update_due[2] & fifo_ok[fifo_read_index];
  assign update_error     = {fifo_phase[fifo_read_index], 16'd0};
  assign correction_phase = apply_update ? 32'(update_error >>> cfg_kp_shift) : 32'd0;
  assign correction_freq  = apply_update ? 32'(update_error >>> cfg_ki_shift) : 32'd0;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      nco_phase <= '0;
      nco_freq  <= '0;
    end else if (start) begin
      nco_phase <= '0;
      nco_freq  <= cfg_nco_freq;
    end else if (in_valid) begin
      nco_phase <= nco_phase + nco_freq + correction_phase;
      nco_freq  <= nco_freq + correction_freq;
    end
  end

endmodule
