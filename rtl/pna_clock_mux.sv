// Glitch-free core clock mux with clock-alive monitors and scan clock selection.
module pna_clock_mux (
  input  logic smp_a,
  input  logic smp_b,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic pclk_in,
  input  logic presetn,
  input  logic rst_n,
  output logic pclk,
  input  logic apb_rst_n,
  input  logic sel_b,
  output logic core_clk,
  // The alive flags are data here and the reset of their own dead-source synchronizers.
  /* verilator lint_off SYNCASYNCNET */
  output logic alive_a,
  output logic alive_b,
  /* verilator lint_on SYNCASYNCNET */
  output logic seen_a,
  output logic seen_b,
  output logic ack_a,
  output logic ack_b
);

  // SCAN SELECT
  logic scan_mode_n;

  sg13g2_inv_2 u_scan_mode_inv (
    .Y (scan_mode_n),
    .A (scan_mode)
  );

  // PCLK TEST MUX
  logic pclk_func_n;
  logic pclk_scan_n;

  sg13g2_nand2_2 u_pclk_func (
    .Y (pclk_func_n),
    .A (pclk_in),
    .B (scan_mode_n)
  );

  sg13g2_nand2_2 u_pclk_scan (
    .Y (pclk_scan_n),
    .A (scan_clk),
    .B (scan_mode)
  );

  sg13g2_nand2_2 u_pclk_out (
    .Y (pclk),
    .A (pclk_func_n),
    .B (pclk_scan_n)
  );

  // DIVIDERS
  logic       divider_rst_n_a;
  logic       divider_rst_n_b;
  logic [2:0] divider_a;
  logic [2:0] divider_b;

  pna_reset_sync u_divider_reset_a (
    .clk       (smp_a),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (divider_rst_n_a)
  );

  pna_reset_sync u_divider_reset_b (
    .clk       (smp_b),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (divider_rst_n_b)
  );

  always_ff @(posedge smp_a or negedge divider_rst_n_a) begin
    if (!divider_rst_n_a) begin
      divider_a <= 3'd0;
    end else begin
      divider_a <= divider_a + 3'd1;
    end
  end

  always_ff @(posedge smp_b or negedge divider_rst_n_b) begin
    if (!divider_rst_n_b) begin
      divider_b <= 3'd0;
    end else begin
      divider_b <= divider_b + 3'd1;
    end
  end

  // ALIVE MONITORS
  logic       divided_a;
  logic       divided_b;
  logic       divided_last_a;
  logic       divided_last_b;
  logic       edge_a;
  logic       edge_b;
  logic [3:0] gap_a;
  logic [3:0] gap_b;
  logic [1:0] run_a;
  logic [1:0] run_b;

  pna_sync u_divided_sync_a (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (divider_a[2]),
    .q     (divided_a)
  );

  pna_sync u_divided_sync_b (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (divider_b[2]),
    .q     (divided_b)
  );

  assign edge_a = divided_a ^ divided_last_a;
  assign edge_b = divided_b ^ divided_last_b;

  // A source counts as alive after an APB reset, so that presetn never kills a running clock. A
  // switch waits for seen, because alive alone does not yet tell a stopped source.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      divided_last_a <= 1'b0;
      gap_a          <= 4'd0;
      run_a          <= 2'd0;
      alive_a        <= 1'b1;
      seen_a         <= 1'b0;
    end else begin
      divided_last_a <= divided_a;
      if (edge_a) begin
        gap_a  <= 4'd0;
        seen_a <= 1'b1;
        if (!alive_a) begin
          run_a <= run_a + 2'd1;
          if (run_a == 2'd3) begin
            alive_a <= 1'b1;
          end
        end
      end else if (gap_a != 4'd8) begin
        gap_a <= gap_a + 4'd1;
        if (gap_a == 4'd7) begin
          alive_a <= 1'b0;
          run_a   <= 2'd0;
        end
      end
    end
  end

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      divided_last_b <= 1'b0;
      gap_b          <= 4'd0;
      run_b          <= 2'd0;
      alive_b        <= 1'b1;
      seen_b         <= 1'b0;
    end else begin
      divided_last_b <= divided_b;
      if (edge_b) begin
        gap_b  <= 4'd0;
        seen_b <= 1'b1;
        if (!alive_b) begin
          run_b <= run_b + 2'd1;
          if (run_b == 2'd3) begin
            alive_b <= 1'b1;
          end
        end
      end else if (gap_b != 4'd8) begin
        gap_b <= gap_b + 4'd1;
        if (gap_b == 4'd7) begin
          alive_b <= 1'b0;
          run_b   <= 2'd0;
        end
      end
    end
  end

  // ENABLE SYNCHRONIZERS
  // The enable and kill synchronizers are reset while their source is declared dead and while both
  // resets are asserted, as at power-up. A stopped clock cannot flush them, and presetn alone must
  // not stop a running core clock.
  logic power_rst_n;
  logic dead_rst_n_a;
  logic dead_rst_n_b;
  logic smp_a_n;
  logic smp_b_n;
  logic request_a;
  logic request_b;
  logic enable_a;
  logic enable_b;
  logic alive_late_a;
  logic alive_late_b;

  pna_reset_sync u_dead_reset_a (
    .clk       (smp_a),
    .rst_n_in  (alive_a & power_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (dead_rst_n_a)
  );

  pna_reset_sync u_dead_reset_b (
    .clk       (smp_b),
    .rst_n_in  (alive_b & power_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (dead_rst_n_b)
  );

  assign power_rst_n = presetn | rst_n;
  assign smp_a_n = ~smp_a;
  assign smp_b_n = ~smp_b;

  assign request_a = ~sel_b & ~(enable_b & alive_b);
  assign request_b = sel_b & ~(enable_a & alive_a);

  pna_sync #(
    .WIDTH (2)
  ) u_enable_sync_a (
    .clk   (smp_a_n),
    .rst_n (dead_rst_n_a),
    .d     ({alive_a, request_a}),
    .q     ({alive_late_a, enable_a})
  );

  pna_sync #(
    .WIDTH (2)
  ) u_enable_sync_b (
    .clk   (smp_b_n),
    .rst_n (dead_rst_n_b),
    .d     ({alive_b, request_b}),
    .q     ({alive_late_b, enable_b})
  );

  // CLOCK GATES
  logic gated_a;
  logic gated_b;

  sg13g2_slgcp_1 u_gate_a (
    .GCLK (gated_a),
    .GATE (enable_a),
    .CLK  (smp_a),
    .SCE  (1'b0)
  );

  sg13g2_slgcp_1 u_gate_b (
    .GCLK (gated_b),
    .GATE (enable_b),
    .CLK  (smp_b),
    .SCE  (1'b0)
  );

  // KILL AND COMBINE
  // The kill enable falls at once from pclk, which only happens on a stopped source.
  // It rises only through the falling-edge synchronizer, inside the low phase of the source.
  logic kill_enable_a;
  logic kill_enable_b;
  logic side_a_n;
  logic side_b_n;
  logic combined;

  assign kill_enable_a = alive_a & alive_late_a;
  assign kill_enable_b = alive_b & alive_late_b;

  sg13g2_nand2_2 u_kill_a (
    .Y (side_a_n),
    .A (gated_a),
    .B (kill_enable_a)
  );

  sg13g2_nand2_2 u_kill_b (
    .Y (side_b_n),
    .A (gated_b),
    .B (kill_enable_b)
  );

  sg13g2_nand2_2 u_combine (
    .Y (combined),
    .A (side_a_n),
    .B (side_b_n)
  );

  // CORE CLOCK TEST MUX
  logic core_func_n;
  logic core_scan_n;

  sg13g2_nand2_2 u_test_func (
    .Y (core_func_n),
    .A (combined),
    .B (scan_mode_n)
  );

  sg13g2_nand2_2 u_test_scan (
    .Y (core_scan_n),
    .A (scan_clk),
    .B (scan_mode)
  );

  sg13g2_nand2_2 u_test_out (
    .Y (core_clk),
    .A (core_func_n),
    .B (core_scan_n)
  );

  // ACKNOWLEDGES TO PCLK
  pna_sync #(
    .WIDTH (2)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     ({enable_b, enable_a}),
    .q     ({ack_b, ack_a})
  );

endmodule
