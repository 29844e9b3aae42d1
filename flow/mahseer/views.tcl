# Top hand-off views

source $::env(FLOW_DIR)/common.tcl

# Read the routed top at one corner
# Each corner runs in a session of its own, with the slices' view of the
# same corner, because with several corners loaded a view takes the slow
# clock-to-output.
set ::clock_tree_built 1
read_stage 6_final
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
file mkdir $views

# Extract the routed wires
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $views/mahseer_$corner.spef
read_spef $views/mahseer_$corner.spef

# Write the timing view
write_timing_model -library_name mahseer_$corner $views/mahseer_$corner.lib
flow_step [format "%s view: clk mean arrival at the top's registers %.1f ps" $corner [mean_clock_arrival clk]]

# Write the outline once
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/mahseer.lef
}
flow_step "$corner views written to $views"
