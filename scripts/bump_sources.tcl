# Bump feed points

# Usage: openroad -exit scripts/bump_sources.tcl with DEF_FILE and OUTPUT
# set, and the kit's and the slice's LEF files in TECH_LEF, CELL_LEFS,
# MACRO_LEFS and EXTRA_LEFS.
set def_file $::env(DEF_FILE)
set output $::env(OUTPUT)
puts "bump_sources: $def_file to $output"

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spread points along the straps under each pad
# Each bump pin holds the pieces of its net's top straps under the pad,
# and a pad feeds each piece along its length, so five points stand
# evenly on each centre line.
set per_bump 5
set points [dict create]
set bumps [dict create]
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type ne "POWER" && $type ne "GROUND"} {
    continue
  }
  set net [[$bterm getNet] getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set length [expr {double([$box yMax] - [$box yMin]) / $dbu}]
      for {set i 0} {$i < $per_bump} {incr i} {
        set y [expr {[$box yMin] / double($dbu) + ($i + 0.5) * $length / $per_bump}]
        dict lappend points $net [format {["%s", %.3f, %.3f]} $layer $x $y]
      }
    }
  }
  dict incr bumps $net
}
if {[dict size $points] == 0} {
  puts "bump_sources: no bump pins in $def_file"
  exit 1
}

# Write them for the power analysis
set channel [open $output w]
puts $channel "# Bump feed points of [$block getName], from $def_file"
puts $channel "\[power\]"
dict for {net list} $points {
  puts $channel "sources.$net = \["
  puts $channel "  [join $list ",\n  "],"
  puts $channel "\]"
  puts "bump_sources: $net [dict get $bumps $net] bumps, [llength $list] points"
}
close $channel
