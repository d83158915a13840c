# Top layout settings, by stage

# Floorplan
set slice_channel 10.0
set end_margin 9.0
set slice_halo 2.0
set target_utilization 0.50

# The strip's least height is set by routing, not by its cells: global
# routes of the placed top overflowed 1.0% of the die with a strip of 36 um,
# 0.5% at 40.5 um and 0.1% at 45 um
set strip_min_height 45.0
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set clock_pin_layer M6

# Routing. Clock nets keep to M4 and above: with M2 and M3 open to them,
# the top tree's registers spread by 72 ps at FF at global route, against
# 57 ps without.
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4

# Taps
set tap_distance 25

# Power grid
set strip_supply_layer M5
set strip_supply_width 0.12
set strip_supply_pitch 2.7
# M8 straps are 0.6 um wide, so that the M6 and M7 pads of the via stacks
# below them stay under M6's greatest width of 0.64 um and hold as many cut
# rows as each other (1.6 um straps gave 1,610 M6.W.2 and 245 V7.M7.EN.1
# markers). The kit wants 1 um between long M8 or M9 edges, which sets the
# least pitches. Placed-top drop estimates, VDD and VSS: 1.6 um straps at
# 10.8 and 10.0 um pitch 5.30% and 4.35%; 0.6 um M8 at 3.24 um 2.52% and
# 2.52%; with M9 at 5.4 um 2.17% and 2.31%.
set mesh_width_m8 0.6
set mesh_pitch_m8 3.24
set mesh_width_m9 1.6
set mesh_pitch_m9 5.4
set bump_site_pitch 25.0
set bump_pad 16.0
set bump_points 5

# Clock tree. The trunk's buffers stand at most one segment apart, and its
# wires on M6 and M7 have twice the usual width and spacing.
set clock_trunk_cell BUFx16f_ASAP7_75t_L
set clock_tap_cell BUFx12f_ASAP7_75t_L
set clock_delay_cell BUFx4_ASAP7_75t_L
# Trim buffers ahead of the top's tap, tried on the extracted routes for the
# delay nearest the gap between the levels
set clock_trim_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
# Leaves of the top's tree further than this ahead of its mean get a trim
# buffer, if the paths they launch keep this much setup slack
set clock_leaf_window 10.0
set clock_leaf_setup_margin 10.0
set clock_segment_max 120.0
# Each slice's leaf root stands this far east of its tap
set clock_leaf_offset 3.0
# The bands' registers see the clock this far ahead of their slice's
# registers (specification, Slice port budgets)
set clock_band_lead 12.0
# Registers outside the bands on a slice's leaf: the ring's crossing
# registers launch into u_slice4's ring inputs, whose setup budget they
# missed by 19 ps on the top's tap
set clock_leaf_extra {u_ring.cross u_slice4 u_ring.u_cross_gate u_slice4}
set clock_root_offset 3.0
set clock_trunk_layers M6-M7
set clock_tree_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_tree_max_skew 25

# Scan
set core_scan_chains 7
set core_scan_first 32
set apb_scan_chain 39

# Placement
set placement_density 0.60

# Registers that stand by each slice, in a band of the strip along its edge:
# generate scopes numbered by slice, and flat vectors with their bits a slice
set slice_band_depth 5.0
set by_slice_scopes {u_cmd.g_lane u_range.g_capture u_xbar.g_route u_xbar.g_capture}
set by_slice_vectors {
  slice_rst_n_q 1
  u_cmd.bind_valid 1
  u_cmd.credit_return_q 1
  u_range.notice_valid_q 1
  u_xbar.lk_valid 1
  u_xbar.fill_seen_q 1
  u_xbar.capture_valid_q 1
  u_xbar.capture_port_q 1
  u_xbar.capture_tag_q 4
  u_xbar.capture_status_q 3
  u_xbar.capture_select_q 2
  u_epoch.drain_valid 1
  u_epoch.drain_epoch 4
  u_epoch.done_valid_q 1
  u_epoch.done_epoch_q 4
}

# Registers kept beside one slice pin, in a box of the given size off the
# slice's edge: the ring's return check takes the last slice's ring_out
set pin_box_size 10.0
set by_pin_registers {
  u_ring.ring_error u_slice7 ring_out_valid
}

# Ring registers in the die's end margins, beside the ring pins they serve:
# the crossing register midway between slice 3's ring_out and slice 4's
# ring_in, the injection register midway between the strip's middle, where
# its read data come from, and slice 0's ring_in. Each box spans the margin
# and the given height.
set margin_box_height 40.0
set margin_registers {
  u_ring.cross west {u_slice3/ring_out_valid u_slice4/ring_in_valid}
  u_ring.head east {strip u_slice0/ring_in_valid}
}

# Drop estimate at the typical corner. Each slice counts at 50.8 mW, its
# own sign-off run's power at the typical corner.
set ir_supply 0.70
set ir_input_activity 0.2
set ir_source_size 1.6
set slice_power 0.0508
set ir_layer_resistance {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
  M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
}
