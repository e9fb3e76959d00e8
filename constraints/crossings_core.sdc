# APB HANDSHAKES
# Requests, acknowledges, snapshots and reset releases between the APB registers and the core pass through
# synchronizers. Each direction is bounded by one period of the capturing clock, and its hold check is cut.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk] [get_property [get_clocks pclk] period]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]

# RESETS
# Both resets are asserted asynchronously and released through synchronizers. Each path is bounded by one
# period of the clock that it reaches, and its hold check is cut.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks core_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_ports presetn] -to [get_clocks pclk] [get_property [get_clocks pclk] period]
set_max_delay -ignore_clock_latency -from [get_ports presetn] -to [get_clocks smp_a] [get_property [get_clocks smp_a] period]
set_max_delay -ignore_clock_latency -from [get_ports presetn] -to [get_clocks smp_b] [get_property [get_clocks smp_b] period]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks smp_a] [get_property [get_clocks smp_a] period]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks smp_b] [get_property [get_clocks smp_b] period]
set_false_path -hold -from [get_ports {rst_n presetn}]
