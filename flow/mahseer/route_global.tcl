# Top global route

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/mahseer/settings.tcl

set ::clock_tree_built 1
read_stage_corners 4_1_cts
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
repair_timing -setup
unset_case_analysis [get_ports $scan_enable]
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports $scan_enable]

# Buffer the reset and scan enable ports
# The repairs take the port buffers of rst_n and scan_en out, which leaves
# logic at those ports, so each gets a buffer again after them.
foreach port [list rst_n $scan_enable] {
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets -of_objects [get_ports $port]] \
    -buffer_name ${port}_port -net_name ${port}_buffered
}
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
