source /opt/signoff/sdc.tcl

# SAMPLE BUS AND TRIGGER
set outside [at_mean_arrival core_clk]
set sample_inputs [get_ports {sample_valid sample_data[*]}]
set_input_delay {*}$outside -max 3.5 $sample_inputs
set_input_delay {*}$outside -min 0.0 $sample_inputs
set_output_delay {*}$outside -max 3.9 [get_ports pulse_present]
set_output_delay {*}$outside -min 0.0 [get_ports pulse_present]

# AXI4-STREAM
set_input_delay {*}$outside -max 4.3 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$outside -max 4.3 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# APB
set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set_input_delay {*}$outside -max 10.0 $apb_inputs
set_input_delay {*}$outside -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr apb_irq}]
set_output_delay {*}$outside -max 10.0 $apb_outputs
set_output_delay {*}$outside -min 0.0 $apb_outputs

# SCAN CHAIN PINS
# The chain ends carry no data in functional modes and have no budget there. They are bounded by one core period.
set_max_delay -ignore_clock_latency -from [get_ports {scan_in[*]}] $core_period
set_max_delay -ignore_clock_latency -to [get_ports {scan_out[*]}] $core_period
