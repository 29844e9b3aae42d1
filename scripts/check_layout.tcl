# Floorplan and scan targets of a placed layout

# Usage: openroad -exit scripts/check_layout.tcl with SETTINGS and
# DEF_FILE set, LEGAL at 1 for a legalized placement, and the kit's LEF
# files in TECH_LEF, CELL_LEFS and MACRO_LEFS. CHECKS may name the items
# to judge, such as utilization alone on a routed layout.
set settings $::env(SETTINGS)
set def_file $::env(DEF_FILE)
set checks [expr {[info exists ::env(CHECKS)] ? $::env(CHECKS) : ""}]
puts "check_layout: $def_file against $settings"
source $settings

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
set judged {}

proc result {name passed detail} {
  if {$::checks ne "" && $name ni $::checks} {
    return
  }
  lappend ::judged $name
  if {$passed} {
    puts "check_layout: PASS $name: $detail"
  } else {
    puts "check_layout: FAIL $name: $detail"
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
                [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc layer_number {name} {
  if {![regexp {^M([0-9]+)$} $name -> number]} {
    return 0
  }
  return $number
}

# Utilization
# Cells, taps and macros count, and fill and decap cells (LEF class CORE
# SPACER) do not, so that a routed and filled layout reads as placed.
if {[info exists utilization]} {
  set areas [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch -- [expr {[$master isBlock] ? "BLOCK" : [$master getType]}] {
      BLOCK { set kind macros }
      CORE_WELLTAP { set kind taps }
      CORE_SPACER { set kind fill }
      default { set kind cells }
    }
    dict set areas $kind [expr {[dict get $areas $kind] + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
  set share [expr {$used / $core_area}]
  puts [format "check_layout: core %.2f x %.2f um, cells %.0f um2, taps %.0f um2, macros %.0f um2, fill and decap %.0f um2 not counted" \
    [um [$core dx]] [um [$core dy]] [dict get $areas cells] [dict get $areas taps] \
    [dict get $areas macros] [dict get $areas fill]]
  lassign $utilization_tolerance below above
  result utilization [expr {$share >= $utilization - $below && $share <= $utilization + $above}] \
    [format "%.1f%% of the core, target %.0f%% (-%.1f, +%.1f)" [expr {100 * $share}] \
      [expr {100 * $utilization}] [expr {100 * $below}] [expr {100 * $above}]]
}

# Macro count and orientation
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result macro_count [expr {[llength $macros] == $macro_count}] \
  "[llength $macros] macros, $macro_count expected"
set turned {}
foreach macro $macros {
  if {[lsearch -exact $macro_orientations [$macro getOrient]] < 0} {
    lappend turned "[$macro getName] [$macro getOrient]"
  }
}
result macro_orientation [expr {[llength $turned] == 0}] \
  [expr {[llength $turned] ? [join $turned {, }] : "all in $macro_orientations"}]

# Slice columns and channels
# At the top, the east column holds the switched slices, mirrored, and no
# channel between slices or to the die's edge is wider than 12 um.
if {[info exists switched_slices]} {
  set wrong {}
  set columns [dict create west {} east {}]
  foreach macro $macros {
    set switched [expr {[lsearch -exact $switched_slices [$macro getName]] >= 0}]
    if {[$macro getOrient] ne [expr {$switched ? "MY" : "R0"}]} {
      lappend wrong "[$macro getName] [$macro getOrient]"
    }
    dict lappend columns [expr {$switched ? "east" : "west"}] [box_of [$macro getBBox]]
  }
  result column_orientation [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join $wrong {, }] : "west column R0, east column MY"}]

  set channel_limit 12.0
  set widest 0.0
  dict for {column boxes} $columns {
    set boxes [lsort -integer -index 1 $boxes]
    set gaps [list [expr {[lindex $boxes 0 1] - [$die yMin]}] [expr {[$die yMax] - [lindex $boxes end 3]}]]
    for {set i 1} {$i < [llength $boxes]} {incr i} {
      lappend gaps [expr {[lindex $boxes $i 1] - [lindex $boxes [expr {$i - 1}] 3]}]
    }
    foreach box $boxes {
      lappend gaps [expr {$column eq "west" ? [lindex $box 0] - [$die xMin] : [$die xMax] - [lindex $box 2]}]
    }
    foreach gap $gaps {
      set widest [expr {max($widest, [um $gap])}]
    }
  }
  result channels [expr {$widest <= $channel_limit}] \
    [format "widest channel %.2f um, at most %.1f" $widest $channel_limit]
}

# Pin edges face logic
# The pins of a fakeram are on its left edge, so R0 faces west and MY
# faces east. The band in front of the pins must be inside the core and
# clear of other macros.
set facing {}
set reach [expr {round(($macro_halo + $hold_band) * $dbu)}]
foreach macro $macros {
  set box [box_of [$macro getBBox]]
  lassign $box x1 y1 x2 y2
  if {[$macro getOrient] eq "MY"} {
    set front [list $x2 $y1 [expr {$x2 + $reach}] $y2]
  } else {
    set front [list [expr {$x1 - $reach}] $y1 $x1 $y2]
  }
  set clear [expr {[lindex $front 0] >= [$core xMin] && [lindex $front 2] <= [$core xMax]}]
  foreach other $macros {
    if {$other ne $macro && [overlaps $front [box_of [$other getBBox]]]} {
      set clear 0
    }
  }
  if {!$clear} {
    lappend facing [$macro getName]
  }
}
result macro_pins_face_logic [expr {[llength $facing] == 0}] \
  [expr {[llength $facing] ? "blocked: [join $facing {, }]" : "every pin edge faces a channel"}]

# Keep-outs
# No row may reach into a macro's halo, and each pin edge keeps its band.
# Cells are held to both only once they are legalized (LEGAL=1), since a
# global placement still overlaps them.
set halo [expr {round($macro_halo * $dbu) - 1}]
set zones {}
foreach macro $macros {
  lassign [box_of [$macro getBBox]] x1 y1 x2 y2
  lappend zones [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
}
set rows_in 0
foreach row [$block getRows] {
  set box [box_of [$row getBBox]]
  foreach zone $zones {
    if {[overlaps $box $zone]} {
      incr rows_in
      break
    }
  }
}
foreach blockage [$block getBlockages] {
  lappend zones [box_of [$blockage getBBox]]
}
set bands 0
foreach blockage [$block getBlockages] {
  if {[um [[$blockage getBBox] getDX]] >= $hold_band - 0.01} {
    incr bands
  }
}
set intruders 0
if {[info exists ::env(LEGAL)] && $::env(LEGAL)} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set box [box_of [$inst getBBox]]
    foreach zone $zones {
      if {[overlaps $box $zone]} {
        incr intruders
        break
      }
    }
  }
  set cells "$intruders cells in halos or bands"
} else {
  set cells "cells not judged before legalization"
}
set wanted_bands [expr {$hold_band > 0 ? [llength $macros] : 0}]
result keep_outs [expr {$rows_in == 0 && $intruders == 0 && $bands >= $wanted_bands}] \
  "$rows_in rows in macro halos, $bands pin bands for [llength $macros] macros, $cells"

# Pin sides and layers
set misplaced {}
set bad_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $supply_pin_layer} {
          lappend bad_layers "$name $layer"
        }
        continue
      }
      if {[lsearch -exact [concat $pin_layers_horizontal $pin_layers_vertical] $layer] < 0} {
        lappend bad_layers "$name $layer"
      }
      set side none
      if {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } elseif {[$box yMax] >= [$die yMax]} {
        set side north
      }
      set wanted none
      set edges [list west $west_pins east $east_pins]
      if {[info exists north_pins]} {
        lappend edges north $north_pins south $south_pins
      }
      foreach {edge patterns} $edges {
        foreach pattern $patterns {
          if {$wanted eq "none" && [string match $pattern $name]} {
            set wanted $edge
          }
        }
      }
      if {$side ne $wanted} {
        lappend misplaced "$name on $side, wanted $wanted"
      }
    }
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] {; }] : "every pin on its edge"}]

