# Area of the hold repair's buffers against the cell area, at each level and across the flat block
# tclsh checks/hold_buffers.tcl TOP_NETLIST SLICE_NETLIST

source [file join [file dirname [info script]] netlist_cells.tcl]

set most_hold_pct 10.0

# The router's hold repair names every buffer it adds holdN
proc hold_area {cells areas} {
  set total 0.0
  set hold 0.0
  set count 0
  foreach cell $cells {
    lassign $cell master name
    if {![dict exists $areas $master]} {
      error "$master is not a kit cell"
    }
    set area [dict get $areas $master]
    set total [expr {$total + $area}]
    if {[regexp {^hold\d+$} $name]} {
      set hold [expr {$hold + $area}]
      incr count
    }
  }
  return [list $count $hold $total]
}

lassign $argv top_netlist slice_netlist
if {[catch {
  set areas [cell_areas]
  lassign [netlist_cells $top_netlist] top_cells slices
  lassign [netlist_cells $slice_netlist] slice_cells
  set top [hold_area $top_cells $areas]
  set slice [hold_area $slice_cells $areas]
} message]} {
  puts "FAIL hold buffers: $message"
  exit 1
}
if {$slices != 8} {
  puts "FAIL hold buffers: $top_netlist instantiates $slices slices, not 8"
  exit 1
}
set flat [lmap top_figure $top slice_figure $slice {expr {$top_figure + $slices * $slice_figure}}]

set failed 0
foreach {level figures} [list top $top slice $slice flat $flat] {
  lassign $figures count hold total
  set share [expr {100.0 * $hold / $total}]
  set verdict [expr {$share <= $most_hold_pct ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "%s hold buffers %s: %.2f%% of %.1f um2 of cells in %d buffers, at most %.0f%%" \
    $verdict $level $share $total $count $most_hold_pct]
}
exit $failed
