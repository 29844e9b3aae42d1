# Top detailed placement

source $::env(FLOW_DIR)/common.tcl
source $::env(LAYOUT_HOOKS)
source $::env(FLOW_DIR)/mahseer/settings.tcl
source $::env(FLOW_DIR)/mahseer/scan_close.tcl

read_stage 3_2_scan_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers

# Move far clamps beside their slice pins
# The placer may put a clamp anywhere between its slice pin and the port
# that it feeds, while the net from the pin is kept from repairs, so a clamp
# far from its pin leaves a long wire that no buffer may mend. Beside the
# pin, the long wire lies after the clamp, where repairs can buffer it.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clamp_reach [expr {20 * $units}]
set clamp_gap [expr {round(2 * $units)}]
set moved 0
foreach name $switched_slices {
  set slice [$block findInst $name]
  set outline [$slice getBBox]
  foreach iterm [$slice getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm || [$load getIoType] ne "INPUT"} {
        continue
      }
      set clamp [$load getInst]
      set width [[$clamp getMaster] getWidth]
      lassign [$clamp getLocation] x y
      if {hypot($x - $pin_x, $y - $pin_y) <= $clamp_reach} {
        continue
      }
      if {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x} {
        set x [expr {[$outline xMin] - $clamp_gap - $width}]
      } else {
        set x [expr {[$outline xMax] + $clamp_gap}]
      }
      $clamp setLocation $x $pin_y
      incr moved
    }
  }
}
flow_step "$moved clamps moved beside their slice pins"

# Move each scan clamp enable beside its clamps
# The placer pulls the scan gate and its test select towards the south
# pins, since test_mode and pwr_sw_good reach them from there, and the
# supply-good close of the scan outputs then runs up and down the die
# twice. Beside the clamps, it runs up to the slice's scan pins once.
set enables 0
foreach unit $switched_units {
  set clamps [lmap index {0 1 2 3} {$block findInst "$unit.gen_scan_cell\\\[$index\\\].u_cell.u_and"}]
  if {"NULL" in $clamps} {
    flow_fail "$unit has no four scan clamps"
  }
  set x [tcl::mathfunc::min {*}[lmap clamp $clamps {lindex [$clamp getLocation] 0}]]
  set y [tcl::mathfunc::min {*}[lmap clamp $clamps {lindex [$clamp getLocation] 1}]]
  foreach name [list $unit.u_scan_gate $unit.u_scan_select.u_select $unit.u_scan_select.u_invert] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      flow_fail "$name is missing"
    }
    set x [expr {$x - [[$inst getMaster] getWidth]}]
    $inst setLocation $x $y
    incr enables
  }
}
flow_step "$enables scan clamp enable cells moved beside their clamps"

# Bound the close of the east scan outputs
bound_scan_close

# Repair and legalize
estimate_parasitics -placement
repair_design
repair_setup
detailed_placement
optimize_mirroring
check_placement -verbose

# Judge the spine by global routes
global_route -congestion_report_file $::env(REPORTS)/3_3_congestion.rpt -allow_congestion -verbose

check_constraints $::env(REPORTS)/3_3_check_setup.txt
check_macros $macro_orientations
check_supplies $supply_nets
report_placed_timing $::env(REPORTS)/3_3_paths.txt $setup_limits
flow_step [format "utilization %.1f%%" [expr {100 * [design_utilization]}]]
write_stage 3_3_place_detail
write_verilog $::env(RESULTS)/3_3_place_detail.v
