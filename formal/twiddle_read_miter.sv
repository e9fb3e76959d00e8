// Twiddle unit and its SRAM wrapper against a copy whose read data register loads in every cycle.
module twiddle_read_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tw_rd_en,
  input  logic [8:0]  tw_index,
  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [7:0]  tbl_addr,
  input  logic [31:0] tbl_wdata
);

  // ORIGINAL
  logic [15:0] tw_c_o;
  logic [15:0] tw_s_o;
  logic        tbl_ack_o;
  logic [31:0] tbl_rdata_o;
  logic        sram_en_o;
  logic        sram_we_o;
  logic [7:0]  sram_addr_o;
  logic [31:0] sram_wdata_o;
  logic [31:0] sram_rdata_o;

  pna_twiddle original_twiddle (
    .clk        (clk),
    .rst_n      (rst_n),
    .tw_rd_en   (tw_rd_en),
    .tw_index   (tw_index),
    .tw_c       (tw_c_o),
    .tw_s       (tw_s_o),
    .sram_en    (sram_en_o),
    .sram_we    (sram_we_o),
    .sram_addr  (sram_addr_o),
    .sram_wdata (sram_wdata_o),
    .sram_rdata (sram_rdata_o),
    .tbl_req    (tbl_req),
    .tbl_write  (tbl_write),
    .tbl_addr   (tbl_addr),
    .tbl_wdata  (tbl_wdata),
    .tbl_ack    (tbl_ack_o),
    .tbl_rdata  (tbl_rdata_o)
  );

  pna_sram_1p_256x32 original_sram (
    .clk   (clk),
    .rst_n (rst_n),
    .en    (sram_en_o),
    .we    (sram_we_o),
    .addr  (sram_addr_o),
    .wdata (sram_wdata_o),
    .rdata (sram_rdata_o)
  );

  // MUTANT
  logic [15:0] tw_c_m;
  logic [15:0] tw_s_m;
  logic        tbl_ack_m;
  logic [31:0] tbl_rdata_m;
  logic        sram_en_m;
  logic        sram_we_m;
  logic [7:0]  sram_addr_m;
  logic [31:0] sram_wdata_m;
  logic [31:0] sram_rdata_m;

  pna_twiddle mutant_twiddle (
    .clk        (clk),
    .rst_n      (rst_n),
    .tw_rd_en   (tw_rd_en),
    .tw_index   (tw_index),
    .tw_c       (tw_c_m),
    .tw_s       (tw_s_m),
    .sram_en    (sram_en_m),
    .sram_we    (sram_we_m),
    .sram_addr  (sram_addr_m),
    .sram_wdata (sram_wdata_m),
    .sram_rdata (sram_rdata_m),
    .tbl_req    (tbl_req),
    .tbl_write  (tbl_write),
    .tbl_addr   (tbl_addr),
    .tbl_wdata  (tbl_wdata),
    .tbl_ack    (tbl_ack_m),
    .tbl_rdata  (tbl_rdata_m)
  );

  pna_sram_1p_256x32_mutant mutant_sram (
    .clk   (clk),
    .rst_n (rst_n),
    .en    (sram_en_m),
    .we    (sram_we_m),
    .addr  (sram_addr_m),
    .wdata (sram_wdata_m),
    .rdata (sram_rdata_m)
  );

  // RESET AT THE START
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // SAME MACRO OUTPUT
  // The macro is a black box, so its data output is free in every cycle. Both copies see one value,
  // as they would from the single macro of the design, and the proof holds whatever it returns.
  always_comb begin
    assume (mutant_sram.macro_dout == original_sram.macro_dout);
  end

  // TABLE READ ANSWERS
  // Only the answer to a table read is compared. Before the first read after a reset the answer to
  // a write does differ, and the access responder takes it into its read data. The APB returns that
  // register only for a read, whose own answer has replaced it by then.
  logic [2:0] answer_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_read <= '0;
    end else begin
      answer_read <= {answer_read[1:0], sram_en_o & ~sram_we_o & ~tw_rd_en};
    end
  end

  // OUTPUTS
  always_comb begin
    if (!first_cycle) begin
      assert (tw_c_m == tw_c_o);
      assert (tw_s_m == tw_s_o);
      assert (tbl_ack_m == tbl_ack_o);
      if (tbl_ack_o && answer_read[2]) begin
        assert (tbl_rdata_m == tbl_rdata_o);
      end
    end
  end

  // INVARIANTS
`ifdef INVARIANTS
  always_comb begin
    if (!first_cycle) begin
      assert (mutant_sram.read_pending == original_sram.read_pending);
      assert (mutant_twiddle.table_pending == original_twiddle.table_pending);
      assert (mutant_twiddle.read_valid == original_twiddle.read_valid);
      assert (mutant_twiddle.read_quadrant == original_twiddle.read_quadrant);
      assert (mutant_twiddle.table_valid == original_twiddle.table_valid);
    end
  end
`endif

endmodule
