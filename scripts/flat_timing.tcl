# Flat timing of the top and its slices

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/mahseer/settings.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)
set started [clock seconds]
puts "flat_timing: mode $mode at corner $corner into $report"

# Read the kit and the corner's libraries
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# Link both netlists
# The hierarchy is kept, because read_spef -path needs each slice as an
# instance. Linking gives every copy a module of its own, named after the
# slice's module.
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier mahseer

# Find the slice copies
set slices {}
foreach cell [get_cells -filter "is_hierarchical == true" *] {
  if {[string match $slice_master* [get_property $cell ref_name]]} {
    lappend slices [get_full_name $cell]
  }
}
set slices [lsort -dictionary $slices]
puts "flat_timing: [llength $slices] slices: [join $slices { }]"
if {[llength $slices] != $macro_count} {
  flow_fail "[llength $slices] instances of $slice_master in $::env(TOP_NETLIST), $macro_count expected"
}

# Read the top's parasitics, then the slice's for each copy
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}

# Stop on any loaded net without parasitics
# Outputs that drive nothing, such as an unused carry or a spare tie cell,
# have no net in either SPEF and are let pass.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unloaded 0
set missing {}
foreach line [split $annotation "\n"] {
  if {[string trim $line] eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
    continue
  }
  if {[regexp {^  (\S+)$} $line -> name]} {
    lappend missing "load $name"
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      flow_fail "annotation report names $name, which is no pin"
    }
    if {[llength [sta::net_load_pins [$pin net]]] == 0} {
      incr unloaded
    } else {
      lappend missing "driver $name"
    }
  } else {
    flow_fail "unparsed line in the annotation report: $line"
  }
}
puts "flat_timing: $unloaded drivers without loads and without parasitics"
if {[llength $missing] > 0} {
  flow_fail "[llength $missing] pins without parasitics, such as [join [lrange $missing 0 4] {, }]"
}

# Read the mode's constraints with the clocks propagated, as after the tree
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts "flat_timing: read $::env(SDC_FILE) after [expr {[clock seconds] - $started}] s"

# Sort a path by the check at its end
proc check_kind {path side} {
  set role [$path check_role]
  if {[string match *recovery* $role]} {
    return recovery
  } elseif {[string match *removal* $role]} {
    return removal
  } elseif {[string match *gating* $role]} {
    return [expr {$side eq "max" ? "gating setup" : "gating hold"}]
  }
  return [expr {$side eq "max" ? "setup" : "hold"}]
}

# Give a time in ps, or none for an endpoint without a check
proc picoseconds {seconds} {
  if {$seconds >= 1} {
    return none
  }
  format %.1f [expr {$seconds * 1e12}]
}

# Collect the worst path and the failing endpoints of each check
set worst [dict create]
set failing [dict create]
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set kind [check_kind $path $side]
    if {![dict exists $worst $kind]} {
      dict set worst $kind [list [$path slack] [get_full_name [$path startpoint]] \
        [get_full_name [$path endpoint]] [$path path_group_name]]
      dict set failing $kind {0 0.0}
    }
  }
  foreach path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [$path slack]
    if {$slack < 0} {
      set kind [check_kind $path $side]
      lassign [dict get $failing $kind] count total
      dict set failing $kind [list [incr count] [expr {$total + $slack}]]
    }
  }
}
foreach kind {setup hold} {
  if {![dict exists $worst $kind]} {
    flow_fail "no $kind path in mode $mode"
  }
}

# Take the worst endpoint slack inside each slice and in the top
set regions [concat top $slices]
foreach region $regions {
  dict set inside $region {1 1}
}
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  set region [lindex [split $name /] 0]
  if {![dict exists $inside $region]} {
    set region top
  }
  lassign [dict get $inside $region] setup hold
  set late [$pin slack max]
  set early [$pin slack min]
  dict set inside $region [list [expr {min($setup, $late)}] [expr {min($hold, $early)}]]
}

# Take the worst paths into and out of each slice
proc worst_through {pins side} {
  set paths [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  list [$path slack] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]
}
foreach slice $slices {
  set cell [get_cells $slice]
  foreach direction {input output} {
    set pins [get_pins -of_objects $cell -filter "direction == $direction"]
    foreach side {max min} {
      dict set crossing $slice $direction $side [worst_through $pins $side]
    }
  }
}

# Measure the clock arrival at the registers
# Each register counts midway between its early and late arrival of the
# rising edge, as the port budgets count it. The SRAMs are left out, since
# the trees balance registers only. Port registers are found from timing
# paths, because a fanout walk stops at the slice boundary.
set port_cells [dict create]
set budget_inputs [get_ports -quiet {desc* bus_in_* apb_*} -filter "direction == input"]
set budget_outputs [get_ports -quiet {desc*_ready res* bus_out_* apb_*} -filter "direction == output"]
foreach path [find_timing_paths -from $budget_inputs -group_path_count 1000000 -endpoint_path_count 1] {
  dict set port_cells [get_full_name [[$path endpoint] instance]] 1
}
foreach path [find_timing_paths -to $budget_outputs -group_path_count 1000000 -endpoint_path_count 1] {
  dict set port_cells [get_full_name [[$path startpoint] instance]] 1
}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach pin [all_registers -clock_pins -rise_clock $clock_name -edge_triggered] {
    set cell [$pin instance]
    if {[get_property $cell is_memory]} {
      continue
    }
    set cell_name [get_full_name $cell]
    set region [lindex [split $cell_name /] 0]
    if {[lsearch -exact $slices $region] < 0} {
      set region top
    }
    set time [expr {([$pin arrival rise min] + [$pin arrival rise max]) / 2 * 1e12}]
    lappend arrivals($clock_name,$region) $time
    lappend arrivals($clock_name,all) $time
    if {[dict exists $port_cells $cell_name]} {
      lappend arrivals($clock_name,ports) $time
    }
  }
}

