# SLVT share of a netlist

lassign $argv netlist limit
if {$netlist eq "" || $limit eq ""} {
  puts "usage: tclsh slvt_share.tcl NETLIST LIMIT_PERCENT"
  exit 2
}
puts "slvt_share: counting cells of $netlist"

set channel [open $netlist]
set counts [dict create R 0 L 0 SL 0]
# Taps, fill and decap cells have no logic, so they are not counted.
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(\S+)_ASAP7_75t_(R|L|SL)\s} $line -> cell flavour] &&
      ![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    dict incr counts $flavour
  }
}
close $channel

# Count by flavour
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$total == 0} {
  puts "slvt_share: FAIL, no kit cells found in $netlist"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt_share: %d cells, RVT %d, LVT %d, SLVT %d (%.1f%%)" $total \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share]
if {$share > $limit} {
  puts [format "slvt_share: FAIL, SLVT %.1f%% is over %s%%" $share $limit]
  exit 1
}
puts [format "slvt_share: PASS, SLVT %.1f%% is within %s%%" $share $limit]
