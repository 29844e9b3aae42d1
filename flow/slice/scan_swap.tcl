# Slice scan flops

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/slice/settings.tcl

read_stage 2_2_pdn

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set enable_port [$block findBTerm $scan_enable]
if {$enable_port eq "NULL"} {
  flow_fail "no port $scan_enable"
}
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block $scan_enable]
  $enable_port connect $enable
}

# Swap each flop for its scan twin
# The twin has more pins, so the master cannot be exchanged in place: a
# new cell of the same name takes the old one's nets, so that registers
# still pair by name with the RTL.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp $scan_flop_pattern [$master getName] -> size flavour]} {
    continue
  }
  set scan_master [$db findMaster [format $scan_cell_form $size $flavour]]
  if {$scan_master eq "NULL"} {
    flow_fail "no scan twin for [$master getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $enable
  incr swapped
}
global_connect
flow_step "$swapped flops swapped for scan flops"

write_stage 2_3_scan_swap
