# Top scan flops

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/mahseer/settings.tcl

read_stage 2_2_pdn

# Swap the top's own flops
# The slices keep their own chains. The reset synchronizers' flops have
# an asynchronous reset and no scan twin, so they stay off the chains.
set swapped [swap_scan_flops $scan_flop_pattern $scan_cell_form $scan_enable]
flow_step "$swapped flops swapped for scan flops"

write_stage 2_3_scan_swap
