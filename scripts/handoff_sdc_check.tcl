# Read-back of a resolved mode

set sdc $::env(SDC_FILE)
set mode $::env(MODE)
puts "handoff_sdc_check: $mode from $sdc on $::env(NETLIST)"

proc fail {message} {
  puts "handoff_sdc_check: FAIL, $message"
  exit 1
}

# Read the written constraints as text
if {![file readable $sdc]} {
  fail "$sdc is missing"
}
set channel [open $sdc]
set text [read $channel]
close $channel

# Refuse any trace of the sign-off procedures, in the file or the session
if {[string first /opt/signoff $text] >= 0} {
  fail "$sdc names a file under /opt/signoff"
}
foreach procedure {at_mean_arrival mean_clock_arrival} {
  if {[info commands $procedure] ne ""} {
    fail "this session has the sign-off procedure $procedure, so it is no plain timer"
  }
}

# List the commands that this session lacks
# Continued lines are joined and braced names emptied first, so that a
# bus index such as [15] is not taken for a command.
regsub -all {\\\n} $text " " joined
set unknown {}
set command ""
set first_line 0
set number 0
foreach line [split $joined "\n"] {
  incr number
  if {$command eq ""} {
    set first_line $number
  }
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  set body [string trim $command]
  set command ""
  if {$body eq "" || [string index $body 0] eq "#"} {
    continue
  }
  regsub -all {\{[^\{\}]*\}} $body "{}" bare
  regexp {^(\S+)} $bare -> name
  set names [list $name]
  foreach {match inner} [regexp -all -inline {\[([A-Za-z_][A-Za-z0-9_:]*)} $bare] {
    lappend names $inner
  }
  foreach name $names {
    if {[info commands $name] eq "" && [info commands ::$name] eq ""} {
      lappend unknown "line $first_line: $name"
    }
  }
}
if {$command ne ""} {
  fail "$sdc ends inside a command from line $first_line"
}
if {[llength $unknown] > 0} {
  foreach item [lrange $unknown 0 9] {
    puts "handoff_sdc_check: unknown command at $item"
  }
  fail "[llength $unknown] unknown commands in $sdc"
}

# Read the level at the slow corner
foreach lib [concat $::env(LIB_FILES) $::env(EXTRA_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_spef $::env(SPEF)

# Read the constraints and keep what the timer says
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set said [sta::redirect_string_end]
puts -nonewline $said
if {$failed} {
  fail "reading $sdc: $message"
}
set complaints [regexp -all -inline -line {^.*(?:Warning|Error).*$} $said]
if {[llength $complaints] > 0} {
  fail "warnings or errors while reading $sdc ([llength $complaints] lines)"
}

# Report what the constraints time
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {[llength $clocks] == 0} {
  fail "$sdc defines no clock"
}
puts [format "handoff_sdc_check: %s read back with clocks %s, worst setup %.1f ps, worst hold %.1f ps at SS" \
  $mode [join $clocks {, }] [worst_slack -max] [worst_slack -min]]
puts "handoff_sdc_check: PASS, $sdc"
