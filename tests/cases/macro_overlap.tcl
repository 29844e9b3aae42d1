# Slice floorplan with two macros on one place

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/slice/settings.tcl

read_stage 2_1_floorplan

# Move the second macro onto the first
set macros [block_macros]
set first [lindex $macros 0]
set second [lindex $macros 1]
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
$second setPlacementStatus FIRM
check_macros $macro_orientations
