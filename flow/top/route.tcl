# Top routing on M2 to M7, repair on the routes, fill and the routed views.
# The last slews and hold misses are repaired on the extracted routes by the
# ECO stage (flow/top/eco.tcl), which writes the final views.

source flow/top/corners.tcl
source flow/top/settings.tcl
source flow/top/reports.tcl

read_db build/srt/8_repair.odb
set ::clock_tree_built 1
read_constraints constraints/srt_func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set reports build/srt/reports
file mkdir $reports

# Overflow of the last global route, from the router's congestion table
proc route_globally {args} {
  with_output_to_variable log {
    global_route -verbose {*}$args
  }
  puts $log
  foreach line [split $log \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow]} {
      return $overflow
    }
  }
  error "global route printed no congestion table"
}

# Global route
set overflow [route_globally -congestion_report_file $reports/route_congestion.rpt]
estimate_parasitics -global_routing
stage_reports global_route [dict create overflow $overflow]

# Repair on the global routes, then a new global route of the repaired
# netlist. Slew and load were repaired at placement. A second design repair
# here took 22,000 buffers against wire lengths that no limit asks for, and
# setup came out 200 ps worse, so only timing is repaired. Hold is repaired
# here alone. A margin of 12 ps in place of 5 wanted 14,600 hold buffers,
# 10.9% of the cell area, and still left -1.4 ps at FF once extracted.
set setup_margin 10
set hold_margin 5
repair_timing -setup -setup_margin $setup_margin

# The functional constraints cut the scan data ports, but shift mode times
# their hold into each chain's first flop against the same min delay of 0
# at the mean clock arrival. The cut is lifted for hold repair alone, or
# those paths miss hold in shift by up to 44 ps at sign-off. The scan
# enable is left free too, since shift mode times its hold from the port
# (a trial with a narrower die missed by 25 ps at u_ring.cross_data[168]/SE).
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
set_false_path -from [get_ports {scan_in[*]}]

detailed_placement
check_placement
set overflow [route_globally]
estimate_parasitics -global_routing
stage_reports global_route_repaired [dict create overflow $overflow]
if {$overflow > 0} {
  error "global route overflows by $overflow"
}
write_db build/srt/9_global_route.odb

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
if {$antennas > 0} {
  repair_antennas "" -jumper_only
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $reports/route_antennas.rpt]
}

# Fill. Every gap in the rows gets a filler of its neighbours' flavour, so
# that the wells and implants run unbroken between the taps.
set fillers [lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]
filler_placement [concat {*}$fillers]
check_placement
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Router violations left, counted from its report
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set channel [open $reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}

# Routed views, written ahead of extraction, which drops the router's patches
write_db build/srt/10_route.odb
write_def build/srt/10_route.def

# Timing on extracted parasitics
extract_routes build/srt/10_route.def build/srt/10_route.spef $slice_views/srt_slice.lef
foreach corner {slow fast} {
  read_spef -corner $corner build/srt/10_route.spef
}
stage_reports route [dict create overflow $overflow router_violations $violations antenna_violations $antennas]
