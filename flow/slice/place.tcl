# Slice repair and detailed placement, with the placed timing at the slow corner

source flow/slice/kit.tcl
source flow/slice/settings.tcl

read_db build/srt_slice/5_global_place.odb
read_constraints constraints/srt_slice_func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
check_constrained
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Reports, with ideal clocks
estimate_parasitics -placement
set reports build/srt_slice/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
check_setup -verbose > $reports/place_check_setup.rpt
report_design_area > $reports/place_area.rpt
report_cell_usage > $reports/place_cells.rpt

# Cells by flavour, taps and macros aside
array set flavour {L 0 R 0 SL 0}
set cell_area 0.0
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt
  incr flavour($vt)
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set cells [expr {$flavour(L) + $flavour(R) + $flavour(SL)}]
set slvt_share [expr {100.0 * $flavour(SL) / $cells}]

set summary [open $reports/place_summary.txt w]
puts $summary "wns_ps [format %.1f [worst_slack -max]]"
puts $summary "tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
foreach vt {L R SL} {
  puts $summary "cells_$vt $flavour($vt)"
}
puts $summary "slvt_share_pct [format %.1f $slvt_share]"
close $summary
report_wns
report_tns

write_db build/srt_slice/6_place.odb
write_def build/srt_slice/6_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} build/srt_slice/6_place.v
write_abstract_lef -bloat_occupied_layers build/srt_slice/6_place.lef

# The specification allows at most 35% SLVT cells
if {$slvt_share > 35.0} {
  error "SLVT share [format %.1f $slvt_share]% is over 35%"
}
