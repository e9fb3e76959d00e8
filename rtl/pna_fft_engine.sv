// In-place 1,024-point transform engine over two single-port banks.
module pna_fft_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        record_done,
  output logic        record_release,
  output logic        record_dropped,
  output logic        busy,
  input  logic [3:0]  cfg_scale,
  output logic [3:0]  record_scale,     // SCALE of the collection that gave the record

  output logic        rec_ren,
  output logic [8:0]  rec_raddr,
  input  logic [31:0] rec_a_rdata,
  input  logic [31:0] rec_b_rdata,

  output logic        bank0_en,
  output logic        bank0_we,
  output logic [8:0]  bank0_addr,
  output logic [63:0] bank0_wdata,
  input  logic [63:0] bank0_rdata,
  output logic        bank1_en,
  output logic        bank1_we,
  output logic [8:0]  bank1_addr,
  output logic [63:0] bank1_wdata,
  input  logic [63:0] bank1_rdata,

  output logic        tw_rd_en,
  output logic [8:0]  tw_index,
  input  logic [15:0] tw_c,
  input  logic        tw_c_negate,
  input  logic [15:0] tw_s,

  output logic        fft_done,
  input  logic        acc_done,
  input  logic        acc_rd_en,
  input  logic [9:0]  acc_rd_point,
  output logic [63:0] acc_rd_data
);

  // A stage takes 1,031 steps. The twiddle of a pair is read on an even step, both banks
  // on the next odd step, and the results are written seven cycles after the bank read.
  // The last write lands before the next stage reads, so stages need no bypass.
  localparam logic [10:0] STAGE_LAST  = 11'd1030;
  localparam logic [10:0] WRITE_FIRST = 11'd8;
  localparam logic [3:0]  STAGE_FINAL = 4'd9;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    TRANSFORM,
    DONE
  } state_t;

  state_t state;

  // RECORD STROBE
  logic accept;
  logic drop;

  assign accept = record_done & (state == IDLE);
  assign drop   = record_done & busy;

  // STEP COUNTERS
  logic [10:0] step;
  logic [3:0]  stage;
  logic        last_load;
  logic        last_step;

  logic [1:0]  load_valid;
  logic [8:0]  load_word1;
  logic [8:0]  load_word2;

  assign last_load = load_valid[1] & (load_word2 == 9'd511);
  assign last_step = (step == STAGE_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= IDLE;
      busy     <= 1'b0;
      fft_done <= 1'b0;
      step     <= '0;
      stage    <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= LOAD;
            busy  <= 1'b1;
          end
        end

        LOAD: begin
          if (last_load) begin
            state <= TRANSFORM;
            step  <= '0;
            stage <= '0;
          end
        end

        TRANSFORM: begin
          if (last_step) begin
            step <= '0;
            if (stage == STAGE_FINAL) begin
              state    <= DONE;
              fft_done <= 1'b1;
            end else begin
              stage <= stage + 4'd1;
            end
          end else begin
            step <= step + 11'd1;
          end
        end

        DONE: begin
          if (acc_done) begin
            state    <= IDLE;
            busy     <= 1'b0;
            fft_done <= 1'b0;
          end
        end
      endcase
    end
  end

  // RECORD SCALE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_scale <= 4'd4;
    end else if (accept) begin
      record_scale <= cfg_scale;
    end
  end

  // RECORD READ
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_ren        <= 1'b0;
      rec_raddr      <= '0;
      record_release <= 1'b0;
      record_dropped <= 1'b0;
      load_valid     <= '0;
      load_word1     <= '0;
      load_word2     <= '0;
    end else begin
      if (accept) begin
        rec_ren   <= 1'b1;
        rec_raddr <= '0;
      end else if (rec_ren) begin
        rec_ren   <= (rec_raddr != 9'd511);
        rec_raddr <= rec_raddr + 9'd1;
      end

      // Word 0 is issued, so the writer may start the next record
      record_release <= (rec_ren & (rec_raddr == 9'd0)) | drop;
      record_dropped <= drop;

      load_valid <= {load_valid[0], rec_ren};
      load_word1 <= rec_raddr;
      load_word2 <= load_word1;
    end
  end

  // LOAD PATH
  // Points 2w and 2w+1 go to positions bitrev10(2w) and bitrev10(2w+1), at address
  // bitrev9(w) in banks XOR(w) and not XOR(w).
  logic [8:0]  load_address;
  logic        load_swap;
  logic [31:0] even_point;
  logic [31:0] odd_point;
  logic [31:0] load_point0;
  logic [31:0] load_point1;

  always_comb begin
    for (int n = 0; n < 9; n++) begin
      load_address[n] = load_word2[8 - n];
    end
  end

  assign load_swap   = ^load_word2;
  assign even_point  = {rec_b_rdata[15:0], rec_a_rdata[15:0]};
  assign odd_point   = {rec_b_rdata[31:16], rec_a_rdata[31:16]};
  assign load_point0 = load_swap ? odd_point : even_point;
  assign load_point1 = load_swap ? even_point : odd_point;

  // BUTTERFLY ADDRESSES
  // Stage s pairs i and i + 2^s for every i with bit s clear. Both lie in different banks
  // because they differ in one bit, and point i is in bank XOR(b) for butterfly b.
  logic        in_transform;
  logic        twiddle_setup;
  logic        read_setup;
  logic        write_setup;
  logic [8:0]  butterfly;
  logic [8:0]  twiddle_butterfly;
  logic [8:0]  low_mask;
  logic [9:0]  point_i;
  logic [9:0]  point_j;
  logic        swap;
  logic [8:0]  address0;
  logic [8:0]  address1;
  logic [8:0]  twiddle_index;

  assign in_transform  = (state == TRANSFORM);
  assign twiddle_setup = in_transform & ~step[0] & ~step[10];
  assign read_setup    = in_transform & step[0] & ~step[10];
  assign write_setup   = in_transform & ~step[0] & (step >= WRITE_FIRST);

  assign twiddle_butterfly = step[9:1];
  assign butterfly = read_setup ? step[9:1] : 9'(step[10:1] - 10'd4);
  assign low_mask  = 9'((10'd1 << stage) - 10'd1);

  assign point_i  = {(butterfly & ~low_mask), 1'b0} | {1'b0, butterfly & low_mask};
  assign point_j  = point_i | (10'd1 << stage);
  assign swap     = ^butterfly;
  assign address0 = swap ? point_j[8:0] : point_i[8:0];
  assign address1 = swap ? point_i[8:0] : point_j[8:0];

  // Twiddle index k = (i mod 2^s) << (9 - s)
  assign twiddle_index = 9'((twiddle_butterfly & low_mask) << (4'd9 - stage));

  // BANK PORTS
  logic acc_access;

  assign acc_access = (state == DONE) & acc_rd_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank0_en   <= 1'b0;
      bank0_we   <= 1'b0;
      bank0_addr <= '0;
      bank1_en   <= 1'b0;
      bank1_we   <= 1'b0;
      bank1_addr <= '0;
    end else if (read_setup | write_setup) begin
      bank0_en   <= 1'b1;
      bank0_we   <= write_setup;
      bank0_addr <= address0;
      bank1_en   <= 1'b1;
      bank1_we   <= write_setup;
      bank1_addr <= address1;
    end else if (load_valid[1]) begin
      bank0_en   <= 1'b1;
      bank0_we   <= 1'b1;
      bank0_addr <= load_address;
      bank1_en   <= 1'b1;
      bank1_we   <= 1'b1;
      bank1_addr <= load_address;
    end else if (acc_access) begin
      bank0_en   <= ~(^acc_rd_point);
      bank0_we   <= 1'b0;
      bank0_addr <= acc_rd_point[8:0];
      bank1_en   <= ^acc_rd_point;
      bank1_we   <= 1'b0;
      bank1_addr <= acc_rd_point[8:0];
    end else begin
      bank0_en <= 1'b0;
      bank0_we <= 1'b0;
      bank1_en <= 1'b0;
      bank1_we <= 1'b0;
    end
  end

  // TWIDDLE PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tw_rd_en <= 1'b0;
      tw_index <= '0;
    end else begin
      tw_rd_en <= twiddle_setup;
      if (twiddle_setup) begin
        tw_index <= twiddle_index;
      end
    end
  end

  // READ DATA TIMING
  // Bank data of a read set up in cycle t is valid in t + 3, together with its twiddle.
  logic [2:0] capture_valid;
  logic [2:0] capture_swap;
  logic [2:0] acc_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= '0;
      capture_swap  <= '0;
      acc_bank      <= '0;
    end else begin
      capture_valid <= {capture_valid[1:0], read_setup};
      capture_swap  <= {capture_swap[1:0], swap};
      acc_bank      <= {acc_bank[1:0], ^acc_rd_point};
    end
  end

  assign acc_rd_data = acc_bank[2] ? bank1_rdata : bank0_rdata;

  // BUTTERFLY
  logic run;

  assign run = (state == LOAD) | in_transform;

  pna_butterfly u_butterfly (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .capture      (capture_valid[2]),
    .capture_swap (capture_swap[2]),
    .bank0_rdata  (bank0_rdata),
    .bank1_rdata  (bank1_rdata),
    .tw_c         (tw_c),
    .tw_c_negate  (tw_c_negate),
    .tw_s         (tw_s),
    .run          (run),
    .load         (load_valid[1]),
    .load_point0  (load_point0),
    .load_point1  (load_point1),
    .bank0_wdata  (bank0_wdata),
    .bank1_wdata  (bank1_wdata)
  );

  // CHECKS
  // No bank sees two accesses in one cycle, and both points of a butterfly are in
  // different banks.
  logic [3:0] access_setup;

  assign access_setup = {read_setup, write_setup, load_valid[1], acc_access};

  always @(posedge clk) begin
    if (state != IDLE) begin
      assert ((access_setup & (access_setup - 4'd1)) == 4'd0)
        else $error("two bank accesses set up in one cycle");
      assert (!(read_setup | write_setup) || ((^point_i) != (^point_j)))
        else $error("butterfly points %0d and %0d share a bank", point_i, point_j);
    end
  end

endmodule
