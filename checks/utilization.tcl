# Starting utilization of the slice: its cells after the scan swap against the area that macros and their keep-outs leave
# openroad -exit -no_init checks/utilization.tcl, with UTILIZATION_DEF and UTILIZATION_SETTINGS set.

set def_file $::env(UTILIZATION_DEF)
set settings_file $::env(UTILIZATION_SETTINGS)

# The outline is sized for 56%. Rounding it to whole rows and sites moves
# the figure by a few tenths of a point.
set target_pct 56.0
set tolerance_pct 0.5

foreach file [list $def_file $settings_file] {
  if {![file exists $file]} {
    puts "FAIL utilization: $file is missing"
    exit 1
  }
}
source $settings_file

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $def_file

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_area [expr {[$die dx] / $dbu * [$die dy] / $dbu}]
set halo [expr {round($macro_halo * $dbu)}]

# Cells, and each macro grown by its keep-out and clipped to the die
set cell_area 0.0
set macro_area 0.0
set ring_area 0.0
set keepouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / $dbu}]
  set height [expr {[$master getHeight] / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
    set ring_area [expr {$ring_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo) - $width * $height}]
    set box [$inst getBBox]
    lappend keepouts [list \
      [expr {max([$box xMin] - $halo, [$die xMin])}] [expr {max([$box yMin] - $halo, [$die yMin])}] \
      [expr {min([$box xMax] + $halo, [$die xMax])}] [expr {min([$box yMax] + $halo, [$die yMax])}]]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
if {[llength $keepouts] != 6 || $cell_area == 0.0} {
  puts "FAIL utilization: $def_file holds [llength $keepouts] macros and [format %.1f $cell_area] um2 of cells"
  exit 1
}

# Union of the keep-outs. Macros that abut, or stand flush with the die
# edge, share or lose part of their rings, so the rings are not simply
# added. The grid of every rectangle edge is walked in database units, and
# a grid cell counts once when any rectangle covers it.
set xs [lsort -integer -unique [concat {*}[lmap box $keepouts {list [lindex $box 0] [lindex $box 2]}]]]
set ys [lsort -integer -unique [concat {*}[lmap box $keepouts {list [lindex $box 1] [lindex $box 3]}]]]
set union 0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  set x_low [lindex $xs $i]
  set x_high [lindex $xs $i+1]
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set y_low [lindex $ys $j]
    set y_high [lindex $ys $j+1]
    foreach box $keepouts {
      lassign $box box_x_low box_y_low box_x_high box_y_high
      if {$box_x_low <= $x_low && $x_high <= $box_x_high && $box_y_low <= $y_low && $y_high <= $box_y_high} {
        incr union [expr {($x_high - $x_low) * ($y_high - $y_low)}]
        break
      }
    }
  }
}
set keepout_area [expr {$union / $dbu / $dbu}]

# The full rings, as the outline was first sized, for the record
set ring_free_area [expr {$die_area - $macro_area - $ring_area}]
puts [format "with full keep-out rings: %.2f%%, %.1f um2 free, %.1f um2 of the rings outside the die or on another macro or ring" \
  [expr {100.0 * $cell_area / $ring_free_area}] $ring_free_area [expr {$macro_area + $ring_area - $keepout_area}]]

set free_area [expr {$die_area - $keepout_area}]
set utilization_pct [expr {100.0 * $cell_area / $free_area}]
set verdict [expr {abs($utilization_pct - $target_pct) <= $tolerance_pct ? "PASS" : "FAIL"}]
puts [format "%s utilization: %.2f%% at the start, %.1f um2 of cells in %.1f um2 free of %.1f um2, target %.0f%% within %.1f points" \
  $verdict $utilization_pct $cell_area $free_area $die_area $target_pct $tolerance_pct]
exit [expr {$verdict ne "PASS"}]
