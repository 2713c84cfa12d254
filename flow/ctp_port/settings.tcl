# Port partition settings

# Cells. SLVT serves repair, and its share stays under the cap.
set cell_flavors {R L SL}
set macro_masters {fakeregfile_128x64 fakeregfile_32x46}
set dont_use_cells {SDFL* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# Floorplan
# The core was sized at RTL freeze for 56% at placement, from the netlist's cells with
# scan twins, 5% of growth and the macros, at 7 to 3, on whole M5 pitches across and rows up
set core_width 53.136
set core_height 124.200
set placement_growth 5.0
set core_margin_x 0.432
set core_margin_y 0.54
set macro_halo 2.0
set macro_orientations {fakeregfile_128x64 MY fakeregfile_32x46 MY}
set buffer_macro_gap 0.48
set tap_distance 25
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layers_vertical {M3 M5}
set pin_layers_horizontal {M4 M6}
set pin_channel_width 2.0

# Power grid
set supply_voltage 0.63
set supply_layer_resistance {}
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 2.7
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_pitch 5.4
set m6_strap_offset 0.5
set macro_strap_pitch 1.2
set macro_strap_offset 0.6

# Spare cells: every kind in each cluster, the clusters on a grid over the core
set spare_prefix spare_
set spare_cells [lmap kind {TIELOx1 TIEHIx1 INVx1 INVx1 BUFx2 NAND2x1 NAND3x1 NOR2x1 NOR3x1 AND2x2 AND3x1
  OR2x2 OR3x1 AOI21x1 OAI21x1 AOI22x1 OAI22x1 XOR2x1 XNOR2x1 SDFHx1} {string cat $kind _ASAP7_75t_R}]
set spare_tie_high {NOR2x1 NOR3x1 OR2x2 OR3x1 OAI21x1 OAI22x1 XNOR2x1}
set spare_grid_rows 7
set spare_grid_columns 2
set spare_reach 25.0

# Scan
set scan_chains {
  {0 clk_core}
  {1 clk_core}
}
set scan_band 2.16
set scan_fanout 24
set scan_buffer BUFx4f_ASAP7_75t_R

# Placement
set place_density 0.62
set setup_margin 0
set max_wire_length 100

# Clock tree
set clock_port_transition 20
set macro_clock_names {wclk rclk}
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_skew_limit 25
set macro_clock_buffer BUFx12f_ASAP7_75t_R
set cts_setup_margin 10
set cts_hold_margin 10

# Routing
set route_top_layer M6
set route_adjustment 0.25
set route_wns_limit -20
set route_hold_margin 10
set hold_setup_margin 0
set reroute_rounds 2
set port_buffer BUFx2_ASAP7_75t_R
set port_buffer_reach 10.0
set filler_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}

# Picture
set image_width 250
