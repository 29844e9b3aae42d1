# Resolved constraints of one mode

source $::env(FLOW_DIR)/common.tcl

set mode_file $::env(SDC_FILE)
set output $::env(OUTPUT)
puts "handoff_sdc: $mode_file on $::env(RESULTS)/6_final.odb into $output"

# Read the routed level at the slow and the fast corner
define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(EXTRA_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS)/6_final.odb

# Read the extracted wires of each corner
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

# Read the mode with the clocks propagated
# Each port budget then counts from the register nearest the mean clock
# arrival at both corners, and write_sdc names that register's clock pin
# as the reference pin in place of the sign-off procedure.
set ::clock_tree_built 1
read_checked_sdc $mode_file

# Write the constraints with every number resolved
file mkdir [file dirname $output]
write_sdc $output
puts "handoff_sdc: wrote $output"
