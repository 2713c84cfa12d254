# Top level settings

# Cells. SLVT serves repair, and its share stays under the cap.
set cell_flavors {R L SL}
set macro_masters {}
set dont_use_cells {SDFL* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# Floorplan
set partition_master ctp_port
set partition_gap 4.032
set partition_grid 0.144
set band_height 40.0
set south_strip_rows 5
set edge_buffer BUFx4f_ASAP7_75t_R
set edge_pin_depth 0.2
set deep_pin_layers {M3}
set core_margin_x 0.432
set core_margin_top 0.54
set core_margin_bottom 0.54
set macro_halo $partition_gap
set macro_halo_south 0.27
set macro_orientations {ctp_port R0}
set tap_distance 25
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layers_vertical {M5 M7}
set pin_layers_horizontal {M4 M6}
set pin_edges {
  clk_fabric left
  rst_fabric_n left
  ahb_* left
  scan_en left
  scan_in?1[678]? left
  scan_out?1[678]? left
  lkp_* right
  tx_* top
  rst_core_n top
  mac_* bottom
  scan_* bottom
}

# Power grid
set supply_voltage 0.63
set supply_layer_resistance {M8 8.4e-3 M9 8.9e-3}
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 2.7
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_pitch 5.4
set m6_strap_offset 0.2
set m6_strap_spacing 0.3
set m7_strap_width 0.544
set m7_strap_pitch 10.0
set m7_strap_offset 4.0
set m6_m7_cut_pitch 0.078
set m8_strap_width 1.0
set m8_strap_pitch 5.0
set m8_strap_offset 4.0
set m9_strap_width 4.0
set m9_strap_pitch 20.0
set m9_strap_offset 4.0

# Spare cells: every kind in each cluster, the clusters on a grid over the band
set spare_prefix spare_
set spare_cells [lmap kind {TIELOx1 TIEHIx1 INVx1 INVx1 BUFx2 NAND2x1 NAND3x1 NOR2x1 NOR3x1 AND2x2 AND3x1
  OR2x2 OR3x1 AOI21x1 OAI21x1 AOI22x1 OAI22x1 XOR2x1 XNOR2x1 SDFHx1} {string cat $kind _ASAP7_75t_R}]
set spare_tie_high {NOR2x1 NOR3x1 OR2x2 OR3x1 OAI21x1 OAI22x1 XNOR2x1}
set spare_grid_rows 2
set spare_grid_columns 20
set spare_reach 25.0

# Scan
set scan_chains {
  {16 clk_core}
  {17 clk_core}
  {18 clk_fabric}
}
set scan_band 2.16
set scan_fanout 24
set scan_buffer BUFx4f_ASAP7_75t_R
set scan_segment_driver BUFx12f_ASAP7_75t_R

# Placement
set place_density 0.6
set setup_margin 0
# Leave wires up to 100 um unbuffered, because buffers every 50 um slowed the buses from the
# western partitions to the band's middle by about 30 ps
set max_wire_length 100

# Clock tree
set clock_port_transition 20
set macro_clock_names {}
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_skew_limit 30
set macro_clock_buffer BUFx12f_ASAP7_75t_R
set partition_clock_buffers {BUFx4f_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set partition_clock_tolerance 3.0
set partition_clock_rounds 4
set cts_setup_margin 10
# Hold margin of the tree stage as in the partition. At 20 ps the stage padded the trunks of
# the lookup channels' ready and valid inputs, and those paths then missed setup by 50 ps
# after routing while holding 48 ps of hold slack.
set cts_hold_margin 10

# Routing
set route_top_layer M7
set route_adjustment 0.25
# The top's global-route estimate has read 15 to 35 ps worse than its routed result, and
# the ECO stage closes what routing leaves
set route_wns_limit -60
set route_hold_margin 10
# Hold repair keeps this much setup slack. The lookup inputs fork to short paths into the
# response router's spare entries and long ones into its head entries, and with no margin
# hold cells went onto the shared trunk, where the long paths then missed setup.
set hold_setup_margin 15
set reroute_rounds 2
# The lookup inputs drive their wire into the band's east end from the pin's buffer, which
# took 52 to 64 ps as a BUFx2 at 853 ps
set port_buffer BUFx4f_ASAP7_75t_R
set port_buffer_reach 10.0
set filler_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}

# ECO on the routed layout
set eco_setup_margin 15
set eco_scan_leaf_buffer BUFx12f_ASAP7_75t_R
# Spare flops farther than this from their leaf buffer get a buffer of their own beside the
# leaf. At the routed top the spare flops from 68.6 um out had 59 to 62 ps of clock slew at
# TT, against 60 allowed, those up to 58.3 um out at most 50.1 ps.
set spare_clock_reach 60.0
set spare_clock_buffer BUFx12f_ASAP7_75t_R

# Picture
set image_width 900
