# Top settings

# floorplan
# Outline frozen with the RTL (README, RTL freeze): the floorplan derives
# the die from the slice's outline and stops when the derivation gives
# another.
set frozen_die {439.776 734.130}
set slice_master mahseer_slice
set slice_gap 10.0
set spine_width 60.0
set site asap7sc7p5t
set core_margin 2.16
set macro_halo 1.0
set macro_orientations {R0 MY}
set macro_count 8
set hold_band 0.0
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_R

# pins
set pin_layers_horizontal {M6}
set pin_layers_vertical {M7}
set north_pins {bus_in_* bus_clk bus_rst_n}
set west_pins {desc0_* res0_* desc1_* res1_* desc2_* res2_* desc3_* res3_*}
set east_pins {desc4_* res4_* desc5_* res5_* desc6_* res6_* desc7_* res7_*}
set south_pins {bus_out_* apb_* pclk presetn pwr_* clk rst_n scan_* test_mode}

# power grid
set supply_nets {VDD VSS VDD_SW}
set switched_slices {u_slice4 u_slice5 u_slice6 u_slice7}
set switched_units {u_clamp4 u_clamp5 u_clamp6 u_clamp7}
set supply_pin_layer M9
set bump_pitch 50.0
set bump_size 16.0
set mesh_strap 2.0
set mesh_spacing 1.125
set mesh_pitch 6.25

# scan
set scan_chains {32 33 34 35 36 37 38}
set scan_clock_chains {clk {32 33 34 35} bus_clk {36 37} pclk {38}}
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
set scan_flop_pattern {^DFFHQNx([0-9])_ASAP7_75t_(.+)$}
set scan_cell_form SDFHx%s_ASAP7_75t_%s
set scan_lane_width 10.0
set scan_port_buffer BUFx2_ASAP7_75t_R
set synchronizer_pattern {sync}

# placement
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7
set supply_top_layer M9
set place_density 0.6
set setup_limits {clk -42 bus_clk -48}

# Bound on the close of the east scan outputs after the supply-good
# synchronizer's last stage, in ps at SS. The pin's buffers and the
# synchronizer's clear come to about 250 ps ahead of it, so the bound
# leaves about 300 ps of the assertion path's 1,500 ps for the routed wires.
set scan_close_bound 1000
