# Top power grid

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/mahseer/settings.tcl

read_stage 2_1_floorplan

# Join every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# The top's own rows get rails and M5 and M6 straps as in the slice. M7
# straps cross the whole die and join the slices' M6 supply pins, and an
# M8 and M9 mesh carries the supply from the bumps.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 1.0
# Each pair of M8 and M9 straps either runs under a row or column of bumps,
# one strap each side of the bump's centre, or midway between two.
set mesh_pitch [expr {$bump_pitch / 2}]
set mesh_offset [expr {$bump_pitch / 2 - $mesh_strap - $mesh_spacing / 2 - $core_margin}]
add_pdn_stripe -grid core -layer M8 -width $mesh_strap -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_strap -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's deck wants wider cut spacing above M6 than the default arrays.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the slices
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master \
  -orient $macro_orientations -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# Place the bumps
# Bumps stand on a 50 um grid, supply and ground alternating. Each is a pin
# of its net on that net's M9 strap under the pad, so that the pad feeds
# the mesh as points.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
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
set count 0
set missed 0
for {set y [expr {$pitch / 2}]} {$y + $half <= [$core yMax]} {incr y $pitch} {
  for {set x [expr {$pitch / 2}]} {$x + $half <= [$core xMax]} {incr x $pitch} {
    set net [lindex $supply_nets [expr {(($x / $pitch) + ($y / $pitch)) % 2}]]
    set under {}
    foreach strap $straps($net) {
      lassign $strap x1 y1 x2 y2
      if {$x1 >= $x - $half && $x2 <= $x + $half && $y1 < $y + $half && $y2 > $y - $half} {
        set under [list $x1 [expr {max($y1, $y - $half)}] $x2 [expr {min($y2, $y + $half)}]]
        break
      }
    }
    if {$under eq ""} {
      incr missed
      continue
    }
    set db_net [$block findNet $net]
    set bterm [odb::dbBTerm_create $db_net "bump_${net}_$count"]
    $bterm setSigType [$db_net getSigType]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$under
    $bpin setPlacementStatus FIRM
    incr count
  }
}
if {$missed > 0} {
  flow_fail "$missed bump sites have no strap of their net under the pad"
}
flow_step "$count bumps on a [format %.0f $bump_pitch] um pitch"

check_supplies $supply_nets -floorplanning
write_stage 2_2_pdn
