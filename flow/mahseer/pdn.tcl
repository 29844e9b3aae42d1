# Top power grid

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/mahseer/settings.tcl

read_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Join every supply pin
# The east slices run from VDD_SW, and every other cell, the clamps and
# port buffers of the east slices included, from VDD. The VDD rule leaves
# the east slices out by a negative lookahead, so that no pin matches two
# rules.
set switched "([join $switched_slices |])"
add_global_connection -net VDD -inst_pattern "^(?!$switched\$).*" -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SW -inst_pattern "^$switched\$" -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# Find the columns
set west {}
set east {}
foreach inst [block_macros] {
  if {[lsearch -exact $switched_slices [$inst getName]] >= 0} {
    lappend east $inst
  } else {
    lappend west $inst
  }
}
set east_edge [$core xMax]
foreach inst $east {
  set east_edge [expr {min($east_edge, [[$inst getBBox] xMin])}]
}
flow_step [format "%d slices on VDD, %d on VDD_SW east of %.2f um" \
  [llength $west] [llength $east] [um $east_edge]]

# Rails and straps
# The top's own rows get rails and M5 and M6 straps as in the slice, and
# M7 straps join the west slices' M6 supply pins. Every strap names its
# nets, since the domain also carries VDD_SW.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 \
  -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 \
  -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 1.0 \
  -nets {VDD VSS}

# Lay the mesh
# M9 carries pairs of the widest straps that the kit allows, 2 um, on a
# 6.25 um pitch, so that each rail covers about a third of it and every
# eighth pair is centred on a column of bumps. M9 is VDD over the west
# column and the spine and VDD_SW over the east column. M8 carries VDD,
# VSS and VDD_SW in turn across the whole die, so that VDD also reaches
# the always-on rows of the east column over the east slices. With one
# 1 um M8 strap a channel for that, VDD dropped 3.4% at the east edge.
set mesh_offset [expr {fmod($bump_pitch / 2 - $mesh_strap / 2 - $mesh_spacing / 2 - [um [$core xMin]], \
  $mesh_pitch)}]
set first_pair [expr {[um [$core xMin]] + $mesh_offset + $mesh_strap / 2 + $mesh_spacing / 2}]
set west_pairs [expr {int(floor(([um $east_edge] - $first_pair) / $mesh_pitch)) + 1}]
set triple_pitch [expr {1.5 * $mesh_pitch}]
add_pdn_stripe -grid core -layer M8 -width $mesh_strap -spacing $mesh_spacing \
  -pitch $triple_pitch -offset [expr {fmod($mesh_offset, $triple_pitch)}] -nets {VDD VSS VDD_SW}
add_pdn_stripe -grid core -layer M9 -width $mesh_strap -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_offset -number_of_straps $west_pairs -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $mesh_strap -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset [expr {$mesh_offset + $west_pairs * $mesh_pitch}] \
  -nets {VDD_SW VSS}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's deck wants wider cut spacing above M6 than the default arrays.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the west slices
define_pdn_grid -name always_on_slices -voltage_domains CORE -macro \
  -instances [lmap inst $west {$inst getName}] -orient $macro_orientations \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid always_on_slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# Cover the east slices
# Over each east slice the M7 straps are VDD_SW and VSS, from the slice's
# own pins, and reach the mesh's M8 VDD_SW straps.
define_pdn_grid -name switched_slices -voltage_domains CORE -macro \
  -instances [lmap inst $east {$inst getName}] -orient $macro_orientations \
  -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_stripe -grid switched_slices -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 1.0
add_pdn_connect -grid switched_slices -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid switched_slices -layers {M7 M8}

# Keep the straps whole
# Trimmed at their last via, the east M9 straps would stop short of the
# bump rows nearest the die edges.
pdngen -skip_trim

# Trim VDD_SW to the east column
# The M8 VDD_SW straps cross the whole die with the mesh, and west of the
# east column they would join nothing.
set trimmed 0
set m8 [[ord::get_db_tech] findLayer M8]
foreach swire [[$block findNet VDD_SW] getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire getTechLayer] ne $m8 || [$wire isVia] || [$wire xMax] <= $east_edge} {
      continue
    }
    if {[$wire xMin] < $east_edge - round($macro_halo * $dbu)} {
      odb::dbSBox_create $swire $m8 [expr {$east_edge - round($macro_halo * $dbu)}] [$wire yMin] \
        [$wire xMax] [$wire yMax] STRIPE
      odb::dbSBox_destroy $wire
      incr trimmed
    }
  }
}
foreach swire [[$block findNet VDD_SW] getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire getTechLayer] eq $m8 && ![$wire isVia] && [$wire xMax] <= $east_edge} {
      odb::dbSBox_destroy $wire
      incr trimmed
    }
  }
}
flow_step "$trimmed M8 VDD_SW straps trimmed to the east column"

# Place the bumps
# Bumps stand on a 50 um grid, supply and ground alternating, VDD over the
# west column and the spine and VDD_SW over the east column. Each is a pin
# of its net on that net's M9 straps under the pad, so that the pad feeds
# the mesh as points.
set half [expr {round($bump_size / 2 * $dbu)}]
set pitch [expr {round($bump_pitch * $dbu)}]
set layer [[ord::get_db_tech] findLayer $supply_pin_layer]
foreach net $supply_nets {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $layer} {
        lappend straps($net) [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
set missed 0
foreach net $supply_nets {
  set bumps($net) 0
}
for {set y [expr {$pitch / 2}]} {$y + $half <= [$core yMax]} {incr y $pitch} {
  for {set x [expr {$pitch / 2}]} {$x + $half <= [$core xMax]} {incr x $pitch} {
    set power [expr {$x > $east_edge ? "VDD_SW" : "VDD"}]
    set net [lindex [list $power VSS] [expr {(($x / $pitch) + ($y / $pitch)) % 2}]]
    set under {}
    foreach strap $straps($net) {
      lassign $strap x1 y1 x2 y2
      if {$x1 >= $x - $half && $x2 <= $x + $half && $y1 <= $y - $half && $y2 >= $y + $half} {
        lappend under [list $x1 [expr {$y - $half}] $x2 [expr {$y + $half}]]
      }
    }
    if {$under eq ""} {
      puts "no $net strap under the bump at ([um $x], [um $y])"
      incr missed
      continue
    }
    set db_net [$block findNet $net]
    set bterm [odb::dbBTerm_create $db_net "bump_${net}_$bumps($net)"]
    $bterm setSigType [$db_net getSigType]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    foreach box $under {
      odb::dbBox_create $bpin $layer {*}$box
    }
    $bpin setPlacementStatus FIRM
    incr bumps($net)
  }
}
if {$missed > 0} {
  flow_fail "$missed bump sites have no strap of their net under the pad"
}
flow_step [format "bumps on a %.0f um pitch: %d VDD, %d VDD_SW, %d VSS" $bump_pitch \
  $bumps(VDD) $bumps(VDD_SW) $bumps(VSS)]

check_supplies $supply_nets -floorplanning
write_stage 2_2_pdn
