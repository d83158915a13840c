# Stage reports of the slice from the clock tree on, at both corners

# Clock arrival at the registers of one corner: {mean least most}, each pin
# taken midway between its early and late arrival. Clock gates and macros
# are left out, as in the skew limit.
proc register_clock_arrival {corner} {
  set times {}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock clk] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
      lappend times [expr {($early + $late) / 2.0}]
    }
  }
  if {![llength $times]} {
    error "no register clock pin has an arrival at $corner"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Reports and a summary of key figures, as build/srt_slice/reports/STAGE_*.
# Extra figures of the stage come in as a dict.
proc stage_reports {stage {extra {}}} {
  set reports build/srt_slice/reports
  file mkdir $reports
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold.rpt
  report_checks -path_delay min -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
  foreach corner {slow fast} {
    report_clock_skew -corner $corner -digits 1 > $reports/${stage}_clock_$corner.rpt
    report_clock_latency -corner $corner -digits 1 >> $reports/${stage}_clock_$corner.rpt
  }
  report_design_area > $reports/${stage}_area.rpt
  report_cell_usage > $reports/${stage}_cells.rpt

  # Cells by kind. Hold buffers are named by the repair that adds them.
  set cell_area 0.0
  set hold_area 0.0
  set hold_buffers 0
  set slvt 0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_buffers
      set hold_area [expr {$hold_area + $area}]
    }
  }

  set summary [open $reports/${stage}_summary.txt w]
  foreach corner {slow fast} {
    puts $summary "setup_wns_${corner}_ps [format %.1f [worst_slack -max -corner $corner]]"
    puts $summary "setup_tns_${corner}_ps [format %.1f [total_negative_slack -max -corner $corner]]"
    puts $summary "hold_wns_${corner}_ps [format %.1f [worst_slack -min -corner $corner]]"
    puts $summary "hold_tns_${corner}_ps [format %.1f [total_negative_slack -min -corner $corner]]"
  }
  foreach corner {slow fast} {
    lassign [register_clock_arrival $corner] mean least most
    puts $summary "clock_insertion_mean_${corner}_ps [format %.1f $mean]"
    puts $summary "clock_insertion_max_${corner}_ps [format %.1f $most]"
    puts $summary "clock_skew_${corner}_ps [format %.1f [expr {$most - $least}]]"
  }
  puts $summary "cells $cells"
  puts $summary "cell_area_um2 [format %.1f $cell_area]"
  puts $summary "slvt_share_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
  puts $summary "hold_buffers $hold_buffers"
  puts $summary "hold_buffer_area_um2 [format %.1f $hold_area]"
  puts $summary "hold_buffer_share_pct [format %.2f [expr {100.0 * $hold_area / $cell_area}]]"
  dict for {key value} $extra {
    puts $summary "$key $value"
  }
  close $summary

  set channel [open $reports/${stage}_summary.txt]
  puts -nonewline [read $channel]
  close $channel
}
