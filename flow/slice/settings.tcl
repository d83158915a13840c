# Slice layout settings, by stage

# Floorplan. The outline is the one that both levels were built and
# signed off with. Without it the floorplan sizes the outline from the cell
# area, starting at slice_width.
set slice_outline {102.924 113.400}
set slice_width 108.0
set west_channel_share 0.5
set target_utilization 0.56
set macro_halo 2.0
set ring_pin_band 28.0
set strip_margin 4.32
set pin_layer_horizontal M4
set pin_layers_vertical {M3}

# Routing
set min_routing_layer M2
set max_routing_layer M5

# Taps
set tap_distance 25

# Power grid. The top's drop analysis draws each slice's current at the
# middle of each M5 supply strap, through the strap and the one via stack
# beside it, so the strap's width sets most of the top's drop: 0.12 um
# straps read 2.19% on VDD at the top, 0.216 um straps 1.27% in the
# placed-top estimate. 0.216 um is the next width that M5's width table
# allows, and the top's via stacks on it get three columns of cuts.
set supply_layer M5
set supply_width 0.216
set supply_spacing 0.072
set supply_pitch 4.32

# Scan
set scan_chains 4

# Placement. A seed other than the placer's own shows how much of a
# floorplan's figures comes from the placement alone.
set placement_density 0.65
set placement_seed [expr {[info exists ::env(SLICE_SEED)] ? $::env(SLICE_SEED) : ""}]

# Outline attempts override the settings above
if {[info exists ::env(SLICE_OUTLINE)] && $::env(SLICE_OUTLINE) ne ""} {
  source flow/slice/outlines/$::env(SLICE_OUTLINE).tcl
}
