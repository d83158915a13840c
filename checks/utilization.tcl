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

set cell_area 0.0
set macro_area 0.0
set keepout_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / $dbu}]
  set height [expr {[$master getHeight] / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $width * $height}]
    set keepout_area [expr {$keepout_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo) - $width * $height}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
if {$macros != 6 || $cell_area == 0.0} {
  puts "FAIL utilization: $def_file holds $macros macros and [format %.1f $cell_area] um2 of cells"
  exit 1
}

set free_area [expr {$die_area - $macro_area - $keepout_area}]
set utilization_pct [expr {100.0 * $cell_area / $free_area}]
set verdict [expr {abs($utilization_pct - $target_pct) <= $tolerance_pct ? "PASS" : "FAIL"}]
puts [format "%s utilization: %.2f%% at the start, %.1f um2 of cells in %.1f um2 free of %.1f um2, target %.0f%% within %.1f points" \
  $verdict $utilization_pct $cell_area $free_area $die_area $target_pct $tolerance_pct]
exit [expr {$verdict ne "PASS"}]
