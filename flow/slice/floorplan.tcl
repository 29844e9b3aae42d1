# Slice floorplan

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/slice/settings.tcl

# Read the netlist
read_kit_lefs
read_kit_libs
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_checked_sdc $::env(SDC_FILE)
source $::env(KIT_DIR)/setRC.tcl
check_constraints $::env(REPORTS)/2_1_check_setup.txt

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Measure cells, scan growth and macros
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp $scan_flop_pattern [$master getName] -> size flavour]} {
    set scan_master [$db findMaster [format $scan_cell_form $size $flavour]]
    set scan_growth [expr {$scan_growth + [master_area $scan_master] - [master_area $master]}]
  }
}
flow_step [format "cells %.0f um2, scan growth %.0f um2, macros %.0f um2" \
  $cell_area $scan_growth $macro_area]

# Sort the macros by kind
set endpoint {}
set contract {}
set level_two {}
set classes {}
foreach macro [block_macros] {
  switch -glob [[$macro getMaster] getName] {
    fakeram_256x128 { lappend endpoint $macro }
    fakeram_256x64 { lappend contract $macro }
    fakeram7_64x256 { lappend level_two $macro }
    fakeram7_256x32 { lappend classes $macro }
    default { flow_fail "unexpected macro [$macro getName]" }
  }
}
if {[llength $endpoint] != 6 || [llength $contract] != 4 ||
    [llength $level_two] != 1 || [llength $classes] != 1} {
  flow_fail "expected 6, 4, 1 and 1 macros, found [llength $endpoint],\
    [llength $contract], [llength $level_two] and [llength $classes]"
}

# Order each table by way, then bank
proc table_order {macros} {
  set keyed {}
  foreach macro $macros {
    set name [$macro getName]
    set way 0
    set bank 0
    regexp {way[^0-9]*([0-9]+)} $name -> way
    regexp {bank[^0-9]*([0-9]+)} $name -> bank
    lappend keyed [list $way $bank $name $macro]
  }
  set ordered {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}
set endpoint [table_order $endpoint]
set contract [table_order $contract]
set level_two [lindex $level_two 0]
set classes [lindex $classes 0]

# Derive the core
# The core is as tall as a column of two endpoint macros, so the macro
# columns stand flush with both core edges and leave no thin rows.
foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set row_site [$lib findSite $site]
  }
}
set row_height [um [$row_site getHeight]]
set site_width [um [$row_site getWidth]]
set grid [expr {8 * $site_width}]
set ep_width [um [[[lindex $endpoint 0] getMaster] getWidth]]
set ep_height [um [[[lindex $endpoint 0] getMaster] getHeight]]
set ct_width [um [[[lindex $contract 0] getMaster] getWidth]]
set ct_height [um [[[lindex $contract 0] getMaster] getHeight]]
set l2_width [um [[$level_two getMaster] getWidth]]
set l2_height [um [[$level_two getMaster] getHeight]]
set class_width [um [[$classes getMaster] getWidth]]
set column_height [expr {max(2 * $ep_height, 4 * $ct_height)}]
set core_height [expr {ceil($column_height / $row_height) * $row_height}]
set rows [expr {round($core_height / $row_height)}]
set tap_width [um [[$db findMaster $tap_cell] getWidth]]
set tap_area [expr {$rows * 16 * $tap_width * $row_height}]
set needed [expr {($cell_area + $scan_growth + $macro_area + $tap_area) / $utilization}]
set core_width [expr {ceil($needed / $core_height / $grid) * $grid}]
set back_gap [expr {2 * $macro_halo}]
set range_width [expr {max($l2_width, $class_width)}]
set logic_width [expr {$core_width - 4 * $ep_width - $ct_width - $range_width - 2 * $back_gap}]
if {$logic_width < 40} {
  flow_fail "the core leaves only $logic_width um for logic beside the macros"
}
flow_step [format "core %.2f x %.2f um, %.0f um of it for logic, at %.0f%% use" \
  $core_width $core_height $logic_width [expr {100 * $utilization}]]

# Make the die and rows
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
check_frozen_die $die_width $die_height $frozen_die
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(KIT_DIR)/openRoad/make_tracks.tcl

# Place the macro columns
# West to east: descriptor logic, endpoint bank 0 facing compare channel
# one, bank 1 facing it from the east, bank 2 facing compare channel two,
# the contract column facing it from the east, then the range macros
# facing the update logic at the inner edge.
proc snap {value} {
  global grid
  return [expr {round($value / $grid) * $grid}]
}

