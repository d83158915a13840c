# Slice routing on M2 to M5, repair on the routes, fill and the final views

source flow/slice/corners.tcl
source flow/slice/settings.tcl
source flow/slice/reports.tcl

read_db build/srt_slice/7_cts.odb
set ::clock_tree_built 1
read_constraints constraints/srt_slice_func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set reports build/srt_slice/reports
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

# Macro pins are reached on M4 from their pin edge. The router would
# otherwise drop some of them straight to M5 and patch the M4 landing
# towards the macro's supply rails, which lie one track away in line with
# the pins. A thin M5 blockage over each pin column keeps the vias out. It
# is taken off again once the wires are down.
set pin_column [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
set blockages {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set left [expr {[$box xMax] - $pin_column}]
  } else {
    set left [$box xMin]
  }
  lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
    $left [$box yMin] [expr {$left + $pin_column}] [$box yMax]]
}

# Global route
set overflow [route_globally -congestion_report_file $reports/route_congestion.rpt]
estimate_parasitics -global_routing
stage_reports global_route [dict create overflow $overflow]

# Repair on the global routes, then a new global route of the repaired
# netlist. As at the clock tree, the slew repair runs with the scan enable
# and test mode free.
set setup_margin 10
set hold_margin 5
unset_case_analysis [get_ports {scan_en scan_mode}]
without_hold_cells repair_design -slew_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
without_hold_cells repair_timing -setup -setup_margin $setup_margin
scan_enable_hold_repair $hold_margin

# Hold repair adds its buffers after the slew repair, and one of the weak
# ones drove a 15 fF net to 0.344 ns at sign-off, against 0.32. The global
# routes' estimate had put it under 0.288, so slews are repaired once more
# with a quarter of the limit in hand.
unset_case_analysis [get_ports {scan_en scan_mode}]
without_hold_cells repair_design -slew_margin 25
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
set overflow [route_globally]
check_placement
estimate_parasitics -global_routing
stage_reports global_route_repaired [dict create overflow $overflow]

# Detailed routing starts only from a clean global route and timing within
# 5% of the period, since it gains little beyond that and takes longest
set least_slack [expr {-0.05 * 909}]
set worst [worst_slack -max -corner slow]
if {$overflow > 0 || $worst < $least_slack} {
  error [format "global route not fit for detailed routing: overflow %d, setup slack %.1f ps" $overflow $worst]
}
write_db build/srt_slice/8_global_route.odb

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
if {$antennas > 0} {
  repair_antennas "" -jumper_only
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $reports/route_antennas.rpt]
}

# Pin column blockages off
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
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

# Final views, written ahead of extraction, which drops the router's patches
write_db build/srt_slice/final.odb
write_def build/srt_slice/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R {*}$fillers] build/srt_slice/final.v

# Timing on extracted parasitics
extract_routes build/srt_slice/final.def build/srt_slice/final.spef
read_spef build/srt_slice/final.spef
stage_reports route [dict create overflow $overflow router_violations $violations antenna_violations $antennas]
