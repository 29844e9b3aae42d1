# Top detailed route

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/mahseer/settings.tcl

set ::clock_tree_built 1
read_stage_corners 5_1_route_global
set_routing_layers -signal $signal_layers -clock $clock_layers

flow_step [format "utilization %.1f%% before filling" [expr {100 * [design_utilization]}]]

# Fill the rows
# Decaps go in ahead of the route, as in the slice, so that the router
# keeps clear of their first metal. Each threshold flavour needs its own
# fillers beside its cells.
set fillers {}
foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach flavour {R L SL} {
    lappend fillers ${master}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Route on the tracks
set drc_report $::env(REPORTS)/5_2_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# Count the router's markers
set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
flow_step "$violations routing violations left"

# Check antennas
set antennas [check_antennas -report_file $::env(REPORTS)/5_2_antennas.txt]
flow_step "$antennas antenna violations"

# Write the routed database
# It is written ahead of extraction, which drops the router's patches.
write_stage 5_2_route_detail

# Time the extracted wires
extract_parasitics -for_timing -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
flow_step [format "clk mean arrival at the top's registers %.1f ps at the slow corner" \
  [mean_clock_arrival clk slow]]
report_corner_timing $::env(REPORTS)/5_2_paths $setup_limits
