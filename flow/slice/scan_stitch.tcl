# Slice scan chains

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/slice/settings.tcl

read_stage 3_1_place_global

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Trace a clock pin through gates and buffers to its source
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set source [$driver getInst]
    set next NULL
    foreach pin {CLK A} {
      set iterm [$source findITerm $pin]
      if {$iterm ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq "NULL"} {
      return [$source getName]
    }
    set net $next
  }
  return [$net getName]
}

# Group the scan flops by clock and rail
set groups [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set rail [[$inst findITerm VDD] getNet]
  set key "[clock_root $inst] [$rail getName]"
  dict lappend groups $key $inst
}
if {[dict size $groups] != 1} {
  flow_fail "scan flops fall into [dict size $groups] clock and rail groups: [dict keys $groups]"
}
set flops [lindex [dict values $groups] 0]
flow_step "[llength $flops] scan flops on [lindex [dict keys $groups] 0]"

# Order the chain ports by height
set ports {}
foreach k $scan_chains {
  set bterm [$block findBTerm "$scan_in\[$k\]"]
  if {$bterm eq "NULL"} {
    flow_fail "no port $scan_in\[$k\]"
  }
  lappend ports [list $k [[$bterm getBBox] yMin]]
}
set chain_order {}
foreach port [lsort -index 1 -integer $ports] {
  lappend chain_order [lindex $port 0]
}

# Cut the flops into bands
# Each chain takes one horizontal band of the slice and snakes through it
# in an even number of lanes, so that it starts and ends at the inner edge
# where its ports are.
set sorted {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  lappend sorted [list $inst $x $y]
}
set sorted [lsort -index 2 -integer $sorted]
set per_chain [expr {int(ceil(double([llength $sorted]) / [llength $scan_chains]))}]
set lane_height [expr {10.0 * $dbu}]
set chains {}
for {set band 0} {$band < [llength $scan_chains]} {incr band} {
  set members [lrange $sorted [expr {$band * $per_chain}] [expr {($band + 1) * $per_chain - 1}]]
  set low [lindex $members 0 2]
  set high [lindex $members end 2]
  set lanes [expr {2 * max(1, round(($high - $low) / $lane_height / 2.0))}]
  set step [expr {max(1.0, double($high - $low + 1) / $lanes)}]
  set lane_members [lrepeat $lanes {}]
  foreach member $members {
    set lane [expr {min($lanes - 1, int(([lindex $member 2] - $low) / $step))}]
    lset lane_members $lane [concat [lindex $lane_members $lane] [list $member]]
  }
  set chain {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    if {$lane % 2 == 0} {
      set ordered [lsort -index 1 -integer -decreasing [lindex $lane_members $lane]]
    } else {
      set ordered [lsort -index 1 -integer [lindex $lane_members $lane]]
    }
    foreach member $ordered {
      lappend chain [lindex $member 0]
    }
  }

  # Keep synchronizers off the chain end
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    if {![regexp $synchronizer_pattern [[lindex $chain $i] getName]]} {
      break
    }
  }
  if {$i < 0} {
    flow_fail "chain $band holds only synchronizers"
  }
  if {$i != $last} {
    set end [lindex $chain $i]
    set chain [lreplace $chain $i $i]
    lappend chain $end
  }
  lappend chains $chain
}

# Join the chains
set index 0
foreach chain $chains {
  set k [lindex $chain_order $index]
  set input [$block findBTerm "$scan_in\[$k\]"]
  set output [$block findBTerm "$scan_out\[$k\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "$scan_in\[$k\]"]
    $input connect $previous
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [net_of $inst QN]
  }

  # Move the output port off its tie cell
  set tied [$output getNet]
  if {$tied ne "NULL"} {
    $output disconnect
    set driver [$tied getFirstOutput]
    if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0 && $driver ne "NULL"} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $tied
    } elseif {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $output connect $previous
  flow_step "chain $k: [llength $chain] flops"
  incr index
}

# Buffer the scan enable
# The enable reaches every flop, so it gets a buffer tree from the limits
# of slew and load, together with the other nets that break them. It is
# held at 0 by case analysis, which repair passes over unless told.
repair_design -case_ports

# Count the enable's tree
set buffers 0
set depth 0
set sinks 0
set level [list [[$block findBTerm $scan_enable] getNet]]
while {[llength $level] > 0} {
  set next {}
  foreach net $level {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        incr buffers
        lappend next [[$inst findITerm Y] getNet]
      } else {
        incr sinks
      }
    }
  }
  if {[llength $next] > 0} {
    incr depth
  }
  set level $next
}
flow_step "scan enable tree: $buffers buffers and inverters, $depth levels, $sinks pins"

check_constraints $::env(REPORTS)/3_2_check_setup.txt
check_macros $macro_orientations
# Cells are not yet on their rows, so only the grid and the cells' supply
# nets are checked here.
check_supplies $supply_nets -floorplanning
report_placed_timing $::env(REPORTS)/3_2_paths.txt $setup_limits
write_stage 3_2_scan_stitch
write_verilog $::env(RESULTS)/3_2_scan_stitch.v
