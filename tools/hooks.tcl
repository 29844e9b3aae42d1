# Layout tool hooks

# Build the clock trees
# The builder takes no skew on purpose (-max_skew 0), so that timing
# repair leaves the tree as built, and builds a clock pin's latency as
# skew (-latency_as_skew), which is how the SRAM and slice clock pins are
# placed ahead of the registers.
proc build_clock_tree {buffers root} {
  clock_tree_synthesis -buf_list $buffers -root_buf $root -max_skew 0 -latency_as_skew
}

# Repair setup without rebuilding logic
# A rebuild of a logic cone (-skip_remap turns it off) once turned a clamp's
# AND into another cell, which no longer stands as that clamp.
proc repair_setup {} {
  repair_timing -setup -skip_remap
}

# Place and globally route the edits of an ECO
# The tool's follow_edits places the cells that an edit added or changed,
# taking fillers out where a cell needs room, and updates the global routes
# of the nets that the edits touched. The first call opens the session of
# edits, so it is made before the first edit. It returns a dict of
# overflow, edges, setup, hold and tns.
proc place_route_edits {} {
  return [follow_edits]
}

# Keep nets on a range of routing layers, for the routers and repairs, and
# for the nets behind buffers that repairs add to them
proc keep_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Count opens, dead ends and rings of the routed wires, by metal alone
proc count_wiring_faults {} {
  return [check_wiring]
}
