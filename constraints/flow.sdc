source $::env(COWLITZ_ROOT)/constraints/func_a.sdc

# SCAN ENABLE
# The flow leaves scan_en free, so that shift paths between scan flops get hold repair.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -max 4.3 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports scan_en]
