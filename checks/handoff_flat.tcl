# Flat timing of the delivered views against the sign-off run's flat timing, at one corner and mode
# sta -exit checks/handoff_flat.tcl, with HANDOFF_DIR, HANDOFF_CORNER, HANDOFF_MODE, HANDOFF_REFERENCE and HANDOFF_OUT set.

set views $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set reference $::env(HANDOFF_REFERENCE)
set out $::env(HANDOFF_OUT)
set tolerance 1.0

proc fail {text} {
  puts "FAIL handoff flat $::mode $::corner: $text"
  exit 1
}

if {![dict exists {slow SS fast FF} $corner]} {
  fail "corner must be slow or fast"
}
set tag [dict get {slow SS fast FF} $corner]

# The bad case loads another corner's cells on purpose
if {[info exists ::env(HANDOFF_LIBRARY_CORNER)]} {
  set tag $::env(HANDOFF_LIBRARY_CORNER)
}

file mkdir $out
set netlist $views/netlist/srt_flat.v
set spef $views/spef/srt_flat.spef
set sdc $views/sdc/srt_$mode.sdc
foreach file [list $netlist $spef $sdc] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# Worst slacks of the sign-off run, from its slack table, or else from its
# verdict lines, which give a tenth of a ps
set run_dir $reference/${mode}_$corner
set signoff {}
if {[file exists $run_dir/slack.tsv]} {
  set channel [open $run_dir/slack.tsv]
  foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
    lassign [split $line \t] check worst
    dict set signoff $check $worst
  }
  close $channel
  set source $run_dir/slack.tsv
} elseif {[file exists $reference/${mode}_$corner.log]} {
  set channel [open $reference/${mode}_$corner.log]
  foreach line [split [read $channel] \n] {
    if {[regexp "^(PASS|FAIL) flat (setup|hold) $mode $corner: worst slack (\\S+) ps" $line -> verdict check worst]} {
      dict set signoff $check $worst
    }
  }
  close $channel
  set source $reference/${mode}_$corner.log
} else {
  fail "no flat timing of the sign-off run in $run_dir"
}
foreach check {setup hold} {
  if {![dict exists $signoff $check] || ![string is double -strict [dict get $signoff $check]]} {
    fail "$source gives no worst $check slack"
  }
}

# Kit views of the corner, chosen as the sign-off run's flat timing chooses them
source [file join [file dirname [info script]] flat_design.tcl]
read_kit_corner $tag

read_verilog $netlist
link_design srt
if {[llength [get_cells -quiet -filter "ref_name == srt_slice" *]]} {
  fail "$netlist still holds slice instances"
}
set counts {}
foreach index {0 1 2 3 4 5 6 7} {
  lappend counts [llength [get_cells -quiet "u_slice$index/*"]]
}
if {[lindex $counts 0] == 0 || [llength [lsort -unique $counts]] != 1} {
  fail "cells of the eight slice copies are [join $counts {, }], not equal"
}

# One SPEF for the whole block. Every name in it must be found.
# The body runs in a procedure of its own, so the command goes in whole.
set result [with_output_to_variable spef_log [list read_spef $spef]]
puts -nonewline $spef_log
if {$result ne "1"} {
  fail "$spef could not be read: $result"
}
set unread [regexp -all -line {^Warning \d+: .*not found} $spef_log]
if {$unread} {
  fail "$unread names of $spef are not in the netlist"
}

set unannotated [unannotated_drivers]

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/hold.rpt

# Equal to the sign-off run's within the tolerance, and met
set failed 0
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set expected [dict get $signoff $check]
  set difference [expr {$worst - $expected}]
  set figures [format "worst slack %.2f ps, sign-off flat timing %.2f ps" $worst $expected]
  if {abs($difference) > $tolerance} {
    puts [format "FAIL handoff flat %s %s %s: %s, which differs by %.2f ps, more than %.0f" \
      $check $mode $corner $figures $difference $tolerance]
    set failed 1
  } elseif {$worst < 0} {
    puts "FAIL handoff flat $check $mode $corner: $figures, below 0"
    set failed 1
  } else {
    puts [format "PASS handoff flat %s %s %s: %s, within %.0f ps" $check $mode $corner $figures $tolerance]
  }
}
if {$unannotated > 0} {
  puts "FAIL handoff flat parasitics $mode $corner: $unannotated drivers without parasitics"
  set failed 1
}
exit $failed
