# Synthesis of one level

set top $::env(DESIGN_TOP)
set netlist $::env(NETLIST)
set stages $::env(STAGES_DIR)
puts "synth: $top into $netlist"

set_thread_count $::env(THREADS)

# Read the slow corner
# Standard cells come first, since the first file sets the units, and the
# macros last.
foreach lib [concat $::env(LIB_FILES) $::env(EXTRA_LIBS)] {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# Read the wire figures
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(EXTRA_LEFS)] {
  read_lef $lef
}

# Keep every register
# The rtl check of sign-off pairs registers by name, so none is merged or
# inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set options [list -top $top]
foreach include $::env(RTL_INCLUDES) {
  lappend options -include $include
}
foreach parameter $::env(PARAMETERS) {
  lappend options -parameter $parameter
}
foreach box $::env(BLACKBOXES) {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(RTL_FILES)

# Read the constraints
set sdc_options {}
foreach folder $::env(SDC_DIRS) {
  lappend sdc_options -read_dir $folder
}
read_sdc {*}$sdc_options $::env(SDC_FILE)

# Build the netlist
file mkdir $stages
synthesize -stages $stages
report_results
report_cell_usage > $::env(REPORTS)/synth_cells.txt
report_estimate -path_count 4 > $::env(REPORTS)/synth_paths.txt
write_netlist $netlist

# Write the reference for the equivalence check
write_reference -findings $::env(REFERENCE).findings $::env(REFERENCE)
puts "synth: done"