proc put_macro {macro x y orientation} {
  place_macro -macro_name [$macro getName] -location [list $x $y] \
    -orientation $orientation -exact
  $macro setPlacementStatus FIRM
}

set widths {}
foreach share $region_shares {
  lappend widths [expr {$share * $logic_width}]
}
set bottom $core_margin
set x [snap [expr {$core_margin + [lindex $widths 0]}]]
foreach bank {0 1 2} orientation {MY R0 MY} {
  put_macro [lindex $endpoint [expr {3 + $bank}]] $x $bottom $orientation
  put_macro [lindex $endpoint $bank] $x [expr {$bottom + $ep_height}] $orientation
  if {$bank == 0} {
    set x [snap [expr {$x + $ep_width + [lindex $widths 1]}]]
  } else {
    set x [snap [expr {$x + $ep_width + $back_gap}]]
  }
}
set x [snap [expr {$x - $back_gap + [lindex $widths 2]}]]
foreach macro [lreverse $contract] index {0 1 2 3} {
  put_macro $macro $x [expr {$bottom + $index * $ct_height}] R0
}
set x [snap [expr {$x + $ct_width + $back_gap}]]
put_macro $level_two $x $bottom MY
put_macro $classes $x [expr {$bottom + $l2_height + $back_gap}] MY

proc shift_macro {macro shift} {
  lassign [$macro getLocation] x y
  $macro setPlacementStatus PLACED
  $macro setLocation $x [expr {$y + $shift}]
  $macro setPlacementStatus FIRM
}

# Put the macro pins on the M4 tracks
# A macro whose pins fall between M4 tracks leaves the router no access
# point, so it is moved onto the nearest track.
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$track_grid getGridPatternY 0] track_origin track_count track_step
foreach macro [block_macros] {
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      break
    }
  }
  set offset [expr {(([$pin_box yMin] + [$pin_box yMax]) / 2 - $track_origin) % $track_step}]
  if {$offset != 0} {
    set shift [expr {$offset <= $track_step / 2 ? -$offset : $track_step - $offset}]
    shift_macro $macro $shift
    flow_step "[$macro getName] moved by $shift nm onto the M4 tracks"
  }
}

# Part the stacked macros
# A pin 48 nm from a macro's lower edge cannot be reached when another
# macro abuts there, and the macros' own M4 must keep 72 nm apart, which
# is the spacing to wide metal. Each macro that stands on another is
# raised to two M4 pitches above it, which takes the top of a full column
# up to 288 nm into the core margin.
set macro_gap [expr {2 * $track_step}]
set columns [dict create]
foreach macro [block_macros] {
  dict lappend columns [[$macro getBBox] xMin] [list [[$macro getBBox] yMin] $macro]
}
dict for {column members} $columns {
  set below ""
  set shift 0
  foreach member [lsort -integer -index 0 $members] {
    set macro [lindex $member 1]
    if {$below ne ""} {
      set gap [expr {[[$macro getBBox] yMin] - [[$below getBBox] yMax] + $shift}]
      set shift [expr {max(0, $shift + $macro_gap - $gap)}]
    }
    if {$shift > 0} {
      shift_macro $macro $shift
      flow_step "[$macro getName] raised by $shift nm"
    }
    set below $macro
  }
}
check_macros $macro_orientations die

# Keep room at macro pins
# The fakeram inputs need hold buffers at every corner, so a band in front
# of each pin edge is kept free of cells until hold repair. The band
# begins past the row's end cap, and a site more for the row's cut, which
# snaps to the site grid.
set band_offset [expr {$macro_halo + [um [[$db findMaster $tap_cell] getWidth]] + $site_width}]
foreach macro [block_macros] {
  set box [$macro getBBox]
  if {[$macro getOrient] eq "R0"} {
    set x2 [expr {[um [$box xMin]] - $band_offset}]
    set x1 [expr {$x2 - $hold_band}]
  } else {
    set x1 [expr {[um [$box xMax]] + $band_offset}]
    set x2 [expr {$x1 + $hold_band}]
  }
  create_blockage -region [list $x1 [um [$box yMin]] $x2 [um [$box yMax]]]
}

# Cut rows and place taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the pins
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}
set west [ports_matching $west_pins]
set east [ports_matching $east_pins]
set placed [llength [concat $west $east]]
set all [llength [ports_matching *]]
if {$placed != $all} {
  flow_fail "[expr {$all - $placed}] ports have no edge"
}
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -corner_avoidance 2
flow_step "[llength $west] pins west, [llength $east] pins east"

flow_step [format "utilization %.1f%%" [expr {100 * [design_utilization]}]]
write_stage 2_1_floorplan
