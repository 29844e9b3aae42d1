# Close bound of the east scan outputs

# Bound the close of the east scan outputs for repairs
# Sign-off cuts scan_out in functional mode, and its timer leaves the
# clear arcs of the supply-good synchronizer off, so no constraint of its
# own steers repairs on the close of scan_out[31:16] when pwr_sw_good
# falls. That path runs from the synchronizer beside the south pins, up
# to each east slice's scan pins and back down to the ports, and the
# flat timing's assertion report judges it with the clear arcs enabled.
# The layout stages replace the cut of these ports by a bound on the
# part after the synchronizer's last stage, without clock latency and
# output budget, so that repairs buffer and size the whole path. The
# slices' chain data, the enable registers and open_next into the scan
# gates stay cut, as in sign-off. Sign-off and the handed-off constraints
# never read this bound.
proc bound_scan_close {} {
  global scan_close_bound switched_units
  set east_outputs {}
  set other_outputs {}
  foreach port [get_ports scan_out*] {
    regexp {\[([0-9]+)\]} [get_full_name $port] -> chain
    if {$chain >= 16 && $chain < 32} {
      lappend east_outputs $port
    } else {
      lappend other_outputs $port
    }
  }
  unset_path_exceptions -to [get_ports scan_out*]
  set_false_path -to $other_outputs

  set cut_pins {}
  foreach unit $switched_units {
    lappend cut_pins {*}[get_pins $unit.gen_scan_cell*.u_cell.u_and/A] \
      $unit.u_scan_gate/A $unit.u_scan_gate/B
  }
  set_false_path -through [get_pins $cut_pins]

  set_output_delay -clock clk -max 0 $east_outputs
  set_max_delay -ignore_clock_latency $scan_close_bound \
    -through [get_pins u_power_sync.u_bypass.u_select/Y] -to $east_outputs
}
