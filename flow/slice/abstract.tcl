# Slice views for the top

source $::env(FLOW_DIR)/common.tcl

read_stage 3_3_place_detail
estimate_parasitics -placement

# Write the outline once, and the timing of the corner whose libraries
# this session read. Each corner runs in a session of its own, because with
# several corners loaded the fast view takes the slow clock-to-output.
# The constraints here drive no port, since the top gives each pin its own
# driver, and a driving cell on clk would be counted into every arc.
set corner $::env(VIEW_CORNER)
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/mahseer_slice.lef
}
write_timing_model -library_name mahseer_slice_$corner $::env(RESULTS)/mahseer_slice_$corner.lib
flow_step "views written"
