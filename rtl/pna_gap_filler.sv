// Gap filler of one channel: one record write per slot, holding or interpolating missing slots.
module pna_gap_filler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        cfg_interp,
  input  logic [4:0]  cfg_max_gap,
  input  logic        close_valid,
  input  logic        close_present,
  input  logic [9:0]  close_slot,
  input  logic        res_valid,
  input  logic [15:0] res_phase,
  input  logic        res_ok,
  output logic        wr_valid,
  output logic [9:0]  wr_slot,
  output logic [15:0] wr_phase,
  output logic [15:0] gaps
);

  // RECIPROCAL TABLE
  // Entries are round(2**16 / c) for c = 2 .. 32, computed in Python.
  function automatic logic [15:0] reciprocal(input logic [5:0] c);
    case (c)
      6'd2:    reciprocal = 16'd32768;
      6'd3:    reciprocal = 16'd21845;
      6'd4:    reciprocal = 16'd16384;
      6'd5:    reciprocal = 16'd13107;
      6'd6:    reciprocal = 16'd10923;
      6'd7:    reciprocal = 16'd9362;
      6'd8:    reciprocal = 16'd8192;
      6'd9:    reciprocal = 16'd7282;
      6'd10:   reciprocal = 16'd6554;
      6'd11:   reciprocal = 16'd5958;
      6'd12:   reciprocal = 16'd5461;
      6'd13:   reciprocal = 16'd5041;
      6'd14:   reciprocal = 16'd4681;
      6'd15:   reciprocal = 16'd4369;
      6'd16:   reciprocal = 16'd4096;
      6'd17:   reciprocal = 16'd3855;
      6'd18:   reciprocal = 16'd3641;
      6'd19:   reciprocal = 16'd3449;
      6'd20:   reciprocal = 16'd3277;
      6'd21:   reciprocal = 16'd3121;
      6'd22:   reciprocal = 16'd2979;
      6'd23:   reciprocal = 16'd2849;
      6'd24:   reciprocal = 16'd2731;
      6'd25:   reciprocal = 16'd2621;
      6'd26:   reciprocal = 16'd2521;
      6'd27:   reciprocal = 16'd2427;
      6'd28:   reciprocal = 16'd2341;
      6'd29:   reciprocal = 16'd2260;
      6'd30:   reciprocal = 16'd2185;
      6'd31:   reciprocal = 16'd2114;
      6'd32:   reciprocal = 16'd2048;
      default: reciprocal = 16'd0;
    endcase
  endfunction

  // CLOSE QUEUE
  // Slots close in order, so only the present bit is queued and the head slot is counted.
  // A present close waits here for its tracker result, which comes up to three closes later.
  // Both queues also take the closes and results that arrive during an interpolation burst.
  logic       close_queue [0:7];
  logic [2:0] close_write_index;
  logic [2:0] close_read_index;
  logic [3:0] close_level;
  logic [9:0] head_slot;
  logic       head_present;

  // RESULT QUEUE
  logic [15:0] result_phase_queue [0:7];
  logic        result_ok_queue [0:7];
  logic [2:0]  result_write_index;
  logic [2:0]  result_read_index;
  logic [3:0]  result_level;
  logic [15:0] head_phase;
  logic        head_ok;

  assign head_present = close_queue[close_read_index];
  assign head_phase   = result_phase_queue[result_read_index];
  assign head_ok      = result_ok_queue[result_read_index];

  // SEQUENCER
  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    MULTIPLY,
    PRIME,
    FILL,
    FINAL,
    HOLD
  } state_t;

  state_t      state;
  logic        take;
  logic        take_result;
  logic        good;
  logic        at_end;
  logic        flush;
  logic [5:0]  gap_count;      // missing slots waiting for the value that ends the gap
  logic [5:0]  missing_count;
  logic        gap_over;       // the gap is longer than the maximum, its slots go out by hold
  logic [15:0] last_value;
  logic [15:0] final_value;
  logic [9:0]  fill_slot;
  logic [5:0]  fill_left;

  assign take          = (state == IDLE) & (close_level != 4'd0) & (~head_present | (result_level != 4'd0));
  assign take_result   = take & head_present;
  assign good          = head_present & head_ok;
  assign at_end        = head_slot == 10'd1023;
  assign missing_count = gap_count + 6'd1;
  assign flush         = gap_over | ~cfg_interp | at_end | (missing_count > {1'b0, cfg_max_gap});

  // QUEUES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_write_index  <= '0;
      close_read_index   <= '0;
      close_level        <= '0;
      head_slot          <= '0;
      result_write_index <= '0;
      result_read_index  <= '0;
      result_level       <= '0;
    end else if (start) begin
      close_write_index  <= '0;
      close_read_index   <= '0;
      close_level        <= '0;
      head_slot          <= '0;
      result_write_index <= '0;
      result_read_index  <= '0;
      result_level       <= '0;
    end else begin
      if (close_valid) begin
        close_write_index <= close_write_index + 3'd1;
      end

      if (take) begin
        close_read_index <= close_read_index + 3'd1;
      end

      close_level <= close_level + {3'd0, close_valid} - {3'd0, take};

      if (close_valid & (close_level == 4'd0)) begin
        head_slot <= close_slot;
      end else if (take) begin
        head_slot <= head_slot + 10'd1;
      end

      if (res_valid) begin
        result_write_index <= result_write_index + 3'd1;
      end

      if (take_result) begin
        result_read_index <= result_read_index + 3'd1;
      end

      result_level <= result_level + {3'd0, res_valid} - {3'd0, take_result};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        close_queue[k] <= 1'b0;
      end
      for (int k = 0; k < 8; k++) begin
        result_phase_queue[k] <= '0;
        result_ok_queue[k]    <= 1'b0;
      end
    end else begin
      if (close_valid) begin
        close_queue[close_write_index] <= close_present;
      end

      if (res_valid) begin
        result_phase_queue[result_write_index] <= res_phase;
        result_ok_queue[result_write_index]    <= res_ok;
      end
    end
  end

  // CHECKS
  // No queue overflow
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (~start) begin
      assert (!(close_valid & (close_level == 4'd8) & ~take));
      assert (!(res_valid & (result_level == 4'd8) & ~take_result));
    end
  end

  // INTERPOLATION ARITHMETIC
  // The step delta * R is formed serially, one bit of R per cycle, because a gap needs it
  // once and a multiplier would be larger than the rest of the unit. Only the low 32 bits
  // of the sums are kept, since the value takes bits 31:16 of delta * j * R + 2**15.
  logic [15:0] delta;
  logic [15:0] recip;
  logic [3:0]  bit_count;
  logic [31:0] step;
  logic [31:0] step_next;
  logic [31:0] interp_sum;
  logic [31:0] interp_next;

  assign step_next   = {step[30:0], 1'b0} + (recip[15] ? {{16{delta[15]}}, delta} : 32'd0);
  assign interp_next = interp_sum + step;

  // SEQUENCER AND WRITES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      gap_count   <= '0;
      gap_over    <= 1'b0;
      last_value  <= '0;
      final_value <= '0;
      fill_slot   <= '0;
      fill_left   <= '0;
      delta       <= '0;
      recip       <= '0;
      bit_count   <= '0;
      step        <= '0;
      interp_sum  <= '0;
      gaps        <= '0;
      wr_valid    <= 1'b0;
      wr_slot     <= '0;
      wr_phase    <= '0;
    end else if (start) begin
      state       <= IDLE;
      gap_count   <= '0;
      gap_over    <= 1'b0;
      last_value  <= '0;
      gaps        <= '0;
      wr_valid    <= 1'b0;
    end else begin
      wr_valid <= 1'b0;

      case (state)
        IDLE: begin
          if (take & good) begin
            gap_over <= 1'b0;
            if (gap_count == 6'd0) begin
              wr_valid   <= 1'b1;
              wr_slot    <= head_slot;
              wr_phase   <= head_phase;
              last_value <= head_phase;
            end else begin
              final_value <= head_phase;
              fill_slot   <= head_slot - {4'd0, gap_count};
              fill_left   <= gap_count;
              state       <= SETUP;
            end
          end else if (take) begin
            gaps <= gaps + 16'd1;
            if (!flush) begin
              gap_count <= missing_count;
            end else begin
              gap_count <= '0;
              gap_over  <= ~at_end;
              if (gap_count == 6'd0) begin
                wr_valid <= 1'b1;
                wr_slot  <= head_slot;
                wr_phase <= last_value;
              end else begin
                fill_slot <= head_slot - {4'd0, gap_count};
                fill_left <= missing_count;
                state     <= HOLD;
              end
            end
          end
        end

        SETUP: begin
          delta      <= final_value - last_value;
          recip      <= reciprocal(fill_left + 6'd1);
          bit_count  <= 4'd15;
          step       <= '0;
          interp_sum <= 32'h0000_8000;
          state      <= MULTIPLY;
        end

        MULTIPLY: begin
          step      <= step_next;
          recip     <= {recip[14:0], 1'b0};
          bit_count <= bit_count - 4'd1;
          if (bit_count == 4'd0) begin
            state <= PRIME;
          end
        end

        PRIME: begin
          interp_sum <= interp_next;
          state      <= FILL;
        end

        FILL: begin
          wr_valid   <= 1'b1;
          wr_slot    <= fill_slot;
          wr_phase   <= last_value + interp_sum[31:16];
          interp_sum <= interp_next;
          fill_slot  <= fill_slot + 10'd1;
          fill_left  <= fill_left - 6'd1;
          if (fill_left == 6'd1) begin
            state <= FINAL;
          end
        end

        FINAL: begin
          wr_valid   <= 1'b1;
          wr_slot    <= fill_slot;
          wr_phase   <= final_value;
          last_value <= final_value;
          gap_count  <= '0;
          state      <= IDLE;
        end

        HOLD: begin
          wr_valid  <= 1'b1;
          wr_slot   <= fill_slot;
          wr_phase  <= last_value;
          fill_slot <= fill_slot + 10'd1;
          fill_left <= fill_left - 6'd1;
          if (fill_left == 6'd1) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
