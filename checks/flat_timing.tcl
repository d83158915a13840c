# Flat timing of the block at one corner and mode, with each slice copy on its own parasitics
# sta -exit checks/flat_timing.tcl, with FLAT_CORNER, FLAT_MODE, FLAT_SDC, FLAT_TOP, FLAT_SLICE and FLAT_OUT set.

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set sdc $::env(FLAT_SDC)
set top $::env(FLAT_TOP)
set slice $::env(FLAT_SLICE)
set out $::env(FLAT_OUT)

proc fail {text} {
  puts "FAIL flat timing $::mode $::corner: $text"
  exit 1
}

file mkdir $out
file delete $out/clock_arrival.tsv $out/slack.tsv
foreach file [list $top.v $top.spef $slice.v $slice.spef $sdc] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

source [file join [file dirname [info script]] flat_design.tcl]
read_kit_corner [dict get {slow SS fast FF} $corner]
set slices [read_both_levels $top $slice]
set unannotated [unannotated_drivers]

# Constraints with the tree built, so that the port budgets count from the
# mean clock arrival as at sign-off
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Slack, also kept in slack.tsv for the hand-off check
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/hold.rpt
set slack_table [open $out/slack.part w]
puts $slack_table "check\tworst_ps\ttotal_ps"
set failed 0
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  puts $slack_table [format "%s\t%.3f\t%.3f" $check $worst $total]
  set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
  if {$worst < 0} {
    set failed 1
  }
  puts [format "%s flat %s %s %s: worst slack %.1f ps, total %.1f ps" $verdict $check $mode $corner $worst $total]
}
close $slack_table
file rename -force $out/slack.part $out/slack.tsv
if {$unannotated > 0} {
  puts "FAIL flat parasitics $mode $corner: $unannotated drivers without parasitics"
  set failed 1
}

# Clock arrival at every core flop and at the cells behind each slice's
# clock pin, early and late, for the clock tree targets. SRAMs and clock
# gates are no flops.
if {$mode eq "func"} {
  proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      return {}
    }
    return [list [format %.2f $early] [format %.2f $late]]
  }
  set table [open $out/clock_arrival.part w]
  puts $table "kind\tpin\tearly_ps\tlate_ps"
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock clk] {
    set master [get_property [$pin instance] ref_name]
    if {![string match *_ASAP7_75t_* $master] || [string match ICG* $master]} {
      continue
    }
    set times [arrival $pin]
    if {![llength $times]} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    puts $table "flop\t[get_full_name $pin]\t[join $times \t]"
  }
  foreach inst $slices {
    foreach pin [leaf_loads [get_nets $inst/clk]] {
      if {[string match $inst/* [get_full_name $pin]]} {
        set times [arrival $pin]
        if {![llength $times]} {
          fail "no clock arrival at [get_full_name $pin]"
        }
        puts $table "tap\t[get_full_name $pin]\t[join $times \t]"
      }
    }
  }
  close $table
  file rename -force $out/clock_arrival.part $out/clock_arrival.tsv
}
exit $failed
