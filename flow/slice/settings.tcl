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

# Power grid
set supply_layer M5
set supply_width 0.12
set supply_spacing 0.072
set supply_pitch 4.32

# Scan
set scan_chains 4

# Placement
set placement_density 0.65
