# Reset and test ports

# Bound rst_n to one clk period from the pin and drop its hold check. It
# is asserted asynchronously and released through synchronizers on clk, and
# on pclk for the APB side. The delay counts from the clock's source rather
# than from a reference register, since -ignore_clock_latency does not drop
# that register's 575 ps of tree. In test mode rst_n drives the clk resets
# directly. The zero delay is there only because check_setup counts a pin
# that a maximum delay alone bounds as unconstrained.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]

# Test controls
# The tester drives them at the APB rate, with the APB input budget.
set outside [at_mean_arrival clk]
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 4000 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs

# Scan chains by clock
# Chains 0 to 35 hold clk registers, 36 and 37 bus_clk registers and 38 the
# pclk registers. The tester drives and samples them with the APB budgets.
set chains_by_clock {clk {0 35} bus_clk {36 37} pclk {38 38}}
dict for {clock range} $chains_by_clock {
  set outside [at_mean_arrival $clock]
  set chain_inputs {}
  set chain_outputs {}
  for {set chain [lindex $range 0]} {$chain <= [lindex $range 1]} {incr chain} {
    lappend chain_inputs "scan_in\[$chain\]"
    lappend chain_outputs "scan_out\[$chain\]"
  }
  set_input_delay {*}$outside -max 4000 [get_ports $chain_inputs]
  set_input_delay {*}$outside -min 0 [get_ports $chain_inputs]
  set_output_delay {*}$outside -max 4500 [get_ports $chain_outputs]
  set_output_delay {*}$outside -min 0 [get_ports $chain_outputs]
}
