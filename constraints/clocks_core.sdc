# CORE CLOCK
# A generated clock has no period until the timer has traced it, so bounds take the source's.
set core_period [get_property [get_clocks $core_source] period]

# core_clk is defined and measured at the test-mux output. It is combinational, so that its source latency
# follows the clock gate, kill gate and NAND2 stages and never the enable flops behind them.
create_generated_clock -name core_clk -combinational -source [get_ports $core_source] -master_clock $core_source \
  [get_pins u_clock_mux.u_test_out/Y]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# APB CLOCK
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.60 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]
