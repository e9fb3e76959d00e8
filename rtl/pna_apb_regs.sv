// APB registers, memory windows, source switch and the crossings to the core clock.
module pna_apb_regs (
  input  logic        pclk,
  input  logic        apb_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_addr,         // byte offset bits ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        apb_irq,

  input  logic        alive_a,
  input  logic        alive_b,
  input  logic        seen_a,           // the monitor has seen its source run since presetn
  input  logic        seen_b,
  input  logic        ack_a,
  input  logic        ack_b,
  output logic        sel_b,

  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_rst_n,       // also sampled by the pclk status synchronizer
  /* verilator lint_on SYNCASYNCNET */
  output logic        collect_run,
  output logic        collect_start,
  output logic        cfg_interp,
  output logic        cfg_pp_a_only,
  output logic [7:0]  cfg_on_frac,
  output logic [7:0]  cfg_off_frac,
  output logic [3:0]  cfg_decay_shift,
  output logic [15:0] cfg_level,
  output logic [4:0]  cfg_kp_shift,
  output logic [4:0]  cfg_ki_shift,
  output logic [3:0]  cfg_min_on,
  output logic [23:0] cfg_period,
  output logic [31:0] cfg_nco_freq,
  output logic [4:0]  cfg_max_gap,
  output logic [3:0]  cfg_scale,
  output logic        cmd_clear,
  output logic        cmd_readout,
  output logic        tbl_req,
  output logic        tbl_gain,
  output logic        tbl_write,
  output logic [8:0]  tbl_addr,
  output logic [31:0] tbl_wdata,
  input  logic        tw_tbl_ack,
  input  logic [31:0] tw_tbl_rdata,
  input  logic        gain_tbl_ack,
  input  logic [15:0] gain_tbl_rdata,
  input  logic        clearing,
  input  logic        clear_pending,
  input  logic        engine_busy,
  input  logic        readout_busy,
  input  logic        readout_pending,
  input  logic [15:0] dropped_count,
  input  logic [15:0] records_count,
  input  logic [15:0] readout_records,
  input  logic [15:0] gaps_a,
  input  logic [15:0] gaps_b,
  input  logic        readout_done,
  input  logic        record_dropped
);

  localparam logic [31:0] IDENTIFICATION = 32'h504E_4131;

  localparam logic [7:0] ADDRESS_ID              = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL            = 8'h01;
  localparam logic [7:0] ADDRESS_MODE            = 8'h02;
  localparam logic [7:0] ADDRESS_CMD             = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS          = 8'h04;
  localparam logic [7:0] ADDRESS_DROPPED         = 8'h05;
  localparam logic [7:0] ADDRESS_RECORDS         = 8'h06;
  localparam logic [7:0] ADDRESS_READOUT_RECORDS = 8'h07;
  localparam logic [7:0] ADDRESS_GATE            = 8'h08;
  localparam logic [7:0] ADDRESS_LEVEL           = 8'h09;
  localparam logic [7:0] ADDRESS_TRACK           = 8'h0A;
  localparam logic [7:0] ADDRESS_PERIOD          = 8'h0B;
  localparam logic [7:0] ADDRESS_NCO_FREQ        = 8'h0C;
  localparam logic [7:0] ADDRESS_GAP             = 8'h0D;
  localparam logic [7:0] ADDRESS_SCALE           = 8'h0E;
  localparam logic [7:0] ADDRESS_GAPS_A          = 8'h0F;
  localparam logic [7:0] ADDRESS_GAPS_B          = 8'h10;
  localparam logic [7:0] ADDRESS_IRQ_STATUS      = 8'h11;
  localparam logic [7:0] ADDRESS_IRQ_ENABLE      = 8'h12;

  // CONFIGURATION REGISTERS
  logic [2:0]  ctrl;
  logic        mode;
  logic [19:0] gate;
  logic [15:0] level;
  logic [19:0] track;
  logic [23:0] period;
  logic [31:0] nco_freq;
  logic [4:0]  max_gap;
  logic [3:0]  scale;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;

  // Core access
  logic        access_command;
  logic        access_gain;
  logic        access_write;
  logic [8:0]  access_addr;
  logic [31:0] access_wdata;
  logic        request_toggle;
  logic        done_toggle;
  logic        done_seen;
  logic [31:0] core_rdata;

  // Snapshot copies
  logic        snapshot_toggle;
  logic        snapshot_arrived;
  logic        snapshot_seen;
  logic [6:0]  core_flags;
  logic [15:0] dropped;
  logic [15:0] records;
  logic [15:0] readout_records_copy;
  logic [15:0] gaps_a_copy;
  logic [15:0] gaps_b_copy;
  logic [1:0]  core_events;
  logic [6:0]  snapshot_flags;
  logic [79:0] snapshot_counts;
  logic [1:0]  snapshot_events;
  logic [1:0]  fresh_count;

  // CORE RESET AND CLOCK STATE
  logic core_in_reset;
  logic clock_usable;
  logic core_available;

  // Synchronized inverted, so that the flag reads clear right after presetn and no switch is
  // applied on a stale core reset.
  pna_sync u_core_reset_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (~core_rst_n),
    .q     (core_in_reset)
  );

  assign clock_usable   = (ack_a | ack_b) & ~(ack_a & ~alive_a) & ~(ack_b & ~alive_b);
  assign core_available = ~core_in_reset & clock_usable;

  // APB DECODE
  logic       setup_phase;
  logic       access_phase;
  logic       register_space;
  logic [7:0] register_index;
  logic       core_space;
  logic       write_done;

  assign setup_phase    = apb_sel & ~apb_enable;
  assign access_phase   = apb_sel & apb_enable;
  assign register_space = (apb_addr[11:10] == 2'b00);
  assign register_index = apb_addr[9:2];
  assign core_space     = ~register_space | (apb_write & (register_index == ADDRESS_CMD));
  assign write_done     = access_phase & apb_write & apb_ready & ~apb_slverr & register_space;

  // READ MULTIPLEXER
  logic        pipeline_idle;
  logic        switch_pending;
  logic [31:0] status_word;
  logic [31:0] register_rdata;

  assign switch_pending = mode ^ sel_b;

  assign status_word = {19'd0,
                        pipeline_idle,
                        snapshot_flags[5],
                        snapshot_flags[4],
                        snapshot_flags[3],
                        snapshot_flags[2],
                        snapshot_flags[1],
                        snapshot_flags[0],
                        core_in_reset,
                        switch_pending,
                        ack_b,
                        ack_a,
                        alive_b,
                        alive_a};

  always_comb begin
    register_rdata = 32'd0;
    if (register_space) begin
      case (register_index)
        ADDRESS_ID:              register_rdata = IDENTIFICATION;
        ADDRESS_CTRL:            register_rdata = {29'd0, ctrl};
        ADDRESS_MODE:            register_rdata = {31'd0, mode};
        ADDRESS_STATUS:          register_rdata = status_word;
        ADDRESS_DROPPED:         register_rdata = {16'd0, snapshot_counts[15:0]};
        ADDRESS_RECORDS:         register_rdata = {16'd0, snapshot_counts[31:16]};
        ADDRESS_READOUT_RECORDS: register_rdata = {16'd0, snapshot_counts[47:32]};
        ADDRESS_GATE:            register_rdata = {12'd0, gate};
        ADDRESS_LEVEL:           register_rdata = {16'd0, level};
        ADDRESS_TRACK:           register_rdata = {12'd0, track};
        ADDRESS_PERIOD:          register_rdata = {8'd0, period};
        ADDRESS_NCO_FREQ:        register_rdata = nco_freq;
        ADDRESS_GAP:             register_rdata = {27'd0, max_gap};
        ADDRESS_SCALE:           register_rdata = {28'd0, scale};
        ADDRESS_GAPS_A:          register_rdata = {16'd0, snapshot_counts[63:48]};
        ADDRESS_GAPS_B:          register_rdata = {16'd0, snapshot_counts[79:64]};
        ADDRESS_IRQ_STATUS:      register_rdata = {29'd0, irq_status};
        ADDRESS_IRQ_ENABLE:      register_rdata = {29'd0, irq_enable};
        default:                 register_rdata = 32'd0;
      endcase
    end
  end

  // ACCESS SEQUENCER
  // Outputs are registered, so a register access answers in its access phase without a wait state.
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_WAIT,
    ACCESS_CONFIRM
  } access_state_t;

  access_state_t access_state;
  logic          outstanding;

  assign outstanding = request_toggle ^ done_seen;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      access_state   <= ACCESS_IDLE;
      apb_ready      <= 1'b0;
      apb_slverr     <= 1'b0;
      apb_rdata      <= 32'd0;
      request_toggle <= 1'b0;
    end else begin
      if (access_phase & apb_ready) begin
        apb_ready  <= 1'b0;
        apb_slverr <= 1'b0;
        apb_rdata  <= 32'd0;
      end

      case (access_state)
        // An access whose setup phase fell inside the reset release is taken in its access phase.
        ACCESS_IDLE: begin
          if (setup_phase | (access_phase & ~apb_ready)) begin
            if (!core_space) begin
              apb_ready <= 1'b1;
              apb_rdata <= apb_write ? 32'd0 : register_rdata;
            end else if (!core_available || outstanding) begin
              apb_ready  <= 1'b1;
              apb_slverr <= 1'b1;
              apb_rdata  <= 32'd0;
            end else begin
              request_toggle <= ~request_toggle;
              access_state   <= ACCESS_WAIT;
            end
          end
        end

        // A done toggle is confirmed one cycle later, because a core reset also clears it.
        ACCESS_WAIT: begin
          if (!core_available) begin
            apb_ready    <= 1'b1;
            apb_slverr   <= 1'b1;
            apb_rdata    <= 32'd0;
            access_state <= ACCESS_IDLE;
          end else if (!outstanding) begin
            access_state <= ACCESS_CONFIRM;
          end
        end

        ACCESS_CONFIRM: begin
          if (!core_available) begin
            apb_ready    <= 1'b1;
            apb_slverr   <= 1'b1;
            apb_rdata    <= 32'd0;
            access_state <= ACCESS_IDLE;
          end else if (!outstanding) begin
            apb_ready    <= 1'b1;
            apb_rdata    <= access_write ? 32'd0 : core_rdata;
            access_state <= ACCESS_IDLE;
          end else begin
            access_state <= ACCESS_WAIT;
          end
        end

        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // ACCESS FIELDS
  // The fields survive presetn alone, so a table access that the core has taken keeps its address
  // and data until the SRAM has done it. They are cleared only while both resets are asserted.
  logic select_rst_n;
  logic access_take;

  assign select_rst_n = apb_rst_n | core_rst_n;

  assign access_take = apb_rst_n & (access_state == ACCESS_IDLE) & (setup_phase | (access_phase & ~apb_ready)) &
                       core_space & core_available & ~outstanding;

  always_ff @(posedge pclk or negedge select_rst_n) begin
    if (!select_rst_n) begin
      access_command <= 1'b0;
      access_gain    <= 1'b0;
      access_write   <= 1'b0;
      access_addr    <= 9'd0;
      access_wdata   <= 32'd0;
    end else if (access_take) begin
      access_command <= register_space;
      access_gain    <= apb_addr[11];
      access_write   <= apb_write;
      access_addr    <= apb_addr[11] ? apb_addr[10:2] : {1'b0, apb_addr[9:2]};
      access_wdata   <= apb_wdata;
    end
  end

  pna_sync u_done_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (done_toggle),
    .q     (done_seen)
  );

  // SNAPSHOT RECEIVER
  pna_sync u_snapshot_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (snapshot_toggle),
    .q     (snapshot_arrived)
  );

  logic snapshot_new;
  logic snapshot_stale;

  assign snapshot_new   = snapshot_arrived ^ snapshot_seen;
  assign snapshot_stale = core_in_reset | (access_state != ACCESS_IDLE) | (write_done & (register_index == ADDRESS_CTRL));

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      snapshot_seen   <= 1'b0;
      snapshot_flags  <= 7'd0;
      snapshot_counts <= 80'd0;
      snapshot_events <= 2'd0;
      fresh_count     <= 2'd0;
    end else begin
      snapshot_events <= 2'd0;
      if (snapshot_new) begin
        snapshot_seen <= snapshot_arrived;
      end

      if (core_in_reset) begin
        snapshot_flags  <= 7'd0;
        snapshot_counts <= 80'd0;
      end else if (snapshot_new) begin
        snapshot_flags  <= core_flags;
        snapshot_counts <= {gaps_b_copy, gaps_a_copy, readout_records_copy, records, dropped};
        snapshot_events <= core_events;
      end

      // Two snapshots after a command or a CTRL write are needed, because the first may predate it.
      if (snapshot_stale) begin
        fresh_count <= 2'd0;
      end else if (snapshot_new && fresh_count != 2'd2) begin
        fresh_count <= fresh_count + 2'd1;
      end
    end
  end

  assign pipeline_idle = core_in_reset | ((fresh_count == 2'd2) & snapshot_flags[6]);

  // SOURCE SWITCH
  logic current_dead;
  logic target_alive;
  logic switch_apply;

  assign current_dead = sel_b ? ~alive_b : ~alive_a;
  assign target_alive = mode ? (alive_b & seen_b) : (alive_a & seen_a);
  assign switch_apply = switch_pending & target_alive & (pipeline_idle | current_dead);

  // The applied source survives presetn alone, so a running record or readout keeps its clock.
  // It returns to A only when both resets are asserted together, as at power-up.

  always_ff @(posedge pclk or negedge select_rst_n) begin
    if (!select_rst_n) begin
      sel_b <= 1'b0;
    end else if (switch_apply) begin
      sel_b <= mode;
    end
  end

  // REGISTER WRITES
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      ctrl       <= 3'd0;
      mode       <= 1'b0;
      gate       <= 20'h6_4080;
      level      <= 16'h0400;
      track      <= 20'h1_0602;
      period     <= 24'h0E_6000;
      nco_freq   <= 32'd0;
      max_gap    <= 5'd8;
      scale      <= 4'd4;
      irq_enable <= 3'd0;
    end else begin
      if (write_done) begin
        case (register_index)
          ADDRESS_CTRL:       ctrl       <= apb_wdata[2:0];
          ADDRESS_MODE:       mode       <= apb_wdata[0];
          ADDRESS_GATE:       gate       <= apb_wdata[19:0];
          ADDRESS_LEVEL:      level      <= apb_wdata[15:0];
          ADDRESS_TRACK:      track      <= {apb_wdata[19:16], 3'd0, apb_wdata[12:8], 3'd0, apb_wdata[4:0]};
          ADDRESS_PERIOD:     period     <= apb_wdata[23:0];
          ADDRESS_NCO_FREQ:   nco_freq   <= apb_wdata;
          ADDRESS_GAP:        max_gap    <= apb_wdata[4:0];
          ADDRESS_SCALE:      scale      <= apb_wdata[3:0];
          ADDRESS_IRQ_ENABLE: irq_enable <= apb_wdata[2:0];
          default: begin
          end
        endcase
      end

      // Applying a switch stops collection until firmware starts it again.
      if (switch_apply) begin
        ctrl[0] <= 1'b0;
      end
    end
  end

  // INTERRUPTS
  logic       alive_last_a;
  logic       alive_last_b;
  logic       source_died;
  logic [2:0] irq_set;
  logic [2:0] irq_clear;

  assign source_died = (ack_a & alive_last_a & ~alive_a) | (ack_b & alive_last_b & ~alive_b);
  assign irq_set     = {source_died, snapshot_events};
  assign irq_clear   = (write_done && register_index == ADDRESS_IRQ_STATUS) ? apb_wdata[2:0] : 3'd0;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      alive_last_a <= 1'b1;
      alive_last_b <= 1'b1;
      irq_status   <= 3'd0;
      apb_irq      <= 1'b0;
    end else begin
      alive_last_a <= alive_a;
      alive_last_b <= alive_b;
      irq_status   <= (irq_status & ~irq_clear) | irq_set;
      apb_irq      <= |(irq_status & irq_enable);
    end
  end

  // CONFIGURATION OUTPUTS
  // Quasi-static: firmware writes them only while collection is stopped.
  assign cfg_interp      = ctrl[1];
  assign cfg_on_frac     = gate[7:0];
  assign cfg_off_frac    = gate[15:8];
  assign cfg_decay_shift = gate[19:16];
  assign cfg_level       = level;
  assign cfg_kp_shift    = track[4:0];
  assign cfg_ki_shift    = track[12:8];
  assign cfg_min_on      = track[19:16];
  assign cfg_period      = period;
  assign cfg_nco_freq    = nco_freq;
  assign cfg_max_gap     = max_gap;

  // HANDSHAKE RESET
  // presetn clears the core side of every handshake at once. Its release is asynchronous to
  // clk, so nothing on this side moves until the arming synchronizer has passed it.
  logic link_rst_n;
  logic armed;
  logic link_ready;
  logic adopt;

  assign link_rst_n = core_rst_n & apb_rst_n;

  pna_sync u_arm_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (1'b1),
    .q     (armed)
  );

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_ready <= 1'b0;
    end else begin
      link_ready <= armed;
    end
  end

  assign adopt = armed & ~link_ready;

  // COLLECTION
  logic       collect_sync;
  logic       run_request;
  logic [5:0] drain_count;
  logic       drained;
  logic       tables_valid;

  pna_sync u_collect_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (ctrl[0]),
    .q     (collect_sync)
  );

  // A clear holds off a start, but a CLEAR command does not stop a running collection.
  assign run_request = collect_sync & tables_valid & (~clearing | collect_run | collect_start);

  // The start pulse leads collect_run by one cycle, so no sample meets a start.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      collect_start <= 1'b0;
      collect_run   <= 1'b0;
      drain_count   <= 6'h3F;
    end else begin
      collect_start <= run_request & ~collect_run & ~collect_start;
      collect_run   <= run_request & (collect_run | collect_start);
      if (collect_run | collect_start) begin
        drain_count <= 6'd0;
      end else if (!drained) begin
        drain_count <= drain_count + 6'd1;
      end
    end
  end

  assign drained = (drain_count == 6'h3F);

  // COLLECTION SETTINGS
  // SCALE and PP_A_ONLY are taken at each collection start, because pulse_present runs for two cycles
  // after COLLECT is cleared. The engine keeps the SCALE of each record it takes.
  logic [3:0] scale_run;
  logic       pp_a_only_run;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      scale_run     <= 4'd4;
      pp_a_only_run <= 1'b0;
    end else if (collect_start) begin
      scale_run     <= scale;
      pp_a_only_run <= ctrl[2];
    end
  end

  assign cfg_scale     = scale_run;
  assign cfg_pp_a_only = pp_a_only_run;

  // ACCESS RESPONDER
  logic        request_seen_core;
  logic        request_core;
  logic        request_new;
  logic        table_busy;
  logic        table_started;
  logic        table_ack;
  logic        command_take;

  pna_sync u_request_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (request_toggle),
    .q     (request_core)
  );

  assign request_new  = link_ready & ~table_busy & (request_core ^ request_seen_core);
  assign command_take = request_new & access_command;
  assign table_ack    = tbl_gain ? gain_tbl_ack : tw_tbl_ack;

  // After a reset the current request toggle is taken as already served, so an access aborted
  // by a reset never runs afterwards.
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      request_seen_core <= 1'b0;
      done_toggle       <= 1'b0;
    end else begin
      if (adopt) begin
        request_seen_core <= request_core;
        done_toggle       <= request_core;
      end else if (request_new) begin
        request_seen_core <= request_core;
        if (access_command) begin
          done_toggle <= request_core;
        end
      end else if (table_busy & table_ack) begin
        done_toggle <= request_seen_core;
      end
    end
  end

  // A taken command is carried out through presetn, as a taken table access is.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cmd_clear   <= 1'b0;
      cmd_readout <= 1'b0;
    end else begin
      cmd_clear   <= command_take & access_wdata[0];
      cmd_readout <= command_take & access_wdata[1];
    end
  end

  // TABLE ACCESS
  // A taken table access runs to its end through presetn, with the core's own copy of the fields,
  // because an SRAM access cut by an asynchronous reset can disturb the table. The copy follows
  // the held pclk fields while no access runs and holds from the cycle the access is taken.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      table_busy    <= 1'b0;
      table_started <= 1'b0;
      tbl_gain      <= 1'b0;
      tbl_write     <= 1'b0;
      tbl_addr      <= 9'd0;
      tbl_wdata     <= 32'd0;
    end else begin
      table_started <= table_busy;
      if (request_new & ~access_command) begin
        table_busy <= 1'b1;
      end else if (table_busy & table_ack) begin
        table_busy <= 1'b0;
      end
      if (!table_busy) begin
        tbl_gain  <= access_gain;
        tbl_write <= access_write;
        tbl_addr  <= access_addr;
        tbl_wdata <= access_wdata;
      end
    end
  end

  assign tbl_req = table_busy & ~table_started;

  // Read data is held without a reset, so a core reset that lands after the done toggle has
  // left cannot change the word that the pclk side is about to return.
  always_ff @(posedge clk) begin
    if (table_busy & table_ack) begin
      core_rdata <= tbl_gain ? {16'd0, gain_tbl_rdata} : tw_tbl_rdata;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tables_valid <= 1'b0;
    end else if (command_take & access_wdata[2]) begin
      tables_valid <= 1'b1;
    end
  end

  // SNAPSHOT SENDER
  logic       snapshot_ack;
  logic       snapshot_started;
  logic       snapshot_capture;
  logic       core_idle;
  logic       done_pending;
  logic       dropped_pending;

  pna_sync u_snapshot_ack_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (snapshot_seen),
    .q     (snapshot_ack)
  );

  assign core_idle = ~collect_run & ~collect_start & drained & ~engine_busy & ~readout_busy &
                     ~readout_pending & ~clearing & ~clear_pending;

  assign snapshot_capture = link_ready & (~snapshot_started | ~(snapshot_ack ^ snapshot_toggle));

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      snapshot_toggle      <= 1'b0;
      snapshot_started     <= 1'b0;
      core_flags           <= 7'd0;
      dropped              <= 16'd0;
      records              <= 16'd0;
      readout_records_copy <= 16'd0;
      gaps_a_copy          <= 16'd0;
      gaps_b_copy          <= 16'd0;
      core_events          <= 2'd0;
      done_pending         <= 1'b0;
      dropped_pending      <= 1'b0;
    end else begin
      if (snapshot_capture) begin
        snapshot_toggle      <= ~snapshot_ack;
        snapshot_started     <= 1'b1;
        core_flags           <= {core_idle, readout_pending, collect_run, readout_busy,
                                 engine_busy, clearing | clear_pending, tables_valid};
        dropped              <= dropped_count;
        records              <= records_count;
        readout_records_copy <= readout_records;
        gaps_a_copy          <= gaps_a;
        gaps_b_copy          <= gaps_b;
        core_events          <= {dropped_pending | record_dropped, done_pending | readout_done};
        done_pending         <= 1'b0;
        dropped_pending      <= 1'b0;
      end else begin
        done_pending         <= done_pending | readout_done;
        dropped_pending      <= dropped_pending | record_dropped;
      end
    end
  end

endmodule
