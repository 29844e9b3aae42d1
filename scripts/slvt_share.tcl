# SLVT share of a netlist

# A block given as MODULE NETLIST after the limit is counted once for each
# of its instances in the first netlist, for a share of the whole chip.
set blocks [lassign $argv netlist limit]
if {$netlist eq "" || $limit eq "" || [llength $blocks] % 2} {
  puts "usage: tclsh slvt_share.tcl NETLIST LIMIT_PERCENT ?MODULE NETLIST ...?"
  exit 2
}

# Taps, fill and decap cells have no logic, so they are not counted.
proc count_cells {netlist modules} {
  puts "slvt_share: counting cells of $netlist"
  set counts [dict create R 0 L 0 SL 0]
  foreach module $modules {
    dict set counts $module 0
  }
  set channel [open $netlist]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(\S+)_ASAP7_75t_(R|L|SL)\s} $line -> cell flavour] &&
        ![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
      dict incr counts $flavour
    } elseif {[regexp {^\s*(\S+)\s+\S+\s*\(} $line -> module] && $module in $modules} {
      dict incr counts $module
    }
  }
  close $channel
  return $counts
}

proc judge {name counts limit} {
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  if {$total == 0} {
    puts "slvt_share: FAIL, no kit cells found in $name"
    return 0
  }
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  puts [format "slvt_share: %s: %d cells, RVT %d, LVT %d, SLVT %d (%.1f%%)" $name $total \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share]
  if {$share > $limit} {
    puts [format "slvt_share: FAIL, SLVT %.1f%% of %s is over %s%%" $share $name $limit]
    return 0
  }
  return 1
}

# Count the level itself
set counts [count_cells $netlist [dict keys $blocks]]
set passed [judge $netlist $counts $limit]

# Count the chip with each block instance in full
if {[llength $blocks] > 0} {
  set chip $counts
  set parts {}
  dict for {module block_netlist} $blocks {
    set instances [dict get $counts $module]
    if {$instances == 0} {
      puts "slvt_share: FAIL, no instance of $module in $netlist"
      exit 1
    }
    set block_counts [count_cells $block_netlist {}]
    set passed [expr {[judge $block_netlist $block_counts $limit] && $passed}]
    foreach flavour {R L SL} {
      dict incr chip $flavour [expr {$instances * [dict get $block_counts $flavour]}]
    }
    lappend parts "$instances x $module"
  }
  set passed [expr {[judge "the chip with [join $parts {, }]" $chip $limit] && $passed}]
}

if {!$passed} {
  exit 1
}
puts "slvt_share: PASS, SLVT within $limit%"
