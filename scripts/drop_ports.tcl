# Drop output ports from a netlist

# Each port named becomes a plain wire of the top module, so its driver
# stays and nothing reads it.
lassign $argv source target
set ports [lrange $argv 2 end]
puts "drop_ports: [join $ports {, }] from $source"

set channel [open $source]
set text [read $channel]
close $channel

# Find the top module's header
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text header list]} {
  puts "drop_ports: no module header in $source"
  exit 1
}
set names {}
foreach name [split [string range $text {*}$list] ","] {
  set name [string trim $name]
  if {[lsearch -exact $ports $name] < 0} {
    lappend names $name
  }
}
set dropped [expr {[llength [split [string range $text {*}$list] ","]] - [llength $names]}]
if {$dropped != [llength $ports]} {
  puts "drop_ports: found $dropped of [llength $ports] ports in the header"
  exit 1
}
set text [string replace $text {*}$list "\n    [join $names ",\n    "]"]

# Turn each declaration into a wire
foreach port $ports {
  set pattern "(^|\n)(\\s*)output(\\s+(\\\[\[^\]\]*\\\]\\s*)?)[string map {\\ \\\\} $port]\\s*;"
  set count [regsub $pattern $text "\\1\\2wire\\3$port;" text]
  if {$count != 1} {
    puts "drop_ports: no single output declaration of $port"
    exit 1
  }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "drop_ports: wrote $target"
