# Routability estimate of the slice's global-routed database, for judging floorplans

source flow/slice/kit.tcl
source flow/slice/settings.tcl

read_db build/srt_slice/8_global_route.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
file mkdir build/srt_slice/reports
check_routability -report_file build/srt_slice/reports/routability.rpt
