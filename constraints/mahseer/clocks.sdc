# Top clocks

# Periods by mode
if {$timing_mode eq "shift"} {
  set clk_period 10000
  set bus_clk_period 10000
  set pclk_period 10000
  set clk_setup_uncertainty 300
  set bus_clk_setup_uncertainty 300
  set pclk_setup_uncertainty 300
} else {
  set clk_period 833
  set bus_clk_period 952
  set pclk_period 10000
  set clk_setup_uncertainty 25
  set bus_clk_setup_uncertainty 29
  set pclk_setup_uncertainty 300
}

# Lookup clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Buffer bus clock
create_clock -name bus_clk -period $bus_clk_period [get_ports bus_clk]
set_clock_uncertainty -setup $bus_clk_setup_uncertainty [get_clocks bus_clk]
set_clock_uncertainty -hold 8 [get_clocks bus_clk]

# APB clock
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup $pclk_setup_uncertainty [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10% each way, because their views are typical only.
# They sit inside the slices, so only a session that reads their libraries
# for flat timing has them.
set sram_cells [get_lib_cells -quiet */fakeram*]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}
