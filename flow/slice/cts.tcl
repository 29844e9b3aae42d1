# Slice clock tree

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/slice/settings.tcl

read_stage_corners 3_3_place_detail
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Open the hold bands
# The bands kept placement away from the macro pins. Hold repair now
# needs that room.
set opened 0
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] dx] == round($hold_band * $dbu)} {
    odb::dbBlockage_destroy $blockage
    incr opened
  }
}
if {$opened != $macro_count} {
  flow_fail "found $opened hold bands for $macro_count macros"
}
flow_step "$opened hold bands opened"

# Buffer the scan enable port
# The port buffers of placement skip inputs held by case analysis, so
# scan_en gets its buffer here, ahead of its tree.
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects [get_ports $scan_enable]] \
  -buffer_name scan_enable_port -net_name scan_enable_buffered

check_macros $macro_orientations die

# Take the macros off the clock
# The tree builder would balance the SRAMs with the registers. They join
# the register tree by hand once it is built, so that they can be clocked
# ahead of the registers.
set macro_pins {}
foreach macro [block_macros] {
  set pin [$macro findITerm clk]
  lappend macro_pins $pin
  $pin disconnect
}

# Strengthen the clock gates
# The gates drive the subtrees of most registers. A stronger, faster gate
# takes a buffer level off each subtree and shortens the insertion delay.
set gate_cell ICGx4_ASAP7_75t_SL
set db [ord::get_db]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [$db findMaster $gate_cell]
    incr gates
  }
}
detailed_placement
flow_step "$gates clock gates now $gate_cell"

# Build the tree
# Clock wires are estimated on M5, which the tree uses, instead of the
# kit's averaged clock wire. The tree takes no skew on purpose, so that
# timing repair leaves it as built.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_SL \
  -max_skew 0
repair_clock_nets

# Time the built tree
# The constraints are read again, so the clocks become propagated and the
# port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
estimate_parasitics -placement
set register_arrival [mean_clock_arrival clk slow]
flow_step [format "clk mean arrival at the registers %.1f ps at the slow corner, %.1f ps at the fast" \
  $register_arrival [mean_clock_arrival clk fast]]

# List the nets of the ungated tree
# A macro is fed from a buffer net ahead of the clock gates, so its clock
# is never gated.
proc tree_nets {root} {
  set nets {}
  set level [list $root]
  while {[llength $level] > 0} {
    set next {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        lappend nets $output
        lappend next $output
      }
    }
    set level $next
  }
  return $nets
}

proc pin_arrival {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  return [get_property [get_pins $name] arrival_max_rise]
}

# Pick the ungated tree sink for a macro
# The sink is picked so that the macro is clocked about clock_lead ahead
# of the registers' mean by a delay of base plus per_um for each micron
# from the sink to the macro, with a penalty on long wires. A tree net
# feeds one macro at most.
proc pick_tap {taps used x y base per_um target} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best {}
  foreach tap $taps {
    lassign $tap net location arrival
    if {[lsearch -exact $used $net] >= 0} {
      continue
    }
    lassign $location tap_x tap_y
    set distance [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu}]
    set cost [expr {abs($arrival + $base + $per_um * $distance - $target) + 0.05 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $location]
    }
  }
  return [lrange $best 1 end]
}

# Hang the macros on the register tree
# Each macro gets two buffers: one at a sink of the ungated tree (a clock
# gate or a buffer), so that the tree net carries only one more input, and
# one beside the macro's clock pin, with the long wire between them. The
# early clock gives the fakeram inputs most of their 50 ps of hold and the
# read paths more setup time, while the registered macro inputs have setup
# to spare. The buffers and their wire take about 60 ps and 0.4 ps/um, as
# measured on the first trees.
set clock_lead 50
set macro_buffer BUFx8_ASAP7_75t_SL
set target [expr {$register_arrival - $clock_lead}]
set taps {}
foreach net [tree_nets [[$block findBTerm clk] getNet]] {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend taps [list $net [[$iterm getInst] getLocation] [pin_arrival $iterm]]
    }
  }
}
set used {}
set index 0
foreach pin $macro_pins {
  set macro [$pin getInst]
  lassign [$pin getAvgXY] found x y
  set step [expr {round(2.5 * $dbu)}]
  set x [expr {[$macro getOrient] eq "R0" ? $x - $step : $x + $step}]
  lassign [pick_tap $taps $used $x $y 60 0.4 $target] net location
  lappend used $net
  $pin connect $net
  insert_buffer -buffer_cell $macro_buffer \
    -load_pins [get_pins [$macro getName]/[[$pin getMTerm] getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_macro_$index -net_name clknet_macro_$index
  set near [[[$pin getNet] getFirstOutput] getInst]
  insert_buffer -buffer_cell $macro_buffer -load_pins [get_pins [$near getName]/A] \
    -location [lmap value $location {expr {double($value) / $dbu}}] \
    -buffer_name clkbuf_macro_tap_$index -net_name clknet_macro_tap_$index
  incr index
}

estimate_parasitics -placement
set register_arrival [mean_clock_arrival clk slow]
foreach pin $macro_pins {
  set arrival [pin_arrival $pin]
  flow_step [format "%s clock at %.1f ps, %.1f ps ahead of the registers" \
    [[$pin getInst] getName] $arrival [expr {$register_arrival - $arrival}]]
}

report_clock_skew -setup > $::env(REPORTS)/4_1_clock_skew.txt
report_clock_latency >> $::env(REPORTS)/4_1_clock_skew.txt
report_corner_timing $::env(REPORTS)/4_1_before_repair $setup_limits

# Repair setup and hold
# The fakeram inputs ask 50 ps of hold at every corner, which the bands
# in front of their pins leave room for. The scan enable's tree, held by
# case analysis, is repaired for slew too.
repair_design -case_ports
repair_timing -setup
repair_timing -hold -hold_margin 5

# Legalize
detailed_placement
check_placement -verbose

global_connect
check_constraints $::env(REPORTS)/4_1_check_setup.txt
check_supplies $supply_nets
estimate_parasitics -placement
report_clock_skew -setup >> $::env(REPORTS)/4_1_clock_skew.txt
flow_step [format "clk mean arrival at the registers %.1f ps at the slow corner" \
  [mean_clock_arrival clk slow]]
report_corner_timing $::env(REPORTS)/4_1_paths $setup_limits
flow_step [format "utilization %.1f%%" [expr {100 * [design_utilization]}]]
write_stage 4_1_cts
