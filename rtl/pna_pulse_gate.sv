// Pulse gate of one channel: magnitude against an adaptive threshold with hysteresis.
module pna_pulse_gate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [7:0]  cfg_on_frac,
  input  logic [7:0]  cfg_off_frac,
  input  logic [3:0]  cfg_decay_shift,
  input  logic [15:0] cfg_level,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_gate,
  output logic        out_rise
);

  // VALID PIPELINE
  // A start clears the samples in flight behind the input register. The sample taken
  // in the start cycle itself is the first of the new collection.
  logic input_valid;
  logic magnitude_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid     <= 1'b0;
      magnitude_valid <= 1'b0;
      out_valid       <= 1'b0;
    end else begin
      input_valid     <= in_valid;
      magnitude_valid <= input_valid & ~start;
      out_valid       <= magnitude_valid & ~start;
    end
  end

  // CLOCK GATE
  logic gclk;

  pna_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid | input_valid | magnitude_valid | start),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // INPUT REGISTER
  logic [15:0] sample_i;
  logic [15:0] sample_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
    end else if (in_valid) begin
      sample_i <= in_i;
      sample_q <= in_q;
    end
  end

  // MAGNITUDE
  // The absolute value of -32768 is 32768, which still fits the unsigned 16 bits.
  logic [15:0] abs_i;
  logic [15:0] abs_q;
  logic [15:0] larger;
  logic [15:0] smaller;
  logic [15:0] magnitude;
  logic [15:0] delay_i;
  logic [15:0] delay_q;

  assign abs_i   = sample_i[15] ? -sample_i : sample_i;
  assign abs_q   = sample_q[15] ? -sample_q : sample_q;
  assign larger  = (abs_i >= abs_q) ? abs_i : abs_q;
  assign smaller = (abs_i >= abs_q) ? abs_q : abs_i;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
      delay_i   <= '0;
      delay_q   <= '0;
    end else begin
      magnitude <= larger + (smaller >> 1);
      delay_i   <= sample_i;
      delay_q   <= sample_q;
    end
  end

  // COMPARE AND GATE UPDATE
  logic [15:0] threshold_on;
  logic [15:0] threshold_off;
  logic        gate_next;

  assign gate_next = out_gate ? (magnitude >= threshold_off)
                              : ((magnitude > threshold_on) && (magnitude >= cfg_level));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_gate <= 1'b0;
      out_i    <= '0;
      out_q    <= '0;
    end else if (start) begin
      out_gate <= 1'b0;
    end else if (magnitude_valid) begin
      out_gate <= gate_next;
      out_i    <= delay_i;
      out_q    <= delay_q;
    end
  end

  // Kept on the free clock so that the flag drops with out_valid when the gate stops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_rise <= 1'b0;
    end else begin
      out_rise <= magnitude_valid & ~start & gate_next & ~out_gate;
    end
  end

  // PEAK AND THRESHOLDS
  // Each register takes its new value from the others' values before the sample, so the
  // thresholds used by sample n come from the peak after sample n-3.
  logic [15:0] peak;
  logic [15:0] peak_decayed;
  logic [15:0] product_on;
  logic [15:0] product_off;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] peak_on;   // bits 7:0 dropped by the threshold shift
  logic [23:0] peak_off;
  /* verilator lint_on UNUSEDSIGNAL */

  assign peak_decayed = peak - (peak >> cfg_decay_shift);
  assign peak_on      = peak * cfg_on_frac;
  assign peak_off     = peak * cfg_off_frac;

  // The product registers keep bits 23:8, the part the thresholds use.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      peak          <= '0;
      product_on    <= '0;
      product_off   <= '0;
      threshold_on  <= '0;
      threshold_off <= '0;
    end else if (start) begin
      peak          <= '0;
      product_on    <= '0;
      product_off   <= '0;
      threshold_on  <= '0;
      threshold_off <= '0;
    end else if (magnitude_valid) begin
      peak          <= (magnitude > peak) ? magnitude : peak_decayed;
      product_on    <= peak_on[23:8];
      product_off   <= peak_off[23:8];
      threshold_on  <= product_on;
      threshold_off <= product_off;
    end
  end

endmodule
