# SAMPLE CLOCK CROSSINGS
# The mux's enable requests cross between the sources and from the control registers into falling-edge
# synchronizers, and its divided clocks and acknowledges go back through synchronizers on the control clock.
# Each crossing is bounded by one period of the capturing clock, and its hold check is cut.
set_max_delay -ignore_clock_latency -from [get_clocks smp_a] -to [get_clocks smp_b] [get_property [get_clocks smp_b] period]
set_false_path -hold -from [get_clocks smp_a] -to [get_clocks smp_b]
set_max_delay -ignore_clock_latency -from [get_clocks smp_b] -to [get_clocks smp_a] [get_property [get_clocks smp_a] period]
set_false_path -hold -from [get_clocks smp_b] -to [get_clocks smp_a]

# Divided clocks and acknowledges into the control clock's synchronizers.
set_max_delay -ignore_clock_latency -from [get_clocks {smp_a smp_b}] -to [get_clocks $control_clock] \
  [get_property [get_clocks $control_clock] period]
set_false_path -hold -from [get_clocks {smp_a smp_b}] -to [get_clocks $control_clock]

# Source select and alive flags into the enable and kill synchronizers of each source.
set_max_delay -ignore_clock_latency -from [get_clocks $control_clock] -to [get_clocks smp_a] [get_property [get_clocks smp_a] period]
set_max_delay -ignore_clock_latency -from [get_clocks $control_clock] -to [get_clocks smp_b] [get_property [get_clocks smp_b] period]
set_false_path -hold -from [get_clocks $control_clock] -to [get_clocks {smp_a smp_b}]

# KILL GATES
# A kill enable falls straight from its alive flag, which happens only while the source is stopped, and rises
# through the falling-edge synchronizer inside the low phase, so the gate never cuts a pulse. The inferred
# clock gating check, which would time the alive flag as if it were synchronous, is replaced by a bound of
# half a source period from either flop.
set_max_delay -ignore_clock_latency -to [get_pins u_clock_mux.u_kill_a/B] [expr {[get_property [get_clocks smp_a] period] / 2.0}]
set_max_delay -ignore_clock_latency -to [get_pins u_clock_mux.u_kill_b/B] [expr {[get_property [get_clocks smp_b] period] / 2.0}]
set_disable_inferred_clock_gating [get_cells {u_clock_mux.u_kill_a u_clock_mux.u_kill_b}]
