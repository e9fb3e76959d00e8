set core_source smp_a
set core_setup_uncertainty 0.26
set control_clock pclk
set here [file dirname [info script]]

source [file join $here clocks_sample.sdc]
source [file join $here clocks_core.sdc]

# MODE
# Source A drives core_clk, so the kill gate of side B is held closed.
set_case_analysis 0 [get_pins u_clock_mux.u_kill_b/B]

# Functional mode: the test muxes pass the sample and APB clocks, and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_mode]

# Functional mode: scan flops take their functional inputs and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join $here environment.sdc]
source [file join $here ports_func.sdc]
source [file join $here crossings_sample.sdc]
source [file join $here crossings_core.sdc]
