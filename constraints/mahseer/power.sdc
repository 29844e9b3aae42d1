# Power control ports

# Bound pwr_sw_good to one clk period from the pin and drop its hold check.
# The board's regulator changes it at any time, and it passes a clk
# synchronizer. As for rst_n, the delay counts from the clock's source. In
# test mode it also drives the east clamp enables directly. The zero delay
# is there only because check_setup counts a pin that a maximum delay alone
# bounds as unconstrained.
set_input_delay -clock clk 0 [get_ports pwr_sw_good]
set_max_delay -ignore_clock_latency -from [get_ports pwr_sw_good] $clk_period
set_false_path -hold -from [get_ports pwr_sw_good]

# Bound pwr_sw_on to one clk period from the SW_ON register and drop its
# hold check, because the regulator samples the level asynchronously. The
# bound counts from the register's clock pin to the port. The
# zero delay serves check_setup, as above.
set_output_delay -clock clk 0 [get_ports pwr_sw_on]
set_max_delay -ignore_clock_latency -to [get_ports pwr_sw_on] $clk_period
set_false_path -hold -to [get_ports pwr_sw_on]
