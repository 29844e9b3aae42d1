# Slice detailed placement

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/slice/settings.tcl

read_stage 3_2_scan_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer the ports
buffer_ports
repair_design

# Repair setup
estimate_parasitics -placement
repair_timing -setup

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

check_constraints $::env(REPORTS)/3_3_check_setup.txt
check_macros $macro_orientations die
check_supplies $supply_nets
report_placed_timing $::env(REPORTS)/3_3_paths.txt $setup_limits
flow_step [format "utilization %.1f%%" [expr {100 * [design_utilization]}]]
write_stage 3_3_place_detail
write_verilog $::env(RESULTS)/3_3_place_detail.v
