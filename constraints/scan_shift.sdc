set control_clock scan_clk
set here [file dirname [info script]]

# SCAN CLOCK
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# The clock mux's enable synchronizers and dividers are not scanned and stay on the raw sample clocks.
source [file join $here clocks_sample.sdc]

# MODE
# Shift: the test muxes pass scan_clk to every scanned register, and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_mode]

# Shift: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join $here environment.sdc]
source /opt/signoff/sdc.tcl

# PORTS
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 16.0 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 16.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

source [file join $here crossings_sample.sdc]

# RESETS TO THE SAMPLE CLOCKS
# In shift presetn reaches the dividers' reset pins, and presetn and rst_n the enable synchronizers' reset pins,
# straight through the bypassed synchronizers, asynchronously to the sample clocks. Each path is bounded by the
# port budget and one period of the capturing clock.
set_max_delay -ignore_clock_latency -from [get_ports {presetn rst_n}] -to [get_clocks smp_a] [expr {16.0 + [get_property [get_clocks smp_a] period]}]
set_max_delay -ignore_clock_latency -from [get_ports {presetn rst_n}] -to [get_clocks smp_b] [expr {16.0 + [get_property [get_clocks smp_b] period]}]

# TABLE MEMORIES
# Shift leaves what the twiddle and gain SRAMs store unobserved: with scan_en held every register takes its
# scan input, so no SRAM output reaches a register, and firmware loads both tables after any scan test. Their
# input hold (0.8 ns at the slow corner) against the registers that drive them is therefore not timed in shift.
set_false_path -hold -to [get_pins {u_twiddle.u_macro/A_DIN* u_twiddle.u_macro/A_ADDR* u_twiddle.u_macro/A_BM*
  u_twiddle.u_macro/A_MEN u_twiddle.u_macro/A_WEN u_twiddle.u_macro/A_REN
  u_gain.u_macro/A_DIN* u_gain.u_macro/A_ADDR* u_gain.u_macro/A_BM*
  u_gain.u_macro/A_MEN u_gain.u_macro/A_WEN u_gain.u_macro/A_REN}]
