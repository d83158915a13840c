# Stage reports of the top from the clock tree on, at both corners

# Clock tree delay inside a slice at one corner, {least most}, from its timing
# model's clock tree paths at the given input slew
proc slice_clock_insertion {corner slew} {
  set file $::slice_views/srt_slice_[dict get {slow SS fast FF} $corner].lib
  set channel [open $file]
  set text [read $channel]
  close $channel

  set result {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}]
    if {![regexp $pattern $text -> template values]} {
      error "$file gives no ${kind}_clock_tree_path"
    }
    set values [split $values ,]
    if {[llength $values] == 1 || $template eq "scalar"} {
      lappend result [lindex $values 0]
      continue
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
    if {![regexp $pattern $text -> index]} {
      error "$file has no template $template"
    }
    set index [split $index ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      set low [lindex $index [expr {$i - 1}]]
      set high [lindex $index $i]
      if {$slew <= $high} {
        set share [expr {max(0.0, ($slew - $low) / ($high - $low))}]
        set value [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
        break
      }
    }
    lappend result $value
  }
  return $result
}

# Early and late rising clock arrival at a pin of one corner
# The slice's mean register latency from its clock pin, as its views
# session measured it
proc slice_register_latency {corner} {
  set file $::slice_views/srt_slice_[dict get {slow SS fast FF} $corner]_clock.txt
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {mean_register_latency_ps\s+([0-9.]+)} $text -> latency]} {
    error "$file gives no mean register latency"
  }
  return $latency
}

proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Clock figures of one corner, each register taken midway between its early
# and late arrival: the slice taps, the top's registers, and the slices'
# registers as the tap arrival plus the tree inside the slice. The timing
# models give the earliest register with the early derate and the latest
# with the late one, so these are taken back to midway values; the slices'
# mean comes from the mean latency that the views session wrote.
proc clock_figures {corner} {
  set derate 0.05
  set figures {}
  set taps {}
  set slice_registers {}
  foreach pin [get_pins u_slice*/clk] {
    lassign [clock_arrival $pin $corner] early late
    set slew [get_property $pin slew_max]
    lassign [slice_clock_insertion $corner $slew] inside_min inside_max
    set tap [expr {($early + $late) / 2.0}]
    lappend taps $tap
    lappend slice_registers [expr {$tap + $inside_min / (1 - $derate)}] [expr {$tap + $inside_max / (1 + $derate)}]
    dict set figures tap_[get_property [get_property $pin instance] name] $tap
  }

  set top_registers {}
  set rest_registers {}
  set band_registers {}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock clk] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    lassign [clock_arrival $pin $corner] early late
    set arrival [expr {($early + $late) / 2.0}]
    lappend top_registers $arrival
    set band [register_band [sta::sta_to_db_inst $cell]]
    if {$band eq ""} {
      lappend rest_registers $arrival
    } else {
      dict lappend band_registers $band $arrival
    }
  }

  set all [concat $top_registers $slice_registers]
  set latency [slice_register_latency $corner]
  set slice_mean [expr {[tcl::mathop::+ {*}$taps] / [llength $taps] + $latency}]

  # Band registers against their own slice's registers
  set offsets {}
  dict for {band arrivals} $band_registers {
    set reference [expr {[dict get $figures tap_$band] + $latency}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set figures band_mean_$band $mean
    lappend offsets [expr {[tcl::mathfunc::min {*}$arrivals] - $reference}] [expr {[tcl::mathfunc::max {*}$arrivals] - $reference}]
  }
  if {[llength $offsets]} {
    dict set figures band_early [tcl::mathfunc::min {*}$offsets]
    dict set figures band_late [tcl::mathfunc::max {*}$offsets]
  } else {
    dict set figures band_early 0.0
    dict set figures band_late 0.0
  }
  dict set figures rest_mean [expr {[tcl::mathop::+ {*}$rest_registers] / [llength $rest_registers]}]
  dict set figures tap_spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
  dict set figures tap_mean [expr {[tcl::mathop::+ {*}$taps] / [llength $taps]}]
  dict set figures top_registers [llength $top_registers]
  dict set figures top_min [tcl::mathfunc::min {*}$top_registers]
  dict set figures top_mean [expr {[tcl::mathop::+ {*}$top_registers] / [llength $top_registers]}]
  dict set figures top_max [tcl::mathfunc::max {*}$top_registers]
  dict set figures slice_min [tcl::mathfunc::min {*}$slice_registers]
  dict set figures slice_mean $slice_mean
  dict set figures slice_max [tcl::mathfunc::max {*}$slice_registers]
  dict set figures insertion_max [tcl::mathfunc::max {*}$all]
  dict set figures spread_both_levels [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
  return $figures
}

# Band of a top register: the slice whose band group holds it, or none
proc register_band {inst} {
  set group [$inst getGroup]
  if {$group ne "NULL" && [regexp {^slice(\d)_band$} [$group getName] -> slice]} {
    return u_slice$slice
  }
  foreach {prefix slice} $::clock_leaf_extra {
    if {[string first $prefix [$inst getName]] == 0} {
      return $slice
    }
  }
  return ""
}

# Mean arrival of one slice's band registers at a corner, less that of the
# slice's own registers (its tap's arrival plus its mean latency)
proc band_offset {slice corner} {
  set block [ord::get_db_block]
  set group [$block findGroup [string map {u_slice slice} $slice]_band]
  set sum 0.0
  set count 0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lassign [clock_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $corner] early late
        set sum [expr {$sum + ($early + $late) / 2.0}]
        incr count
      }
    }
  }
  lassign [clock_arrival [get_pins $slice/clk] $corner] early late
  return [expr {$sum / $count - ($early + $late) / 2.0 - [slice_register_latency $corner]}]
}

