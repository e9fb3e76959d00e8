// Twiddle factors of the 1,024-point transform from the quarter-wave table.
module pna_twiddle (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tw_rd_en,
  input  logic [8:0]  tw_index,
  output logic [15:0] tw_c,
  output logic        tw_c_negate,
  output logic [15:0] tw_s,

  output logic        sram_en,
  output logic        sram_we,
  output logic [7:0]  sram_addr,
  output logic [31:0] sram_wdata,
  input  logic [31:0] sram_rdata,

  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [7:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic        tbl_ack,
  output logic [31:0] tbl_rdata
);

  // SRAM PORT
  // The engine keeps priority. It reads at most every other cycle, so a table access
  // waits one cycle at most.
  logic table_pending;
  logic table_issue;

  assign table_issue = table_pending & ~tw_rd_en;

  assign sram_en    = tw_rd_en | table_issue;
  assign sram_we    = table_issue & tbl_write;
  assign sram_addr  = tw_rd_en ? tw_index[7:0] : tbl_addr;
  assign sram_wdata = tbl_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
    end else if (tbl_req) begin
      table_pending <= 1'b1;
    end else if (table_issue) begin
      table_pending <= 1'b0;
    end
  end

  // READ PIPELINE
  logic [1:0] read_valid;
  logic [1:0] read_quadrant;           // index bit 8 per cycle
  logic [1:0] table_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid    <= '0;
      read_quadrant <= '0;
      table_valid   <= '0;
    end else begin
      read_valid    <= {read_valid[0], tw_rd_en};
      read_quadrant <= {read_quadrant[0], tw_index[8]};
      table_valid   <= {table_valid[0], table_issue};
    end
  end

  // SYMMETRY
  // Indices from 256 on use W(k) = -j W(k - 256), that is (c, s) = (-s, c). The sign of c goes to
  // the multiplier as a flag, because -s does not fit 16 bits for s = -32768.
  logic [15:0] word_c;
  logic [15:0] word_s;

  assign word_c = sram_rdata[15:0];
  assign word_s = sram_rdata[31:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tw_c        <= '0;
      tw_c_negate <= 1'b0;
      tw_s        <= '0;
    end else if (read_valid[1]) begin
      if (read_quadrant[1]) begin
        tw_c        <= word_s;
        tw_c_negate <= 1'b1;
        tw_s        <= word_c;
      end else begin
        tw_c        <= word_c;
        tw_c_negate <= 1'b0;
        tw_s        <= word_s;
      end
    end
  end

  // TABLE ANSWER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_ack   <= 1'b0;
      tbl_rdata <= '0;
    end else begin
      tbl_ack <= table_valid[1];
      if (table_valid[1]) begin
        tbl_rdata <= sram_rdata;
      end
    end
  end

endmodule
