// Pipelined vectoring CORDIC that turns one I/Q sample per cycle into a 16-bit phase.
module pna_cordic #(
  parameter int ITERATIONS = 14,  // 12 to 16
  parameter int TAG_WIDTH  = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [15:0]          in_i,
  input  logic [15:0]          in_q,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [15:0]          out_phase,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // ANGLE TABLE
  // Entries are round(atan(2**-j) * 2**20 / (2 * pi)), computed in Python, with 2 pi = 2**20.
  function automatic logic [19:0] angle(input int j);
    case (j)
      0:       angle = 20'd131072;
      1:       angle = 20'd77376;
      2:       angle = 20'd40884;
      3:       angle = 20'd20753;
      4:       angle = 20'd10417;
      5:       angle = 20'd5213;
      6:       angle = 20'd2607;
      7:       angle = 20'd1304;
      8:       angle = 20'd652;
      9:       angle = 20'd326;
      10:      angle = 20'd163;
      11:      angle = 20'd81;
      12:      angle = 20'd41;
      13:      angle = 20'd20;
      14:      angle = 20'd10;
      15:      angle = 20'd5;
      default: angle = 20'd0;
    endcase
  endfunction

  // PIPELINE STATE
  // Index 0 is the pre-rotation register, index j + 1 the result of iteration j.
  logic               stage_valid [0:ITERATIONS];
  logic signed [19:0] x [0:ITERATIONS];
  logic signed [19:0] y [0:ITERATIONS];
  logic        [19:0] z [0:ITERATIONS];
  logic [TAG_WIDTH-1:0] tag [0:ITERATIONS];

  // CLOCK GATE
  logic busy;
  logic gclk;

  always_comb begin
    busy = in_valid;
    for (int k = 0; k <= ITERATIONS; k++) begin
      busy = busy | stage_valid[k];
    end
  end

  pna_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // VALID PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k <= ITERATIONS; k++) begin
        stage_valid[k] <= 1'b0;
      end
      out_valid <= 1'b0;
    end else begin
      stage_valid[0] <= in_valid;
      for (int k = 1; k <= ITERATIONS; k++) begin
        stage_valid[k] <= stage_valid[k-1];
      end
      out_valid <= stage_valid[ITERATIONS];
    end
  end

  // PRE-ROTATION
  // A sample in the left half plane is turned by pi, so the iterations start within +-pi/2.
  logic signed [19:0] in_x;
  logic signed [19:0] in_y;

  assign in_x = {{2{in_i[15]}}, in_i, 2'b00};
  assign in_y = {{2{in_q[15]}}, in_q, 2'b00};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      x[0]   <= '0;
      y[0]   <= '0;
      z[0]   <= '0;
      tag[0] <= '0;
    end else begin
      if (in_i[15]) begin
        x[0] <= -in_x;
        y[0] <= -in_y;
        z[0] <= 20'h80000;
      end else begin
        x[0] <= in_x;
        y[0] <= in_y;
        z[0] <= 20'h00000;
      end
      tag[0] <= in_tag;
    end
  end

  // ITERATIONS
  for (genvar j = 0; j < ITERATIONS; j++) begin : g_iteration
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        x[j+1]   <= '0;
        y[j+1]   <= '0;
        z[j+1]   <= '0;
        tag[j+1] <= '0;
      end else begin
        if (!y[j][19]) begin
          x[j+1] <= x[j] + (y[j] >>> j);
          y[j+1] <= y[j] - (x[j] >>> j);
          z[j+1] <= z[j] + angle(j);
        end else begin
          x[j+1] <= x[j] - (y[j] >>> j);
          y[j+1] <= y[j] + (x[j] >>> j);
          z[j+1] <= z[j] - angle(j);
        end
        tag[j+1] <= tag[j];
      end
    end
  end

  // ROUNDING
  // The phase is z rounded to 16 bits, with 2**20 wrapping to 0.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_phase <= '0;
      out_tag   <= '0;
    end else begin
      out_phase <= z[ITERATIONS][19:4] + {15'd0, z[ITERATIONS][3]};
      out_tag   <= tag[ITERATIONS];
    end
  end

endmodule
