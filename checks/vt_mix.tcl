# SLVT share of the cells at each level and across the flat block
# tclsh checks/vt_mix.tcl TOP_NETLIST SLICE_NETLIST

source [file join [file dirname [info script]] netlist_cells.tcl]

set most_slvt_pct 35.0

proc flavours {cells} {
  set count {L 0 R 0 SL 0}
  foreach cell $cells {
    regexp {_ASAP7_75t_(L|R|SL)$} [lindex $cell 0] -> vt
    dict incr count $vt
  }
  return $count
}

lassign $argv top_netlist slice_netlist
if {[catch {
  lassign [netlist_cells $top_netlist] top_cells slices
  lassign [netlist_cells $slice_netlist] slice_cells
} message]} {
  puts "FAIL vt mix: $message"
  exit 1
}
if {$slices != 8} {
  puts "FAIL vt mix: $top_netlist instantiates $slices slices, not 8"
  exit 1
}

set top [flavours $top_cells]
set slice [flavours $slice_cells]
set flat [dict map {vt count} $top {expr {$count + $slices * [dict get $slice $vt]}}]

set failed 0
foreach {level count} [list top $top slice $slice flat $flat] {
  set cells [tcl::mathop::+ {*}[dict values $count]]
  set share [expr {100.0 * [dict get $count SL] / $cells}]
  set verdict [expr {$share <= $most_slvt_pct ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "%s vt mix %s: SLVT %.1f%% of %d cells (LVT %d, RVT %d, SLVT %d), at most %.0f%%" \
    $verdict $level $share $cells [dict get $count L] [dict get $count R] [dict get $count SL] $most_slvt_pct]
}
exit $failed
