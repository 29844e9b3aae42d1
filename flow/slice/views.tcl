# Slice hand-off views

source $::env(FLOW_DIR)/common.tcl

# Read the routed slice at one corner
# Each corner runs in a session of its own, because with several corners
# loaded the fast view takes the slow clock-to-output. The constraints
# drive no port, since the top gives each pin its own driver.
set ::clock_tree_built 1
read_stage 6_final
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
file mkdir $views

# Extract the routed wires
# The kit has one set of extraction rules, so the three corners share the
# wires and differ in their cells.
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $views/mahseer_slice_$corner.spef
read_spef $views/mahseer_slice_$corner.spef

# Write the timing view
write_timing_model -library_name mahseer_slice_$corner $views/mahseer_slice_$corner.lib
flow_step [format "%s view: clk mean arrival at the registers %.1f ps" $corner [mean_clock_arrival clk]]

# Write the outline once
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/mahseer_slice.lef
}
flow_step "$corner views written to $views"