# Routing layers
set top [layer_number $top_layer]
lassign [split $signal_layers -] low high
lassign [split $clock_layers -] clock_low clock_high
set too_high {}
if {[layer_number $high] > $top || [layer_number $clock_high] > $top} {
  lappend too_high "settings route to $high and $clock_high"
}
set supply_top [layer_number $supply_top_layer]
foreach net [$block getNets] {
  set highest [expr {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND" ? $supply_top : $top}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [layer_number [$layer getName]] > $highest} {
        lappend too_high "[$net getName] on [$layer getName]"
        break
      }
    }
  }
}
foreach entry $bad_layers {
  lappend too_high "pin $entry"
}
result routing_layers [expr {[llength $too_high] == 0}] \
  [expr {[llength $too_high] ? [join [lrange $too_high 0 9] {; }] : "signals $signal_layers, supply pins on $supply_pin_layer, signals to $top_layer, supply to $supply_top_layer"}]

# Scan chains
# Each chain is traced from its input port through the scan inputs, across
# buffers and inverters, to its output port.
proc next_scan_pins {net} {
  set found {}
  set ports {}
  set seen {}
  set level [list $net]
  while {[llength $level] > 0} {
    set next {}
    foreach net $level {
      if {[lsearch -exact $seen $net] >= 0} {
        continue
      }
      lappend seen $net
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend ports [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set level $next
  }
  return [list $found $ports]
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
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
      if {[$source findITerm $pin] ne "NULL"} {
        set next [[$source findITerm $pin] getNet]
        break
      }
    }
    set net $next
  }
  return none
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp $scan_flop_pattern $master]} {
    incr plain_flops
  }
}
result scan_flops [expr {$plain_flops == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops, $plain_flops flops left without scan"

set chained 0
set chain_faults {}
foreach k $scan_chains {
  set input [$block findBTerm "$scan_in\[$k\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    lappend chain_faults "chain $k has no input"
    continue
  }
  set net [$input getNet]
  set length 0
  set clocks {}
  set rails {}
  set last NULL
  set end ""
  while {1} {
    lassign [next_scan_pins $net] flops ports
    if {[llength $flops] == 0} {
      set end $ports
      break
    }
    if {[llength $flops] > 1} {
      lappend chain_faults "chain $k forks after $length flops"
      break
    }
    set last [lindex $flops 0]
    incr length
    if {$length > $scan_flops} {
      lappend chain_faults "chain $k loops"
      break
    }
    set root [clock_root $last]
    if {[lsearch -exact $clocks $root] < 0} {
      lappend clocks $root
    }
    set rail [[$last findITerm VDD] getNet]
    set rail [expr {$rail eq "NULL" ? "none" : [$rail getName]}]
    if {[lsearch -exact $rails $rail] < 0} {
      lappend rails $rail
    }
    set net [[$last findITerm QN] getNet]
  }
  if {[lsearch -exact $end "$scan_out\[$k\]"] < 0} {
    lappend chain_faults "chain $k ends at [join $end {, }], not at $scan_out\[$k\]"
  }
  if {[llength $clocks] != 1 || [llength $rails] != 1 || [lindex $rails 0] eq "none"} {
    lappend chain_faults "chain $k has clocks {$clocks} and rails {$rails}"
  }
  if {[info exists scan_clock_chains]} {
    dict for {clock chains} $scan_clock_chains {
      if {[lsearch -exact $chains $k] >= 0 && $clocks ne $clock} {
        lappend chain_faults "chain $k is on {$clocks}, not on $clock"
      }
    }
  }
  if {$length == 0} {
    lappend chain_faults "chain $k holds no flop"
  }
  if {$last ne "NULL" && [regexp $synchronizer_pattern [$last getName]]} {
    lappend chain_faults "chain $k ends on [$last getName]"
  }
  if {$checks eq "" || "scan_chains" in $checks} {
    puts "check_layout: chain $k: $length flops, clock $clocks, rail $rails"
  }
  incr chained $length
}
if {$chained != $scan_flops} {
  lappend chain_faults "$chained of $scan_flops scan flops are on chains"
}
result scan_chains [expr {[llength $chain_faults] == 0}] \
  [expr {[llength $chain_faults] ? [join $chain_faults {; }] : "[llength $scan_chains] chains hold all $scan_flops scan flops"}]

foreach name $checks {
  if {$name ni $judged} {
    puts "check_layout: FAIL $name: no such item, or nothing to judge it by in $settings"
    incr failures
  }
}
if {$failures > 0} {
  puts "check_layout: FAIL, $failures targets missed"
  exit 1
}
puts "check_layout: PASS"
