# Slice layout settings, by stage

# Floorplan
set slice_width 108.0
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

# Placement
set placement_density 0.65
