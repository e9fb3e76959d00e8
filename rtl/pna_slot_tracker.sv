// Pulse slot tracker shared by both channels, re-centred on the first pulse of each slot.
module pna_slot_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        in_valid,
  input  logic        rise_a,
  input  logic        rise_b,
  input  logic [23:0] cfg_period,
  output logic        count_a,
  output logic        count_b,
  output logic        close_valid,
  output logic        close_got_a,
  output logic        close_got_b,
  output logic [9:0]  close_slot
);

  localparam logic signed [25:0] ONE = 26'sh10000;

  // PERIOD CONSTANTS
  // Registered from the period so that the per-sample path holds one compare and one add.
  // The period is static while collection runs.
  logic signed [25:0] step_back;   // 1.0 - P
  logic signed [25:0] half_neg;    // -H

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_back <= '0;
      half_neg  <= '0;
    end else begin
      step_back <= ONE - $signed({2'b00, cfg_period});
      half_neg  <= -$signed({3'b000, cfg_period[23:1]});
    end
  end

  // SLOT STATE
  logic               running;
  logic [9:0]         slot;
  logic               got_a;
  logic               got_b;
  logic signed [25:0] offset;      // d, time from the expected centre of the next slot

  logic slot_ends;
  logic held_a;
  logic held_b;
  logic recentre;

  assign slot_ends = running & (offset >= half_neg);
  assign held_a    = got_a & ~slot_ends;
  assign held_b    = got_b & ~slot_ends;
  assign count_a   = in_valid & ~start & rise_a & ~held_a;
  assign count_b   = in_valid & ~start & rise_b & ~held_b;
  assign recentre  = (count_a | count_b) & ~(held_a | held_b);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      slot    <= '0;
      got_a   <= 1'b0;
      got_b   <= 1'b0;
      offset  <= '0;
    end else if (start) begin
      running <= 1'b0;
      slot    <= '0;
      got_a   <= 1'b0;
      got_b   <= 1'b0;
      offset  <= '0;
    end else if (in_valid) begin
      got_a <= held_a | count_a;
      got_b <= held_b | count_b;

      if (recentre) begin
        offset <= step_back;
      end else if (slot_ends) begin
        offset <= offset + step_back;
      end else begin
        offset <= offset + ONE;
      end

      if (recentre & ~running) begin
        running <= 1'b1;
        slot    <= '0;
      end else if (slot_ends) begin
        slot <= slot + 10'd1;
      end
    end
  end

  // SLOT CLOSE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
      close_got_a <= 1'b0;
      close_got_b <= 1'b0;
      close_slot  <= '0;
    end else begin
      close_valid <= in_valid & slot_ends & ~start;
      close_got_a <= got_a;
      close_got_b <= got_b;
      close_slot  <= slot;
    end
  end

endmodule
