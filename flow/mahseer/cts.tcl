# Top clock trees

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/mahseer/settings.tcl

read_stage_corners 3_3_place_detail
set_routing_layers -signal $signal_layers -clock $clock_layers

# Build the trees
# The tree builder takes each slice's clock pin as a sink with the
# insertion delay of the slice's timing view (its clock tree path), so the
# pin is reached that much ahead of the top's registers and clk is
# balanced to the slices' registers. set_clock_latency on the pins would
# be ignored. Clock wires are estimated on M5, and the tree takes no skew
# on purpose, so that timing repair leaves it as built.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_SL -max_skew 0

# Time the built trees
# The constraints are read again, so the clocks become propagated and the
# port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Compare the slices' registers with the top's
# A slice's registers see the clock at its pin plus the slice's own mean
# insertion, which its SS view gives (SLICE_INSERTION, in ps).
proc report_slice_clocks {} {
  set insertion $::env(SLICE_INSERTION)
  set top_arrival [mean_clock_arrival clk slow]
  flow_step [format "clk mean arrival at the top's registers %.1f ps at the slow corner, %.1f ps at the fast" \
    $top_arrival [mean_clock_arrival clk fast]]
  set offsets {}
  foreach slice [block_macros] {
    set pin [get_pins [$slice getName]/clk]
    set arrival [get_property $pin arrival_max_rise]
    set offset [expr {$arrival + $insertion - $top_arrival}]
    lappend offsets $offset
    flow_step [format "%s clock pin at %.1f ps, its registers %+.1f ps from the top's" \
      [$slice getName] $arrival $offset]
  }
  flow_step [format "slice registers %+.1f to %+.1f ps from the top's, with %.1f ps of insertion in the slice" \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $insertion]
}
report_slice_clocks

report_clock_skew -setup > $::env(REPORTS)/4_1_clock_skew.txt
report_clock_latency >> $::env(REPORTS)/4_1_clock_skew.txt
report_corner_timing $::env(REPORTS)/4_1_before_repair $setup_limits

# Repair setup and hold at both corners
repair_design -case_ports
repair_timing -setup
repair_timing -hold -hold_margin 5

# Legalize
detailed_placement
check_placement -verbose

global_connect
check_constraints $::env(REPORTS)/4_1_check_setup.txt
check_macros $macro_orientations
check_supplies $supply_nets
estimate_parasitics -placement
report_clock_skew -setup >> $::env(REPORTS)/4_1_clock_skew.txt
report_slice_clocks
report_corner_timing $::env(REPORTS)/4_1_paths $setup_limits
flow_step [format "utilization %.1f%%" [expr {100 * [design_utilization]}]]
write_stage 4_1_cts
