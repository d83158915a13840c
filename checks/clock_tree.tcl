# Clock targets across both levels, from the flat run's clock arrivals
# tclsh checks/clock_tree.tcl CORNER ARRIVALS [CORNER ARRIVALS ...]

set most_tap_spread 20.0
set most_insertion 600.0
set most_skew 100.0

proc fail {text} {
  puts "FAIL clock tree: $text"
  exit 1
}

if {![llength $argv] || [llength $argv] % 2} {
  fail "give a corner and an arrival table for each corner"
}

set failed 0
foreach {corner table} $argv {
  if {![file exists $table]} {
    fail "$table is missing"
  }

  # Arrivals at each slice's clock pin, the earliest cell behind it, and at every flop
  set taps {}
  set flops 0
  set latest -1e9
  set earliest 1e9
  set channel [open $table]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] kind pin early late
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      fail "$table has no arrival on the line: $line"
    }
    switch $kind {
      tap {
        set slice [lindex [split $pin /] 0]
        if {![dict exists $taps $slice] || $late < [dict get $taps $slice]} {
          dict set taps $slice $late
        }
      }
      flop {
        incr flops
        if {$late > $latest} {
          set latest $late
          set latest_pin $pin
        }
        set earliest [expr {min($earliest, $early)}]
      }
    }
  }
  close $channel
  if {[dict size $taps] != 8 || $flops == 0} {
    fail "$table holds [dict size $taps] slice taps and $flops flops"
  }

  set tap_times [dict values $taps]
  set spread [expr {[tcl::mathfunc::max {*}$tap_times] - [tcl::mathfunc::min {*}$tap_times]}]
  set skew [expr {$latest - $earliest}]
  set results [list \
    "tap spread" $spread $most_tap_spread "across the clock pins of 8 slices" \
    insertion $latest $most_insertion "at $latest_pin" \
    skew $skew $most_skew "from the earliest to the latest of $flops flops, with 5% OCV"]
  foreach {figure value limit where} $results {
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      set failed 1
    }
    puts [format "%s clock %s %s: %.1f ps %s, at most %.0f ps" $verdict $figure $corner $value $where $limit]
  }
}
exit $failed
