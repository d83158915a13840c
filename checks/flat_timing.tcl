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

# Kit views of the corner, one file a group and flavour, the older where the
# kit ships two. The macros have a typical view only, derated in the SDC.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE INVBUF SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# Both levels, linked into one design
read_verilog $top.v
read_verilog $slice.v
link_design srt
set slices [get_cells -filter "ref_name == srt_slice" *]
if {[llength $slices] != 8} {
  fail "the top holds [llength $slices] slices, not 8"
}

# Parasitics of the top, then of each slice copy under its instance
read_spef $top.spef
foreach inst $slices {
  read_spef -path [get_full_name $inst] $slice.spef
}

proc leaf_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![get_property $pin is_hierarchical]} {
      lappend loads $pin
    }
  }
  return $loads
}

# Drivers left without parasitics, but for those on nets that reach no load,
# which extraction leaves out
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  fail "the parasitic annotation report could not be read"
}
set unannotated 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    incr unannotated
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [leaf_loads $net]]} {
    incr unannotated
  }
}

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
    foreach pin [leaf_loads [get_nets [get_full_name $inst]/clk]] {
      if {[string match [get_full_name $inst]/* [get_full_name $pin]]} {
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
