# Slice layout settings with the routing taken up to M7
source flow/slice/settings.tcl
set max_routing_layer M7
