# SAMPLE CLOCKS
create_clock -name smp_a -period 8.695 [get_ports smp_a]
set_clock_uncertainty -setup 0.26 [get_clocks smp_a]
set_clock_uncertainty -hold 0.05 [get_clocks smp_a]

create_clock -name smp_b -period 10.0 [get_ports smp_b]
set_clock_uncertainty -setup 0.30 [get_clocks smp_b]
set_clock_uncertainty -hold 0.05 [get_clocks smp_b]
