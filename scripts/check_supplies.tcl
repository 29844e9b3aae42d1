# Supply targets of a placed top

# Usage: openroad -exit scripts/check_supplies.tcl with SETTINGS and
# DEF_FILE set, and the kit's and the slice's LEF files in TECH_LEF,
# CELL_LEFS, MACRO_LEFS and EXTRA_LEFS.
set settings $::env(SETTINGS)
set def_file $::env(DEF_FILE)
puts "check_supplies: $def_file against $settings"
source $settings

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name passed detail} {
  if {$passed} {
    puts "check_supplies: PASS $name: $detail"
  } else {
    puts "check_supplies: FAIL $name: $detail"
    incr ::failures
  }
}

proc net_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "none" : [$net getName]}]
}

# Collect the vias and rails of each supply
# A via counts for the layer of its bottom metal, at its centre.
set vias [dict create]
set rails [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        dict lappend vias "$name [[$via getBottomLayer] getName]" [$wire getViaXY]
      } elseif {[[$wire getTechLayer] getName] in {M1 M2}} {
        dict lappend rails $name [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}

# Slice supply pins
# Each strap of a slice's supply pins must carry at least one via of the
# slice's own net up to the top's grid.
set east_edge [[$block getDieArea] xMax]
set wrong {}
set faults {}
set slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} {
    continue
  }
  incr slices
  set name [$inst getName]
  set switched [expr {[lsearch -exact $switched_slices $name] >= 0}]
  if {$switched} {
    set east_edge [expr {min($east_edge, [[$inst getBBox] xMin])}]
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set type [$mterm getSigType]
    if {$type eq "POWER"} {
      set wanted [expr {$switched ? "VDD_SW" : "VDD"}]
    } elseif {$type eq "GROUND"} {
      set wanted VSS
    } else {
      continue
    }
    set net [net_name $iterm]
    if {$net ne $wanted} {
      lappend wrong "$name/[$mterm getName] on $net, not on $wanted"
      continue
    }
    set straps 0
    set reached 0
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      incr straps
      set key "$net [$layer getName]"
      if {![dict exists $vias $key]} {
        continue
      }
      foreach point [dict get $vias $key] {
        lassign $point x y
        if {$x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]} {
          incr reached
          break
        }
      }
    }
    puts "check_supplies: $name/[$mterm getName] on $net, $reached of $straps straps reached"
    if {$straps == 0 || $reached < $straps} {
      lappend faults "$name/[$mterm getName] reaches $net on $reached of $straps straps"
    }
  }
}
if {$slices != $macro_count} {
  lappend wrong "$slices slices, $macro_count expected"
}
set faults [concat $wrong $faults]
result slice_supplies [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 9] {; }] : "$slices slices on their nets, every strap reached"}]

# East clamps
# Every cell of the east slices' clamp units must be on VDD, on a row
# whose rail is VDD.
set faults {}
set cells 0
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] .] 0]
  if {[lsearch -exact $switched_units $unit] < 0} {
    continue
  }
  incr cells
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    set wanted [expr {$type eq "POWER" ? "VDD" : $type eq "GROUND" ? "VSS" : ""}]
    if {$wanted ne "" && [net_name $iterm] ne $wanted} {
      lappend faults "$name/[[$iterm getMTerm] getName] on [net_name $iterm]"
    }
  }
  set box [$inst getBBox]
  set on_rail 0
  if {[dict exists $rails VDD]} {
    foreach rail [dict get $rails VDD] {
      lassign $rail x1 y1 x2 y2
      if {$x1 <= [$box xMin] && $x2 >= [$box xMax] &&
          (($y1 <= [$box yMin] && $y2 >= [$box yMin]) || ($y1 <= [$box yMax] && $y2 >= [$box yMax]))} {
        set on_rail 1
        break
      }
    }
  }
  if {!$on_rail} {
    lappend faults "$name has no VDD rail"
  }
}
if {$cells == 0} {
  lappend faults "no cell of [join $switched_units {, }]"
}
result east_clamps [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 9] {; }] : "$cells cells of [join $switched_units {, }] on VDD rails"}]

# Bumps by column
# VDD stands over the west column and the spine, VDD_SW over the east
# column, and VSS over both.
set faults {}
set bumps [dict create VDD 0 VDD_SW 0 VSS 0]
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type ne "POWER" && $type ne "GROUND"} {
    continue
  }
  set net [[$bterm getNet] getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set layer [[$box getTechLayer] getName]
      set column [expr {$x > $east_edge ? "east" : "west"}]
      if {$layer ne $supply_pin_layer || ($net eq "VDD" && $column eq "east") ||
          ($net eq "VDD_SW" && $column eq "west")} {
        lappend faults [format "%s on %s at %.1f um over the %s column" \
          [$bterm getName] $layer [expr {double($x) / $dbu}] $column]
      }
      dict incr bumps $net
    }
  }
}
dict for {net count} $bumps {
  if {$count == 0} {
    lappend faults "no bump on $net"
  }
}
result bumps [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 9] {; }] : [join [lmap {net count} $bumps {list $count $net}] {, }]}]

if {$failures > 0} {
  puts "check_supplies: FAIL, $failures targets missed"
  exit 1
}
puts "check_supplies: PASS"