# Average a list
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Write the report
set channel [open $report w]
puts $channel "Flat timing of mahseer, mode $mode, corner $corner"
puts $channel ""
puts $channel "top netlist   $::env(TOP_NETLIST)"
puts $channel "top SPEF      $::env(TOP_SPEF)"
puts $channel "slice netlist $::env(SLICE_NETLIST)"
puts $channel "slice SPEF    $::env(SLICE_SPEF), read for [join $slices {, }]"
puts $channel "constraints   $::env(SDC_FILE)"
puts $channel "unannotated   $unloaded drivers, none of them with a load"
puts $channel ""
puts $channel "Worst slack by check (ps)"
puts $channel [format "%-13s %9s %8s %9s  %s" check slack failing TNS "worst path (group)"]
set verdicts {}
foreach kind {setup hold recovery removal {gating setup} {gating hold}} {
  if {![dict exists $worst $kind]} {
    if {$kind in {recovery removal}} {
      puts $channel [format "%-13s %9s" $kind "no path"]
    }
    continue
  }
  lassign [dict get $worst $kind] slack from to group
  lassign [dict get $failing $kind] count total
  puts $channel [format "%-13s %9s %8d %9s  %s to %s (%s)" $kind [picoseconds $slack] $count \
    [picoseconds $total] $from $to $group]
  lappend verdicts [list $kind $slack $count $from $to]
}
puts $channel ""
puts $channel "Worst slack by slice (ps): endpoints inside, paths entering, paths leaving"
puts $channel [format "%-9s %8s %8s %8s %8s %8s %8s" instance setup hold "in setup" "in hold" "out setup" "out hold"]
foreach region $regions {
  lassign [dict get $inside $region] setup hold
  set row [list $region [picoseconds $setup] [picoseconds $hold]]
  if {$region eq "top"} {
    lappend row {} {} {} {}
  } else {
    foreach direction {input output} {
      foreach side {max min} {
        set path [dict get $crossing $region $direction $side]
        lappend row [expr {[llength $path] ? [picoseconds [lindex $path 0]] : "none"}]
      }
    }
  }
  puts $channel [format "%-9s %8s %8s %8s %8s %8s %8s" {*}$row]
}
puts $channel ""
puts $channel "Worst paths into and out of each slice"
foreach slice $slices {
  foreach direction {input output} {
    foreach side {max min} {
      set path [dict get $crossing $slice $direction $side]
      if {[llength $path]} {
        lassign $path slack from to
        puts $channel [format "%-9s %-6s %-3s %8s  %s to %s" $slice $direction $side [picoseconds $slack] $from $to]
      }
    }
  }
}
puts $channel ""
puts $channel "Clock arrival at the registers (ps), rising edge, midway between early and late"
puts $channel [format "%-8s %-9s %9s %8s %8s %8s %13s" clock registers count mean min max "mean - top's"]
set skews {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if {![info exists arrivals($clock_name,all)]} {
    continue
  }
  set reference [mean $arrivals($clock_name,all)]
  set top_mean $reference
  if {[info exists arrivals($clock_name,top)]} {
    set top_mean [mean $arrivals($clock_name,top)]
  }
  set slice_means {}
  foreach group [concat all top $slices ports] {
    if {![info exists arrivals($clock_name,$group)]} {
      continue
    }
    set times $arrivals($clock_name,$group)
    set group_mean [mean $times]
    if {$group in $slices} {
      lappend slice_means $group_mean
    }
    puts $channel [format "%-8s %-9s %9d %8.1f %8.1f %8.1f %13.1f" $clock_name $group [llength $times] \
      $group_mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {$group_mean - $top_mean}]]
  }
  set line "clock $clock_name: mean of all registers [format %.1f $reference] ps, of the top's [format %.1f $top_mean] ps"
  if {[llength $slice_means]} {
    append line [format ", slice means spread over %.1f ps" \
      [expr {[tcl::mathfunc::max {*}$slice_means] - [tcl::mathfunc::min {*}$slice_means]}]]
  }
  if {[info exists arrivals($clock_name,ports)]} {
    set offsets [lmap time $arrivals($clock_name,ports) {expr {$time - $reference}}]
    append line [format ", port registers %+.1f to %+.1f ps from the mean" \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
  puts $channel $line
  lappend skews $line
}
puts $channel ""
puts $channel "Port registers are those behind the descriptor, result, bus and APB ports. Read flat, the"
puts $channel "constraints' mean arrival takes in the slices' registers, so port budgets count from the mean"
puts $channel "of all registers rather than of the top's alone."
puts $channel ""
close $channel

# Append the worst paths of each group
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report

# Judge the slack
set misses 0
foreach verdict $verdicts {
  lassign $verdict kind slack count from to
  puts "flat_timing: $mode $corner $kind [picoseconds $slack] ps, $count failing, worst $from to $to"
  if {$slack < 0 || $count > 0} {
    incr misses
  }
}
foreach line $skews {
  puts "flat_timing: $mode $corner $line"
}
puts "flat_timing: finished in [expr {[clock seconds] - $started}] s"
if {$misses > 0} {
  puts "flat_timing: $mode $corner FAIL, negative slack in $misses of [llength $verdicts] checks"
  exit 1
}
puts "flat_timing: $mode $corner PASS"
