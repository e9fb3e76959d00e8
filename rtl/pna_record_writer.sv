// Record writer: queues the slot writes of both channels into the record SRAMs.
module pna_record_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        collect_run,
  input  logic        wa_valid,
  input  logic [9:0]  wa_slot,
  input  logic [15:0] wa_phase,
  input  logic        wb_valid,
  input  logic [9:0]  wb_slot,
  input  logic [15:0] wb_phase,
  output logic        rec_a_wen,
  output logic [8:0]  rec_a_waddr,
  output logic [31:0] rec_a_wdata,
  output logic [31:0] rec_a_bmask,
  output logic        rec_b_wen,
  output logic [8:0]  rec_b_waddr,
  output logic [31:0] rec_b_wdata,
  output logic [31:0] rec_b_bmask,
  output logic        record_done,
  input  logic        record_release
);

  // CHANNEL INPUTS
  logic        push [0:1];
  logic [9:0]  push_slot [0:1];
  logic [15:0] push_phase [0:1];

  assign push[0]       = wa_valid & collect_run;
  assign push[1]       = wb_valid & collect_run;
  assign push_slot[0]  = wa_slot;
  assign push_slot[1]  = wb_slot;
  assign push_phase[0] = wa_phase;
  assign push_phase[1] = wb_phase;

  // RECORD HANDOVER
  // A channel that has written slot 1,023 holds its queue until the engine releases the
  // completed record, so the next record cannot overwrite words the loader has not read.
  logic finished [0:1];
  logic announced;
  logic release_seen;

  assign release_seen = announced & record_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      announced   <= 1'b0;
      record_done <= 1'b0;
    end else if (start) begin
      announced   <= 1'b0;
      record_done <= 1'b0;
    end else begin
      record_done <= finished[0] & finished[1] & ~announced;
      if (finished[0] & finished[1] & ~announced) begin
        announced <= 1'b1;
      end else if (release_seen) begin
        announced <= 1'b0;
      end
    end
  end

  // WRITE QUEUES
  logic        wen [0:1];
  logic [8:0]  waddr [0:1];
  logic [31:0] wdata [0:1];
  logic [31:0] bmask [0:1];

  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic [9:0]  queue_slot [0:7];
    logic [15:0] queue_phase [0:7];
    logic [2:0]  write_index;
    logic [2:0]  read_index;
    logic [3:0]  level;
    logic        pop;
    logic [9:0]  head_slot;

    assign head_slot = queue_slot[read_index];
    assign pop       = collect_run & (level != 4'd0) & ~finished[c];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_index <= '0;
        read_index  <= '0;
        level       <= '0;
        finished[c] <= 1'b0;
      end else if (start | ~collect_run) begin
        write_index <= '0;
        read_index  <= '0;
        level       <= '0;
        if (start) begin
          finished[c] <= 1'b0;
        end else if (release_seen) begin
          finished[c] <= 1'b0;
        end
      end else begin
        if (push[c]) begin
          write_index <= write_index + 3'd1;
        end

        if (pop) begin
          read_index <= read_index + 3'd1;
        end

        level <= level + {3'd0, push[c]} - {3'd0, pop};

        if (pop & (head_slot == 10'd1023)) begin
          finished[c] <= 1'b1;
        end else if (release_seen) begin
          finished[c] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int k = 0; k < 8; k++) begin
          queue_slot[k]  <= '0;
          queue_phase[k] <= '0;
        end
      end else if (push[c]) begin
        queue_slot[write_index]  <= push_slot[c];
        queue_phase[write_index] <= push_phase[c];
      end
    end

    // SRAM PORT A
    // Slot s goes to word s >> 1, even slots in bits 15:0 and odd slots in bits 31:16.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wen[c]   <= 1'b0;
        waddr[c] <= '0;
        wdata[c] <= '0;
        bmask[c] <= '0;
      end else begin
        wen[c] <= pop & ~start;
        if (pop) begin
          waddr[c] <= head_slot[9:1];
          wdata[c] <= {queue_phase[read_index], queue_phase[read_index]};
          bmask[c] <= head_slot[0] ? 32'hFFFF_0000 : 32'h0000_FFFF;
        end
      end
    end

    // CHECKS
    // No write of the next record before the release, and no queue overflow.
    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
      end else if (~start & collect_run) begin
        assert (!(pop & finished[c]));
        assert (!(push[c] & (level == 4'd8) & ~pop));
      end
    end
  end

  assign rec_a_wen   = wen[0];
  assign rec_a_waddr = waddr[0];
  assign rec_a_wdata = wdata[0];
  assign rec_a_bmask = bmask[0];
  assign rec_b_wen   = wen[1];
  assign rec_b_waddr = waddr[1];
  assign rec_b_wdata = wdata[1];
  assign rec_b_bmask = bmask[1];

endmodule
