# Top repair and detailed placement, with the placed timing at the slow
# corner against the slices' slow timing model

source flow/top/kit.tcl
source flow/top/settings.tcl

read_db build/srt/5_global_place.odb
read_constraints constraints/srt_func.sdc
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
set reports build/srt/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end > $reports/place_setup_ends.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
check_setup -verbose > $reports/place_check_setup.rpt
report_design_area > $reports/place_area.rpt

# Slice pins against the slice's budgets. An input must arrive within its
# budget. An output's time outside, setup included, is the period less the
# uncertainty, the slack and its arrival at the pin.
set period 909.0
set uncertainty 25.0
set budget_file [open $reports/place_slice_budgets.rpt w]
puts $budget_file [format "%-16s %-6s %8s %8s %8s  %s" pins dir budget used slack "worst pin"]
foreach {pattern budget} {
  {bind_valid bind_mask bind_last bind_epoch* bind_row* bind_handle*} 500
  {lk_*} 500 {drain_*} 500 {alloc_credit} 500 {ring_in_*} 500 {rst_n} 500
  {bind_credit bind_done_*} 500 {alloc_valid alloc_row* alloc_entry* alloc_handle*} 500
  {rsp_fill_done} 500 {rsp_valid rsp_port rsp_tag* rsp_status* rsp_data*} 650 {ring_out_*} 500
} {
  set used -1e9
  set slack 1e9
  set worst ""
  foreach pin [get_pins [lmap name $pattern {string cat u_slice*/ $name}]] {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack eq "" || $pin_slack eq "INF"} {
      continue
    }
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set pin_used $arrival
    } else {
      set pin_used [expr {$period - $uncertainty - $pin_slack - $arrival}]
    }
    if {$pin_used > $used} {
      set used $pin_used
      set worst [get_full_name $pin]
    }
    set slack [expr {min($slack, $pin_slack)}]
  }
  set mark [expr {$used > $budget ? "over" : ""}]
  puts $budget_file [format "%-16s %-6s %8.0f %8.1f %8.1f  %s %s" [lindex $pattern 0] $direction $budget $used $slack $worst $mark]
}
close $budget_file
report_cell_usage > $reports/place_cells.rpt

# Cells by flavour, taps and slices aside
array set flavour {L 0 R 0 SL 0}
set cell_area 0.0
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} {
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

write_db build/srt/6_place.odb
write_def build/srt/6_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} build/srt/6_place.v

# The specification allows at most 35% SLVT cells
if {$slvt_share > 35.0} {
  error "SLVT share [format %.1f $slvt_share]% is over 35%"
}
