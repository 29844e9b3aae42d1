# Slice scan flops

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/slice/settings.tcl

read_stage 2_2_pdn

set swapped [swap_scan_flops $scan_flop_pattern $scan_cell_form $scan_enable]
flow_step "$swapped flops swapped for scan flops"

write_stage 2_3_scan_swap
