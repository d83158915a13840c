# Static drop of the slice and of the top added up on each rail
# tclsh checks/ir_split.tcl SLICE_REPORT TOP_REPORT
# Each report is a sign-off report.json or the log of analyze_power_grid.

package require json

set most_drop_pct 3.0

proc fail {text} {
  puts "FAIL ir split: $text"
  exit 1
}

# Worst drop of each supply net in percent, as {net percent ...}
proc drops {file} {
  if {![file exists $file]} {
    fail "$file is missing"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel

  set found {}
  if {[string match *.json $file]} {
    set report [json::json2dict $text]
    if {![dict exists $report checks ir items]} {
      fail "$file has no result of the IR drop check"
    }
    foreach item [dict get $report checks ir items] {
      if {[regexp {^drop/(\S+)$} [dict get $item name] -> net]} {
        if {![regexp {^([0-9.eE+-]+) %} [dict get $item text] -> percent]} {
          fail "$file gives no drop for $net: [dict get $item text]"
        }
        dict set found $net $percent
      }
    }
  } else {
    foreach line [split $text \n] {
      regexp {^Net\s*:\s*(\S+)} $line -> net
      if {[regexp {^Percentage drop\s*:\s*([0-9.eE+-]+)\s*%} $line -> percent] && [info exists net]} {
        dict set found $net $percent
      }
    }
  }
  if {![dict size $found]} {
    fail "$file gives no drop on any supply net"
  }
  return $found
}

lassign $argv slice_report top_report
set slice [drops $slice_report]
set top [drops $top_report]

set failed 0
foreach net [lsort [dict keys $slice]] {
  if {![dict exists $top $net]} {
    fail "$top_report gives no drop on $net"
  }
  set slice_pct [dict get $slice $net]
  set top_pct [dict get $top $net]
  set total [expr {$slice_pct + $top_pct}]
  set verdict [expr {$total <= $most_drop_pct ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "%s ir split %s: %.2f%% in the slice and %.2f%% at the top, %.2f%% in all, at most %.0f%%" \
    $verdict $net $slice_pct $top_pct $total $most_drop_pct]
}
exit $failed
