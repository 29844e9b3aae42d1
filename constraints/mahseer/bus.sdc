# Buffer bus ports

# Budgets by mode
if {$timing_mode eq "shift"} {
  set bus_in_budget 4000
  set bus_out_budget 4500
} else {
  set bus_in_budget 450
  set bus_out_budget 420
}

set outside [at_mean_arrival bus_clk]

# North inputs
set bus_inputs [get_ports {bus_in_valid bus_in_data*}]
set_input_delay {*}$outside -max $bus_in_budget $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs

# South outputs
set bus_outputs [get_ports {bus_out_valid bus_out_data*}]
set_output_delay {*}$outside -max $bus_out_budget $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

# Bound bus_rst_n to one bus_clk period and drop its hold check. It is
# asserted asynchronously and released through the bus clock's synchronizer.
# The zero delay is there only because check_setup counts a pin that a
# maximum delay alone bounds as unconstrained.
set_input_delay {*}$outside 0 [get_ports bus_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports bus_rst_n] $bus_clk_period
set_false_path -hold -from [get_ports bus_rst_n]
