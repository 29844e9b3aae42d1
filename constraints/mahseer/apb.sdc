# APB ports and bridge

set outside [at_mean_arrival pclk]

# Slave inputs
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set_input_delay {*}$outside -max 4000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs

# Slave outputs
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set_output_delay {*}$outside -max 4500 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# Bound presetn to one pclk period and drop its hold check. It is asserted
# asynchronously and released through the APB clock's synchronizer. The zero
# delay is there only because check_setup counts a pin that a maximum delay
# alone bounds as unconstrained.
set_input_delay {*}$outside 0 [get_ports presetn]
set_max_delay -ignore_clock_latency -from [get_ports presetn] $pclk_period
set_false_path -hold -from [get_ports presetn]

# Bound the bridge's crossings to one period of the capturing clock and drop
# their hold checks. The request and its address and data wait in pclk
# registers until the clk side acknowledges, and the read data waits in clk
# registers until the pclk side has taken it, so one period is enough.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $pclk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
