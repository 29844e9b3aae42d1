# Top global route

source $::env(FLOW_DIR)/common.tcl
source $::env(LAYOUT_HOOKS)
source $::env(FLOW_DIR)/mahseer/settings.tcl
source $::env(FLOW_DIR)/mahseer/scan_close.tcl

set ::clock_tree_built 1
read_stage_corners 4_1_cts
bound_scan_close
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route on the gcell grid
# Signals stay on M2 to M7. The slices fill M1 to M6 under their
# outlines, so only M7 crosses them, and M8 and M9 carry the grid alone.
global_route -congestion_report_file $::env(REPORTS)/5_1_congestion.rpt
estimate_parasitics -global_routing
report_corner_timing $::env(REPORTS)/5_1_before_repair $setup_limits

# Repair on routed wires
# Functional mode holds scan_en at 0, which hides its tree's slews and
# the hold of its paths into the scan flops. It is freed for the slew
# and hold repairs, as in the slice, but not for setup, whose budget in
# shift mode is ten periods.
global_route -start_incremental
unset_case_analysis [get_ports $scan_enable]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports $scan_enable]
repair_setup
unset_case_analysis [get_ports $scan_enable]
repair_hold 5
set_case_analysis 0 [get_ports $scan_enable]

# Buffer the reset and scan enable ports
# The repairs take the port buffers of rst_n and scan_en out, which leaves
# logic at those ports, so each gets a buffer again after them.
foreach port [list rst_n $scan_enable] {
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets -of_objects [get_ports $port]] \
    -buffer_name ${port}_port -net_name ${port}_buffered
}

# Buffer any other input left bare
# The repairs can take out other port buffers too (bus_in_valid and
# bus_rst_n lost theirs), so every input whose net reaches a cell other
# than a buffer or a delay cell gets one again.
set bare 0
foreach port [all_inputs -no_clocks] {
  set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $port]]]
  set logic 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {$logic} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects $port] \
      -buffer_name bare_input_port$bare -net_name bare_input_net$bare
    incr bare
  }
}
flow_step "$bare bare inputs buffered again"

# Delay scan_en at its port
# In test mode the APB registers run on clk, late in its tree, and only
# shift mode times the hold of their scan enable pins, which the repairs
# above, in functional mode, leave about 3 ps short. A delay cell ahead of
# the port buffer holds the whole enable back. scan_en changes between
# shift and capture with the tester's 4 ns budget, so its setup has ten
# periods to spare.
insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -net [get_nets -of_objects [get_ports $scan_enable]] \
  -buffer_name ${scan_enable}_delay -net_name ${scan_enable}_delayed
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_1_congestion_repaired.rpt

# Check antennas
set antennas [check_antennas -report_file $::env(REPORTS)/5_1_antennas.txt]
if {$antennas > 0} {
  repair_antennas
  set antennas [check_antennas -report_file $::env(REPORTS)/5_1_antennas.txt]
}
flow_step "$antennas antenna violations on the global routes"

global_connect
check_constraints $::env(REPORTS)/5_1_check_setup.txt
check_supplies $supply_nets
estimate_parasitics -global_routing
flow_step [format "clk mean arrival at the top's registers %.1f ps at the slow corner" \
  [mean_clock_arrival clk slow]]
report_corner_timing $::env(REPORTS)/5_1_paths $setup_limits
flow_step [format "utilization %.1f%%" [expr {100 * [design_utilization]}]]
write_stage 5_1_route_global
