# Top global placement

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/mahseer/settings.tcl

read_stage 2_3_scan_swap
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer every port
buffer_ports

# Place for timing
global_placement -timing_driven -routability_driven -density $place_density

check_constraints $::env(REPORTS)/3_1_check_setup.txt 1
report_placed_timing $::env(REPORTS)/3_1_paths.txt $setup_limits
write_stage 3_1_place_global
