`timescale 1ns/1ps

// Self-checking top-level testbench of the pulsed-carrier phase noise analyzer.
module cowlitz_pna_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID              = 12'h000;
  localparam logic [11:0] ADDR_CTRL            = 12'h004;
  localparam logic [11:0] ADDR_MODE            = 12'h008;
  localparam logic [11:0] ADDR_CMD             = 12'h00C;
  localparam logic [11:0] ADDR_STATUS          = 12'h010;
  localparam logic [11:0] ADDR_DROPPED         = 12'h014;
  localparam logic [11:0] ADDR_RECORDS         = 12'h018;
  localparam logic [11:0] ADDR_READOUT_RECORDS = 12'h01C;
  localparam logic [11:0] ADDR_GATE            = 12'h020;
  localparam logic [11:0] ADDR_LEVEL           = 12'h024;
  localparam logic [11:0] ADDR_TRACK           = 12'h028;
  localparam logic [11:0] ADDR_PERIOD          = 12'h02C;
  localparam logic [11:0] ADDR_NCO_FREQ        = 12'h030;
  localparam logic [11:0] ADDR_GAP             = 12'h034;
  localparam logic [11:0] ADDR_SCALE           = 12'h038;
  localparam logic [11:0] ADDR_GAPS_A          = 12'h03C;
  localparam logic [11:0] ADDR_GAPS_B          = 12'h040;
  localparam logic [11:0] ADDR_IRQ_STATUS      = 12'h044;
  localparam logic [11:0] ADDR_IRQ_ENABLE      = 12'h048;
  localparam logic [11:0] TWIDDLE_BASE         = 12'h400;
  localparam logic [11:0] GAIN_BASE            = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h504E4131;

  // STATUS FIELDS
  localparam int ALIVE_A         = 0;
  localparam int ALIVE_B         = 1;
  localparam int ACK_A           = 2;
  localparam int ACK_B           = 3;
  localparam int SWITCH_PENDING  = 4;
  localparam int CORE_RESET      = 5;
  localparam int TABLES_VALID    = 6;
  localparam int CLEARING        = 7;
  localparam int ENGINE_BUSY     = 8;
  localparam int READOUT_BUSY    = 9;
  localparam int COLLECTING      = 10;
  localparam int READOUT_PENDING = 11;
  localparam int IDLE            = 12;

  localparam logic [31:0] CMD_CLEAR         = 32'h1;
  localparam logic [31:0] CMD_READOUT       = 32'h2;
  localparam logic [31:0] CMD_TABLES_LOADED = 32'h4;

  // LIMITS
  localparam int MAX_SAMPLES    = 1 << 17;
  localparam int MAX_RECORDS    = 8;
  localparam int WINDOW_WAITS   = 12;  // wait states of a core access while the core runs
  localparam int AT_ONCE_WAITS  = 1;   // an error "at once" may come one cycle late from a registered slave
  localparam int ABORT_PCLK     = 12;  // a waiting access ends this many pclk cycles after the core stops
  localparam real RESET_NS      = 200.0;

  // A source stopped at t has its last divided edge synchronized within 3 pclk cycles, is declared dead
  // 8 (one more for the counter's own edge) cycles later, and a waiting access then ends within 12.
  localparam int DEAD_ACCESS_PCLK = 3 + 9 + ABORT_PCLK + 2;

  // The same stop reads ALIVE 0 in a STATUS read that registers after the declaration and ends, with the
  // polling of back-to-back reads, within 5 more cycles.
  localparam int DEAD_STATUS_PCLK = 3 + 9 + 5;

  // PORTS
  logic        smp_a = 1'b0;
  logic        smp_b = 1'b0;
  logic        rst_n = 1'b1;
  logic        sample_valid = 1'b0;
  logic [63:0] sample_data = 64'd0;
  logic        pulse_present;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic [11:0] apb_addr = 12'd0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [31:0] apb_wdata = 32'd0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        apb_irq;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;

  cowlitz_pna dut (
    .smp_a         (smp_a),
    .smp_b         (smp_b),
    .rst_n         (rst_n),
    .sample_valid  (sample_valid),
    .sample_data   (sample_data),
    .pulse_present (pulse_present),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_addr      (apb_addr),
    .apb_sel       (apb_sel),
    .apb_enable    (apb_enable),
    .apb_write     (apb_write),
    .apb_wdata     (apb_wdata),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .apb_irq       (apb_irq),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN STATE
  string test_name = "workload";
  int    seed = 1;
  int    errors = 0;
  bit    checks_on = 1'b0;
  real   watchdog_ns = 1.0e6;
  int unsigned random_state = 32'h2545F491;

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  always @(errors) begin
    if (errors >= 6) begin
      finish_run();
    end
  end

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % unsigned'(high - low + 1));
  endfunction

  // CLOCKS
  real smp_a_high = 4.347;
  real smp_a_low = 4.348;
  real phase_a = 0.0;
  real phase_b = 0.0;
  real phase_p = 0.0;
  real phase_s = 0.0;
  bit  smp_a_run = 1'b1;
  bit  smp_a_stop_level = 1'b0;
  bit  smp_b_run = 1'b1;
  bit  smp_b_stop_level = 1'b0;

  // Like smp_b, a stopped smp_a keeps its grid.
  initial begin : smp_a_clock
    #1;
    #(phase_a);
    forever begin
      smp_a = smp_a_run ? 1'b1 : smp_a_stop_level;
      #(smp_a_high);
      smp_a = smp_a_run ? 1'b0 : smp_a_stop_level;
      #(smp_a_low);
    end
  end

  // The stopped clock keeps its grid, so that it restarts in the same phase relation to pclk.
  initial begin : smp_b_clock
    #1;
    #(phase_b);
    forever begin
      smp_b = smp_b_run ? 1'b1 : smp_b_stop_level;
      #5.0;
      smp_b = smp_b_run ? 1'b0 : smp_b_stop_level;
      #5.0;
    end
  end

  // A skew is added once to the low phase of pclk that starts at its next falling edge.
  real pclk_period = 20.0;
  real pclk_skew = 0.0;

  initial begin : pclk_clock
    real skew;
    #1;
    #(phase_p);
    forever begin
      pclk = 1'b1;
      #(pclk_period / 2.0);
      pclk = 1'b0;
      skew = pclk_skew;
      pclk_skew = 0.0;
      #(pclk_period / 2.0 + skew);
    end
  end

  initial begin : scan_clock
    #1;
    #(phase_s);
    forever begin
      scan_clk = 1'b1;
      #20.0;
      scan_clk = 1'b0;
      #20.0;
    end
  end

  longint cycles_a = 0;
  longint cycles_b = 0;
  longint cycles_p = 0;
  bit     use_b = 1'b0;  // the source that the bench drives and checks against

  always @(posedge smp_a) cycles_a <= cycles_a + 1;
  always @(posedge smp_b) cycles_b <= cycles_b + 1;
  always @(posedge pclk) cycles_p <= cycles_p + 1;

  wire source_clk = use_b ? smp_b : smp_a;

  function automatic longint core_cycles();
    return use_b ? cycles_b : cycles_a;
  endfunction

  task automatic wait_core(input int count);
    repeat (count) @(negedge source_clk);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(negedge pclk);
  endtask

  initial begin : watchdog
    forever begin
      #10000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_ns / 1000.0));
        finish_run();
      end
    end
  end

  // CASE VECTORS
  logic [63:0] samples [0:MAX_SAMPLES-1];
  logic [31:0] regs_list [0:255];
  logic [31:0] twiddle_table [0:255];
  logic [31:0] gain_table [0:511];
  logic [63:0] records [0:MAX_RECORDS*1024-1];
  logic [63:0] expect_readout [0:1023];
  logic [31:0] info [0:15];
  string       case_name = "";
  int          case_samples = 0;
  int          case_records = 0;
  int          close_index [0:1] = '{-1, -1};

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    string files [0:6];
    folder = {"tests/cases/", name, "/"};
    files = '{"info.hex", "samples.hex", "regs.hex", "twiddle.hex", "gain.hex", "records.hex", "expect_readout.hex"};
    foreach (files[i]) begin
      if (!file_exists({folder, files[i]})) begin
        fail({"missing vectors ", folder, files[i]});
        finish_run();
      end
    end
    for (int i = 0; i < 256; i++) begin
      regs_list[i] = 32'hFFFFFFFF;
    end
    $readmemh({folder, "info.hex"}, info);
    case_samples = int'(info[0]);
    case_records = int'(info[1]);
    if (case_samples > MAX_SAMPLES || case_records > MAX_RECORDS || case_samples <= 0) begin
      fail($sformatf("case %s: %0d samples and %0d records exceed the bench's arrays", name, case_samples, case_records));
      finish_run();
    end
    close_index[0] = case_records > 0 ? int'(info[2]) : -1;
    close_index[1] = case_records > 1 ? int'(info[3]) : -1;
    $readmemh({folder, "samples.hex"}, samples);
    $readmemh({folder, "regs.hex"}, regs_list);
    $readmemh({folder, "twiddle.hex"}, twiddle_table);
    $readmemh({folder, "gain.hex"}, gain_table);
    $readmemh({folder, "records.hex"}, records);
    $readmemh({folder, "expect_readout.hex"}, expect_readout);
    case_name = name;
    $display("case %s: %0d samples, %0d records, closes at %0d and %0d, gaps %0d/%0d, period %h, mode %0d",
             name, case_samples, case_records, close_index[0], close_index[1], info[4], info[5], info[6], info[7]);
  endtask

  // APB MASTER
  bit     apb_lock = 1'b0;
  longint apb_end_core = 0;
  longint apb_end_pclk = 0;

  function automatic string choose(input bit condition, input string when_true, input string when_false);
    if (condition) begin
      return when_true;
    end
    return when_false;
  endfunction

  function automatic string direction_name(input bit write);
    string name;
    name = "read";
    if (write) begin
      name = "write";
    end
    return name;
  endfunction

  function automatic string kind_name(input int kind);
    string name;
    name = "core";
    if (kind == 1) begin
      name = "register";
    end
    return name;
  endfunction

  // One process drives the bus, and the tasks below only post a request to it.
  bit          request_valid = 1'b0;
  bit          request_write = 1'b0;
  logic [11:0] request_address = 12'd0;
  logic [31:0] request_data = 32'd0;
  bit          request_now = 1'b0;
  int          request_limit = 40;
  int          request_kind = 0;  // 0 checked by the caller, 1 register, 2 core resource
  logic [31:0] response_data = 32'd0;
  bit          response_error = 1'b0;
  int          response_waits = 0;
  bit          response_aborted = 1'b0;

  // Inputs change after the falling edge of pclk, and apb_ready is judged 1 ns after it, which is
  // the value that the next rising edge sees. The master is reset by presetn too, so it drops a transfer.
  initial begin : apb_master
    forever begin
      wait (request_valid);
      response_data = 32'd0;
      response_error = 1'b0;
      response_waits = 0;
      response_aborted = 1'b0;
      if (!request_now) begin
        @(negedge pclk);
      end

      // SETUP
      apb_sel = 1'b1;
      apb_enable = 1'b0;
      apb_write = request_write;
      apb_addr = request_address;
      apb_wdata = request_write ? request_data : random_word();
      @(posedge pclk);
      @(negedge pclk);

      // ACCESS
      if (!presetn) begin
        response_aborted = 1'b1;
      end else begin
        apb_enable = 1'b1;
        forever begin
          #1.0;
          if (!presetn) begin
            response_aborted = 1'b1;
            break;
          end
          if (apb_ready === 1'b1) begin
            break;
          end
          response_waits++;
          if (response_waits > request_limit) begin
            response_aborted = 1'b1;
            fail($sformatf("APB %s of %h still waiting after %0d wait states", direction_name(request_write),
                           request_address, response_waits));
            break;
          end
          @(negedge pclk);
        end
      end
      if (!response_aborted) begin
        response_data = apb_rdata;
        response_error = apb_slverr;
        @(posedge pclk);

        // A presetn that falls before this edge clears apb_ready, so the transfer has not ended.
        response_aborted = !presetn;
        #1.0;
        apb_end_core = core_cycles();
        apb_end_pclk = cycles_p;
      end
      apb_sel = 1'b0;
      apb_enable = 1'b0;
      apb_write = 1'b0;

      // CHECKS BY KIND
      if (request_kind != 0) begin
        if (response_aborted) begin
          fail($sformatf("%s %s of %h did not end", kind_name(request_kind),
                         direction_name(request_write), request_address));
        end else if (response_error) begin
          fail($sformatf("%s %s of %h ended with PSLVERR", kind_name(request_kind),
                         direction_name(request_write), request_address));
        end else if (response_waits > (request_kind == 1 ? 0 : WINDOW_WAITS)) begin
          fail($sformatf("%s %s of %h took %0d wait states", kind_name(request_kind),
                         direction_name(request_write), request_address, response_waits));
        end
      end
      request_valid = 1'b0;
    end
  end

  // READ DATA OUTSIDE A READ
  // apb_rdata is 0 except in the last cycle of a read that ends without an error. It is judged 1 ns after
  // the falling edge of pclk, when the bus and the registered outputs of the slave are stable.
  int rdata_checks = 0;

  always @(negedge pclk) begin
    #1.0;
    if (checks_on && !scan_mode) begin
      if (!(apb_sel && apb_enable && !apb_write && apb_ready === 1'b1 && apb_slverr === 1'b0)) begin
        rdata_checks++;
        if (apb_rdata !== 32'd0) begin
          fail($sformatf("apb_rdata is %h outside the last cycle of a good read (sel %b, enable %b, write %b, ready %b, slverr %b, address %h)",
                         apb_rdata, apb_sel, apb_enable, apb_write, apb_ready, apb_slverr, apb_addr));
        end
      end
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output int waits,
                            output bit aborted, input bit now, input int limit);
    bus_access(0, write, address, data, now, limit);
    read_data = response_data;
    error = response_error;
    waits = response_waits;
    aborted = response_aborted;
  endtask

  task automatic bus_access(input int kind, input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit now, input int limit);
    while (apb_lock) begin
      @(negedge pclk);
    end
    apb_lock = 1'b1;
    request_write = write;
    request_address = address;
    request_data = data;
    request_now = now;
    request_limit = limit;
    request_kind = kind;
    request_valid = 1'b1;
    wait (!request_valid);
    apb_lock = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bus_access(1, 1'b0, address, 32'd0, 1'b0, 40);
    value = response_data;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    bus_access(1, 1'b1, address, value, 1'b0, 40);
    shadow_update(address, value);
  endtask

  // Window accesses and CMD writes go through the core handshake.
  task automatic core_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] value);
    bus_access(2, write, address, data, 1'b0, 40);
    value = response_data;
  endtask

  task automatic core_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    core_access(1'b1, address, data, unused);
  endtask

  task automatic core_read(input logic [11:0] address, output logic [31:0] value);
    core_access(1'b0, address, 32'd0, value);
  endtask

  task automatic command(input logic [31:0] bits);
    core_write(ADDR_CMD, bits);
  endtask

  // REGISTER SHADOW
  logic [31:0] shadow [0:18];

  function automatic logic [31:0] writable_mask(input logic [11:0] address);
    case (address)
      ADDR_CTRL:       return 32'h00000007;
      ADDR_MODE:       return 32'h00000001;
      ADDR_GATE:       return 32'h000FFFFF;
      ADDR_LEVEL:      return 32'h0000FFFF;
      ADDR_TRACK:      return 32'h000F1F1F;
      ADDR_PERIOD:     return 32'h00FFFFFF;
      ADDR_NCO_FREQ:   return 32'hFFFFFFFF;
      ADDR_GAP:        return 32'h0000001F;
      ADDR_SCALE:      return 32'h0000000F;
      ADDR_IRQ_ENABLE: return 32'h00000007;
      default:         return 32'h00000000;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input logic [11:0] address);
    case (address)
      ADDR_ID:     return ID_VALUE;
      ADDR_GATE:   return 32'h00064080;
      ADDR_LEVEL:  return 32'h00000400;
      ADDR_TRACK:  return 32'h00010602;
      ADDR_PERIOD: return 32'h000E6000;
      ADDR_GAP:    return 32'h00000008;
      ADDR_SCALE:  return 32'h00000004;
      default:     return 32'h00000000;
    endcase
  endfunction

  function automatic void shadow_reset();
    for (int word = 0; word < 19; word++) begin
      shadow[word] = reset_value(12'(word * 4));
    end
  endfunction

  function automatic void shadow_update(input logic [11:0] address, input logic [31:0] value);
    if (address < 12'h04C && writable_mask(address) != 32'd0) begin
      shadow[address[6:2]] = value & writable_mask(address);
    end
  endfunction

  // Every read-write register against the shadow, and the identification.
  task automatic check_registers(input string when);
    logic [11:0] address;
    logic [31:0] value;
    reg_read(ADDR_ID, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("%s: ID reads %h", when, value));
    end
    for (int word = 1; word < 19; word++) begin
      address = 12'(word * 4);
      if (writable_mask(address) != 32'd0) begin
        reg_read(address, value);
        if (value !== shadow[word]) begin
          fail($sformatf("%s: register %h reads %h, expected %h", when, address, value, shadow[word]));
        end
      end
    end
  endtask

  task automatic check_core_counters_zero(input string when);
    logic [31:0] value;
    logic [11:0] counters [0:4];
    counters = '{ADDR_DROPPED, ADDR_RECORDS, ADDR_READOUT_RECORDS, ADDR_GAPS_A, ADDR_GAPS_B};
    foreach (counters[i]) begin
      reg_read(counters[i], value);
      if (value !== 32'd0) begin
        fail($sformatf("%s: counter %h reads %h, expected 0", when, counters[i], value));
      end
    end
  endtask

  task automatic read_status(output logic [31:0] value);
    reg_read(ADDR_STATUS, value);
  endtask

  task automatic wait_status(input int field, input bit level, input int limit_pclk, input string what);
    logic [31:0] value;
    longint start;
    start = cycles_p;
    forever begin
      read_status(value);
      if (value[field] == level) begin
        break;
      end
      if (cycles_p - start > limit_pclk) begin
        fail($sformatf("%s: STATUS[%0d] not %0d after %0d pclk cycles (STATUS %h)", what, field, level, limit_pclk, value));
        break;
      end
    end
  endtask

  task automatic wait_counter(input logic [11:0] address, input int target, input int limit_pclk, input string what);
    logic [31:0] value;
    longint start;
    start = cycles_p;
    forever begin
      reg_read(address, value);
      if (int'(value[15:0]) >= target) begin
        break;
      end
      if (cycles_p - start > limit_pclk) begin
        fail($sformatf("%s: register %h reads %0d, not %0d, after %0d pclk cycles", what, address, value[15:0], target, limit_pclk));
        break;
      end
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  // TABLES
  logic [31:0] twiddle_written [0:255];
  logic [15:0] gain_written [0:511];
  bit          tables_known = 1'b0;
  bit          gain_alternative_valid [0:511];
  logic [15:0] gain_alternative [0:511];

  // After a core reset every word is written again, because a reset during an access may disturb them.
  task automatic load_table_words(input bit all_words);
    for (int word = 0; word < 256; word++) begin
      if (all_words || !tables_known || twiddle_written[word] !== twiddle_table[word]) begin
        core_write(TWIDDLE_BASE + 12'(word * 4), twiddle_table[word]);
        twiddle_written[word] = twiddle_table[word];
      end
    end
    for (int bin = 0; bin < 512; bin++) begin
      if (all_words || !tables_known || gain_written[bin] !== gain_table[bin][15:0]) begin
        core_write(GAIN_BASE + 12'(bin * 4), {16'd0, gain_table[bin][15:0]});
        gain_written[bin] = gain_table[bin][15:0];
      end
      gain_alternative_valid[bin] = 1'b0;
    end
    tables_known = 1'b1;
  endtask

  task automatic check_tables(input int count);
    logic [31:0] value;
    int index;
    for (int i = 0; i < count; i++) begin
      index = random_range(0, 255);
      core_read(TWIDDLE_BASE + 12'(index * 4), value);
      if (value !== twiddle_written[index]) begin
        fail($sformatf("twiddle word %0d reads %h, written %h", index, value, twiddle_written[index]));
      end
      index = random_range(0, 511);
      core_read(GAIN_BASE + 12'(index * 4), value);
      if (value !== {16'd0, gain_written[index]}) begin
        fail($sformatf("gain word %0d reads %h, written %h", index, value, gain_written[index]));
      end
    end
  endtask

  task automatic tables_loaded();
    command(CMD_TABLES_LOADED);
    wait_status(TABLES_VALID, 1'b1, 40, "tables loaded");
  endtask

  task automatic load_tables(input bit all_words);
    load_table_words(all_words);
    if (all_words) begin
      tables_loaded();
    end
    check_tables(6);
  endtask

  // CASE REGISTERS
  task automatic apply_regs();
    logic [11:0] address;
    logic [31:0] value;
    for (int i = 0; i < 254; i += 2) begin
      if (regs_list[i] === 32'hFFFFFFFF) begin
        break;
      end
      address = regs_list[i][11:0];
      value = regs_list[i + 1];

      // Collection and the source are set by the test itself.
      if (address == ADDR_MODE || address == ADDR_CMD) begin
        continue;
      end
      if (address == ADDR_CTRL) begin
        value = value & ~32'h1;
      end
      reg_write(address, value);
    end
    check_registers({"registers of ", case_name});
    if (shadow[ADDR_PERIOD[6:2]] !== info[6]) begin
      fail($sformatf("PERIOD of %s is %h, info gives %h", case_name, shadow[ADDR_PERIOD[6:2]], info[6]));
    end
  endtask

  // PULSE GATE MODEL
  // Peak, products and thresholds are pipelined so that sample n compares against the peak after n - 3.
  int gate_peak [0:1];
  int gate_product_on [0:1];
  int gate_product_off [0:1];
  int gate_threshold_on [0:1];
  int gate_threshold_off [0:1];
  bit gate_open [0:1];
  bit pulse_history [0:3];
  bit model_active = 1'b0;  // collection is known to run and the bench drives the case from sample 0
  bit pulse_allowed = 1'b0;  // pulse_present may be high

  function automatic void gate_reset();
    for (int channel = 0; channel < 2; channel++) begin
      gate_peak[channel] = 0;
      gate_product_on[channel] = 0;
      gate_product_off[channel] = 0;
      gate_threshold_on[channel] = 0;
      gate_threshold_off[channel] = 0;
      gate_open[channel] = 1'b0;
    end
    for (int i = 0; i < 4; i++) begin
      pulse_history[i] = 1'b0;
    end
  endfunction

  function automatic void gate_step(input logic [63:0] data);
    int in_phase;
    int quadrature;
    int larger;
    int smaller;
    int magnitude;
    int on_frac;
    int off_frac;
    int decay;
    int level;
    bit next_open;
    on_frac = int'(shadow[ADDR_GATE[6:2]][7:0]);
    off_frac = int'(shadow[ADDR_GATE[6:2]][15:8]);
    decay = int'(shadow[ADDR_GATE[6:2]][19:16]);
    level = int'(shadow[ADDR_LEVEL[6:2]][15:0]);
    for (int channel = 0; channel < 2; channel++) begin
      in_phase = int'($signed(data[channel * 32 +: 16]));
      quadrature = int'($signed(data[channel * 32 + 16 +: 16]));
      in_phase = in_phase < 0 ? -in_phase : in_phase;
      quadrature = quadrature < 0 ? -quadrature : quadrature;
      larger = in_phase > quadrature ? in_phase : quadrature;
      smaller = in_phase > quadrature ? quadrature : in_phase;
      magnitude = larger + (smaller >> 1);
      if (gate_open[channel]) begin
        next_open = magnitude >= gate_threshold_off[channel];
      end else begin
        next_open = magnitude > gate_threshold_on[channel] && magnitude >= level;
      end
      gate_open[channel] = next_open;
      gate_threshold_on[channel] = gate_product_on[channel] >> 8;
      gate_threshold_off[channel] = gate_product_off[channel] >> 8;
      gate_product_on[channel] = gate_peak[channel] * on_frac;
      gate_product_off[channel] = gate_peak[channel] * off_frac;
      if (magnitude > gate_peak[channel]) begin
        gate_peak[channel] = magnitude;
      end else begin
        gate_peak[channel] = gate_peak[channel] - (gate_peak[channel] >> decay);
      end
    end
  endfunction

  function automatic bit gate_output();
    return gate_open[0] | (gate_open[1] & ~shadow[ADDR_CTRL[6:2]][2]);
  endfunction

  // SAMPLE DRIVER
  typedef enum int {DRIVE_IDLE, DRIVE_CASE, DRIVE_CORRUPT} drive_mode_t;
  drive_mode_t drive_mode = DRIVE_IDLE;
  int          sample_next = 0;
  int          sample_stop = 0;
  int          idle_percent = 0;
  longint      close_cycle [0:1] = '{0, 0};
  int          record_queue [$];
  int          pulse_checks = 0;

  function automatic logic [15:0] full_scale();
    logic [15:0] offset;
    offset = 16'(random_word() % 4096);
    return random_word()[0] ? 16'h7FFF - offset : 16'h8000 + offset;
  endfunction

  // At the falling edge after rising edge k, pulse_present shows the gate after the sample taken at k - 3.
  function automatic void drive_step();
    if (checks_on && model_active && pulse_allowed) begin
      pulse_checks++;
      if (pulse_present !== pulse_history[3]) begin
        fail($sformatf("pulse_present is %b, the gate model gives %b (sample %0d of %s)",
                       pulse_present, pulse_history[3], sample_next, case_name));
      end
    end
    pulse_history[3] = pulse_history[2];
    pulse_history[2] = pulse_history[1];
    pulse_history[1] = pulse_history[0];

    case (drive_mode)
      DRIVE_CASE: begin
        if (sample_next < sample_stop && !(idle_percent > 0 && random_range(0, 99) < idle_percent)) begin
          sample_valid = 1'b1;
          sample_data = samples[sample_next];
          if (model_active) begin
            gate_step(sample_data);
            for (int record = 0; record < 2; record++) begin
              if (sample_next == close_index[record]) begin
                close_cycle[record] = core_cycles() + 1;
                record_queue.push_back(record);
              end
            end
            if (sample_next == case_samples - 1) begin
              for (int record = 2; record < case_records; record++) begin
                record_queue.push_back(record);
              end
            end
          end
          sample_next++;
        end else begin
          sample_valid = 1'b0;
          sample_data = {random_word(), random_word()};
        end
      end
      DRIVE_CORRUPT: begin
        sample_valid = 1'b1;
        sample_data = {full_scale(), full_scale(), full_scale(), full_scale()};
      end
      default: begin
        sample_valid = 1'b0;
        sample_data = {random_word(), random_word()};
      end
    endcase
    pulse_history[0] = gate_output();
  endfunction

  // Corrupt samples change on both sources, as the neighbours launch them during a switch.
  function automatic void corrupt_step();
    if (drive_mode == DRIVE_CORRUPT) begin
      sample_valid = 1'b1;
      sample_data = {full_scale(), full_scale(), full_scale(), full_scale()};
    end
  endfunction

  always @(negedge smp_a) begin
    if (!use_b) begin
      drive_step();
    end else begin
      corrupt_step();
    end
  end

  always @(negedge smp_b) begin
    if (use_b) begin
      drive_step();
    end else begin
      corrupt_step();
    end
  end

  always @(negedge smp_a or negedge smp_b) begin
    if (checks_on && !pulse_allowed && pulse_present === 1'b1) begin
      fail("pulse_present high while collection is stopped");
    end
  end

  always @(posedge pulse_present) begin
    if (checks_on && !pulse_allowed) begin
      fail("pulse_present rose while collection is stopped");
    end
  end

  // AXI4-STREAM SINK
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_QUARTER, READY_TENTH, READY_HOLD, READY_MOSTLY} ready_mode_t;
  ready_mode_t ready_mode = READY_ALWAYS;
  int          ready_count = 0;
  bit          readout_requested = 1'b0;
  int          beat_count = 0;
  int          readouts_done = 0;
  logic [63:0] beats [0:1023];
  bit          stall_pending = 1'b0;
  logic [63:0] stall_data = 64'd0;
  logic        stall_last = 1'b0;
  bit          sink_paused = 1'b0;  // a directed check drives m_axis_tready and judges the beats itself

  // Decided at the falling edge: a beat moves at the next rising edge when tvalid and tready are both high.
  function automatic void axi_step();
    if (!checks_on || sink_paused) begin
      return;
    end
    if (!rst_n) begin
      if (m_axis_tvalid !== 1'b0) begin
        fail("m_axis_tvalid high while rst_n is asserted");
      end
      stall_pending = 1'b0;
      return;
    end
    if (stall_pending) begin
      if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== stall_data || m_axis_tlast !== stall_last) begin
        fail($sformatf("AXI4-Stream beat %0d changed while m_axis_tready was low", beat_count));
      end
    end

    ready_count++;
    case (ready_mode)
      READY_ALWAYS:  m_axis_tready = 1'b1;
      READY_RANDOM:  m_axis_tready = random_word()[3];
      READY_QUARTER: m_axis_tready = (ready_count % 4) == 0;
      READY_TENTH:   m_axis_tready = (ready_count % 10) == 0;
      READY_MOSTLY:  m_axis_tready = random_word()[2:0] != 3'd0;
      default:       m_axis_tready = 1'b0;
    endcase

    if (m_axis_tvalid === 1'b1) begin
      if (!readout_requested) begin
        fail($sformatf("m_axis_tvalid high outside a readout (after %0d beats)", beat_count));
      end else if (m_axis_tready) begin
        beats[beat_count] = m_axis_tdata;
        if (m_axis_tlast !== (beat_count == 1023)) begin
          fail($sformatf("m_axis_tlast is %b on beat %0d", m_axis_tlast, beat_count));
        end
        beat_count++;
        if (beat_count == 1024) begin
          readout_requested = 1'b0;
          readouts_done++;
        end
      end
    end
    stall_pending = m_axis_tvalid === 1'b1 && !m_axis_tready;
    stall_data = m_axis_tdata;
    stall_last = m_axis_tlast;
  endfunction

  always @(negedge source_clk) begin
    axi_step();
  end

  // EXPECTED READOUT
  function automatic longint saturate_signed(input longint value);
    if (value > 64'sd2147483647) begin
      return 64'sd2147483647;
    end
    if (value < -64'sd2147483648) begin
      return -64'sd2147483648;
    end
    return value;
  endfunction

  function automatic longint saturate_unsigned(input longint value);
    if (value > 64'sd4294967295) begin
      return 64'sd4294967295;
    end
    if (value < 0) begin
      return 0;
    end
    return value;
  endfunction

  function automatic logic [31:0] gain_signed(input longint value, input logic [15:0] gain);
    longint product;
    product = value * longint'(gain) + 64'sd8192;
    return 32'(saturate_signed(product >>> 14));
  endfunction

  function automatic logic [31:0] gain_unsigned(input longint value, input logic [15:0] gain);
    longint product;
    product = value * longint'(gain) + 64'sd8192;
    return 32'(saturate_unsigned(product >>> 14));
  endfunction

  longint sum_cross_re [0:511];
  longint sum_cross_im [0:511];
  longint sum_auto_a [0:511];
  longint sum_auto_b [0:511];

  function automatic logic [63:0] expected_beat(input int beat, input logic [15:0] gain);
    int bin;
    bin = beat >> 1;
    if (beat[0] == 1'b0) begin
      return {gain_signed(sum_cross_im[bin], gain), gain_signed(sum_cross_re[bin], gain)};
    end
    return {gain_unsigned(sum_auto_b[bin], gain), gain_unsigned(sum_auto_a[bin], gain)};
  endfunction

  // Compares the last readout with the gain-corrected sum of the records that it covers.
  bit    compare_request = 1'b0;
  int    compare_count = 0;
  string compare_what = "";

  initial begin : readout_comparison
    forever begin
      wait (compare_request);
      compare_readout(compare_count, compare_what);
      compare_request = 1'b0;
    end
  end

  task automatic check_readout(input string what);
    logic [31:0] value;
    reg_read(ADDR_READOUT_RECORDS, value);
    compare_count = int'(value[15:0]);
    compare_what = what;
    compare_request = 1'b1;
    wait (!compare_request);
  endtask

  function automatic void compare_readout(input int readout_records, input string what);
    logic [63:0] word;
    logic [63:0] expected;
    int covered [$];
    int count;
    int mismatches;
    bit whole_case;
    count = readout_records;
    if (count > record_queue.size()) begin
      fail($sformatf("%s: READOUT_RECORDS is %0d but only %0d records completed", what, count, record_queue.size()));
      count = record_queue.size();
    end
    for (int bin = 0; bin < 512; bin++) begin
      sum_cross_re[bin] = 0;
      sum_cross_im[bin] = 0;
      sum_auto_a[bin] = 0;
      sum_auto_b[bin] = 0;
    end
    for (int i = 0; i < count; i++) begin
      int record;
      record = record_queue.pop_front();
      covered.push_back(record);
      for (int bin = 0; bin < 512; bin++) begin
        word = records[record * 1024 + 2 * bin];
        sum_cross_re[bin] = saturate_signed(sum_cross_re[bin] + longint'($signed(word[31:0])));
        sum_cross_im[bin] = saturate_signed(sum_cross_im[bin] + longint'($signed(word[63:32])));
        word = records[record * 1024 + 2 * bin + 1];
        sum_auto_a[bin] = saturate_unsigned(sum_auto_a[bin] + longint'(word[31:0]));
        sum_auto_b[bin] = saturate_unsigned(sum_auto_b[bin] + longint'(word[63:32]));
      end
    end

    // DUT AGAINST THE SUM
    mismatches = 0;
    for (int beat = 0; beat < 1024; beat++) begin
      int bin;
      bin = beat >> 1;
      expected = expected_beat(beat, gain_written[bin]);
      if (beats[beat] !== expected && !(gain_alternative_valid[bin] && beats[beat] === expected_beat(beat, gain_alternative[bin]))) begin
        mismatches++;
        if (mismatches <= 4) begin
          $display("  %s beat %0d (bin %0d): got %h expected %h", what, beat, bin, beats[beat], expected);
        end
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("%s: %0d of 1024 beats differ from the sum of %0d records of %s", what, mismatches, count, case_name));
    end

    // BENCH AGAINST THE MODEL
    whole_case = count == case_records && count > 0 && !synthetic_case;
    for (int i = 0; i < count; i++) begin
      whole_case &= covered[i] == i;
    end
    for (int bin = 0; bin < 512; bin++) begin
      whole_case &= gain_written[bin] === gain_table[bin][15:0] && !gain_alternative_valid[bin];
    end
    if (whole_case) begin
      mismatches = 0;
      for (int beat = 0; beat < 1024; beat++) begin
        if (expected_beat(beat, gain_written[beat >> 1]) !== expect_readout[beat]) begin
          mismatches++;
        end
      end
      if (mismatches != 0) begin
        fail($sformatf("%s: the bench's sum differs from expect_readout.hex of %s in %0d beats", what, case_name, mismatches));
      end
    end
    if (whole_case) begin
      $display("%s: readout of %0d record(s) of %s checked, equal to expect_readout.hex", what, count, case_name);
    end else begin
      $display("%s: readout of %0d record(s) of %s checked", what, count, case_name);
    end
  endfunction

  task automatic request_readout(input ready_mode_t mode);
    if (readout_requested) begin
      fail("bench: a readout is already outstanding");
    end
    beat_count = 0;
    ready_mode = mode;
    readout_requested = 1'b1;
    command(CMD_READOUT);
  endtask

  task automatic wait_readout(input int limit_pclk, input string what);
    longint start;
    start = cycles_p;
    while (readout_requested) begin
      @(negedge pclk);
      if (cycles_p - start > limit_pclk) begin
        fail($sformatf("%s: readout not finished after %0d pclk cycles (%0d beats)", what, limit_pclk, beat_count));
        finish_run();
      end
    end
  endtask

  task automatic readout_and_check(input ready_mode_t mode, input string what);
    request_readout(mode);
    wait_readout(40000, what);
    check_readout(what);
  endtask

  // COLLECTION
  // The stream starts at sample 0 once STATUS shows collection running, since idle cycles change nothing.
  task automatic begin_stream(input int stop, input int idle);
    wait_status(COLLECTING, 1'b1, 40, "collection start");
    @(negedge source_clk);
    gate_reset();
    sample_next = 0;
    sample_stop = stop;
    idle_percent = idle;
    close_cycle[0] = 0;
    close_cycle[1] = 0;
    pulse_allowed = 1'b1;
    model_active = 1'b1;
    drive_mode = DRIVE_CASE;
  endtask

  task automatic start_collection(input int stop, input int idle);
    drive_mode = DRIVE_IDLE;
    model_active = 1'b0;
    reg_write(ADDR_CTRL, shadow[ADDR_CTRL[6:2]] | 32'h1);
    begin_stream(stop, idle);
  endtask

  // Clearing COLLECT reaches the core through a synchronizer, so pulse_present may stay a few cycles.
  task automatic stop_collection();
    model_active = 1'b0;
    reg_write(ADDR_CTRL, shadow[ADDR_CTRL[6:2]] & ~32'h1);
    wait_pclk(4);
    pulse_allowed = 1'b0;
    drive_mode = DRIVE_IDLE;
  endtask

  task automatic wait_stream_end();
    while (sample_next < sample_stop) begin
      @(negedge pclk);
    end
  endtask

  task automatic wait_sample(input int index);
    while (sample_next <= index) begin
      @(negedge pclk);
    end
  endtask

  // SOURCE SWITCH
  task automatic switch_source(input bit to_b, input bit corrupt, input string what);
    logic [31:0] value;
    if (corrupt) begin
      drive_mode = DRIVE_CORRUPT;
    end
    wait_status(IDLE, 1'b1, 30000, {what, ": idle before the switch"});
    reg_write(ADDR_MODE, {31'd0, to_b});
    wait_status(to_b ? ACK_B : ACK_A, 1'b1, 400, {what, ": new source acknowledged"});
    read_status(value);
    if (value[to_b ? ACK_A : ACK_B] !== 1'b0 || value[SWITCH_PENDING] !== 1'b0) begin
      fail($sformatf("%s: STATUS %h after the switch", what, value));
    end
    use_b = to_b;
    if (corrupt) begin
      wait_core(20);
    end
    drive_mode = DRIVE_IDLE;
  endtask

  // BRING-UP
  task automatic bring_up();
    logic [31:0] value;
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #0.1;
    checks_on = 1'b1;
    #(300.0 + real'(random_range(0, 19)));
    presetn = 1'b1;
    #(100.0 + real'(random_range(0, 19)));
    rst_n = 1'b1;
    shadow_reset();
    wait_status(ACK_A, 1'b1, 200, "bring-up, smp_a acknowledged");
    wait_status(CORE_RESET, 1'b0, 200, "bring-up, core out of reset");
    wait_status(CLEARING, 1'b0, 400, "bring-up, spectra cleared");
    read_status(value);
    if (value[ALIVE_A] !== 1'b1 || value[TABLES_VALID] !== 1'b0 || value[COLLECTING] !== 1'b0 || value[ACK_B] !== 1'b0) begin
      fail($sformatf("bring-up: STATUS %h", value));
    end
    reg_write(ADDR_ID, 32'hFFFFFFFF);
    reg_write(ADDR_STATUS, 32'hFFFFFFFF);
    reg_write(ADDR_DROPPED, 32'hFFFFFFFF);
    reg_write(ADDR_RECORDS, 32'hFFFFFFFF);
    reg_write(ADDR_READOUT_RECORDS, 32'hFFFFFFFF);
    check_registers("after reset");
    check_core_counters_zero("after reset");
    expect_register(ADDR_IRQ_STATUS, 32'd0, "after reset");
    expect_register(12'h04C, 32'd0, "unlisted address");
    reg_write(12'h04C, 32'hFFFFFFFF);
    expect_register(12'h04C, 32'd0, "unlisted address after a write");
    expect_register(12'h3FC, 32'd0, "unlisted address");
    if (apb_irq !== 1'b0) begin
      fail("apb_irq high after reset");
    end
    wait_status(ALIVE_B, 1'b1, 200, "bring-up, smp_b alive");
  endtask

  task automatic check_gaps(input string what);
    expect_register(ADDR_GAPS_A, info[4] & 32'hFFFF, {what, ": GAPS_A"});
    expect_register(ADDR_GAPS_B, info[5] & 32'hFFFF, {what, ": GAPS_B"});
  endtask

  // TESTS
  // CASE RUNS
  // RECORDS is polled from the cycle in which the sample that closes slot 1,023 is driven. The figure is an
  // upper bound of the record-complete strobe to the last accumulate write, because it also holds the
  // front-end and tracker latency before the strobe and the age of the STATUS snapshot.
  task automatic measure_records(output longint figure);
    logic [31:0] value;
    int seen;
    longint start;
    longint cycles;
    figure = 0;
    seen = 0;
    start = cycles_p;
    while (seen < case_records) begin
      reg_read(ADDR_RECORDS, value);
      while (int'(value[15:0]) > seen) begin
        if (seen < 2) begin
          if (close_cycle[seen] == 0) begin
            fail($sformatf("RECORDS counts record %0d before its last slot closed", seen));
          end else begin
            cycles = apb_end_core - close_cycle[seen];
            $display("record %0d: %0d core cycles from its last slot to RECORDS", seen, cycles);
            if (cycles > figure) begin
              figure = cycles;
            end
          end
        end
        seen++;
      end
      if (cycles_p - start > 60000) begin
        fail($sformatf("only %0d of %0d records accumulated", seen, case_records));
        break;
      end
    end
  endtask

  task automatic test_case(input string name, input bit measure);
    logic [31:0] value;
    longint figure;
    watchdog_ns = 1.5e6;
    bring_up();
    load_case(name);
    if (info[7][0]) begin
      switch_source(1'b1, 1'b0, "mode B");
    end
    load_tables(1'b1);
    apply_regs();
    if (measure) begin
      reg_write(ADDR_IRQ_ENABLE, 32'h7);
    end

    // Channel A alone drives pulse_present here, and its first pulse is missing.
    if (name == "start_offset") begin
      reg_write(ADDR_CTRL, shadow[ADDR_CTRL[6:2]] | 32'h4);
    end
    record_queue.delete();
    start_collection(case_samples, 0);
    if (measure) begin
      measure_records(figure);
    end else begin
      wait_counter(ADDR_RECORDS, case_records, 60000, {name, ": records accumulated"});
    end
    wait_stream_end();
    wait_core(400);
    check_gaps(name);
    expect_register(ADDR_RECORDS, 32'(case_records), {name, ": RECORDS"});
    expect_register(ADDR_DROPPED, 32'd0, {name, ": DROPPED"});
    stop_collection();
    if (measure && apb_irq !== 1'b0) begin
      fail("apb_irq high before the readout");
    end
    readout_and_check(READY_ALWAYS, name);
    expect_register(ADDR_RECORDS, 32'd0, {name, ": RECORDS after the readout"});
    if (measure) begin
      wait_pclk(30);
      expect_register(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after the readout");
      if (apb_irq !== 1'b1) begin
        fail("apb_irq low after READOUT_DONE");
      end
      reg_write(ADDR_IRQ_STATUS, 32'h1);
      expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after its clear");
      wait_pclk(1);
      if (apb_irq !== 1'b0) begin
        fail("apb_irq high after IRQ_STATUS was cleared");
      end
      $display("FIGURE record_cycles %0d", figure);
    end
    $display("pulse_present compared with the gate model in %0d cycles", pulse_checks);
  endtask

  // RANDOM READOUTS
  bit passes_done = 1'b0;

  // Half of the requests aim at the end of the transform or at the accumulate step of the last record.
  task automatic readout_delay();
    longint target;
    target = core_cycles() + longint'(random_range(800, 12000));
    if (random_range(0, 3) == 0) begin
      target = core_cycles() + longint'(random_range(15000, 32000));
    end else if (random_range(0, 1) == 0) begin
      for (int record = 0; record < 2; record++) begin
        if (close_cycle[record] != 0 && close_cycle[record] + 10300 > core_cycles()) begin
          target = close_cycle[record] + longint'(random_range(10300, 12300));
        end
      end
    end
    while (core_cycles() < target && !passes_done) begin
      @(negedge pclk);
    end
  endtask

  task automatic test_readout_random();
    logic [31:0] status;
    int held;
    int readouts;
    ready_mode_t modes [0:4];
    modes = '{READY_ALWAYS, READY_RANDOM, READY_QUARTER, READY_QUARTER, READY_TENTH};
    watchdog_ns = 2.5e6;
    bring_up();
    load_case("workload_a");
    load_tables(1'b1);
    apply_regs();
    record_queue.delete();
    readouts = 0;
    held = 0;
    passes_done = 1'b0;
    fork
      begin
        for (int pass = 0; pass < 3; pass++) begin
          start_collection(case_samples, pass == 1 ? 5 : 0);
          wait_stream_end();
          wait_core(300);
          stop_collection();
        end
        passes_done = 1'b1;
      end
      begin
        while (!passes_done) begin
          readout_delay();
          if (passes_done) begin
            break;
          end
          request_readout(modes[random_range(0, 4)]);
          read_status(status);
          if (status[READOUT_PENDING] === 1'b1) begin
            held++;
          end
          wait_readout(40000, "random readout");
          readouts++;
          check_readout($sformatf("random readout %0d (ready mode %0d)", readouts, ready_mode));
          expect_register(ADDR_DROPPED, 32'd0, "DROPPED after a random readout");
        end
      end
    join
    wait_status(IDLE, 1'b1, 30000, "idle after the passes");
    readout_and_check(READY_RANDOM, "final readout");
    if (record_queue.size() != 0) begin
      fail($sformatf("%0d records never reached a readout", record_queue.size()));
    end
    expect_register(ADDR_DROPPED, 32'd0, "DROPPED at the end");
    $display("%0d random readouts, %0d of them held while a record was in the engine", readouts, held);
    if (readouts < 4 || held < 1) begin
      fail($sformatf("only %0d random readouts ran, %0d of them held", readouts, held));
    end
  endtask

  // RESETS
  // rst_n for the minimum length, with the checks that apply while it is low and in the first cycle after.
  task automatic core_reset_pulse(input string what);
    logic [31:0] value;
    bit error;
    bit aborted;
    int waits;
    int word;
    word = random_range(0, 255);
    model_active = 1'b0;
    pulse_allowed = 1'b0;
    readout_requested = 1'b0;
    beat_count = 0;
    rst_n = 1'b0;
    fork
      begin
        #(RESET_NS);
        rst_n = 1'b1;
      end
    join_none
    #0.01;
    if (m_axis_tvalid !== 1'b0) begin
      fail({what, ": m_axis_tvalid did not drop at once"});
    end
    if (pulse_present !== 1'b0) begin
      fail({what, ": pulse_present did not drop at once"});
    end

    // CORE RESOURCES IN RESET
    #50.0;
    apb_access(1'b0, TWIDDLE_BASE + 12'(word * 4), 32'd0, value, error, waits, aborted, 1'b0, 40);
    if (aborted || !error || waits > AT_ONCE_WAITS) begin
      fail($sformatf("%s: window read in reset gave error %b after %0d wait states", what, error, waits));
    end
    reg_read(ADDR_CTRL, value);
    if (value !== shadow[ADDR_CTRL[6:2]]) begin
      fail($sformatf("%s: CTRL reads %h in reset, written %h", what, value, shadow[ADDR_CTRL[6:2]]));
    end

    // FIRST CYCLE AFTER THE RELEASE
    wait (rst_n == 1'b1);
    apb_access(1'b1, TWIDDLE_BASE + 12'(word * 4), twiddle_written[word], value, error, waits, aborted, 1'b1, 40);
    if (aborted || (!error && waits > WINDOW_WAITS)) begin
      fail($sformatf("%s: window write after the release gave error %b after %0d wait states", what, error, waits));
    end
    $display("%s: window write in the first cycle after rst_n ended with %s", what, choose(error, "PSLVERR", "success"));
  endtask

  task automatic after_core_reset(input string what);
    logic [31:0] value;
    wait_status(CORE_RESET, 1'b0, 60, {what, ": core out of reset"});
    read_status(value);
    if (value[TABLES_VALID] !== 1'b0 || value[COLLECTING] !== 1'b0 || value[ENGINE_BUSY] !== 1'b0 || value[READOUT_BUSY] !== 1'b0) begin
      fail($sformatf("%s: STATUS %h after rst_n", what, value));
    end
    check_registers({what, ", APB registers kept"});
    check_core_counters_zero(what);
    wait_status(CLEARING, 1'b0, 400, {what, ": spectra cleared"});
    record_queue.delete();

    // No collection while the tables are invalid, although COLLECT is still set.
    repeat (20) begin
      read_status(value);
      if (value[COLLECTING] !== 1'b0) begin
        fail($sformatf("%s: collection runs with the tables invalid (STATUS %h)", what, value));
        break;
      end
    end
  endtask

  // presetn alone or with rst_n. The master drops its transfer, and tready is held low until the
  // source is acknowledged again, because the bench cannot see a pause of core_clk.
  task automatic apb_reset_pulse(input bit with_core, input string what);
    logic [31:0] value;
    bit error;
    bit aborted;
    int waits;
    ready_mode_t saved_mode;
    saved_mode = ready_mode;
    if (readout_requested && !with_core) begin
      ready_mode = READY_HOLD;
      wait_core(2);
    end
    model_active = 1'b0;
    if (with_core) begin
      pulse_allowed = 1'b0;
      readout_requested = 1'b0;
      beat_count = 0;
      rst_n = 1'b0;
    end
    presetn = 1'b0;
    #0.01;
    if (with_core && (m_axis_tvalid !== 1'b0 || pulse_present !== 1'b0)) begin
      fail({what, ": AXI4-Stream valid or pulse_present did not drop at once"});
    end
    #(RESET_NS - 0.01);
    presetn = 1'b1;
    if (with_core) begin
      rst_n = 1'b1;
    end

    // FIRST CYCLE AFTER THE RELEASE
    apb_access(1'b0, ADDR_GATE, 32'd0, value, error, waits, aborted, 1'b1, 40);
    if (aborted || error || waits > WINDOW_WAITS || value !== reset_value(ADDR_GATE)) begin
      fail($sformatf("%s: GATE read after the release gave %h, error %b, %0d wait states", what, value, error, waits));
    end
    $display("%s: register read in the first cycle after presetn took %0d wait states", what, waits);
    shadow_reset();
    check_registers({what, ", registers at reset values"});
    expect_register(ADDR_IRQ_STATUS, 32'd0, {what, ": IRQ_STATUS"});
    wait_status(ACK_A, 1'b1, 400, {what, ": smp_a acknowledged"});
    use_b = 1'b0;
    wait_core(8);
    pulse_allowed = 1'b0;
    ready_mode = saved_mode;
    wait_status(COLLECTING, 1'b0, 40, {what, ": collection stopped"});
  endtask

  // A random point with a record being collected or in the engine, away from the last slot of record 0.
  function automatic int random_point();
    int point;
    point = random_range(2000, close_index[0] + 9000);
    if (point >= close_index[0] - 20 && point <= close_index[0] + 400) begin
      point = close_index[0] + 400 + random_range(0, 8000);
    end
    if (point > case_samples - 50) begin
      point = case_samples - 50;
    end
    return point;
  endfunction

  task automatic reload_and_stream(input int stop);
    logic [31:0] value;
    load_table_words(1'b1);
    read_status(value);
    if (value[COLLECTING] !== 1'b0 || value[TABLES_VALID] !== 1'b0) begin
      fail($sformatf("tables rewritten but not declared loaded: STATUS %h", value));
    end
    drive_mode = DRIVE_IDLE;
    model_active = 1'b0;
    tables_loaded();
    check_tables(4);
    begin_stream(stop, 0);
  endtask

  task automatic test_resets();
    int point;
    watchdog_ns = 3.0e6;
    bring_up();
    load_case("workload_a");
    load_tables(1'b1);
    apply_regs();
    record_queue.delete();
    start_collection(case_samples, 0);

    // RST_N MID-TRAFFIC
    point = random_point();
    wait_sample(point);
    $display("rst_n at sample %0d", point);
    core_reset_pulse("rst_n mid-traffic");
    after_core_reset("rst_n mid-traffic");
    reload_and_stream(case_samples);
    wait_counter(ADDR_RECORDS, 1, 30000, "first record after rst_n");
    readout_and_check(READY_RANDOM, "one record after rst_n mid-traffic");

    // RST_N MID-READOUT
    wait_counter(ADDR_RECORDS, 1, 30000, "second record");
    request_readout(READY_QUARTER);
    point = random_range(16, 1000);
    while (beat_count < point) begin
      @(negedge pclk);
    end
    $display("rst_n at beat %0d", beat_count);
    core_reset_pulse("rst_n mid-readout");
    after_core_reset("rst_n mid-readout");
    reload_and_stream(case_samples);
    wait_counter(ADDR_RECORDS, 1, 30000, "first record after rst_n mid-readout");
    readout_and_check(READY_ALWAYS, "one record after rst_n mid-readout");

    // PRESETN WITH A RECORD IN THE ENGINE
    wait_sample(close_index[1]);
    point = random_range(150, 5000);
    wait_core(point);
    $display("presetn %0d cycles after the last slot of record 1", point);
    apb_reset_pulse(1'b0, "presetn mid-traffic");
    apply_regs();
    wait_counter(ADDR_RECORDS, 1, 30000, "record in the engine across presetn");

    // PRESETN MID-READOUT
    request_readout(READY_QUARTER);
    point = random_range(16, 1000);
    while (beat_count < point) begin
      @(negedge pclk);
    end
    $display("presetn at beat %0d", beat_count);
    apb_reset_pulse(1'b0, "presetn mid-readout");
    apply_regs();
    wait_readout(40000, "readout across presetn");
    check_readout("readout across presetn");
    expect_register(ADDR_DROPPED, 32'd0, "DROPPED at the end");
  endtask

  // Sweeps a reset over the cycles of a transfer between the clocks: a twiddle read, a gain write of the
  // value already held, or a CMD write, started at a falling edge of pclk, with the reset 7.7 ns later per step.
  task automatic reset_sweep(input bit core, input bit apb, input int steps, input string what);
    logic [31:0] value;
    bit error;
    bit aborted;
    int waits;
    int word;
    int kind;
    longint assert_pclk;
    longint end_pclk;
    bit asserted;
    for (int step = 0; step < steps; step++) begin
      kind = step % 3;
      word = random_range(0, 255);
      asserted = 1'b0;
      assert_pclk = 0;
      end_pclk = 0;
      @(negedge pclk);
      fork
        begin
          case (kind)
            0: apb_access(1'b0, TWIDDLE_BASE + 12'(word * 4), 32'd0, value, error, waits, aborted, 1'b1, 40);
            1: apb_access(1'b1, GAIN_BASE + 12'(word * 8), {16'd0, gain_written[word * 2]}, value, error, waits, aborted, 1'b1, 40);
            default: apb_access(1'b1, ADDR_CMD, CMD_CLEAR, value, error, waits, aborted, 1'b1, 40);
          endcase
          end_pclk = cycles_p;
        end
        begin
          #(7.7 * real'(step) + 0.3);
          if (core) begin
            model_active = 1'b0;
            pulse_allowed = 1'b0;
            rst_n = 1'b0;
          end
          if (apb) begin
            presetn = 1'b0;
          end
          asserted = 1'b1;
          assert_pclk = cycles_p;
          #(RESET_NS);
          rst_n = 1'b1;
          presetn = 1'b1;
        end
      join

      // THE TRANSFER
      if (apb) begin
        if (!aborted && end_pclk > assert_pclk && !error) begin
          fail($sformatf("%s step %0d: a transfer went on across presetn", what, step));
        end
      end else if (aborted) begin
        fail($sformatf("%s step %0d: the transfer did not end", what, step));
      end else if (end_pclk > assert_pclk + ABORT_PCLK + 2) begin
        fail($sformatf("%s step %0d: the transfer ended %0d pclk cycles after rst_n", what, step, end_pclk - assert_pclk));
      end else if (error && end_pclk <= assert_pclk) begin
        fail($sformatf("%s step %0d: PSLVERR before rst_n", what, step));
      end else if (!error && kind == 0 && value !== twiddle_written[word]) begin
        fail($sformatf("%s step %0d: twiddle word %0d read %h without PSLVERR %0d pclk cycles after rst_n, holds %h",
                       what, step, word, value, end_pclk - assert_pclk, twiddle_written[word]));
      end

      // FIRST CYCLE AFTER THE RELEASE
      if (apb) begin
        apb_access(1'b0, ADDR_GATE, 32'd0, value, error, waits, aborted, 1'b1, 40);
        if (aborted || error || waits > WINDOW_WAITS || value !== reset_value(ADDR_GATE)) begin
          fail($sformatf("%s step %0d: GATE read after the release gave %h, error %b, %0d wait states", what, step, value, error, waits));
        end
        shadow_reset();
      end else begin
        apb_access(1'b1, TWIDDLE_BASE + 12'(word * 4), twiddle_written[word], value, error, waits, aborted, 1'b1, 40);
        if (aborted || (!error && waits > WINDOW_WAITS)) begin
          fail($sformatf("%s step %0d: window write after the release did not end properly", what, step));
        end
        expect_register(ADDR_CTRL, shadow[ADDR_CTRL[6:2]], {what, ": CTRL kept"});
      end

      // NOTHING HALF-FINISHED SURVIVES
      wait_status(ACK_A, 1'b1, 400, {what, ": smp_a acknowledged"});
      wait_status(CORE_RESET, 1'b0, 60, {what, ": core out of reset"});
      word = random_range(0, 255);
      core_read(TWIDDLE_BASE + 12'(word * 4), value);
      if (value !== twiddle_written[word]) begin
        fail($sformatf("%s step %0d: twiddle word %0d reads %h after the reset, holds %h", what, step, word, value, twiddle_written[word]));
      end
    end
    $display("%s: %0d steps", what, steps);
  endtask

  task automatic test_reset_sweep();
    logic [31:0] value;
    int point;
    watchdog_ns = 2.5e6;
    bring_up();
    load_case("workload_a");
    load_tables(1'b1);
    apply_regs();
    reset_sweep(1'b1, 1'b0, 24, "rst_n sweep");
    reset_sweep(1'b0, 1'b1, 24, "presetn sweep");
    reset_sweep(1'b1, 1'b1, 24, "rst_n and presetn sweep");
    read_status(value);
    if (value[TABLES_VALID] !== 1'b0) begin
      fail($sformatf("tables valid after the core resets (STATUS %h)", value));
    end

    // BOTH RESETS MID-TRAFFIC
    load_tables(1'b1);
    apply_regs();
    record_queue.delete();
    start_collection(case_samples, 0);
    point = random_point();
    wait_sample(point);
    $display("rst_n and presetn at sample %0d", point);
    apb_reset_pulse(1'b1, "rst_n and presetn mid-traffic");
    after_core_reset("rst_n and presetn mid-traffic");
    load_tables(1'b1);
    apply_regs();
    start_collection(case_samples, 0);
    wait_counter(ADDR_RECORDS, 1, 30000, "first record after both resets");
    readout_and_check(READY_RANDOM, "one record after both resets");
    stop_collection();
    scan_bypass();

    // COMMANDS TAKEN JUST BEFORE PRESETN
    wait_status(CLEARING, 1'b0, 400, "after scan mode, spectra cleared");
    record_queue.delete();
    command_before_presetn(1'b0, CMD_READOUT, 51.5);
    command_before_presetn(1'b0, CMD_CLEAR, 51.5);
    command_before_presetn(1'b0, CMD_CLEAR | CMD_READOUT, 51.5);
    command_before_presetn(1'b1, CMD_READOUT, 51.0);
    command_before_presetn(1'b1, CMD_CLEAR, 51.0);
    command_before_presetn(1'b1, CMD_CLEAR | CMD_READOUT, 51.0);
  endtask

  // In scan mode the reset ports drive the flops directly and scan_clk clocks the core and the APB side.
  task automatic scan_bypass();
    logic [31:0] value;
    scan_mode = 1'b1;
    #100.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #0.01;
    if (m_axis_tvalid !== 1'b0 || pulse_present !== 1'b0 || apb_ready !== 1'b0) begin
      fail("scan mode: outputs not in reset while the reset ports are low");
    end
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (8) @(posedge scan_clk);
    if (m_axis_tvalid !== 1'b0 || pulse_present !== 1'b0) begin
      fail("scan mode: outputs left reset");
    end

    // BACK TO FUNCTION
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    scan_mode = 1'b0;
    #(RESET_NS);
    presetn = 1'b1;
    #(RESET_NS);
    rst_n = 1'b1;
    shadow_reset();
    wait_status(ACK_A, 1'b1, 400, "after scan mode, smp_a acknowledged");
    wait_status(CORE_RESET, 1'b0, 60, "after scan mode, core out of reset");
    check_registers("after scan mode");
    check_core_counters_zero("after scan mode");
    read_status(value);
    if (value[TABLES_VALID] !== 1'b0 || value[COLLECTING] !== 1'b0) begin
      fail($sformatf("after scan mode: STATUS %h", value));
    end
  endtask

  // SOURCE SWITCH WITH CORRUPT SAMPLES
  task automatic stop_with_corruption();
    model_active = 1'b0;
    reg_write(ADDR_CTRL, shadow[ADDR_CTRL[6:2]] & ~32'h1);
    wait_pclk(4);
    pulse_allowed = 1'b0;
    drive_mode = DRIVE_CORRUPT;
  endtask

  task automatic first_record(input string what);
    record_queue.delete();
    drive_mode = DRIVE_IDLE;
    start_collection(close_index[0] + 400, 0);
    wait_counter(ADDR_RECORDS, 1, 30000, what);
    readout_and_check(READY_RANDOM, what);
  endtask

  task automatic test_switch();
    watchdog_ns = 2.5e6;
    bring_up();
    load_case("workload_a");
    load_tables(1'b1);
    apply_regs();
    start_collection(case_samples, 0);
    wait_sample(random_range(3000, 5000));

    // A TO B
    stop_with_corruption();
    switch_source(1'b1, 1'b1, "A to B");
    drive_mode = DRIVE_CORRUPT;
    load_case("mode_b");
    load_tables(1'b0);
    apply_regs();
    wait_core(random_range(10, 200));
    first_record("first record in mode B after the switch");

    // B TO A
    stop_with_corruption();
    switch_source(1'b0, 1'b1, "B to A");
    drive_mode = DRIVE_CORRUPT;
    load_case("workload_a");
    load_tables(1'b0);
    apply_regs();
    wait_core(random_range(10, 200));
    first_record("first record in mode A after the switch");

    // POWER-UP WITH A SOURCE STOPPED
    stop_collection();
    power_up_stopped(1'b1, 1, 1'b1);
    power_up_stopped(1'b1, 4, 1'b0);
    power_up_stopped(1'b1, -1, 1'b1);
    power_up_stopped(1'b0, 2, 1'b0);
  endtask

  // STOPPED SAMPLE CLOCK
  task automatic dead_step(input bit level);
    logic [31:0] value;
    bit error;
    bit aborted;
    int waits;
    int bin;
    longint stop_pclk;
    string what;
    what = $sformatf("smp_b stopped %s", choose(level, "high", "low"));

    // MODE B TRAFFIC
    load_case("mode_b");
    if (!use_b) begin
      switch_source(1'b1, 1'b0, {what, ": to B"});
    end
    load_tables(1'b0);
    apply_regs();
    record_queue.delete();
    start_collection(close_index[0] - 100, 0);
    wait_sample(random_range(1500, 4000));

    // STOP
    // pulse_present keeps its value while core_clk stands still, so its check waits for the switch.
    model_active = 1'b0;
    bin = random_range(0, 511);
    smp_b_stop_level = level;
    smp_b_run = 1'b0;
    stop_pclk = cycles_p;
    apb_access(1'b0, GAIN_BASE + 12'(bin * 4), 32'd0, value, error, waits, aborted, 1'b0, DEAD_ACCESS_PCLK + 20);
    if (aborted) begin
      fail({what, ": window read did not end"});
    end else if (apb_end_pclk - stop_pclk > DEAD_ACCESS_PCLK) begin
      fail($sformatf("%s: window read ended %0d pclk cycles after the stop, over %0d", what, apb_end_pclk - stop_pclk, DEAD_ACCESS_PCLK));
    end else if (!error && value !== {16'd0, gain_written[bin]}) begin
      fail($sformatf("%s: window read served with %h, holds %h", what, value, gain_written[bin]));
    end
    $display("%s: window read ended %0d pclk cycles after the stop with %s", what, apb_end_pclk - stop_pclk, choose(error, "PSLVERR", "data"));
    wait_status(ALIVE_B, 1'b0, 20, {what, ": ALIVE_B"});
    read_status(value);
    if (value[ALIVE_A] !== 1'b1) begin
      fail($sformatf("%s: STATUS %h", what, value));
    end
    reg_read(ADDR_IRQ_STATUS, value);
    if (value[2] !== 1'b1) begin
      fail($sformatf("%s: IRQ_STATUS %h without SOURCE_DEAD", what, value));
    end

    // CORE ACCESSES END AT ONCE
    apb_access(1'b1, GAIN_BASE + 12'(bin * 4), {16'd0, gain_written[bin]}, value, error, waits, aborted, 1'b0, 40);
    if (aborted || !error || waits > AT_ONCE_WAITS) begin
      fail($sformatf("%s: window write gave error %b after %0d wait states", what, error, waits));
    end
    apb_access(1'b1, ADDR_CMD, CMD_READOUT, value, error, waits, aborted, 1'b0, 40);
    if (aborted || !error || waits > AT_ONCE_WAITS) begin
      fail($sformatf("%s: CMD write gave error %b after %0d wait states", what, error, waits));
    end

    // SWITCH AWAY
    reg_write(ADDR_CTRL, shadow[ADDR_CTRL[6:2]] & ~32'h1);
    reg_write(ADDR_MODE, 32'd0);
    wait_status(ACK_A, 1'b1, 400, {what, ": switch to A"});
    read_status(value);
    if (value[ACK_B] !== 1'b0) begin
      fail($sformatf("%s: STATUS %h after the switch", what, value));
    end
    use_b = 1'b0;
    drive_mode = DRIVE_IDLE;
    wait_core(8);
    pulse_allowed = 1'b0;
    reg_write(ADDR_IRQ_STATUS, 32'h4);

    // COLLECTION RESUMES ON A
    load_case("workload_a");
    load_tables(1'b0);
    apply_regs();
    first_record({what, ": record on A"});

    // RESTART
    smp_b_run = 1'b1;
    wait_status(ALIVE_B, 1'b1, 100, {what, ": smp_b alive again"});
    stop_collection();
  endtask

  task automatic test_dead_clock();
    logic [31:0] value;
    longint start;
    int polls;
    watchdog_ns = 5.0e6;
    bring_up();

    // ALIASING
    // smp_b at 10.0 ns with its edges on those of pclk at 20.0 ns.
    start = cycles_p;
    polls = 0;
    while (cycles_p - start < 1000) begin
      read_status(value);
      polls++;
      if (value[ALIVE_A] !== 1'b1 || value[ALIVE_B] !== 1'b1) begin
        fail($sformatf("a running source reads dead (STATUS %h)", value));
        break;
      end
    end
    $display("ALIVE_A and ALIVE_B held for %0d STATUS reads", polls);

    pause_a(8);

    load_case("mode_b");
    switch_source(1'b1, 1'b0, "to B");
    load_tables(1'b1);
    dead_step(1'b1);
    dead_step(1'b0);
    dead_step_a(1'b1, 1'b0);
    dead_step_a(1'b0, 1'b1);
    restart_step_a(1'b1);
    restart_step_a(1'b0);

    // PRESETN IN MODE B WITH SMP_A DEAD
    // A sweep of the phase from 0 to 10 ns in 20 ps steps, run on the RTL before the mend, saw the switch to
    // the stopped smp_a applied only from 9.152 to 9.198 ns, where the second snapshot after the release
    // comes on the same pclk edge as the dead decision for smp_a. 9.175 ns is the middle of that window, and
    // the other phases lie on either side of it and well away from it.
    pclk_period = SLOW_PCLK_NS;
    presetn_dead_a_step(4.0, 1'b1);
    presetn_dead_a_step(9.1, 1'b0);
    presetn_dead_a_step(9.175, 1'b1);
    presetn_dead_a_step(9.25, 1'b0);
    pclk_period = 20.0;
  endtask

  // APB COLLISIONS
  task automatic test_apb_collide();
    logic [31:0] value;
    logic [31:0] status;
    logic [15:0] current;
    int accesses;
    int index;
    bit saw_pending;
    longint start;
    watchdog_ns = 2.5e6;
    bring_up();
    load_case("workload_a");
    load_tables(1'b1);
    apply_regs();
    record_queue.delete();
    start_collection(case_samples, 0);

    // MODE WRITTEN WHILE BUSY
    wait_core(600);
    reg_write(ADDR_MODE, 32'd1);
    wait_status(SWITCH_PENDING, 1'b1, 30, "MODE written while collecting");
    repeat (40) begin
      read_status(status);
      if (status[ACK_A] !== 1'b1 || status[ACK_B] !== 1'b0) begin
        fail($sformatf("the source switched while collecting (STATUS %h)", status));
        break;
      end
    end
    reg_write(ADDR_MODE, 32'd0);
    wait_status(SWITCH_PENDING, 1'b0, 30, "MODE written back");

    // TWIDDLE WINDOW DURING THE TRANSFORM
    wait_sample(close_index[0]);
    wait_status(ENGINE_BUSY, 1'b1, 400, "engine busy with record 0");
    accesses = 0;
    forever begin
      index = random_range(0, 255);
      core_read(TWIDDLE_BASE + 12'(index * 4), value);
      if (value !== twiddle_written[index]) begin
        fail($sformatf("twiddle word %0d reads %h during the transform, holds %h", index, value, twiddle_written[index]));
      end
      core_write(TWIDDLE_BASE + 12'(index * 4), twiddle_written[index]);
      accesses += 2;
      if (accesses % 16 == 0) begin
        read_status(status);
        if (status[ENGINE_BUSY] !== 1'b1) begin
          break;
        end
      end
    end
    $display("%0d twiddle accesses while the engine ran", accesses);
    if (accesses < 64) begin
      fail($sformatf("only %0d twiddle accesses while the engine ran", accesses));
    end

    // GAIN WINDOW DURING THE READOUT
    wait_counter(ADDR_RECORDS, 1, 30000, "record 0 accumulated");
    request_readout(READY_QUARTER);
    accesses = 0;
    while (readout_requested) begin
      index = random_range(0, 511);
      current = gain_alternative_valid[index] ? gain_alternative[index] : gain_written[index];
      core_read(GAIN_BASE + 12'(index * 4), value);
      if (value !== {16'd0, current}) begin
        fail($sformatf("gain word %0d reads %h during the readout, holds %h", index, value, current));
      end
      if (accesses % 16 == 5 && !gain_alternative_valid[index]) begin
        current = gain_written[index] ^ 16'h0101;
        gain_alternative[index] = current;
        gain_alternative_valid[index] = 1'b1;
      end
      core_write(GAIN_BASE + 12'(index * 4), {16'd0, current});
      accesses += 2;
    end
    $display("%0d gain accesses during the readout", accesses);
    if (accesses < 64) begin
      fail($sformatf("only %0d gain accesses during the readout", accesses));
    end
    check_readout("readout with gain accesses");
    for (int bin = 0; bin < 512; bin++) begin
      if (gain_alternative_valid[bin]) begin
        core_read(GAIN_BASE + 12'(bin * 4), value);
        if (value !== {16'd0, gain_alternative[bin]}) begin
          fail($sformatf("gain word %0d reads %h, written %h", bin, value, gain_alternative[bin]));
        end
        core_write(GAIN_BASE + 12'(bin * 4), {16'd0, gain_written[bin]});
        gain_alternative_valid[bin] = 1'b0;
      end
    end

    // SWITCH HELD WHILE THE ENGINE RUNS
    wait_sample(close_index[1] + 300);
    stop_collection();
    reg_write(ADDR_MODE, 32'd1);
    saw_pending = 1'b0;
    start = cycles_p;
    forever begin
      read_status(status);
      if (status[ACK_B] === 1'b1) begin
        if (status[ENGINE_BUSY] !== 1'b0 || status[ACK_A] !== 1'b0) begin
          fail($sformatf("switched to B while busy (STATUS %h)", status));
        end
        break;
      end
      if (status[SWITCH_PENDING] === 1'b1 && status[ENGINE_BUSY] === 1'b1) begin
        saw_pending = 1'b1;
      end
      if (cycles_p - start > 20000) begin
        fail($sformatf("switch to B not applied (STATUS %h)", status));
        break;
      end
    end
    if (!saw_pending) begin
      fail("no STATUS read showed the switch pending while the engine ran");
    end
    use_b = 1'b1;
    expect_register(ADDR_RECORDS, 32'd1, "record 1 accumulated before the switch");
    readout_and_check(READY_RANDOM, "readout in mode B of record 1");

    // CLEAR AND READOUT IN ONE WRITE
    load_case("mode_b");
    load_tables(1'b0);
    apply_regs();
    record_queue.delete();
    start_collection(close_index[0] + 400, 0);
    wait_counter(ADDR_RECORDS, 1, 30000, "record in mode B");
    record_queue.delete();
    beat_count = 0;
    ready_mode = READY_ALWAYS;
    readout_requested = 1'b1;
    command(CMD_CLEAR | CMD_READOUT);
    wait_readout(40000, "CLEAR and READOUT");
    check_readout("CLEAR and READOUT in one write");
    expect_register(ADDR_RECORDS, 32'd0, "RECORDS after CLEAR and READOUT");
    stop_collection();

    // RECORD DROPPED WHILE A READOUT HOLDS THE ENGINE
    // Record 1 waits for the held readout before its accumulate step, so record 0 of the next pass is dropped.
    reg_write(ADDR_IRQ_ENABLE, 32'h2);
    reg_write(ADDR_IRQ_STATUS, 32'h7);
    expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS cleared");
    record_queue.delete();
    start_collection(case_samples, 0);
    wait_counter(ADDR_RECORDS, 1, 30000, "record 0 for the held readout");
    request_readout(READY_HOLD);
    wait_stream_end();
    wait_core(300);
    stop_collection();
    expect_register(ADDR_DROPPED, 32'd0, "DROPPED before the drop");
    start_collection(close_index[0] + 400, 0);
    wait_counter(ADDR_DROPPED, 1, 16000, "record dropped while the engine waits");
    expect_register(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after the drop");
    wait_pclk(2);
    if (apb_irq !== 1'b1) begin
      fail("apb_irq low after RECORD_DROPPED");
    end
    void'(record_queue.pop_back());
    if (beat_count != 0) begin
      fail($sformatf("%0d beats moved while m_axis_tready was low", beat_count));
    end
    ready_mode = READY_RANDOM;
    wait_readout(40000, "held readout");
    check_readout("held readout");
    wait_counter(ADDR_RECORDS, 1, 30000, "record 1 after the held readout");
    stop_collection();
    readout_and_check(READY_ALWAYS, "readout after the drop");
    expect_register(ADDR_DROPPED, 32'd1, "DROPPED at the end");
    wait_pclk(30);
    reg_write(ADDR_IRQ_STATUS, 32'h7);
    expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after its clear");
    wait_pclk(2);
    if (apb_irq !== 1'b0) begin
      fail("apb_irq high after IRQ_STATUS was cleared");
    end
  endtask

  // READOUT_RECORDS AND STATUS IN SNAPSHOT ORDER
  // Counters and status bits reach the registers in snapshots taken one after another (interface,
  // Registers), so once READOUT_RECORDS shows the count latched at a readout start, no later STATUS read
  // may show that readout still waiting. The readout is held behind a clear or a record in the engine,
  // READOUT_RECORDS is read back to back until it changes, and STATUS is read at once after it, so that
  // both reads can fall in one snapshot.
  task automatic snapshot_order_step(input logic [31:0] bits, input logic [15:0] latched, input string what);
    logic [31:0] value;
    logic [31:0] status;
    longint start;
    reg_read(ADDR_READOUT_RECORDS, value);
    if (value[15:0] == latched) begin
      fail($sformatf("bench: %s: READOUT_RECORDS is already %0d before the readout", what, latched));
    end
    beat_count = 0;
    ready_mode = READY_ALWAYS;
    readout_requested = 1'b1;
    command(bits);
    wait_status(READOUT_PENDING, 1'b1, 100, {what, ": readout waiting"});

    start = cycles_p;
    do begin
      reg_read(ADDR_READOUT_RECORDS, value);
      if (cycles_p - start > 30000) begin
        fail($sformatf("%s: READOUT_RECORDS reads %0d, not %0d, after 30000 pclk cycles", what, value[15:0], latched));
        break;
      end
    end while (value[15:0] != latched);
    read_status(status);
    if (status[READOUT_PENDING] !== 1'b0) begin
      fail($sformatf("%s: STATUS %h shows the readout waiting after READOUT_RECORDS showed its count %0d",
                     what, status, latched));
    end

    wait_readout(40000, what);
    check_readout(what);
  endtask

  // The clear takes the record count to 0 and a record then takes it to 1, so each readout latches a
  // new count. pclk is moved against smp_b before each pair, because the two clocks are locked in mode B.
  task automatic test_readout_snapshots();
    watchdog_ns = $realtime + 2.0e6;
    for (int trial = 0; trial < 4; trial++) begin
      wait_pclk(1);
      align_pclk(1.0 + 2.5 * real'(trial));

      // HELD BEHIND A CLEAR
      record_queue.delete();
      snapshot_order_step(CMD_CLEAR | CMD_READOUT, 16'd0, $sformatf("snapshot order %0d, readout behind a clear", trial));

      // HELD BEHIND A RECORD
      start_collection(close_index[0] + 400, 0);
      wait_sample(close_index[0]);
      wait_stream_end();
      stop_collection();
      snapshot_order_step(CMD_READOUT, 16'd1, $sformatf("snapshot order %0d, readout behind a record", trial));
    end
  endtask

  // CLEAR AND COLLECTION
  // A start requested while a clear runs begins after it, and a CLEAR while collecting neither stops the
  // collection nor loses the record being collected (interface, Collection start and stop, and Collisions).
  task automatic test_clear_collect();
    logic [31:0] status;
    bit saw_clearing;
    longint start;
    watchdog_ns = 2.5e6;

    // START DURING A CLEAR
    drive_mode = DRIVE_IDLE;
    model_active = 1'b0;
    record_queue.delete();
    wait_status(IDLE, 1'b1, 30000, "clear test: idle");
    command(CMD_CLEAR);
    reg_write(ADDR_CTRL, shadow[ADDR_CTRL[6:2]] | 32'h1);
    saw_clearing = 1'b0;
    start = cycles_p;
    forever begin
      read_status(status);
      if (status[CLEARING] === 1'b1) begin
        saw_clearing = 1'b1;
        if (status[COLLECTING] !== 1'b0) begin
          fail($sformatf("collection started while a clear runs (STATUS %h)", status));
          break;
        end
      end
      if (status[COLLECTING] === 1'b1) begin
        break;
      end
      if (cycles_p - start > 600) begin
        fail($sformatf("collection not started after the clear (STATUS %h)", status));
        break;
      end
    end
    if (!saw_clearing) begin
      fail("no STATUS read showed the clear that a start must wait for");
    end
    $display("collection started %0d pclk cycles after a CLEAR, when the clear had ended", cycles_p - start);
    begin_stream(case_samples, 0);

    // CLEAR WHILE COLLECTING
    // Record 0 is accumulated and then cleared; record 1 is being collected and must be accumulated after.
    wait_counter(ADDR_RECORDS, 1, 30000, "clear test: record 0 accumulated");
    if (sample_next >= close_index[1]) begin
      fail("bench: record 1 was complete before the CLEAR");
    end
    command(CMD_CLEAR);
    void'(record_queue.pop_front());
    saw_clearing = 1'b0;
    start = cycles_p;
    forever begin
      read_status(status);
      if (status[COLLECTING] !== 1'b1) begin
        fail($sformatf("a CLEAR stopped the collection (STATUS %h)", status));
        break;
      end
      if (status[CLEARING] === 1'b1) begin
        saw_clearing = 1'b1;
      end else if (saw_clearing) begin
        break;
      end
      if (cycles_p - start > 600) begin
        fail($sformatf("clear while collecting not seen to run and end (STATUS %h)", status));
        break;
      end
    end
    expect_register(ADDR_RECORDS, 32'd0, "RECORDS after the CLEAR");
    wait_stream_end();
    wait_counter(ADDR_RECORDS, 1, 30000, "record collected across the CLEAR");
    wait_core(400);
    check_gaps("collection across a CLEAR");
    expect_register(ADDR_RECORDS, 32'd1, "RECORDS of the record collected across the CLEAR");
    expect_register(ADDR_DROPPED, 32'd0, "DROPPED across the CLEAR");
    stop_collection();
    readout_and_check(READY_RANDOM, "record collected across a CLEAR");
  endtask

  // HELD READOUT AND HELD CLEAR
  // A READOUT waits behind record 0 and a CLEAR is written after it, so the readout must hold record 0 and
  // the clear must wait for it. Record 1 completes while that readout is stalled, after the CLEAR, so it is
  // accumulated after the clear and the next readout holds it alone (interface, Collisions).
  task automatic test_held_readout_clear();
    logic [31:0] status;
    logic [31:0] dropped;
    watchdog_ns = $realtime + 1.0e6;
    load_case("start_offset");
    synthetic_case = 1'b0;
    load_table_words(1'b0);
    apply_regs();
    reg_read(ADDR_DROPPED, dropped);
    expect_register(ADDR_RECORDS, 32'd0, "held readout and clear: RECORDS at the start");
    record_queue.delete();
    start_collection(case_samples, 0);

    // READOUT BEHIND RECORD 0, THEN CLEAR
    wait_sample(close_index[0]);
    wait_core(400);
    request_readout(READY_HOLD);
    wait_pclk(14);
    read_status(status);
    if (status[READOUT_PENDING] !== 1'b1 || status[ENGINE_BUSY] !== 1'b1) begin
      fail($sformatf("held readout and clear: READOUT not held behind record 0 (STATUS %h)", status));
    end
    wait_core(2000);
    command(CMD_CLEAR);
    wait_status(READOUT_BUSY, 1'b1, 8000, "held readout and clear: readout started after record 0");

    // RECORD 1 WHILE THE READOUT STALLS
    wait_sample(close_index[1]);
    wait_core(11500);
    read_status(status);
    if (status[READOUT_BUSY] !== 1'b1 || status[ENGINE_BUSY] !== 1'b1) begin
      fail($sformatf("held readout and clear: STATUS %h with record 1 transformed behind the stalled readout", status));
    end
    wait_stream_end();
    stop_collection();
    ready_mode = READY_ALWAYS;
    wait_readout(4000, "held readout and clear");
    expect_register(ADDR_READOUT_RECORDS, 32'd1, "held readout and clear: READOUT_RECORDS of the readout held behind record 0");
    check_readout("held readout and clear: readout held behind record 0");

    // CLEAR, THEN RECORD 1
    wait_status(CLEARING, 1'b1, 300, "held readout and clear: the held CLEAR after the readout");
    wait_counter(ADDR_RECORDS, 1, 2000, "held readout and clear: record 1 accumulated after the clear");
    expect_register(ADDR_DROPPED, dropped, "held readout and clear: DROPPED");
    record_queue.delete();
    record_queue.push_back(1);
    request_readout(READY_RANDOM);
    wait_readout(40000, "held readout and clear: record 1");
    expect_register(ADDR_READOUT_RECORDS, 32'd1, "held readout and clear: READOUT_RECORDS of record 1");
    check_readout("held readout and clear: record 1, completed after the CLEAR");
  endtask

  // CLEARS HELD BEHIND A CLEAR OR A READOUT
  // A second CLEAR is written while a clear runs and record 0 completes after it. Later a readout is stalled
  // with a CLEAR held behind it, and record 1 completes after that CLEAR. Each record must be accumulated after
  // the clear it followed, so each of the two readouts holds one record (interface, Collisions).
  task automatic test_held_clear_records();
    logic [31:0] status;
    logic [31:0] dropped;
    watchdog_ns = $realtime + 1.0e6;
    load_case("gaps_interp");
    synthetic_case = 1'b0;
    load_table_words(1'b0);
    apply_regs();
    reg_read(ADDR_DROPPED, dropped);
    expect_register(ADDR_RECORDS, 32'd0, "held clears: RECORDS at the start");
    record_queue.delete();
    start_collection(case_samples, 0);

    // CLEAR DURING A CLEAR, THEN RECORD 0
    wait_sample(close_index[0] - 350);
    command(CMD_CLEAR);
    wait_status(CLEARING, 1'b1, 40, "held clears: first clear running");
    command(CMD_CLEAR);
    if (sample_next >= close_index[0]) begin
      fail("bench: record 0 completed before the second CLEAR");
    end

    // READOUT STALLED ACROSS RECORD 1, CLEAR HELD BEHIND IT
    wait_sample(close_index[1] - 2000);
    request_readout(READY_HOLD);
    wait_status(READOUT_BUSY, 1'b1, 2000, "held clears: stalled readout started");
    wait_core(500);
    command(CMD_CLEAR);
    if (sample_next >= close_index[1]) begin
      fail("bench: record 1 completed before the CLEAR held behind the readout");
    end
    wait_sample(close_index[1]);
    wait_core(11500);
    read_status(status);
    if (status[READOUT_BUSY] !== 1'b1 || status[ENGINE_BUSY] !== 1'b1) begin
      fail($sformatf("held clears: STATUS %h with record 1 transformed behind the stalled readout", status));
    end
    wait_stream_end();
    stop_collection();
    ready_mode = READY_ALWAYS;
    wait_readout(4000, "held clears: stalled readout");
    expect_register(ADDR_READOUT_RECORDS, 32'd1, "held clears: READOUT_RECORDS of record 0, completed after a CLEAR written during a clear");
    check_readout("held clears: record 0, completed after a CLEAR written during a clear");

    // RECORD 1 AFTER THE HELD CLEAR
    wait_counter(ADDR_RECORDS, 1, 2000, "held clears: record 1 accumulated after the CLEAR held behind the readout");
    expect_register(ADDR_DROPPED, dropped, "held clears: DROPPED");
    record_queue.delete();
    record_queue.push_back(1);
    request_readout(READY_RANDOM);
    wait_readout(40000, "held clears: record 1");
    expect_register(ADDR_READOUT_RECORDS, 32'd1, "held clears: READOUT_RECORDS of record 1, completed while a CLEAR was held");
    check_readout("held clears: record 1, completed while a CLEAR was held behind a readout");
  endtask

  // LAST BEATS
  // Taken at the rising source edge, where the values are those that the DUT samples.
  int          last_beats = 0;
  logic [31:0] order_dropped;  // DROPPED before a collection that two sections share

  always @(posedge source_clk) begin
    if (checks_on && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && m_axis_tlast === 1'b1) begin
      last_beats++;
    end
  end

  // CLEAR, THEN READOUT, BEHIND A RECORD
  // A CLEAR and then a READOUT are written as two commands while record 0 is in the engine. The record is
  // accumulated first, then cleared, so the readout reads zeros (interface, Collisions). Collection goes on
  // into the next section with record 1.
  task automatic test_clear_then_readout();
    logic [31:0] status;
    logic [31:0] dropped;
    longint start;
    watchdog_ns = $realtime + 1.0e6;
    load_case("workload_a");
    synthetic_case = 1'b0;
    load_table_words(1'b0);
    apply_regs();
    reg_read(ADDR_DROPPED, dropped);
    expect_register(ADDR_RECORDS, 32'd0, "clear then readout: RECORDS at the start");
    record_queue.delete();
    start_collection(case_samples, 0);

    // BOTH HELD BEHIND RECORD 0
    wait_sample(close_index[0]);
    wait_core(400);
    command(CMD_CLEAR);
    request_readout(READY_ALWAYS);
    wait_pclk(14);
    read_status(status);
    if (status[ENGINE_BUSY] !== 1'b1) begin
      fail($sformatf("bench: record 0 left the engine before the CLEAR and READOUT (STATUS %h)", status));
    end
    if (status[CLEARING] !== 1'b1 || status[READOUT_PENDING] !== 1'b1 || status[READOUT_BUSY] !== 1'b0) begin
      fail($sformatf("clear then readout: CLEAR and READOUT not both held behind record 0 (STATUS %h)", status));
    end

    // ACCUMULATE, CLEAR, READOUT
    // STATUS.CLEARING also shows a waiting clear, so the order is judged when the readout starts.
    start = cycles_p;
    while (readout_requested) begin
      read_status(status);
      if (status[READOUT_BUSY] === 1'b1) begin
        if (status[ENGINE_BUSY] !== 1'b0 || status[CLEARING] !== 1'b0) begin
          fail($sformatf("clear then readout: the readout started before record 0 was accumulated and cleared (STATUS %h)", status));
        end
        break;
      end
      if (cycles_p - start > 8000) begin
        fail($sformatf("clear then readout: readout not started after %0d pclk cycles (STATUS %h)", cycles_p - start, status));
        break;
      end
    end
    wait_readout(4000, "clear then readout");
    expect_register(ADDR_READOUT_RECORDS, 32'd0, "clear then readout: READOUT_RECORDS of the readout behind the clear");
    void'(record_queue.pop_front());
    check_readout("clear then readout: zeros after record 0 was accumulated and cleared");
    expect_register(ADDR_RECORDS, 32'd0, "clear then readout: RECORDS after the clear");
    expect_register(ADDR_DROPPED, dropped, "clear then readout: DROPPED");
  endtask

  // TWO READOUTS WHILE ONE WAITS
  // Two READOUT commands are written while record 1 is in the engine. They merge into one readout, which
  // holds record 1, and no second readout follows it (interface, Collisions).
  task automatic test_readout_merge();
    logic [31:0] status;
    int first;
    longint start;
    wait_sample(close_index[1]);
    wait_core(400);
    first = last_beats;
    request_readout(READY_ALWAYS);
    command(CMD_READOUT);
    read_status(status);
    if (status[ENGINE_BUSY] !== 1'b1 || status[READOUT_BUSY] !== 1'b0) begin
      fail($sformatf("bench: the READOUTs were not written while record 1 was in the engine (STATUS %h)", status));
    end
    wait_stream_end();
    stop_collection();

    // The sink pauses at the last beat with m_axis_tready high, so that a second readout runs through and is
    // counted here instead of failing beat by beat. A second readout would start at once and end within
    // about 1,100 cycles.
    start = cycles_p;
    wait (!readout_requested || cycles_p - start > 8000);
    sink_paused = 1'b1;
    m_axis_tready = 1'b1;
    if (readout_requested) begin
      fail($sformatf("merged readout: readout not finished after 8000 pclk cycles (%0d beats)", beat_count));
      readout_requested = 1'b0;
    end
    wait_core(3000);
    sink_paused = 1'b0;
    read_status(status);
    if (last_beats - first != 1 || status[READOUT_PENDING] !== 1'b0 || status[READOUT_BUSY] !== 1'b0) begin
      fail($sformatf("merged readout: two READOUTs written while one waited gave %0d readouts, expected exactly 1 (STATUS %h)",
                     last_beats - first, status));
    end else begin
      expect_register(ADDR_READOUT_RECORDS, 32'd1, "merged readout: READOUT_RECORDS");
      check_readout("merged readout: record 1");
    end
  endtask

  // READOUT BEHIND A CLEAR AS A RECORD ENTERS
  // A READOUT waits behind a running clear when record 0 enters the engine. It moves behind the record and
  // holds it (specification, Readout). Collection goes on into the next section with record 1.
  task automatic test_readout_moves();
    logic [31:0] status;
    bit saw_waiting;
    longint start;
    watchdog_ns = $realtime + 1.0e6;
    load_case("start_offset");
    synthetic_case = 1'b0;
    load_table_words(1'b0);
    apply_regs();
    reg_read(ADDR_DROPPED, order_dropped);
    expect_register(ADDR_RECORDS, 32'd0, "readout behind a clear: RECORDS at the start");
    record_queue.delete();
    start_collection(case_samples, 0);

    // CLEAR, READOUT, THEN RECORD 0
    wait_sample(close_index[0] - 250);
    command(CMD_CLEAR);
    request_readout(READY_ALWAYS);
    if (sample_next >= close_index[0]) begin
      fail("bench: record 0 completed before the READOUT");
    end
    $display("readout behind a clear: CLEAR and READOUT written %0d samples before record 0 completes",
             close_index[0] - sample_next);
    saw_waiting = 1'b0;
    start = cycles_p;
    forever begin
      read_status(status);
      saw_waiting |= status[CLEARING] === 1'b1 && status[READOUT_PENDING] === 1'b1;
      if (status[READOUT_BUSY] === 1'b1) begin
        fail($sformatf("readout behind a clear: readout started before record 0 entered the engine (STATUS %h)", status));
        break;
      end
      if (status[ENGINE_BUSY] === 1'b1) begin
        if (status[CLEARING] !== 1'b1) begin
          fail($sformatf("bench: record 0 entered the engine after the clear (STATUS %h)", status));
        end
        break;
      end
      if (cycles_p - start > 600) begin
        fail($sformatf("bench: record 0 not in the engine after %0d pclk cycles (STATUS %h)", cycles_p - start, status));
        break;
      end
    end
    if (!saw_waiting) begin
      fail("bench: no STATUS read showed the READOUT waiting behind the clear");
    end

    // READOUT BEHIND RECORD 0
    wait_core(800);
    read_status(status);
    if (status[ENGINE_BUSY] !== 1'b1 || status[CLEARING] !== 1'b0 || status[READOUT_PENDING] !== 1'b1 ||
        status[READOUT_BUSY] !== 1'b0) begin
      fail($sformatf("readout behind a clear: the READOUT did not wait behind record 0 after the clear (STATUS %h)", status));
    end
    wait_readout(8000, "readout behind a clear");
    expect_register(ADDR_READOUT_RECORDS, 32'd1, "readout behind a clear: READOUT_RECORDS of the readout moved behind record 0");
    check_readout("readout behind a clear: record 0");
  endtask

  // READOUT AND CLEAR BEHIND A RUNNING READOUT
  // A READOUT and then a CLEAR are written while a stalled readout runs, and record 1 enters the engine
  // before that readout ends. The waiting readout must not hold record 1, the clear follows it, and record 1
  // is accumulated after the clear (interface, Collisions, and specification, Readout).
  task automatic test_readout_clear_waiting();
    logic [31:0] status;
    int first;
    if (sample_next >= close_index[1] - 400) begin
      fail($sformatf("bench: sample %0d too close to record 1 for a readout ahead of it", sample_next));
    end
    first = last_beats;
    request_readout(READY_HOLD);
    wait_status(READOUT_BUSY, 1'b1, 200, "readout and clear waiting: stalled readout started");
    command(CMD_READOUT);
    command(CMD_CLEAR);
    if (sample_next >= close_index[1]) begin
      fail("bench: record 1 completed before the READOUT and CLEAR");
    end
    $display("readout and clear waiting: READOUT and CLEAR written %0d samples before record 1 completes",
             close_index[1] - sample_next);
    wait_sample(close_index[1]);
    wait_status(ENGINE_BUSY, 1'b1, 200, "readout and clear waiting: record 1 in the engine");
    read_status(status);
    if (status[READOUT_BUSY] !== 1'b1 || status[READOUT_PENDING] !== 1'b1 || status[CLEARING] !== 1'b1) begin
      fail($sformatf("readout and clear waiting: STATUS %h with record 1 in the engine behind the stalled readout", status));
    end

    // STALLED READOUT ENDS, WAITING READOUT FOLLOWS
    // The sink is armed again in the time step of the last beat, ahead of the waiting readout's first beat.
    ready_mode = READY_ALWAYS;
    wait (!readout_requested);
    compare_readout(0, "readout and clear waiting: the stalled readout");
    beat_count = 0;
    readout_requested = 1'b1;
    wait_readout(8000, "readout and clear waiting: waiting readout");
    read_status(status);
    if (status[CLEARING] !== 1'b1) begin
      fail($sformatf("readout and clear waiting: the clear did not wait for the waiting readout (STATUS %h)", status));
    end
    expect_register(ADDR_READOUT_RECORDS, 32'd0, "readout and clear waiting: READOUT_RECORDS of the waiting readout, which must not hold record 1");
    check_readout("readout and clear waiting: the waiting readout");

    // CLEAR, THEN RECORD 1
    wait_status(CLEARING, 1'b0, 400, "readout and clear waiting: the clear after the waiting readout");
    wait_counter(ADDR_RECORDS, 1, 8000, "readout and clear waiting: record 1 accumulated after the clear");
    if (last_beats - first != 2) begin
      fail($sformatf("readout and clear waiting: %0d readouts ended, expected the stalled one and the waiting one", last_beats - first));
    end
    wait_stream_end();
    stop_collection();
    expect_register(ADDR_DROPPED, order_dropped, "readout and clear waiting: DROPPED");
    request_readout(READY_RANDOM);
    wait_readout(40000, "readout and clear waiting: record 1");
    expect_register(ADDR_READOUT_RECORDS, 32'd1, "readout and clear waiting: READOUT_RECORDS of record 1");
    check_readout("readout and clear waiting: record 1, accumulated after the clear");
  endtask

  // READOUT BETWEEN TWO CLEARS
  // CLEAR, READOUT and CLEAR are written behind a stalled readout of record 0, and record 1 completes after
  // them. The requests run in the order written, so the middle readout reads zeros, the second clear is not
  // merged with the first, and record 1 is accumulated after it (interface, Collisions).
  task automatic test_readout_between_clears();
    logic [31:0] status;
    logic [31:0] dropped;
    watchdog_ns = $realtime + 1.0e6;
    load_case("workload_a");
    synthetic_case = 1'b0;
    load_table_words(1'b0);
    apply_regs();
    reg_read(ADDR_DROPPED, dropped);
    expect_register(ADDR_RECORDS, 32'd0, "readout between clears: RECORDS at the start");
    record_queue.delete();
    start_collection(case_samples, 0);

    // STALLED READOUT OF RECORD 0
    wait_counter(ADDR_RECORDS, 1, 30000, "readout between clears: record 0 accumulated");
    request_readout(READY_HOLD);
    wait_status(READOUT_BUSY, 1'b1, 200, "readout between clears: stalled readout started");

    // CLEAR, READOUT, CLEAR BEFORE RECORD 1
    wait_core(200);
    command(CMD_CLEAR);
    command(CMD_READOUT);
    command(CMD_CLEAR);
    if (sample_next >= close_index[1]) begin
      fail("bench: record 1 completed before the second CLEAR");
    end
    $display("readout between clears: CLEAR, READOUT and CLEAR written %0d samples before record 1 completes",
             close_index[1] - sample_next);
    wait_sample(close_index[1]);
    wait_stream_end();
    stop_collection();
    wait_core(12500);
    read_status(status);
    if (status[READOUT_BUSY] !== 1'b1 || status[ENGINE_BUSY] !== 1'b1) begin
      fail($sformatf("readout between clears: STATUS %h with record 1 transformed behind the stalled readout", status));
    end
    expect_register(ADDR_READOUT_RECORDS, 32'd1, "readout between clears: READOUT_RECORDS of the stalled readout");

    // STALLED READOUT ENDS
    // READOUT_RECORDS of the stalled readout was read above, because the middle readout may latch its own
    // count soon after this one ends.
    ready_mode = READY_ALWAYS;
    wait_readout(4000, "readout between clears: stalled readout");
    compare_readout(1, "readout between clears: the stalled readout, record 0");
    beat_count = 0;
    readout_requested = 1'b1;

    // MIDDLE READOUT, THEN THE SECOND CLEAR
    wait_readout(8000, "readout between clears: the readout written between the two CLEARs");
    read_status(status);
    if (status[CLEARING] !== 1'b1) begin
      fail($sformatf("readout between clears: no clear followed the readout written between the two CLEARs (STATUS %h)", status));
    end
    expect_register(ADDR_READOUT_RECORDS, 32'd0, "readout between clears: READOUT_RECORDS of the readout written between the two CLEARs");
    compare_readout(0, "readout between clears: the readout written between the two CLEARs");

    // RECORD 1 AFTER THE SECOND CLEAR
    wait_counter(ADDR_RECORDS, 1, 2000, "readout between clears: record 1 accumulated after the second CLEAR");
    expect_register(ADDR_DROPPED, dropped, "readout between clears: DROPPED");
    request_readout(READY_ALWAYS);
    wait_readout(4000, "readout between clears: record 1");
    expect_register(ADDR_READOUT_RECORDS, 32'd1, "readout between clears: READOUT_RECORDS of the readout after the second CLEAR");
    compare_readout(1, "readout between clears: record 1 alone, accumulated after the second CLEAR");
    expect_register(ADDR_RECORDS, 32'd0, "readout between clears: RECORDS after the last readout");
  endtask

  // READOUT BETWEEN TWO CLEARS BEHIND A RECORD
  // CLEAR, READOUT and CLEAR are written while record 0 waits in the engine behind a stalled readout, so all
  // three come after its accumulate step. Record 1 enters the engine while the first clear runs. The middle
  // readout must not move behind record 1, because the second CLEAR was written after it, so it reads zeros
  // and record 1 is accumulated after the second clear (interface, Collisions, and specification, Readout).
  task automatic test_readout_between_held_clears();
    localparam int CLEAR_CYCLES = 512;
    localparam int ENTRY_MARGIN = 64;   // covers the age of two STATUS snapshots
    localparam int RELEASE_LEAD = 2300;
    logic [31:0] status;
    logic [31:0] dropped;
    longint left;
    longint entered;
    longint start;
    watchdog_ns = $realtime + 1.0e6;
    load_case("workload_a");
    synthetic_case = 1'b0;
    load_table_words(1'b0);
    apply_regs();
    reg_read(ADDR_DROPPED, dropped);
    expect_register(ADDR_RECORDS, 32'd0, "held clears and readout: RECORDS at the start");
    record_queue.delete();
    start_collection(case_samples, 0);

    // STALLED READOUT AHEAD OF RECORD 0
    request_readout(READY_HOLD);
    wait_status(READOUT_BUSY, 1'b1, 200, "held clears and readout: stalled readout started");

    // CLEAR, READOUT, CLEAR BEHIND RECORD 0
    wait_sample(close_index[0]);
    wait_status(ENGINE_BUSY, 1'b1, 200, "held clears and readout: record 0 in the engine");
    command(CMD_CLEAR);
    command(CMD_READOUT);
    command(CMD_CLEAR);
    read_status(status);
    if (status[ENGINE_BUSY] !== 1'b1 || status[READOUT_BUSY] !== 1'b1 || status[READOUT_PENDING] !== 1'b1 ||
        status[CLEARING] !== 1'b1) begin
      fail($sformatf("held clears and readout: CLEAR, READOUT and CLEAR not all held behind record 0 (STATUS %h)", status));
    end
    expect_register(ADDR_READOUT_RECORDS, 32'd0, "held clears and readout: READOUT_RECORDS of the stalled readout");

    // STALLED READOUT ENDS
    // The sink is released 2,300 samples before record 1 completes, so that the rest of the stalled readout
    // and the accumulate step of record 0 (about 1,030 cycles each) end about 260 cycles before record 1
    // enters the engine, halfway through the first clear.
    wait_sample(close_index[1] - RELEASE_LEAD);
    ready_mode = READY_ALWAYS;
    wait_readout(4000, "held clears and readout: stalled readout");
    compare_readout(0, "held clears and readout: the stalled readout, ahead of record 0");
    beat_count = 0;
    readout_requested = 1'b1;

    // RECORD 0 LEAVES, RECORD 1 ENTERS DURING THE FIRST CLEAR
    left = 0;
    entered = 0;
    start = cycles_p;
    forever begin
      read_status(status);
      if (left == 0 && status[ENGINE_BUSY] === 1'b0) begin
        left = core_cycles();
      end
      if (left != 0 && status[ENGINE_BUSY] === 1'b1) begin
        entered = core_cycles();
        break;
      end
      if (cycles_p - start > 4000) begin
        fail($sformatf("bench: record 0 %s the engine and record 1 did not enter it within 4000 pclk cycles (STATUS %h)",
                       choose(left == 0, "did not leave", "left"), status));
        break;
      end
    end
    if (entered != 0) begin
      $display("held clears and readout: record 1 entered the engine %0d core cycles after record 0 left it, %0d before the first clear ends",
               entered - left, longint'(CLEAR_CYCLES) - (entered - left));
      if (entered - left < ENTRY_MARGIN || entered - left > CLEAR_CYCLES - ENTRY_MARGIN) begin
        fail($sformatf("bench: record 1 entered the engine %0d core cycles after record 0 left it, outside the first clear with a margin of %0d",
                       entered - left, ENTRY_MARGIN));
      end
      if (status[READOUT_PENDING] !== 1'b1 || status[READOUT_BUSY] !== 1'b0 || status[CLEARING] !== 1'b1) begin
        fail($sformatf("held clears and readout: STATUS %h as record 1 entered the engine, expected the first clear running and the readout waiting",
                       status));
      end
    end
    expect_register(ADDR_DROPPED, dropped, "held clears and readout: DROPPED after record 1 entered the engine");
    void'(record_queue.pop_front());  // record 0, cleared by the first clear

    // MIDDLE READOUT, THEN THE SECOND CLEAR
    wait_readout(16000, "held clears and readout: the readout written between the two CLEARs");
    read_status(status);
    if (status[CLEARING] !== 1'b1) begin
      fail($sformatf("held clears and readout: no clear followed the readout written between the two CLEARs (STATUS %h)", status));
    end
    expect_register(ADDR_READOUT_RECORDS, 32'd0, "held clears and readout: READOUT_RECORDS of the readout written between the two CLEARs");
    compare_readout(0, "held clears and readout: the readout written between the two CLEARs");

    // RECORD 1 AFTER THE SECOND CLEAR
    wait_counter(ADDR_RECORDS, 1, 8000, "held clears and readout: record 1 accumulated after the second CLEAR");
    wait_stream_end();
    stop_collection();
    expect_register(ADDR_DROPPED, dropped, "held clears and readout: DROPPED");
    request_readout(READY_ALWAYS);
    wait_readout(4000, "held clears and readout: record 1");
    expect_register(ADDR_READOUT_RECORDS, 32'd1, "held clears and readout: READOUT_RECORDS of the readout after the second CLEAR");
    compare_readout(1, "held clears and readout: record 1 alone, accumulated after the second CLEAR");
    expect_register(ADDR_RECORDS, 32'd0, "held clears and readout: RECORDS after the last readout");
  endtask

  // SCALE OF A RECORD LEFT IN THE ENGINE
  // Collection stops as record 0 completes and restarts with SCALE 9 while the record is still in the
  // engine. The record keeps the SCALE of the case, with which it was collected (interface, Collection
  // start and stop).
  task automatic test_restart_scale();
    logic [31:0] status;
    logic [31:0] dropped;
    watchdog_ns = $realtime + 1.0e6;
    load_case("mode_b");
    synthetic_case = 1'b0;
    load_table_words(1'b0);
    apply_regs();
    reg_read(ADDR_DROPPED, dropped);
    expect_register(ADDR_RECORDS, 32'd0, "restart: RECORDS at the start");
    record_queue.delete();
    start_collection(case_samples, 0);
    wait_sample(close_index[0]);
    wait_status(ENGINE_BUSY, 1'b1, 40, "restart: record 0 in the engine");
    stop_collection();

    // RESTART WITH ANOTHER SCALE
    reg_write(ADDR_SCALE, 32'h9);
    reg_write(ADDR_CTRL, shadow[ADDR_CTRL[6:2]] | 32'h1);
    wait_status(COLLECTING, 1'b1, 40, "restart: collection running again");
    read_status(status);
    if (status[ENGINE_BUSY] !== 1'b1) begin
      fail($sformatf("bench: record 0 left the engine before the restart (STATUS %h)", status));
    end
    reg_write(ADDR_CTRL, shadow[ADDR_CTRL[6:2]] & ~32'h1);
    wait_counter(ADDR_RECORDS, 1, 30000, "restart: record 0 accumulated");
    expect_register(ADDR_DROPPED, dropped, "restart: DROPPED");
    readout_and_check(READY_ALWAYS, "restart: record 0 against its SCALE of collection");
    expect_register(ADDR_READOUT_RECORDS, 32'd1, "restart: READOUT_RECORDS");
  endtask

  // RESET AFTER A COMMAND
  // TABLES_LOADED is the last core access before rst_n, twice in a row, so that whatever the count of
  // earlier accesses one of the two resets falls after an odd number of them. TABLES_VALID shows a
  // TABLES_LOADED written since the last core reset, so it reads 0 after each: no access survives a core
  // reset to run again after the release.
  task automatic reset_after_command();
    logic [31:0] value;
    for (int trial = 0; trial < 2; trial++) begin
      command(CMD_TABLES_LOADED);
      wait_status(TABLES_VALID, 1'b1, 40, "TABLES_LOADED before rst_n");
      wait_pclk(random_range(1, 30));
      model_active = 1'b0;
      pulse_allowed = 1'b0;
      readout_requested = 1'b0;
      beat_count = 0;
      rst_n = 1'b0;
      #(RESET_NS);
      rst_n = 1'b1;
      wait_status(CORE_RESET, 1'b0, 60, "rst_n after TABLES_LOADED: core out of reset");
      repeat (12) begin
        read_status(value);
        if (value[TABLES_VALID] !== 1'b0 || value[COLLECTING] !== 1'b0) begin
          fail($sformatf("rst_n after TABLES_LOADED (trial %0d): STATUS %h, tables valid without a new TABLES_LOADED", trial, value));
          break;
        end
      end
    end
    $display("TABLES_VALID stayed 0 after rst_n following TABLES_LOADED, twice");
  endtask

  // TABLE ACCESSES ACROSS RESETS
  // A reset falls at one point of a window or CMD transfer that starts at a falling edge of pclk. The points run
  // over every cycle of the transfer, four to a cycle: just after the rising edge, at a random phase, just after
  // the falling edge and just before the next rising edge. Cycle 0 is the half of the setup phase after the bus
  // is driven. A wait state is a cycle of the access phase that ends with apb_ready low, as the master counts them.
  typedef enum int {TWIDDLE_WRITE, TWIDDLE_READ, GAIN_WRITE, GAIN_READ, COMMAND_WRITE} table_access_t;

  logic [31:0] cut_data = 32'd0;
  bit          cut_error = 1'b0;
  bit          cut_aborted = 1'b0;
  int          cut_waits = 0;
  longint      cut_assert_pclk = 0;
  longint      cut_end_pclk = 0;
  bit          cut_late = 1'b0;  // the transfer ended after the release
  int          kept_old = 0;
  int          took_new = 0;
  int          commands_carried = 0;
  int          commands_dropped = 0;
  int          cuts = 0;
  int          cuts_wrong = 0;
  int          first_accesses = 0;
  int          first_refused = 0;
  int          first_unacknowledged = 0;
  string       first_refusal = "";

  function automatic string access_name(input table_access_t access);
    case (access)
      TWIDDLE_WRITE: return "twiddle write";
      TWIDDLE_READ:  return "twiddle read";
      GAIN_WRITE:    return "gain write";
      GAIN_READ:     return "gain read";
      default:       return "CMD write";
    endcase
  endfunction

  function automatic bit access_twiddle(input table_access_t access);
    return access == TWIDDLE_WRITE || access == TWIDDLE_READ;
  endfunction

  function automatic bit access_write(input table_access_t access);
    return access == TWIDDLE_WRITE || access == GAIN_WRITE || access == COMMAND_WRITE;
  endfunction

  function automatic logic [11:0] access_address(input table_access_t access, input int word);
    if (access == COMMAND_WRITE) begin
      return ADDR_CMD;
    end
    if (access_twiddle(access)) begin
      return TWIDDLE_BASE + 12'(word * 4);
    end
    return GAIN_BASE + 12'(word * 4);
  endfunction

  function automatic logic [31:0] held_word(input bit twiddle, input int word);
    if (twiddle) begin
      return twiddle_written[word];
    end
    return {16'd0, gain_written[word]};
  endfunction

  // The twiddle word is negated, which keeps its magnitude and the record in the engine in range.
  function automatic logic [31:0] other_word(input bit twiddle, input logic [31:0] word);
    logic [31:0] other;
    if (!twiddle) begin
      return {16'd0, word[15:0] ^ 16'(random_range(1, 65535))};
    end
    other = {16'd0 - word[31:16], 16'd0 - word[15:0]};
    if (other == word) begin
      other = word ^ 32'h00010001;
    end
    return other;
  endfunction

  localparam int  CUT_POINTS = 4;       // reset points in each pclk cycle of a transfer
  localparam int  BOUNDARY_POINTS = 8;  // more points for a write, just after the second wait state
  localparam real LATE_NS = 50.0;       // end of the second wait state, from the setup drive

  function automatic real cut_delay(input int point);
    real start;
    real length;
    start = point < CUT_POINTS ? 0.0 : 10.0 + 20.0 * real'(point / CUT_POINTS - 1);
    length = point < CUT_POINTS ? 10.0 : 20.0;
    case (point % CUT_POINTS)
      0:       return start + 0.2;
      1:       return start + 1.0 + (length - 2.0) * real'(random_range(0, 1000)) / 1000.0;
      2:       return start + length / 2.0 + 0.2;
      default: return start + length - 0.2;
    endcase
  endfunction

  // The outcome of a write changes at the end of the second wait state, so a write gets more points there.
  function automatic real boundary_delay();
    return LATE_NS + 0.2 + 8.0 * real'(random_range(0, 1000)) / 1000.0;
  endfunction

  // A write cut in the setup phase is dropped, one cut in the first two wait states may land, a later one lands.
  function automatic int cut_window(input real delay);
    if (delay < 10.0) begin
      return 0;
    end
    if (delay < LATE_NS) begin
      return 1;
    end
    return 2;
  endfunction

  function automatic string window_name(input int window);
    case (window)
      0:       return "setup phase";
      1:       return "first two wait states";
      default: return "later";
    endcase
  endfunction

  // One transfer with rst_n, presetn or both asserted for the minimum length from delay ns after its setup
  // phase is driven. It returns at the release, or when the transfer ends if that is later.
  task automatic cut_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit core, input bit apb, input real delay);
    real release_time;
    real end_time;
    @(negedge pclk);
    fork
      begin
        apb_access(write, address, data, cut_data, cut_error, cut_waits, cut_aborted, 1'b1, 40);
        cut_end_pclk = cycles_p;
        end_time = $realtime;
      end
      begin
        #(delay);
        model_active = 1'b0;
        if (core) begin
          pulse_allowed = 1'b0;
          readout_requested = 1'b0;
          beat_count = 0;
          rst_n = 1'b0;
        end
        if (apb) begin
          presetn = 1'b0;
        end
        cut_assert_pclk = cycles_p;
        #0.01;
        if (apb && (apb_ready !== 1'b0 || apb_slverr !== 1'b0)) begin
          fail($sformatf("apb_ready %b and apb_slverr %b with presetn asserted in a transfer to %h", apb_ready, apb_slverr, address));
        end
        #(RESET_NS - 0.01);
        rst_n = 1'b1;
        presetn = 1'b1;
        release_time = $realtime;
      end
    join
    cut_late = end_time > release_time;
  endtask

  // Wait states of a few undisturbed transfers of one kind. Writes give the value already held, CMD gives 0.
  task automatic longest_access(input table_access_t access, output int longest);
    logic [31:0] value;
    bit error;
    bit aborted;
    int waits;
    int word;
    bit twiddle;
    twiddle = access_twiddle(access);
    longest = 0;
    repeat (4) begin
      word = random_range(0, twiddle ? 255 : 511);
      apb_access(access_write(access), access_address(access, word), access == COMMAND_WRITE ? 32'd0 : held_word(twiddle, word),
                 value, error, waits, aborted, 1'b0, 40);
      if (aborted || error || waits > WINDOW_WAITS) begin
        fail($sformatf("undisturbed %s gave error %b after %0d wait states", access_name(access), error, waits));
      end
      if (waits > longest) begin
        longest = waits;
      end
    end
  endtask

  // Wrong outcomes of cut writes and refused accesses in the first cycle after presetn alone are counted and
  // reported once per sweep, like the beats of a readout, so that one kind does not hide the others behind the
  // error limit.
  function automatic void cut_outcome(input bit correct, input string message);
    cuts++;
    if (!correct) begin
      cuts_wrong++;
      if (cuts_wrong <= 4) begin
        $display("  %s", message);
      end
    end
  endfunction

  // The source acknowledge passes the APB reset synchronizer and its own synchronizer again after presetn, so a
  // core access in the first cycle after the release must end with PSLVERR. Any other outcome counts.
  task automatic first_access_served(input bit error, input bit aborted, input int waits, input string what,
                                     output bit served);
    first_accesses++;
    served = 1'b0;
    if (!aborted && error && waits <= WINDOW_WAITS) begin
      first_unacknowledged++;
      return;
    end
    first_refused++;
    if (first_refused == 1) begin
      first_refusal = $sformatf("%s gave error %b, aborted %b after %0d wait states at %0.3f ns", what, error, aborted, waits, $realtime);
    end
  endtask

  task automatic check_sweep(input string what);
    if (cuts_wrong != 0) begin
      fail($sformatf("%s: %0d of %0d writes cut by presetn did not end as the collisions table gives", what, cuts_wrong, cuts));
    end
    cuts = 0;
    cuts_wrong = 0;
    if (first_refused != 0) begin
      fail($sformatf("%s: %0d of %0d core accesses in the first cycle after presetn did not end with PSLVERR, first: %s",
                     what, first_refused, first_accesses, first_refusal));
    end
    $display("%s: %0d core accesses in the first cycle after presetn, %0d ended with PSLVERR",
             what, first_accesses, first_unacknowledged);
    first_accesses = 0;
    first_refused = 0;
    first_unacknowledged = 0;
  endtask

  // presetn alone in a table transfer, and the word read back in the first cycle after the release.
  task automatic presetn_table_step(input table_access_t access, input real delay, output logic [31:0] status);
    logic [31:0] held;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] again;
    bit twiddle;
    bit error;
    bit aborted;
    bit correct;
    bit served;
    int waits;
    int word;
    int window;
    twiddle = access_twiddle(access);
    word = random_range(0, twiddle ? 255 : 511);
    held = held_word(twiddle, word);
    data = access_write(access) ? other_word(twiddle, held) : 32'd0;
    window = cut_window(delay);
    cut_access(access_write(access), access_address(access, word), data, 1'b0, 1'b1, delay);
    if (!cut_aborted) begin
      window = 2;
    end
    if (cut_error) begin
      fail($sformatf("%s of word %0d ended with PSLVERR, presetn %0.1f ns after its setup", access_name(access), word, delay));
    end else if (!cut_aborted && !access_write(access) && cut_data !== held) begin
      fail($sformatf("%s of word %0d gave %h before presetn, holds %h", access_name(access), word, cut_data, held));
    end

    // FIRST CYCLE AFTER THE RELEASE
    apb_access(1'b0, access_address(access, word), 32'd0, value, error, waits, aborted, 1'b1, 40);
    shadow_reset();
    first_access_served(error, aborted, waits, $sformatf("read of %s word %0d", choose(twiddle, "twiddle", "gain"), word), served);
    if (!served) begin
      core_read(access_address(access, word), value);
    end
    if (access_write(access)) begin
      correct = (window != 2 && value === held) || (window != 0 && value === data);
      kept_old += value === held;
      took_new += value === data;
      cut_outcome(correct, $sformatf("%s cut by presetn %0.1f ns after its setup (%s): word %0d reads %h, old %h, new %h",
                                     access_name(access), delay, window_name(window), word, value, held, data));
    end else if (value !== held) begin
      fail($sformatf("%s cut by presetn %0.1f ns after its setup: word %0d reads %h, holds %h", access_name(access), delay, word, value, held));
    end

    // STATUS AND THE SAME WORD AGAIN
    // Other words are compared when all points are done.
    read_status(status);
    if (status[TABLES_VALID] !== 1'b1) begin
      fail($sformatf("%s cut by presetn %0.1f ns after its setup: TABLES_VALID cleared (STATUS %h)", access_name(access), delay, status));
    end
    core_read(access_address(access, word), again);
    if (again !== value) begin
      fail($sformatf("%s cut by presetn: word %0d reads %h, first read after the release gave %h", access_name(access), word, again, value));
    end
    if (twiddle) begin
      twiddle_written[word] = again;
    end else begin
      gain_written[word] = again[15:0];
    end
  endtask

  // presetn alone in a CMD write of READOUT, which starts a readout only if it is carried out.
  task automatic presetn_command_step(input real delay);
    logic [31:0] value;
    logic [31:0] status;
    bit error;
    bit aborted;
    bit started;
    bit served;
    int waits;
    int word;
    int window;
    beat_count = 0;
    ready_mode = READY_MOSTLY;
    readout_requested = 1'b1;
    window = cut_window(delay);
    cut_access(1'b1, ADDR_CMD, CMD_READOUT, 1'b0, 1'b1, delay);
    if (!cut_aborted) begin
      window = 2;
    end
    if (cut_error) begin
      fail($sformatf("CMD write ended with PSLVERR, presetn %0.1f ns after its setup", delay));
    end

    // FIRST CYCLE AFTER THE RELEASE
    word = random_range(0, 511);
    apb_access(1'b0, GAIN_BASE + 12'(word * 4), 32'd0, value, error, waits, aborted, 1'b1, 40);
    shadow_reset();
    first_access_served(error, aborted, waits, $sformatf("read of gain word %0d after a CMD write", word), served);
    if (!served) begin
      core_read(GAIN_BASE + 12'(word * 4), value);
    end
    if (value !== held_word(1'b0, word)) begin
      fail($sformatf("gain word %0d reads %h after a CMD write cut by presetn, holds %h", word, value, held_word(1'b0, word)));
    end

    // READOUT STARTED OR NOT
    wait_pclk(20);
    read_status(status);
    started = beat_count > 0 || status[READOUT_BUSY] === 1'b1 || status[READOUT_PENDING] === 1'b1;
    cut_outcome(!((window == 0 && started) || (window == 2 && !started)),
                $sformatf("CMD write of READOUT cut by presetn %0.1f ns after its setup (%s): readout %s",
                          delay, window_name(window), choose(started, "started", "not started")));
    if (status[TABLES_VALID] !== 1'b1) begin
      fail($sformatf("CMD write cut by presetn: TABLES_VALID cleared (STATUS %h)", status));
    end
    commands_carried += started;
    commands_dropped += !started;
    if (!started) begin
      readout_requested = 1'b0;
    end
  endtask

  // rst_n, alone or with presetn, in a table or CMD transfer during a readout. The CMD write is TABLES_LOADED.
  task automatic core_table_step(input table_access_t access, input bit apb, input real delay);
    logic [31:0] held;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] status;
    string what;
    bit twiddle;
    bit error;
    bit aborted;
    int waits;
    int word;
    what = $sformatf("%s with %s %0.1f ns after its setup", access_name(access), choose(apb, "rst_n and presetn", "rst_n"), delay);
    twiddle = access_twiddle(access);
    word = random_range(0, twiddle ? 255 : 511);
    held = held_word(twiddle, word);
    data = access == COMMAND_WRITE ? CMD_TABLES_LOADED : access_write(access) ? other_word(twiddle, held) : 32'd0;
    cut_access(access_write(access), access_address(access, word), data, 1'b1, apb, delay);

    // THE TRANSFER
    if (apb) begin
      if (cut_error) begin
        fail({what, ": PSLVERR before the resets"});
      end
    end else if (cut_aborted) begin
      fail({what, ": the transfer did not end"});
    end else if (cut_error && cut_end_pclk <= cut_assert_pclk) begin
      fail({what, ": PSLVERR before rst_n"});
    end else if (cut_error && cut_end_pclk > cut_assert_pclk + ABORT_PCLK + 1) begin
      fail($sformatf("%s: PSLVERR %0d pclk cycles after rst_n", what, cut_end_pclk - cut_assert_pclk));
    end else if (!cut_error && !access_write(access) && cut_data !== held) begin
      fail($sformatf("%s: read %h without PSLVERR, holds %h", what, cut_data, held));
    end

    // FIRST CYCLE AFTER THE RELEASE
    // A core resource answers with PSLVERR until STATUS shows the core out of reset, registers as usual.
    word = random_range(0, 255);
    apb_access(1'b0, TWIDDLE_BASE + 12'(word * 4), 32'd0, value, error, waits, aborted, 1'b1, 40);
    if (cut_late) begin
      $display("%s: the transfer ended after the release, no access in the first cycle", what);
    end else if (aborted || !error || waits > (apb ? WINDOW_WAITS : AT_ONCE_WAITS)) begin
      fail($sformatf("%s: twiddle read in the first cycle after the release gave error %b after %0d wait states",
                     what, error, waits));
    end
    if (apb) begin
      shadow_reset();
    end
    expect_register(ADDR_CTRL, shadow[ADDR_CTRL[6:2]], {what, ": CTRL after the release"});
    expect_register(ADDR_GATE, shadow[ADDR_GATE[6:2]], {what, ": GATE after the release"});

    // TABLES INVALID
    if (apb) begin
      wait_status(ACK_A, 1'b1, 400, {what, ": smp_a acknowledged"});
    end
    wait_status(CORE_RESET, 1'b0, 60, {what, ": core out of reset"});
    wait_pclk(ABORT_PCLK + 2);
    read_status(status);
    if (status[TABLES_VALID] !== 1'b0 || status[COLLECTING] !== 1'b0) begin
      fail($sformatf("%s: STATUS %h, TABLES_VALID not cleared", what, status));
    end
    core_read(GAIN_BASE + 12'(random_range(0, 511) * 4), value);
  endtask

  // A readout for the core resets to cut, behind the clear that follows every rst_n.
  task automatic readout_under_way();
    if (!readout_requested) begin
      request_readout(READY_MOSTLY);
    end
    while (beat_count < 8) begin
      @(negedge pclk);
    end
  endtask

  task automatic compare_tables(input string what);
    logic [31:0] value;
    int differ;
    differ = 0;
    for (int word = 0; word < 256; word++) begin
      core_read(TWIDDLE_BASE + 12'(word * 4), value);
      if (value !== twiddle_written[word]) begin
        differ++;
        $display("  %s: twiddle word %0d reads %h, holds %h", what, word, value, twiddle_written[word]);
      end
    end
    for (int bin = 0; bin < 512; bin++) begin
      core_read(GAIN_BASE + 12'(bin * 4), value);
      if (value !== {16'd0, gain_written[bin]}) begin
        differ++;
        $display("  %s: gain word %0d reads %h, holds %h", what, bin, value, gain_written[bin]);
      end
    end
    if (differ != 0) begin
      fail($sformatf("%s: %0d table words differ", what, differ));
    end
  endtask

  task automatic test_table_resets();
    logic [31:0] status;
    table_access_t accesses [0:4];
    int longest;
    int waits;
    int points;
    int command_points;
    int gain_point;
    int command_point;
    int busy;
    int readouts;
    watchdog_ns = $realtime + 1.5e6;
    load_tables(1'b1);
    apply_regs();
    record_queue.delete();
    start_collection(case_samples, 0);

    // TWIDDLE WINDOW DURING THE TRANSFORM
    // Each presetn stops the collection, and it is started again with the registers at their reset values. The
    // restart writes CTRL alone, without the gate model, to leave time for every point within one transform.
    wait_sample(close_index[0]);
    wait_status(ENGINE_BUSY, 1'b1, 400, "table resets: engine busy with record 0");
    wait_core(600);
    longest_access(TWIDDLE_WRITE, longest);
    longest_access(TWIDDLE_READ, waits);
    longest = waits > longest ? waits : longest;
    points = CUT_POINTS * (longest + 3);
    busy = 0;
    kept_old = 0;
    took_new = 0;
    for (int point = 0; point < points + BOUNDARY_POINTS; point++) begin
      for (int write = 1; write >= 0; write--) begin
        if (write || point < points) begin
          presetn_table_step(write ? TWIDDLE_WRITE : TWIDDLE_READ, point < points ? cut_delay(point) : boundary_delay(), status);
          busy += int'(status[ENGINE_BUSY]);
          reg_write(ADDR_CTRL, shadow[ADDR_CTRL[6:2]] | 32'h1);
        end
      end
    end
    $display("twiddle window: presetn at %0d points of a write and %0d of a read (%0d wait states), %0d of %0d with the engine busy, writes kept %0d old and took %0d new, %0.1f us",
             points + BOUNDARY_POINTS, points, longest, busy, 2 * points + BOUNDARY_POINTS, kept_old, took_new, $realtime / 1000.0);
    if (busy != 2 * points + BOUNDARY_POINTS) begin
      fail("bench: the engine went idle before the twiddle points were done");
    end
    check_sweep("twiddle window");

    // GAIN WINDOW AND CMD DURING READOUTS
    // The readouts stream cleared spectra, so every beat is 0 whatever gain it meets.
    wait_status(ENGINE_BUSY, 1'b0, 30000, "table resets: record 0 accumulated");
    stop_collection();
    record_queue.delete();
    command(CMD_CLEAR);
    wait_pclk(ABORT_PCLK + 2);
    wait_status(CLEARING, 1'b0, 400, "table resets: spectra cleared");
    request_readout(READY_MOSTLY);
    wait_core(40);
    longest_access(GAIN_WRITE, longest);
    longest_access(GAIN_READ, waits);
    longest = waits > longest ? waits : longest;
    points = CUT_POINTS * (longest + 3);
    wait_readout(40000, "table resets: first readout");
    check_readout("table resets: first readout");
    longest_access(COMMAND_WRITE, waits);
    command_points = CUT_POINTS * (waits + 3);
    gain_point = 0;
    command_point = 0;
    busy = 0;
    readouts = 0;
    kept_old = 0;
    took_new = 0;
    commands_carried = 0;
    commands_dropped = 0;
    while (gain_point < points + BOUNDARY_POINTS || command_point < command_points + BOUNDARY_POINTS) begin
      if (!readout_requested && command_point < command_points + BOUNDARY_POINTS) begin
        presetn_command_step(command_point < command_points ? cut_delay(command_point) : boundary_delay());
        command_point++;
      end
      if (!readout_requested && gain_point < points + BOUNDARY_POINTS) begin
        request_readout(READY_MOSTLY);
      end
      if (gain_point < points + BOUNDARY_POINTS) begin
        while (beat_count < 8) begin
          @(negedge pclk);
        end
        presetn_table_step(GAIN_WRITE, gain_point < points ? cut_delay(gain_point) : boundary_delay(), status);
        busy += int'(status[READOUT_BUSY]);
        if (gain_point < points) begin
          presetn_table_step(GAIN_READ, cut_delay(gain_point), status);
          busy += int'(status[READOUT_BUSY]);
        end
        gain_point++;
      end
      if (readout_requested && (beat_count > 700 || gain_point >= points + BOUNDARY_POINTS)) begin
        wait_readout(40000, "table resets: readout across presetn");
        readouts++;
        check_readout($sformatf("table resets: readout %0d", readouts));
      end
    end
    $display("gain window: presetn at %0d points of a write and %0d of a read (%0d wait states), %0d of %0d with a readout running, over %0d readouts, writes kept %0d old and took %0d new, %0.1f us",
             points + BOUNDARY_POINTS, points, longest, busy, 2 * points + BOUNDARY_POINTS, readouts, kept_old, took_new, $realtime / 1000.0);
    $display("CMD window: presetn at %0d points of a READOUT write (%0d wait states), %0d carried out and %0d dropped",
             command_points + BOUNDARY_POINTS, waits, commands_carried, commands_dropped);
    if (busy != 2 * points + BOUNDARY_POINTS) begin
      fail("bench: a readout ended before the gain points were done");
    end
    check_sweep("gain window and CMD");
    compare_tables("after the presetn points");

    // RST_N ALONE, THEN BOTH RESETS
    accesses = '{TWIDDLE_WRITE, GAIN_WRITE, COMMAND_WRITE, GAIN_READ, TWIDDLE_READ};
    for (int step = 0; step < 15; step++) begin
      readout_under_way();
      core_table_step(accesses[step % 5], step >= 10, cut_delay(random_range(0, CUT_POINTS * (longest + 2) - 1)));
    end

    // TABLES AFTER A CORE RESET
    load_tables(1'b1);
    apply_regs();
    start_collection(case_samples, 0);
    wait_core(400);
    stop_collection();
    compare_tables("after the reload");
    $display("table resets: tables reloaded and collection started after 10 rst_n and 5 rst_n with presetn, %0.1f us", $realtime / 1000.0);
  endtask

  // SOURCE EDGES
  real rise_a_time = 0.0;
  real rise_b_time = 0.0;

  always @(posedge smp_a) rise_a_time = $realtime;
  always @(posedge smp_b) rise_b_time = $realtime;

  function automatic real wrap_time(input real value, input real period);
    return value - period * $floor(value / period);
  endfunction

  // Called after a falling edge of pclk. Rising edges of pclk come offset ns after a rising edge of smp_b
  // from the second one after the call, which is where the task returns.
  task automatic align_pclk(input real offset);
    pclk_skew = wrap_time(rise_b_time + offset - ($realtime + 1.5 * pclk_period), 10.0);
    @(posedge pclk);
    @(posedge pclk);
  endtask

  // COMMANDS TAKEN JUST BEFORE PRESETN
  // A CMD write reaches the core at the latest one pclk cycle and three core_clk cycles after its setup
  // phase starts, and it is carried out when presetn comes more than 50 ns after that start (interface,
  // Collisions). The write is placed so that the first source edge after the rising edge of pclk that
  // ends the setup phase comes 0.3 to 1.3 ns short of a full period after it. The request then reaches
  // the core as late as it can, and presetn falls in the core_clk cycle that follows.
  localparam real TAKE_EARLY_NS = 1.3;
  localparam real TAKE_LATE_NS = 0.3;

  task automatic command_before_presetn(input bit mode_b, input logic [31:0] bits, input real late);
    logic [31:0] status;
    real period;
    real lead;
    bit want_clear;
    bit want_readout;
    bit clear_seen;
    bit readout_seen;
    int tries;
    longint start;
    string what;
    what = $sformatf("CMD %0h in mode %s with presetn %0.1f ns after the setup phase starts", bits, choose(mode_b, "B", "A"),
                     late);
    want_clear = bits[0];
    want_readout = bits[1];
    if (use_b != mode_b) begin
      switch_source(mode_b, 1'b0, {what, ": source"});
    end
    period = mode_b ? 10.0 : smp_a_high + smp_a_low;

    // DRIVE POINT
    // smp_b keeps its phase to pclk, so pclk is moved. smp_a slides past pclk by 2.6 ns a cycle.
    @(negedge pclk);
    if (mode_b) begin
      align_pclk(0.5 * (TAKE_EARLY_NS + TAKE_LATE_NS));
    end
    tries = 0;
    forever begin
      @(negedge pclk);
      lead = wrap_time((mode_b ? rise_b_time : rise_a_time) - ($realtime + 1.5 * pclk_period), period);
      if (lead >= period - TAKE_EARLY_NS && lead <= period - TAKE_LATE_NS) begin
        break;
      end
      tries++;
      if (tries > 40) begin
        fail({what, ": bench found no drive point"});
        return;
      end
    end

    // THE WRITE
    beat_count = 0;
    ready_mode = READY_ALWAYS;
    readout_requested = want_readout;
    cut_access(1'b1, ADDR_CMD, bits, 1'b0, 1'b1, late - 0.5 * pclk_period);
    shadow_reset();
    if (cut_error) begin
      fail({what, ": PSLVERR before presetn"});
    end

    // CARRIED OUT
    wait_pclk(3);
    clear_seen = 1'b0;
    readout_seen = 1'b0;
    start = cycles_p;
    while (cycles_p - start < 100 && !((clear_seen || !want_clear) && (readout_seen || !want_readout))) begin
      read_status(status);
      clear_seen |= status[CLEARING];
      readout_seen |= status[READOUT_PENDING] | status[READOUT_BUSY] | (beat_count > 0);
    end
    if (want_clear && !clear_seen) begin
      fail({what, ": CLEAR dropped, no STATUS read in 100 pclk cycles shows CLEARING"});
    end
    if (want_readout && !readout_seen) begin
      fail({what, ": READOUT dropped, no STATUS read in 100 pclk cycles shows it pending or busy"});
      readout_requested = 1'b0;
    end
    if (!want_readout && readout_seen) begin
      fail({what, ": a readout started"});
    end
    if (readout_requested) begin
      wait_readout(40000, what);
      check_readout(what);
    end
    wait_status(CLEARING, 1'b0, 400, {what, ": clear done"});
    if (mode_b) begin
      wait_status(ACK_A, 1'b1, 400, {what, ": back to A"});
      use_b = 1'b0;
    end
    $display("%s: %s, %s", what, choose(clear_seen, "cleared", "no clear"), choose(readout_seen, "read out", "no readout"));
  endtask

  // PRESETN IN MODE B WITH SMP_A DEAD
  // presetn alone returns MODE to A, and the request stays pending while smp_a is stopped, whatever the
  // phase of pclk (specification, Switching sources and Resets). pclk runs 0.25% slow, so its phase to
  // smp_b slides by 50 ps a cycle while the monitors restart. The phase is that of the rising edge of
  // pclk which presetn follows by 3 ns.
  localparam real SLOW_PCLK_NS = 20.05;
  localparam real HELD_NS = 1500.0;

  task automatic presetn_dead_a_step(input real phase, input bit level);
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] first_wrong;
    real release_time;
    real wrong_time;
    int wrong;
    int reads;
    int bin;
    string what;
    what = $sformatf("presetn in mode B with smp_a dead, pclk %0.3f ns after smp_b", phase);
    if (!use_b) begin
      switch_source(1'b1, 1'b0, {what, ": to B"});
    end
    smp_a_stop_level = level;
    smp_a_run = 1'b0;
    wait_status(ALIVE_A, 1'b0, DEAD_STATUS_PCLK + 10, {what, ": ALIVE_A falls"});

    // PRESETN
    @(negedge pclk);
    align_pclk(phase);
    #3.0;
    presetn = 1'b0;
    #(RESET_NS);
    presetn = 1'b1;
    release_time = $realtime;
    shadow_reset();

    // SWITCH HELD
    // The acknowledge passes its synchronizers again in the first cycles after the release.
    wait_pclk(6);
    wrong = 0;
    reads = 0;
    first_wrong = 32'd0;
    wrong_time = 0.0;
    while ($realtime - release_time < HELD_NS) begin
      read_status(status);
      reads++;
      if (status[ACK_B] !== 1'b1 || status[ACK_A] !== 1'b0 || status[SWITCH_PENDING] !== 1'b1) begin
        if (wrong == 0) begin
          first_wrong = status;
          wrong_time = $realtime - release_time;
        end
        wrong++;
      end
    end
    if (status[ALIVE_A] !== 1'b0 || status[ALIVE_B] !== 1'b1) begin
      fail($sformatf("%s: STATUS %h %0.0f ns after the release", what, status, HELD_NS));
    end
    if (wrong != 0) begin
      fail($sformatf("%s: %0d of %0d STATUS reads leave smp_b or apply the switch to A, first %h %0.0f ns after the release",
                     what, wrong, reads, first_wrong, wrong_time));
    end
    bin = random_range(0, 511);
    core_read(GAIN_BASE + 12'(bin * 4), value);
    if (value !== {16'd0, gain_written[bin]}) begin
      fail($sformatf("%s: gain word %0d reads %h, holds %h", what, bin, value, gain_written[bin]));
    end

    // RESTART
    smp_a_run = 1'b1;
    wait_status(ALIVE_A, 1'b1, 100, {what, ": smp_a alive again"});
    wait_status(ACK_A, 1'b1, 400, {what, ": switch to A applied"});
    use_b = 1'b0;
    reg_write(ADDR_IRQ_STATUS, 32'h7);
    $display("%s: smp_b acknowledged and the switch pending in %0d STATUS reads", what, reads - wrong);
  endtask

  // POWER-UP WITH A SOURCE STOPPED
  // The acknowledged source stops, and rst_n and presetn fall together a few pclk cycles later, before its
  // monitor can declare it dead, or after it has. They rise together 250 ns later. A source that has not
  // run since must not be acknowledged and raises no SOURCE_DEAD. With smp_a running, ACK_A comes as soon
  // as the synchronizers allow: the release through two pclk flops, the request through two falling
  // edges of smp_a, the acknowledge through two more pclk flops and the read one cycle after.
  localparam real POWER_UP_NS = 250.0;
  localparam int  ACK_A_PCLK = 8;
  localparam int  POWER_UP_PCLK = 40;

  task automatic power_up_stopped(input bit stop_b, input int stop_pclk, input bit level);
    logic [31:0] status;
    logic [31:0] first_stale;
    bit error;
    bit aborted;
    int waits;
    int stale;
    int reads;
    int ack_a_pclk;
    longint release_pclk;
    string what;
    what = $sformatf("power-up with %s stopped %s %s", choose(stop_b, "smp_b", "smp_a"), choose(level, "high", "low"),
                     stop_pclk < 0 ? "and declared dead" : $sformatf("%0d pclk cycles before the resets", stop_pclk));

    // START STATE
    if (use_b != stop_b) begin
      switch_source(stop_b, 1'b0, {what, ": source"});
    end
    if (stop_b) begin
      smp_b_stop_level = level;
      smp_b_run = 1'b0;
    end else begin
      smp_a_stop_level = level;
      smp_a_run = 1'b0;
    end
    if (stop_pclk < 0) begin
      wait_status(stop_b ? ALIVE_B : ALIVE_A, 1'b0, DEAD_STATUS_PCLK + 10, {what, ": declared dead"});
    end else begin
      wait_pclk(stop_pclk);
    end

    // RESETS
    model_active = 1'b0;
    pulse_allowed = 1'b0;
    readout_requested = 1'b0;
    beat_count = 0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(POWER_UP_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    release_pclk = cycles_p;
    shadow_reset();
    use_b = 1'b0;

    // STATUS FROM THE RELEASE
    stale = 0;
    reads = 0;
    ack_a_pclk = -1;
    first_stale = 32'd0;
    while (cycles_p - release_pclk < POWER_UP_PCLK) begin
      apb_access(1'b0, ADDR_STATUS, 32'd0, status, error, waits, aborted, 1'b0, 40);
      reads++;
      if (aborted || error) begin
        fail($sformatf("%s: STATUS read gave error %b, aborted %b", what, error, aborted));
      end
      if (status[ACK_B] === 1'b1 || (!stop_b && status[ACK_A] === 1'b1)) begin
        if (stale == 0) begin
          first_stale = status;
        end
        stale++;
      end
      if (stop_b && status[ACK_A] === 1'b1 && ack_a_pclk < 0) begin
        ack_a_pclk = int'(apb_end_pclk - release_pclk);
      end
    end
    if (stale != 0) begin
      fail($sformatf("%s: %0d of %0d STATUS reads after the release show an acknowledge, first %h", what, stale, reads, first_stale));
    end
    if (stop_b && (ack_a_pclk < 0 || ack_a_pclk > ACK_A_PCLK)) begin
      fail($sformatf("%s: ACK_A first read 1 %0d pclk cycles after the release, limit %0d", what, ack_a_pclk, ACK_A_PCLK));
    end
    if (status[stop_b ? ALIVE_B : ALIVE_A] !== 1'b0) begin
      fail($sformatf("%s: STATUS %h %0d pclk cycles after the release", what, status, POWER_UP_PCLK));
    end
    expect_register(ADDR_IRQ_STATUS, 32'd0, {what, ": IRQ_STATUS"});

    // RESTART
    if (stop_b) begin
      smp_b_run = 1'b1;
      wait_status(ALIVE_B, 1'b1, 100, {what, ": smp_b alive again"});
    end else begin
      reg_write(ADDR_MODE, 32'd1);
      wait_status(ACK_B, 1'b1, 400, {what, ": switch to B"});
      use_b = 1'b1;
      expect_register(ADDR_IRQ_STATUS, 32'd0, {what, ": IRQ_STATUS after the switch to B"});
      smp_a_run = 1'b1;
      wait_status(ALIVE_A, 1'b1, 100, {what, ": smp_a alive again"});
    end
    wait_status(CORE_RESET, 1'b0, 60, {what, ": core out of reset"});
    wait_status(CLEARING, 1'b0, 400, {what, ": spectra cleared"});
    $display("%s: %0d of %0d STATUS reads without a stale acknowledge%s", what, reads - stale, reads,
             stop_b ? $sformatf(", ACK_A after %0d pclk cycles", ack_a_pclk) : "");
  endtask

  // SHORT PAUSES OF SMP_A
  // A pause that misses m rising edges stretches one level of the divided clock to 4 + m periods. Up to
  // 160 ns such a level holds at most 8 pclk samples, so at most 7 cycles pass without an edge and a
  // monitor that declares a source dead after 8 must keep ALIVE_A and raise no SOURCE_DEAD.
  task automatic pause_a(input int count);
    logic [31:0] value;
    int missed;
    int reads;
    real period;
    bit pausing;
    period = smp_a_high + smp_a_low;
    missed = int'($floor(158.0 / period)) - 4;
    reads = 0;
    reg_write(ADDR_IRQ_STATUS, 32'h7);
    for (int pause = 0; pause < count; pause++) begin
      wait_pclk(random_range(1, 9));
      pausing = 1'b1;
      fork
        begin
          @(posedge smp_a);
          smp_a_stop_level = pause[0];
          smp_a_run = 1'b0;
          #((real'(missed) + 0.25) * period);
          smp_a_run = 1'b1;
          wait_pclk(16);
          pausing = 1'b0;
        end
        begin
          while (pausing) begin
            read_status(value);
            reads++;
            if (value[ALIVE_A] !== 1'b1) begin
              fail($sformatf("smp_a paused for %0d periods reads dead (STATUS %h)", missed, value));
              break;
            end
          end
        end
      join
    end
    expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after short pauses of smp_a");
    $display("%0d pauses of smp_a of %0d periods (a divided level of %0.1f ns): ALIVE_A held in %0d STATUS reads",
             count, missed, real'(missed + 4) * period, reads);
  endtask

  // STOPPED SMP_A
  // Traffic in mode A, smp_a stops, the monitor declares it dead, core accesses end with PSLVERR, the
  // block switches to B and collects a record there, smp_a restarts and the block returns to A.
  task automatic dead_step_a(input bit level, input bit record_on_a);
    logic [31:0] value;
    bit error;
    bit aborted;
    int waits;
    int bin;
    longint stop_pclk;
    longint dead_pclk;
    string what;
    what = $sformatf("smp_a stopped %s", choose(level, "high", "low"));

    // MODE A TRAFFIC
    load_case("workload_a");
    if (use_b) begin
      switch_source(1'b0, 1'b0, {what, ": to A"});
    end
    load_tables(1'b0);
    apply_regs();
    reg_write(ADDR_IRQ_STATUS, 32'h7);
    record_queue.delete();
    start_collection(close_index[0] - 100, 0);
    wait_sample(random_range(1500, 4000));

    // STOP
    model_active = 1'b0;
    smp_a_stop_level = level;
    smp_a_run = 1'b0;
    stop_pclk = cycles_p;
    dead_pclk = 0;
    while (cycles_p - stop_pclk <= DEAD_STATUS_PCLK + 10) begin
      read_status(value);
      if (value[ALIVE_A] === 1'b0) begin
        dead_pclk = apb_end_pclk - stop_pclk;
        break;
      end
    end
    if (dead_pclk == 0) begin
      fail($sformatf("%s: ALIVE_A still 1 %0d pclk cycles after the stop", what, cycles_p - stop_pclk));
    end else if (dead_pclk > DEAD_STATUS_PCLK) begin
      fail($sformatf("%s: ALIVE_A read 0 only %0d pclk cycles after the stop, over %0d", what, dead_pclk, DEAD_STATUS_PCLK));
    end
    $display("%s: ALIVE_A read 0 %0d pclk cycles after the stop", what, dead_pclk);
    read_status(value);
    if (value[ALIVE_A] !== 1'b0 || value[ALIVE_B] !== 1'b1) begin
      fail($sformatf("%s: STATUS %h", what, value));
    end
    reg_read(ADDR_IRQ_STATUS, value);
    if (value[2] !== 1'b1) begin
      fail($sformatf("%s: IRQ_STATUS %h without SOURCE_DEAD", what, value));
    end

    // CORE ACCESSES END AT ONCE
    bin = random_range(0, 511);
    apb_access(1'b0, GAIN_BASE + 12'(bin * 4), 32'd0, value, error, waits, aborted, 1'b0, 40);
    if (aborted || !error || waits > AT_ONCE_WAITS) begin
      fail($sformatf("%s: window read gave error %b after %0d wait states", what, error, waits));
    end
    apb_access(1'b1, TWIDDLE_BASE + 12'(bin / 2 * 4), twiddle_written[bin / 2], value, error, waits, aborted, 1'b0, 40);
    if (aborted || !error || waits > AT_ONCE_WAITS) begin
      fail($sformatf("%s: window write gave error %b after %0d wait states", what, error, waits));
    end
    apb_access(1'b1, ADDR_CMD, CMD_CLEAR, value, error, waits, aborted, 1'b0, 40);
    if (aborted || !error || waits > AT_ONCE_WAITS) begin
      fail($sformatf("%s: CMD write gave error %b after %0d wait states", what, error, waits));
    end

    // SWITCH AWAY
    reg_write(ADDR_CTRL, shadow[ADDR_CTRL[6:2]] & ~32'h1);
    reg_write(ADDR_MODE, 32'd1);
    wait_status(ACK_B, 1'b1, 400, {what, ": switch to B"});
    read_status(value);
    if (value[ACK_A] !== 1'b0 || value[SWITCH_PENDING] !== 1'b0) begin
      fail($sformatf("%s: STATUS %h after the switch", what, value));
    end
    use_b = 1'b1;
    drive_mode = DRIVE_IDLE;
    wait_core(8);
    pulse_allowed = 1'b0;
    reg_write(ADDR_IRQ_STATUS, 32'h4);

    // COLLECTION IN MODE B
    load_case("mode_b");
    load_tables(1'b0);
    apply_regs();
    first_record({what, ": record on B"});
    stop_collection();

    // RESTART AND BACK TO A
    smp_a_run = 1'b1;
    wait_status(ALIVE_A, 1'b1, 100, {what, ": smp_a alive again"});
    switch_source(1'b0, 1'b0, {what, ": back to A"});
    if (record_on_a) begin
      load_case("workload_a");
      load_tables(1'b0);
      apply_regs();
      first_record({what, ": record on A after the restart"});
      stop_collection();
    end
  endtask

  // SMP_A RETURNS WHILE SELECTED
  // A readout of one record waits with m_axis_tready low while smp_a stops and returns twice with A
  // selected. The first return shows that core_clk restarts by itself and that the readout kept its
  // beat. The second comes after presetn while smp_a is stopped, so the monitor starts as alive and
  // the first core_clk edge must be the fourth rising edge of smp_a after its return (Cowlitz-PNA
  // interface, Collisions). With tready high that edge takes beat 0, so it shows at the ports.
  localparam int RESTART_EDGE = 4;
  localparam int RESTART_LIMIT = 16;

  task automatic restart_step_a(input bit level);
    logic [31:0] value;
    logic [63:0] word;
    logic [63:0] first_beat;
    logic [63:0] second_beat;
    logic [63:0] held_data;
    logic        held_last;
    int          restart_edge;
    int          waited;
    real         delay;
    string       what;
    what = $sformatf("smp_a returns stopped %s", choose(level, "high", "low"));

    // ONE RECORD ON A
    load_case("workload_a");
    if (use_b) begin
      switch_source(1'b0, 1'b0, {what, ": to A"});
    end
    load_tables(1'b0);
    apply_regs();
    record_queue.delete();
    start_collection(close_index[0] + 400, 0);
    wait_counter(ADDR_RECORDS, 1, 30000, {what, ": record accumulated"});
    stop_collection();

    // The first two beats of the readout must differ, or the restart edge could not be seen.
    word = records[record_queue[0] * 1024];
    first_beat = {gain_signed(longint'($signed(word[63:32])), gain_written[0]),
                  gain_signed(longint'($signed(word[31:0])), gain_written[0])};
    word = records[record_queue[0] * 1024 + 1];
    second_beat = {gain_unsigned(longint'(word[63:32]), gain_written[0]),
                   gain_unsigned(longint'(word[31:0]), gain_written[0])};
    if (first_beat === second_beat) begin
      fail($sformatf("%s: beats 0 and 1 of %s are both %h, so the restart edge cannot be seen", what, case_name, first_beat));
      finish_run();
    end

    // READOUT HELD
    request_readout(READY_HOLD);
    waited = 0;
    while (m_axis_tvalid !== 1'b1 && waited < 200) begin
      wait_core(1);
      waited++;
    end
    wait_core(16);
    if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== first_beat) begin
      fail($sformatf("%s: held beat is %h (valid %b), the model gives %h", what, m_axis_tdata, m_axis_tvalid, first_beat));
    end

    // RETURN WITHOUT PRESETN
    smp_a_stop_level = level;
    smp_a_run = 1'b0;
    wait_status(ALIVE_A, 1'b0, DEAD_STATUS_PCLK + 10, {what, ": ALIVE_A falls"});
    wait_status(ACK_A, 1'b0, 20, {what, ": ACK_A falls"});
    smp_a_run = 1'b1;
    wait_status(ALIVE_A, 1'b1, 100, {what, ": ALIVE_A rises"});
    wait_status(ACK_A, 1'b1, 40, {what, ": ACK_A rises"});
    wait_core(8);
    if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== first_beat) begin
      fail($sformatf("%s: beat after the return is %h (valid %b), held %h", what, m_axis_tdata, m_axis_tvalid, first_beat));
    end
    reg_write(ADDR_IRQ_STATUS, 32'h4);

    // STOP AND PRESETN
    smp_a_run = 1'b0;
    wait_status(ALIVE_A, 1'b0, DEAD_STATUS_PCLK + 10, {what, ": ALIVE_A falls again"});
    presetn = 1'b0;
    #(RESET_NS);
    presetn = 1'b1;
    shadow_reset();

    // RETURN AFTER PRESETN
    // The sink is paused because the first rising edges of smp_a move no beat.
    sink_paused = 1'b1;
    stall_pending = 1'b0;
    m_axis_tready = 1'b1;
    held_data = m_axis_tdata;
    held_last = m_axis_tlast;
    if (m_axis_tvalid !== 1'b1 || held_data !== first_beat) begin
      fail($sformatf("%s: beat after presetn is %h (valid %b), held %h", what, held_data, m_axis_tvalid, first_beat));
    end
    delay = real'(random_range(0, 50000)) / 1000.0;
    #(delay);
    smp_a_run = 1'b1;
    restart_edge = 0;
    for (int rising = 1; rising <= RESTART_LIMIT && restart_edge == 0; rising++) begin
      @(posedge smp_a);
      #1.0;
      if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== held_data || m_axis_tlast !== held_last) begin
        restart_edge = rising;
      end
    end
    if (restart_edge == 0) begin
      fail($sformatf("%s: core_clk did not restart within %0d rising edges of smp_a after presetn", what, RESTART_LIMIT));
      finish_run();
    end
    if (restart_edge != RESTART_EDGE) begin
      fail($sformatf("%s: core_clk restarted on rising edge %0d of smp_a after presetn, expected %0d", what, restart_edge, RESTART_EDGE));
    end
    $display("%s: core_clk restarted on rising edge %0d of smp_a, %0.1f ns after presetn", what, restart_edge, delay);

    // REST OF THE READOUT
    beats[0] = held_data;
    beat_count = 1;
    ready_mode = READY_RANDOM;
    sink_paused = 1'b0;
    wait_readout(40000, what);
    if (beats[1] !== second_beat) begin
      fail($sformatf("%s: beat 1 is %h, the model gives %h", what, beats[1], second_beat));
    end
    check_readout(what);
    read_status(value);
    if (value[ALIVE_A] !== 1'b1 || value[ACK_A] !== 1'b1) begin
      fail($sformatf("%s: STATUS %h after the readout", what, value));
    end
    reg_read(ADDR_IRQ_STATUS, value);
    if (value[2] !== 1'b0) begin
      fail($sformatf("%s: IRQ_STATUS %h, smp_a declared dead after presetn", what, value));
    end
    reg_write(ADDR_IRQ_STATUS, 32'h7);
  endtask

  // SYNTHETIC TRANSFORM RECORD
  // One record of pulses built by the bench, each pulse phase computed from the arithmetic of the
  // specification (pulse gate, slot tracker, CORDIC, carrier tracker), transformed with a twiddle table of
  // negated words. They give W' = -W, of the same magnitude, so the 27-bit bound still holds, and they feed
  // the butterfly negative c and s, which the case tables (c >= 0, s >= 0) never do.
  localparam logic [31:0] SYNTHETIC_PERIOD = 32'h00140000;  // 20 samples
  localparam int          SYNTHETIC_SPACING = 20;
  localparam int          SYNTHETIC_LEAD = 5;

  bit     synthetic_case = 1'b0;
  int     cordic_angle [0:15];
  int     synthetic_phase [0:1][0:1023];
  longint point_re [0:1023];
  longint point_im [0:1023];

  function automatic int wrap_bits(input longint value, input int bits);
    longint mask;
    longint half;
    mask = (64'sd1 <<< bits) - 64'sd1;
    half = 64'sd1 <<< (bits - 1);
    return int'(((value + half) & mask) - half);
  endfunction

  function automatic void cordic_angles();
    real ratio;
    real scale;
    scale = 1048576.0 / (2.0 * 3.14159265358979323846);
    ratio = 1.0;
    for (int j = 0; j < 16; j++) begin
      cordic_angle[j] = int'($floor($atan(ratio) * scale + 0.5));
      ratio = ratio / 2.0;
    end
  endfunction

  function automatic int cordic_phase(input logic [15:0] in_i, input logic [15:0] in_q, input int iterations);
    longint i_value;
    longint q_value;
    int x;
    int y;
    int z;
    int x_next;
    int y_next;
    i_value = longint'($signed(in_i));
    q_value = longint'($signed(in_q));
    if (i_value < 0) begin
      x = wrap_bits(-i_value * 4, 20);
      y = wrap_bits(-q_value * 4, 20);
      z = 32'h80000;
    end else begin
      x = wrap_bits(i_value * 4, 20);
      y = wrap_bits(q_value * 4, 20);
      z = 0;
    end
    for (int j = 0; j < iterations; j++) begin
      if (y >= 0) begin
        x_next = x + (y >>> j);
        y_next = y - (x >>> j);
        z = z + cordic_angle[j];
      end else begin
        x_next = x - (y >>> j);
        y_next = y + (x >>> j);
        z = z - cordic_angle[j];
      end
      x = wrap_bits(longint'(x_next), 20);
      y = wrap_bits(longint'(y_next), 20);
      z = z & 32'h000FFFFF;
    end
    return wrap_bits(longint'((z + 8) >> 4), 16);
  endfunction

  function automatic longint reciprocal(input int count);
    return longint'($floor(65536.0 / real'(count) + 0.5));
  endfunction

  function automatic int bit_reverse(input int value);
    int result;
    result = 0;
    for (int b = 0; b < 10; b++) begin
      result = (result << 1) | ((value >> b) & 1);
    end
    return result;
  endfunction

  // Pulses 20 samples apart, each channel on for 1 to 16 samples at a random angle and a radius that keeps
  // every on-sample above both thresholds, with zeros between them.
  function automatic void build_samples();
    int index;
    int length [0:1];
    real angle;
    real radius;
    logic [63:0] word;
    index = 0;
    for (int n = 0; n < SYNTHETIC_LEAD; n++) begin
      samples[index] = 64'd0;
      index++;
    end
    for (int pulse = 0; pulse < 1024; pulse++) begin
      for (int channel = 0; channel < 2; channel++) begin
        length[channel] = (pulse % 5 == channel) ? 16 : random_range(1, 16);
      end
      for (int offset = 0; offset < SYNTHETIC_SPACING; offset++) begin
        word = 64'd0;
        for (int channel = 0; channel < 2; channel++) begin
          if (offset < length[channel]) begin
            angle = 2.0 * 3.14159265358979323846 * real'(random_word() % 65536) / 65536.0;
            radius = 9500.0 + real'(random_range(0, 1000));
            word[channel * 32 +: 16] = 16'(int'($floor(radius * $cos(angle) + 0.5)));
            word[channel * 32 + 16 +: 16] = 16'(int'($floor(radius * $sin(angle) + 0.5)));
          end
        end
        samples[index] = word;
        index++;
      end
    end
    case_samples = index;
  endfunction

  // The front end per the specification over the valid samples; returns the sample that closes slot 1,023,
  // or -1 if the record is not 1,024 slots with a pulse in each channel.
  function automatic int front_end_model(input int iterations);
    longint period;
    longint half;
    longint d;
    bit     running;
    int     closes;
    int     close_at;
    bit     present;
    bit     got [0:1];
    bit     previous [0:1];
    bit     counted [0:1];
    longint nco_phase [0:1];
    longint nco_freq [0:1];
    bit     active [0:1];
    longint acc [0:1];
    int     count [0:1];
    int     update_at [0:1];
    longint correction_phase [0:1];
    longint correction_freq [0:1];
    int     results [0:1];
    int     theta;
    int     residual;
    int     phase;
    int     kp;
    int     ki;
    int     min_on;
    bit     ended;
    longint add_phase;
    longint add_freq;
    period = longint'(shadow[ADDR_PERIOD[6:2]][23:0]);
    half = period >>> 1;
    kp = int'(shadow[ADDR_TRACK[6:2]][4:0]);
    ki = int'(shadow[ADDR_TRACK[6:2]][12:8]);
    min_on = int'(shadow[ADDR_TRACK[6:2]][19:16]);
    d = 0;
    running = 1'b0;
    closes = 0;
    close_at = -1;
    present = 1'b1;
    gate_reset();
    for (int channel = 0; channel < 2; channel++) begin
      got[channel] = 1'b0;
      nco_phase[channel] = 0;
      nco_freq[channel] = longint'(shadow[ADDR_NCO_FREQ[6:2]]);
      active[channel] = 1'b0;
      acc[channel] = 0;
      count[channel] = 0;
      update_at[channel] = -1;
      results[channel] = 0;
    end
    for (int n = 0; n < case_samples; n++) begin
      for (int channel = 0; channel < 2; channel++) begin
        previous[channel] = gate_open[channel];
      end
      gate_step(samples[n]);

      // SLOT TRACKER
      if (running && d >= -half) begin
        present &= got[0] & got[1];
        closes++;
        close_at = n;
        got[0] = 1'b0;
        got[1] = 1'b0;
        d = d - period;
      end
      for (int channel = 0; channel < 2; channel++) begin
        counted[channel] = gate_open[channel] && !previous[channel] && !got[channel];
      end
      if ((counted[0] || counted[1]) && !(got[0] || got[1])) begin
        d = -period;
        running = 1'b1;
      end
      for (int channel = 0; channel < 2; channel++) begin
        got[channel] |= counted[channel];
      end
      d = d + 65536;

      // CARRIER TRACKERS
      for (int channel = 0; channel < 2; channel++) begin
        theta = cordic_phase(samples[n][channel * 32 +: 16], samples[n][channel * 32 + 16 +: 16], iterations);
        residual = wrap_bits(longint'(theta) - (nco_phase[channel] >> 16), 16);
        if (counted[channel]) begin
          if (active[channel]) begin
            present = 1'b0;
          end
          active[channel] = 1'b1;
          acc[channel] = 0;
          count[channel] = 0;
        end
        if (active[channel]) begin
          if (gate_open[channel]) begin
            acc[channel] = longint'(wrap_bits(acc[channel] + longint'(residual), 20));
            count[channel]++;
            ended = count[channel] == 16;
          end else begin
            ended = 1'b1;
          end
          if (ended) begin
            active[channel] = 1'b0;
            phase = wrap_bits((acc[channel] * reciprocal(count[channel]) + 64'sd32768) >>> 16, 16);
            if (results[channel] < 1024) begin
              synthetic_phase[channel][results[channel]] = phase;
            end
            results[channel]++;
            if (count[channel] >= min_on) begin
              update_at[channel] = n + 3;
              correction_phase[channel] = (longint'(phase) <<< 16) >>> kp;
              correction_freq[channel] = (longint'(phase) <<< 16) >>> ki;
            end else begin
              present = 1'b0;
            end
          end
        end
        add_phase = 0;
        add_freq = 0;
        if (update_at[channel] == n) begin
          add_phase = correction_phase[channel];
          add_freq = correction_freq[channel];
          update_at[channel] = -1;
        end
        nco_phase[channel] = (nco_phase[channel] + nco_freq[channel] + add_phase) & 64'hFFFFFFFF;
        nco_freq[channel] = longint'(wrap_bits(nco_freq[channel] + add_freq, 32));
      end
    end
    $display("synthetic record: %0d slots closed, %0d and %0d pulse results, the last close at sample %0d of %0d",
             closes, results[0], results[1], close_at, case_samples);
    if (closes != 1024 || !present || results[0] != 1024 || results[1] != 1024) begin
      return -1;
    end
    return close_at;
  endfunction

  function automatic int saturate18(input longint value);
    if (value > 64'sd131071) begin
      return 131071;
    end
    if (value < -64'sd131072) begin
      return -131072;
    end
    return int'(value);
  endfunction

  function automatic void twiddle_pair(input int k, output longint c, output longint s);
    logic [31:0] word;
    word = twiddle_written[k & 255];
    if (k < 256) begin
      c = longint'($signed(word[15:0]));
      s = longint'($signed(word[31:16]));
    end else begin
      c = -longint'($signed(word[31:16]));
      s = longint'($signed(word[15:0]));
    end
  endfunction

  // Transform, split and products per the specification; writes the contribution words of record slot.
  function automatic void transform_model(input int slot);
    longint c;
    longint s;
    longint t_re;
    longint t_im;
    longint x_re;
    longint x_im;
    longint ar;
    longint ai;
    longint br;
    longint bi;
    longint cross_re;
    longint cross_im;
    longint auto_a;
    longint auto_b;
    longint bias;
    int shift;
    int span;
    int mirror;
    for (int n = 0; n < 1024; n++) begin
      point_re[bit_reverse(n)] = longint'(synthetic_phase[0][n]);
      point_im[bit_reverse(n)] = longint'(synthetic_phase[1][n]);
    end
    for (int stage = 0; stage < 10; stage++) begin
      span = 1 << stage;
      for (int i = 0; i < 1024; i++) begin
        if ((i & span) == 0) begin
          twiddle_pair((i % span) << (9 - stage), c, s);
          x_re = point_re[i + span];
          x_im = point_im[i + span];
          t_re = (x_re * c + x_im * s + 64'sd16384) >>> 15;
          t_im = (x_im * c - x_re * s + 64'sd16384) >>> 15;
          point_re[i + span] = point_re[i] - t_re;
          point_im[i + span] = point_im[i] - t_im;
          point_re[i] = point_re[i] + t_re;
          point_im[i] = point_im[i] + t_im;
        end
      end
    end
    shift = int'(shadow[ADDR_SCALE[6:2]][3:0]);
    bias = shift > 0 ? (64'sd1 <<< (shift - 1)) : 64'sd0;
    for (int k = 0; k < 512; k++) begin
      mirror = (1024 - k) % 1024;
      ar = saturate18((point_re[k] + point_re[mirror] + bias) >>> shift);
      ai = saturate18((point_im[k] - point_im[mirror] + bias) >>> shift);
      br = saturate18((point_im[k] + point_im[mirror] + bias) >>> shift);
      bi = saturate18((point_re[mirror] - point_re[k] + bias) >>> shift);
      cross_re = (ar * br + ai * bi) >>> 6;
      cross_im = (ai * br - ar * bi) >>> 6;
      auto_a = (ar * ar + ai * ai) >>> 6;
      auto_b = (br * br + bi * bi) >>> 6;
      records[slot * 1024 + 2 * k] = {32'(cross_im), 32'(cross_re)};
      records[slot * 1024 + 2 * k + 1] = {32'(auto_b), 32'(auto_a)};
    end
  endfunction

  task automatic test_transform();
    int iterations;
    int close_at;
    logic [31:0] word;
    watchdog_ns = 2.5e6;
    iterations = int'(info[8]);
    cordic_angles();

    // REGISTERS
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_GATE, 32'h00064080);
    reg_write(ADDR_LEVEL, 32'h00000400);
    reg_write(ADDR_TRACK, 32'h00010602);
    reg_write(ADDR_PERIOD, SYNTHETIC_PERIOD);
    reg_write(ADDR_NCO_FREQ, random_word());
    reg_write(ADDR_GAP, 32'h00000008);
    reg_write(ADDR_SCALE, 32'(random_range(3, 5)));

    // TABLE OF NEGATED WORDS
    for (int m = 0; m < 256; m++) begin
      word = twiddle_table[m];
      twiddle_table[m] = {16'(-$signed(word[31:16])), 16'(-$signed(word[15:0]))};
    end
    load_table_words(1'b0);
    check_tables(4);

    // RECORD AND ITS EXPECTED CONTRIBUTION
    build_samples();
    close_at = front_end_model(iterations);
    if (close_at < 0) begin
      fail("bench: the synthetic record is not 1,024 slots with a pulse in each channel");
      return;
    end
    transform_model(0);
    case_name = "synthetic";
    case_records = 1;
    synthetic_case = 1'b1;
    close_index[0] = close_at;
    close_index[1] = -1;

    // COLLECTION, TRANSFORM AND READOUT
    record_queue.delete();
    start_collection(case_samples, 10);
    wait_counter(ADDR_RECORDS, 1, 60000, "synthetic record accumulated");
    wait_stream_end();
    wait_core(400);
    expect_register(ADDR_GAPS_A, 32'd0, "synthetic record: GAPS_A");
    expect_register(ADDR_GAPS_B, 32'd0, "synthetic record: GAPS_B");
    expect_register(ADDR_RECORDS, 32'd1, "synthetic record: RECORDS");
    expect_register(ADDR_DROPPED, 32'd0, "synthetic record: DROPPED");
    stop_collection();
    readout_and_check(READY_RANDOM, "synthetic record with negated twiddles");
  endtask

  // TWIDDLE WORDS AT FULL SCALE
  // The case twiddle_edge holds s(m) = -32768 in every third word, so the pair (-s, c) for k >= 256 takes
  // +32768 there. Its expected readout comes from the model.
  task automatic test_twiddle_edge();
    logic [31:0] dropped;
    watchdog_ns = $realtime + 1.0e6;
    load_case("twiddle_edge");
    synthetic_case = 1'b0;
    load_table_words(1'b0);
    check_tables(4);
    apply_regs();
    reg_read(ADDR_DROPPED, dropped);
    expect_register(ADDR_RECORDS, 32'd0, "twiddle_edge: RECORDS at the start");
    record_queue.delete();
    start_collection(case_samples, 0);
    wait_counter(ADDR_RECORDS, case_records, 30000, "twiddle_edge: records accumulated");
    wait_stream_end();
    wait_core(400);
    check_gaps("twiddle_edge");
    expect_register(ADDR_RECORDS, 32'(case_records), "twiddle_edge: RECORDS");
    expect_register(ADDR_DROPPED, dropped, "twiddle_edge: DROPPED");
    stop_collection();
    readout_and_check(READY_RANDOM, "twiddle_edge");
  endtask

  // DROPPED RECORDS AND THEIR INTERRUPT
  // A readout held by m_axis_tready keeps the first record waiting for its accumulate step, so every
  // later record is dropped. DROPPED and RECORD_DROPPED reach the APB side in one status snapshot, so the
  // IRQ_STATUS read that follows the DROPPED read showing a drop must show the flag. A record takes
  // 6,399.5 pclk cycles here, so the drops meet the polling reads at both pclk phases. The stream is one
  // pulse in slot 0 and nothing after it, so every slot of every record holds the pulse's phase.
  localparam int DROP_EVENTS = 6;
  localparam int DROP_LEAD = 8;
  localparam int DROP_LENGTH = 4;

  task automatic test_drop_events();
    logic [31:0] value;
    logic [15:0] pulse [0:3];
    longint start;
    longint accumulator;
    int phase [0:1];
    watchdog_ns = $realtime + 2.0e6;
    cordic_angles();

    // REGISTERS
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_GATE, 32'h00064080);
    reg_write(ADDR_LEVEL, 32'h00000400);
    reg_write(ADDR_TRACK, 32'h00010602);
    reg_write(ADDR_PERIOD, 32'h000E6000);
    reg_write(ADDR_NCO_FREQ, 32'h0);
    reg_write(ADDR_GAP, 32'h00000008);
    reg_write(ADDR_IRQ_ENABLE, 32'h2);
    reg_write(ADDR_IRQ_STATUS, 32'h7);
    expect_register(ADDR_IRQ_STATUS, 32'h0, "drop events: IRQ_STATUS cleared");
    expect_register(ADDR_DROPPED, 32'h0, "drop events: DROPPED before the drops");

    // ONE PULSE, THEN NOTHING
    pulse = '{16'sd7000, 16'sd7000, -16'sd3000, 16'sd9000};
    for (int n = 0; n < DROP_LEAD; n++) begin
      samples[n] = 64'd0;
    end
    for (int n = DROP_LEAD; n < DROP_LEAD + DROP_LENGTH; n++) begin
      samples[n] = {pulse[3], pulse[2], pulse[1], pulse[0]};
    end
    case_samples = DROP_LEAD + DROP_LENGTH + (DROP_EVENTS + 1) * 14720 + 1500;
    for (int n = DROP_LEAD + DROP_LENGTH; n < case_samples; n++) begin
      samples[n] = 64'd0;
    end
    for (int channel = 0; channel < 2; channel++) begin
      accumulator = longint'(cordic_phase(pulse[channel * 2], pulse[channel * 2 + 1], int'(info[8]))) * DROP_LENGTH;
      phase[channel] = wrap_bits((accumulator * reciprocal(DROP_LENGTH) + 64'sd32768) >>> 16, 16);
    end
    for (int n = 0; n < 1024; n++) begin
      synthetic_phase[0][n] = phase[0];
      synthetic_phase[1][n] = phase[1];
    end
    transform_model(0);
    case_name = "drop events";
    case_records = 1;
    synthetic_case = 1'b1;
    close_index[0] = -1;
    close_index[1] = -1;

    // HELD READOUT, THEN COLLECTION
    record_queue.delete();
    request_readout(READY_HOLD);
    wait_status(READOUT_BUSY, 1'b1, 100, "drop events: held readout");
    start_collection(case_samples, 0);

    for (int drop = 1; drop <= DROP_EVENTS; drop++) begin
      start = cycles_p;
      forever begin
        reg_read(ADDR_DROPPED, value);
        if (int'(value[15:0]) >= drop) begin
          break;
        end
        if (cycles_p - start > 16000) begin
          fail($sformatf("drop events: DROPPED reads %0d, not %0d, after %0d pclk cycles", value[15:0], drop, cycles_p - start));
          break;
        end
      end
      if (value !== 32'(drop)) begin
        fail($sformatf("drop events: DROPPED reads %h after %0d dropped records", value, drop));
      end
      reg_read(ADDR_IRQ_STATUS, value);
      if (value !== 32'h2) begin
        fail($sformatf("drop events: DROPPED shows drop %0d but the next read of IRQ_STATUS gives %h", drop, value));
      end
      if (apb_irq !== 1'b1) begin
        fail($sformatf("drop events: apb_irq low with RECORD_DROPPED set (drop %0d)", drop));
      end
      reg_write(ADDR_IRQ_STATUS, 32'h2);
      expect_register(ADDR_IRQ_STATUS, 32'h0, "drop events: IRQ_STATUS after its clear");
      wait_pclk(2);
      if (apb_irq !== 1'b0) begin
        fail($sformatf("drop events: apb_irq high after RECORD_DROPPED was cleared (drop %0d)", drop));
      end
    end
    stop_collection();
    expect_register(ADDR_RECORDS, 32'h0, "drop events: RECORDS while the readout holds");

    // RELEASE
    // The held readout reads the spectra that the last readout cleared, and the first record follows.
    ready_mode = READY_ALWAYS;
    wait_readout(40000, "drop events: held readout");
    check_readout("drop events: held readout");
    wait_counter(ADDR_RECORDS, 1, 2000, "drop events: first record accumulated after the readout");
    expect_register(ADDR_DROPPED, 32'(DROP_EVENTS), "drop events: DROPPED at the end");
    record_queue.push_back(0);
    readout_and_check(READY_RANDOM, "drop events: the record that waited through the drops");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // FULL WRITE QUEUE
  // At a period of 4 cycles the last pulse of channel A in record 2 is long, so A writes slot 1,023 only
  // when that pulse's result arrives. Channel B is missing there, has finished record 2, and queues its
  // writes of record 3 until the engine releases record 2, so its queue fills to its eight entries. Slot 0
  // of record 3 must still land where it belongs. Records 1 and 2 complete while record 0 is in the engine
  // and are dropped, and record 3 is accumulated with record 0. The expected records come from the front
  // end of the specification in hold mode.
  localparam logic [31:0] QUEUE_PERIOD = 32'h00040000;
  localparam int          QUEUE_SPACING = 4;
  localparam int          QUEUE_LEAD = 8;
  localparam int          QUEUE_SLOTS = 4 * 1024 + 8;
  localparam int          QUEUE_LAST = 3 * 1024 - 1;   // the last slot of record 2
  localparam int          QUEUE_LONG = 16;

  int queue_length [0:1][0:QUEUE_SLOTS-1];
  int hold_value [0:1][0:QUEUE_SLOTS-1];
  bit slot_got [0:1][0:QUEUE_SLOTS-1];
  int result_phase [0:1][0:QUEUE_SLOTS-1];
  bit result_ok [0:1][0:QUEUE_SLOTS-1];
  int model_gaps [0:1];

  // Pulses on the slot grid, 1 to 3 samples long, with a quiet stretch around the end of record 2, broken
  // only by A's long pulse, and another at the end so that every pulse ends within the stream.
  function automatic void build_queue_samples();
    real angle;
    real radius;
    int first;
    for (int slot = 0; slot < QUEUE_SLOTS; slot++) begin
      queue_length[0][slot] = (slot % 3 == 0 || random_range(0, 3) == 0) ? random_range(1, 3) : 0;
      queue_length[1][slot] = (slot % 4 == 0 || random_range(0, 3) == 0) ? random_range(1, 3) : 0;
      if ((slot >= QUEUE_LAST - 60 && slot <= QUEUE_LAST + 24) || slot >= QUEUE_SLOTS - 8) begin
        queue_length[0][slot] = 0;
        queue_length[1][slot] = 0;
      end
    end
    queue_length[0][0] = 2;
    queue_length[1][0] = 2;
    queue_length[1][QUEUE_LAST - 1023] = 2;
    queue_length[1][QUEUE_LAST - 70] = 2;
    queue_length[0][QUEUE_LAST] = QUEUE_LONG;
    case_samples = QUEUE_LEAD + QUEUE_SPACING * QUEUE_SLOTS;
    for (int n = 0; n < case_samples; n++) begin
      samples[n] = 64'd0;
    end
    for (int slot = 0; slot < QUEUE_SLOTS; slot++) begin
      first = QUEUE_LEAD + QUEUE_SPACING * slot;
      for (int channel = 0; channel < 2; channel++) begin
        for (int offset = 0; offset < queue_length[channel][slot]; offset++) begin
          angle = 2.0 * 3.14159265358979323846 * real'(random_word() % 65536) / 65536.0;
          radius = 9500.0 + real'(random_range(0, 1000));
          samples[first + offset][channel * 32 +: 16] = 16'(int'($floor(radius * $cos(angle) + 0.5)));
          samples[first + offset][channel * 32 + 16 +: 16] = 16'(int'($floor(radius * $sin(angle) + 0.5)));
        end
      end
    end
  endfunction

  // The front end per the specification over the valid samples, with the slots of each channel filled in
  // hold mode: a present slot takes the channel's next pulse result, and a missing one, or a present one
  // whose result has ok = 0, repeats the last value. Returns the number of slots closed.
  function automatic int hold_model(input int iterations);
    longint period;
    longint half;
    longint d;
    bit     running;
    int     closes;
    bit     got [0:1];
    bit     previous [0:1];
    bit     counted [0:1];
    longint nco_phase [0:1];
    longint nco_freq [0:1];
    bit     active [0:1];
    longint acc [0:1];
    int     count [0:1];
    int     update_at [0:1][0:3];   // pending loop updates, in order
    longint correction_phase [0:1][0:3];
    longint correction_freq [0:1][0:3];
    int     updates [0:1];
    int     results [0:1];
    int     taken;
    int     last;
    int     theta;
    int     residual;
    int     phase;
    int     kp;
    int     ki;
    int     min_on;
    bit     ended;
    longint add_phase;
    longint add_freq;
    period = longint'(shadow[ADDR_PERIOD[6:2]][23:0]);
    half = period >>> 1;
    kp = int'(shadow[ADDR_TRACK[6:2]][4:0]);
    ki = int'(shadow[ADDR_TRACK[6:2]][12:8]);
    min_on = int'(shadow[ADDR_TRACK[6:2]][19:16]);
    d = 0;
    running = 1'b0;
    closes = 0;
    gate_reset();
    for (int channel = 0; channel < 2; channel++) begin
      got[channel] = 1'b0;
      nco_phase[channel] = 0;
      nco_freq[channel] = longint'(shadow[ADDR_NCO_FREQ[6:2]]);
      active[channel] = 1'b0;
      acc[channel] = 0;
      count[channel] = 0;
      updates[channel] = 0;
      results[channel] = 0;
    end
    for (int n = 0; n < case_samples; n++) begin
      for (int channel = 0; channel < 2; channel++) begin
        previous[channel] = gate_open[channel];
      end
      gate_step(samples[n]);

      // SLOT TRACKER
      if (running && d >= -half) begin
        if (closes < QUEUE_SLOTS) begin
          slot_got[0][closes] = got[0];
          slot_got[1][closes] = got[1];
        end
        closes++;
        got[0] = 1'b0;
        got[1] = 1'b0;
        d = d - period;
      end
      for (int channel = 0; channel < 2; channel++) begin
        counted[channel] = gate_open[channel] && !previous[channel] && !got[channel];
      end
      if ((counted[0] || counted[1]) && !(got[0] || got[1])) begin
        d = -period;
        running = 1'b1;
      end
      for (int channel = 0; channel < 2; channel++) begin
        got[channel] |= counted[channel];
      end
      d = d + 65536;

      // CARRIER TRACKERS
      for (int channel = 0; channel < 2; channel++) begin
        theta = cordic_phase(samples[n][channel * 32 +: 16], samples[n][channel * 32 + 16 +: 16], iterations);
        residual = wrap_bits(longint'(theta) - (nco_phase[channel] >> 16), 16);
        if (counted[channel]) begin
          active[channel] = 1'b1;
          acc[channel] = 0;
          count[channel] = 0;
        end
        if (active[channel]) begin
          if (gate_open[channel]) begin
            acc[channel] = longint'(wrap_bits(acc[channel] + longint'(residual), 20));
            count[channel]++;
            ended = count[channel] == 16;
          end else begin
            ended = 1'b1;
          end
          if (ended) begin
            active[channel] = 1'b0;
            phase = wrap_bits((acc[channel] * reciprocal(count[channel]) + 64'sd32768) >>> 16, 16);
            if (results[channel] < QUEUE_SLOTS) begin
              result_phase[channel][results[channel]] = phase;
              result_ok[channel][results[channel]] = count[channel] >= min_on;
            end
            results[channel]++;
            if (count[channel] >= min_on && updates[channel] < 4) begin
              update_at[channel][updates[channel]] = n + 3;
              correction_phase[channel][updates[channel]] = (longint'(phase) <<< 16) >>> kp;
              correction_freq[channel][updates[channel]] = (longint'(phase) <<< 16) >>> ki;
              updates[channel]++;
            end
          end
        end
        add_phase = 0;
        add_freq = 0;
        if (updates[channel] > 0 && update_at[channel][0] == n) begin
          add_phase = correction_phase[channel][0];
          add_freq = correction_freq[channel][0];
          for (int k = 0; k < 3; k++) begin
            update_at[channel][k] = update_at[channel][k + 1];
            correction_phase[channel][k] = correction_phase[channel][k + 1];
            correction_freq[channel][k] = correction_freq[channel][k + 1];
          end
          updates[channel]--;
        end
        nco_phase[channel] = (nco_phase[channel] + nco_freq[channel] + add_phase) & 64'hFFFFFFFF;
        nco_freq[channel] = longint'(wrap_bits(nco_freq[channel] + add_freq, 32));
      end
    end

    // GAP FILLING IN HOLD MODE
    for (int channel = 0; channel < 2; channel++) begin
      taken = 0;
      last = 0;
      model_gaps[channel] = 0;
      for (int slot = 0; slot < closes && slot < QUEUE_SLOTS; slot++) begin
        if (slot_got[channel][slot] && taken < results[channel] && result_ok[channel][taken]) begin
          last = result_phase[channel][taken];
        end else begin
          model_gaps[channel]++;
        end
        if (slot_got[channel][slot]) begin
          taken++;
        end
        hold_value[channel][slot] = last;
      end
    end
    return closes;
  endfunction

  task automatic test_queue_fill();
    logic [31:0] value;
    int closes;
    int dropped;
    watchdog_ns = $realtime + 1.5e6;
    cordic_angles();

    // REGISTERS
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_GATE, 32'h00064080);
    reg_write(ADDR_LEVEL, 32'h00000400);
    reg_write(ADDR_TRACK, 32'h00010602);
    reg_write(ADDR_PERIOD, QUEUE_PERIOD);
    reg_write(ADDR_NCO_FREQ, random_word());
    reg_write(ADDR_GAP, 32'h00000008);
    reg_read(ADDR_DROPPED, value);
    dropped = int'(value[15:0]);

    // RECORDS AND THEIR EXPECTED CONTRIBUTIONS
    build_queue_samples();
    closes = hold_model(int'(info[8]));
    $display("queue fill: %0d slots closed, %0d and %0d missing, slot 0 of record 2 and 3 in B: %0d and %0d",
             closes, model_gaps[0], model_gaps[1], hold_value[1][2048], hold_value[1][3072]);
    if (closes < 4 * 1024 || hold_value[1][2048] == hold_value[1][3072]) begin
      fail("bench: the queue fill stream does not give four records with a new value in slot 0 of record 3");
      return;
    end
    foreach (synthetic_phase[channel, n]) begin
      synthetic_phase[channel][n] = hold_value[channel][n];
    end
    transform_model(0);
    foreach (synthetic_phase[channel, n]) begin
      synthetic_phase[channel][n] = hold_value[channel][3072 + n];
    end
    transform_model(3);
    case_name = "queue fill";
    case_records = 2;
    synthetic_case = 1'b1;
    close_index[0] = -1;
    close_index[1] = -1;

    // COLLECTION, TRANSFORM AND READOUT
    record_queue.delete();
    record_queue.push_back(0);
    record_queue.push_back(3);
    start_collection(case_samples, 0);
    wait_stream_end();
    wait_counter(ADDR_RECORDS, 2, 30000, "queue fill: records 0 and 3 accumulated");
    wait_core(400);
    expect_register(ADDR_RECORDS, 32'd2, "queue fill: RECORDS");
    expect_register(ADDR_DROPPED, 32'(dropped + 2), "queue fill: DROPPED, records 1 and 2");
    expect_register(ADDR_GAPS_A, 32'(model_gaps[0]), "queue fill: GAPS_A");
    expect_register(ADDR_GAPS_B, 32'(model_gaps[1]), "queue fill: GAPS_B");
    stop_collection();
    readout_and_check(READY_RANDOM, "queue fill: records 0 and 3");
  endtask

  // SPECIFIED RATES
  // The highest pulse rate of the source (8 MHz in mode A, 7 MHz in mode B) with a valid sample in every
  // cycle and MAX_GAP at 31 in interpolate mode. Channel A misses the 31 slots before slot 1,023 and has a
  // 12-sample pulse there, so it writes slot 1,023 last, after the longest fill burst. Channel B writes
  // slot 1,023 early and queues its writes of the next record until the engine releases the record, and it
  // also has a gap of 31 slots in mid-record while A goes on. The queue assertions of the gap fillers and
  // the record writer are the check here, with the gate, the gap counts and the record count.
  localparam int RATE_LEAD = 8;
  localparam int RATE_SLOTS = 1024 + 24;
  localparam int RATE_LONG = 12;
  localparam int RATE_GAP = 31;
  localparam int RATE_B_GAP = 600;   // first missing slot of B's gap

  task automatic test_specified_rates(input bit mode_b);
    logic [31:0] period;
    real slot_cycles;
    int first;
    int length [0:1];
    int closes;
    int missing;
    int dropped;
    real angle;
    real radius;
    longint start;
    logic [31:0] value;
    watchdog_ns = $realtime + 1.0e6;
    cordic_angles();
    period = mode_b ? 32'h000E4925 : 32'h000E6000;
    slot_cycles = real'(period) / 65536.0;

    // REGISTERS
    reg_write(ADDR_CTRL, 32'h2);
    reg_write(ADDR_GATE, 32'h00064080);
    reg_write(ADDR_LEVEL, 32'h00000400);
    reg_write(ADDR_TRACK, 32'h00010602);
    reg_write(ADDR_PERIOD, period);
    reg_write(ADDR_NCO_FREQ, random_word());
    reg_write(ADDR_GAP, 32'(RATE_GAP));
    reg_read(ADDR_DROPPED, value);
    dropped = int'(value[15:0]);

    // SAMPLES
    case_samples = RATE_LEAD + int'($ceil(slot_cycles * real'(RATE_SLOTS + 2)));
    for (int n = 0; n < case_samples; n++) begin
      samples[n] = 64'd0;
    end
    for (int slot = 0; slot < RATE_SLOTS; slot++) begin
      length[0] = random_range(1, 3);
      length[1] = random_range(1, 3);
      if (slot >= 1023 - RATE_GAP && slot < 1023) begin
        length[0] = 0;
      end
      if (slot == 1023) begin
        length[0] = RATE_LONG;
        length[1] = 1;
      end
      if (slot >= RATE_B_GAP && slot < RATE_B_GAP + RATE_GAP) begin
        length[1] = 0;
      end
      if (slot == RATE_B_GAP + RATE_GAP) begin
        length[1] = RATE_LONG;
      end
      first = RATE_LEAD + int'($floor(slot_cycles * real'(slot)));
      for (int channel = 0; channel < 2; channel++) begin
        for (int offset = 0; offset < length[channel]; offset++) begin
          angle = 2.0 * 3.14159265358979323846 * real'(random_word() % 65536) / 65536.0;
          radius = 9500.0 + real'(random_range(0, 1000));
          samples[first + offset][channel * 32 +: 16] = 16'(int'($floor(radius * $cos(angle) + 0.5)));
          samples[first + offset][channel * 32 + 16 +: 16] = 16'(int'($floor(radius * $sin(angle) + 0.5)));
        end
      end
    end
    closes = hold_model(int'(info[8]));
    $display("specified rates, mode %s: PERIOD %h, %0d slots closed, %0d and %0d missing",
             mode_b ? "B" : "A", period, closes, model_gaps[0], model_gaps[1]);
    // Slots after the last pulses close as missing in both channels.
    missing = RATE_GAP + (closes > RATE_SLOTS ? closes - RATE_SLOTS : 0);
    if (closes < 1024 + 16 || model_gaps[0] != missing || model_gaps[1] != missing) begin
      fail("bench: the specified rate stream does not close the record with the two gaps of MAX_GAP slots");
      return;
    end

    // COLLECTION
    case_name = "specified rates";
    close_index[0] = -1;
    close_index[1] = -1;
    record_queue.delete();
    start_collection(case_samples, 0);
    wait_stream_end();
    wait_counter(ADDR_RECORDS, 1, 30000, "specified rates: record accumulated");
    wait_core(400);
    expect_register(ADDR_RECORDS, 32'd1, "specified rates: RECORDS");
    expect_register(ADDR_DROPPED, 32'(dropped), "specified rates: DROPPED");
    expect_register(ADDR_GAPS_A, 32'(model_gaps[0]), "specified rates: GAPS_A");
    expect_register(ADDR_GAPS_B, 32'(model_gaps[1]), "specified rates: GAPS_B");
    stop_collection();

    // The record is cleared so that the next test counts from 0.
    command(CMD_CLEAR);
    start = cycles_p;
    do begin
      reg_read(ADDR_RECORDS, value);
      if (cycles_p - start > 100) begin
        fail($sformatf("specified rates: RECORDS reads %0d after the CLEAR", value[15:0]));
        break;
      end
    end while (value[15:0] != 16'd0);
    wait_status(CLEARING, 1'b0, 400, "specified rates: clear done");
  endtask

  task automatic run_test();
    if (test_name == "workload") begin
      test_case("workload_a", 1'b1);
    end else if (test_name == "mode_b") begin
      test_case(test_name, 1'b0);
      test_specified_rates(1'b1);
      test_queue_fill();
      test_restart_scale();
    end else if (test_name == "start_offset") begin
      test_case(test_name, 1'b0);
      test_drop_events();
      test_held_readout_clear();
      test_readout_moves();
      test_readout_clear_waiting();
    end else if (test_name == "gaps_hold") begin
      test_case(test_name, 1'b0);
      test_transform();
      test_twiddle_edge();
    end else if (test_name == "gaps_interp") begin
      test_case(test_name, 1'b0);
      test_clear_collect();
      test_specified_rates(1'b0);
      test_held_clear_records();
    end else if (test_name == "readout_random") begin
      test_readout_random();
      if (seed == 1) begin
        test_clear_then_readout();
        test_readout_merge();
        test_readout_between_clears();
        test_readout_between_held_clears();
      end
    end else if (test_name == "resets") begin
      test_resets();
      reset_after_command();
      test_table_resets();
    end else if (test_name == "table_resets") begin
      bring_up();
      load_case("workload_a");
      test_table_resets();
    end else if (test_name == "reset_sweep") begin
      test_reset_sweep();
    end else if (test_name == "switch") begin
      test_switch();
    end else if (test_name == "dead_clock") begin
      test_dead_clock();
    end else if (test_name == "apb_collide") begin
      test_apb_collide();
      test_readout_snapshots();
    end else begin
      fail({"unknown test ", test_name});
    end
  endtask

  initial begin : main
    real period;
    period = 8.695;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period));
    random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    if (random_state == 0) begin
      random_state = 1;
    end
    smp_a_high = real'(longint'(period * 500.0)) / 1000.0;
    smp_a_low = period - smp_a_high;
    phase_a = real'(random_range(0, 8000)) / 1000.0;
    phase_b = real'(random_range(0, 9999)) / 1000.0;
    phase_p = real'(random_range(0, 19999)) / 1000.0;
    phase_s = real'(random_range(0, 39999)) / 1000.0;
    if (test_name == "dead_clock") begin
      phase_b = phase_p;
    end
    shadow_reset();
    gate_reset();
    for (int bin = 0; bin < 512; bin++) begin
      gain_alternative_valid[bin] = 1'b0;
    end
    $display("test %s, seed %0d, smp_a period %0.3f ns", test_name, seed, period);
    run_test();
    $display("apb_rdata checked to be 0 in %0d pclk cycles outside good reads", rdata_checks);
    finish_run();
  end

endmodule