# A buffer out of its place, its loads back on its input net
proc remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Trim buffers ahead of a clock pin while the gap that the script gives
# (how much later that pin's registers should see the clock) is positive.
# Each is of the size whose delay comes nearest what is left of the gap,
# and is taken only if it brings the gap closer to zero.
proc trim_ahead {pin name place gap_script} {
  set block [ord::get_db_block]
  set gap [uplevel #0 $gap_script]
  set trims 0
  while {$gap > 0} {
    set best ""
    set best_left $gap
    foreach cell $::clock_trim_cells {
      set trim [insert_buffer -buffer_cell $cell -load_pins $pin -location $place \
        -buffer_name ${name}_try -net_name ${name}_try]
      set left [uplevel #0 $gap_script]
      if {abs($left) < abs($best_left)} {
        set best $cell
        set best_left $left
      }
      remove_buffer [$block findInst [get_full_name $trim]]
    }
    if {$best eq ""} {
      break
    }
    insert_buffer -buffer_cell $best -load_pins $pin -location $place -buffer_name $name -net_name $name
    incr trims
    set gap [uplevel #0 $gap_script]
    puts [format "trim buffer %d ahead of %s, %s, gap left %.1f ps" $trims $pin $best $gap]
  }
  return $trims
}

# How much later the slices' registers see the slow clock than the top's
# registers outside the bands, on average
proc clock_gap {} {
  set figures [clock_figures slow]
  set gap [expr {[dict get $figures slice_mean] - [dict get $figures rest_mean]}]
  puts [format "slow: slice registers %.1f ps, top registers outside the bands %.1f ps, gap %.1f ps" \
    [dict get $figures slice_mean] [dict get $figures rest_mean] $gap]
  return $gap
}

# Reports and a summary of key figures, as build/srt/reports/STAGE_*. Extra
# figures of the stage come in as a dict.
proc stage_reports {stage {extra {}}} {
  set reports build/srt/reports
  file mkdir $reports
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1 -format end > $reports/${stage}_setup_ends.rpt
  report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold.rpt
  report_checks -path_delay min -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
  foreach corner {slow fast} {
    report_clock_skew -corner $corner -include_internal_latency -digits 1 > $reports/${stage}_clock_$corner.rpt
    report_clock_latency -corner $corner -include_internal_latency -digits 1 >> $reports/${stage}_clock_$corner.rpt
  }
  report_design_area > $reports/${stage}_area.rpt
  report_cell_usage > $reports/${stage}_cells.rpt

  # Cells by kind, slices, taps and fill aside. Hold buffers are named by
  # the repair that adds them.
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
    set clock [clock_figures $corner]
    foreach key {tap_mean tap_spread top_min top_mean top_max rest_mean band_early band_late slice_min slice_mean slice_max insertion_max spread_both_levels} {
      puts $summary "clock_${key}_${corner}_ps [format %.1f [dict get $clock $key]]"
    }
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
