# Slice views for the top

source $::env(FLOW_DIR)/common.tcl

read_stage 3_3_place_detail
estimate_parasitics -placement

# Write the outline and the slow corner's timing
# The constraints here drive no port, since the top gives each pin its own
# driver, and a driving cell on clk would be counted into every arc.
write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/mahseer_slice.lef
write_timing_model -library_name mahseer_slice_ss $::env(RESULTS)/mahseer_slice_ss.lib
flow_step "views written"
