# Top clock trees

source $::env(FLOW_DIR)/common.tcl
source $::env(LAYOUT_HOOKS)
source $::env(FLOW_DIR)/mahseer/settings.tcl
source $::env(FLOW_DIR)/mahseer/scan_close.tcl

read_stage_corners 3_3_place_detail
bound_scan_close
set_routing_layers -signal $signal_layers -clock $clock_layers

# Build the trees
# The tree builder takes each slice's clock pin as a sink with the
# insertion delay of the slice's timing view (its clock tree path), so the
# pin is reached that much ahead of the top's registers and clk is
# balanced to the slices' registers. Clock wires are estimated on M5, and
# the tree takes no skew on purpose, so that timing repair leaves it as
# built.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}

# Build the tree with a slice latency and time it
# The constraints are read again, so the clocks become propagated and the
# port budgets count from the registers' mean arrival.
proc build_top_tree {latency buffers} {
  foreach slice [block_macros] {
    set_clock_latency $latency [get_pins [$slice getName]/clk]
  }
  build_clock_tree $buffers BUFx12_ASAP7_75t_SL
  set ::clock_tree_built 1
  read_checked_sdc $::env(SDC_FILE)
  bound_scan_close
  estimate_parasitics -placement
}

# Compare the slices' registers with the top's
# A slice's registers see the clock at its pin plus the slice's own mean
# insertion, which its SS and FF views give (SLICE_INSERTION, in ps). The
# pin's late arrival at SS and early arrival at FF are taken back to
# nominal through the clock derates, as the means count midway. Returns
# the offsets at FF, where hold is closest.
proc report_slice_clocks {} {
  lassign $::env(SLICE_INSERTION) slow_insertion fast_insertion
  set slow_top [mean_clock_arrival clk slow]
  set fast_top [mean_clock_arrival clk fast]
  flow_step [format "clk mean arrival at the top's registers %.1f ps at the slow corner, %.1f ps at the fast" \
    $slow_top $fast_top]
  set offsets {}
  foreach slice [block_macros] {
    set pin [get_pins [$slice getName]/clk]
    set slow_offset [expr {[get_property $pin arrival_max_rise] / 1.05 + $slow_insertion - $slow_top}]
    set fast_offset [expr {[get_property $pin arrival_min_rise] / 0.95 + $fast_insertion - $fast_top}]
    lappend offsets $fast_offset
    flow_step [format "%s registers %+.1f ps from the top's at the slow corner, %+.1f ps at the fast" \
      [$slice getName] $slow_offset $fast_offset]
  }
  flow_step [format "slice registers %+.1f to %+.1f ps from the top's at the fast corner" \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  return $offsets
}

# Move the slices' clock pins ahead
# The builder takes a slice's insertion between the earliest and the
# latest sink of its view, and the slice's SRAMs, clocked ahead of its
# registers, pull that below the registers' mean. Left so, the slices'
# registers came out up to 40 ps behind the top's, which every descriptor
# and update input into a slice paid for in hold buffers. The builder
# builds a pin's latency as skew, but how far it moves the slices jumps
# with the latency and with the slice's view. So the tree is built with
# each latency below, and rebuilt with the one that leaves the slices
# closest together without any behind the top's registers at FF.
set best_latency 0
set best_spread inf
foreach latency {0 -2 -4 -5 -7 -10} {
  build_top_tree $latency $clock_buffers
  set offsets [report_slice_clocks]
  set latest [tcl::mathfunc::max {*}$offsets]
  set spread [expr {$latest - [tcl::mathfunc::min {*}$offsets]}]
  flow_step [format "slice latency %d ps: slices %.1f ps apart, the latest %+.1f ps from the top's registers at FF" \
    $latency $spread $latest]
  if {$latest <= 3 && $spread < $best_spread} {
    set best_latency $latency
    set best_spread $spread
  }
}
flow_step "slice latency $best_latency ps"
build_top_tree $best_latency $clock_buffers

# Delay the early slices
# A slice ahead of the top's registers gets a buffer in front of its clock
# pin, of the cell that brings it closest to them, and a second one where
# the first leaves it more than 8 ps ahead.
set delay_cells {BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set index 0
foreach slice [block_macros] {
  for {set round 0} {$round < 2} {incr round} {
    set offset [lindex [report_slice_clocks] [lsearch -exact [block_macros] $slice]]
    if {$offset >= -3 || ($round == 1 && $offset >= -8)} {
      break
    }
    insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins [$slice getName]/clk] \
      -buffer_name clkbuf_slice_delay_$index -net_name clknet_slice_delay_$index
    set buffer [[[$slice findITerm clk] getNet] getFirstOutput]
    set buffer [$buffer getInst]
    set best_cell ""
    set best_error inf
    foreach cell $delay_cells {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set error [expr {abs([lindex [report_slice_clocks] [lsearch -exact [block_macros] $slice]])}]
      if {$error < $best_error} {
        set best_cell $cell
        set best_error $error
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $best_cell]
    estimate_parasitics -placement
    flow_step [format "%s clock delayed by %s, %.1f ps from the top's registers" [$slice getName] $best_cell $best_error]
    incr index
  }
}

# Stop on a slice far from the top's registers
# The slice's inner edge counts on its registers being at most 8 ps behind
# the top's at FF, and an unbalanced slice costs hold buffers on every
# input or output, so a slice more than 8 ps off stops the flow.
foreach offset [report_slice_clocks] {
  if {abs($offset) > 8} {
    flow_fail [format "a slice's registers are %+.1f ps from the top's, more than 8 ps" $offset]
  }
}

report_clock_skew -setup > $::env(REPORTS)/4_1_clock_skew.txt
report_clock_latency >> $::env(REPORTS)/4_1_clock_skew.txt
report_corner_timing $::env(REPORTS)/4_1_before_repair $setup_limits

# Repair setup and hold at both corners
repair_design -case_ports
repair_setup
repair_hold 5

# Legalize
detailed_placement
check_placement -verbose

global_connect
check_constraints $::env(REPORTS)/4_1_check_setup.txt
check_macros $macro_orientations
check_supplies $supply_nets
estimate_parasitics -placement
report_clock_skew -setup >> $::env(REPORTS)/4_1_clock_skew.txt
report_slice_clocks
report_corner_timing $::env(REPORTS)/4_1_paths $setup_limits
flow_step [format "utilization %.1f%%" [expr {100 * [design_utilization]}]]
write_stage 4_1_cts
