# Top scan chains

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/mahseer/settings.tcl

read_stage 3_1_place_global

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Group the scan flops by clock and rail
set groups [scan_groups]
dict for {key flops} $groups {
  lassign $key clock rail
  if {![dict exists $scan_clock_chains $clock] || $rail ne "VDD"} {
    flow_fail "[llength $flops] scan flops on clock $clock and rail $rail have no chain"
  }
  flow_step "[llength $flops] scan flops on $clock, $rail"
}

# Cut each clock's flops into chains
# Each chain takes one band of its clock's flops by height and snakes
# through it in columns, up and down in turn, so that it starts and ends
# on the south side of the band, towards the ports.
set lane_width [expr {$scan_lane_width * $dbu}]
dict for {clock ports} $scan_clock_chains {
  set flops [dict get $groups [list $clock VDD]]
  foreach k $ports members [scan_bands $flops [llength $ports]] {
    set chain [snake_order $members 1 $lane_width -increasing]
    set chain [keep_synchronizers_off_end $chain $synchronizer_pattern]

    # Join the chain to its input
    set input [$block findBTerm "$scan_in\[$k\]"]
    if {$input eq "NULL"} {
      flow_fail "no port $scan_in\[$k\]"
    }
    set previous [$input getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "$scan_in\[$k\]"]
      $input connect $previous
    }
    set input_net $previous
    set previous [join_chain $chain $previous]

    # Hang the output on its port buffer
    # The RTL ties the port low through a buffer, which now takes the
    # chain's last flop in place of the tie cell.
    set sink [$block findBTerm "$scan_out\[$k\]"]
    set tied [$sink getNet]
    set driver [$tied getFirstOutput]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set sink [[$driver getInst] findITerm A]
      set tied [$sink getNet]
      set driver [$tied getFirstOutput]
    }
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      flow_fail "$scan_out\[$k\] is not tied off"
    }
    $sink disconnect
    $sink connect $previous
    if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $tied
    }

    # Buffer the input port
    insert_buffer -net [$input_net getName] -buffer_cell $scan_port_buffer
    flow_step "chain $k on $clock: [llength $chain] flops"
  }
}

# Buffer the scan enable
buffer_scan_enable $scan_enable

check_constraints $::env(REPORTS)/3_2_check_setup.txt
check_macros $macro_orientations
# Cells are not yet on their rows, so only the grid and the cells' supply
# nets are checked here.
check_supplies $supply_nets -floorplanning
report_placed_timing $::env(REPORTS)/3_2_paths.txt $setup_limits
write_stage 3_2_scan_stitch
