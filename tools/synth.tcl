# gatesyn script for one level: gatesyn tools/synth.tcl LEVEL [OUT_DIR]
set level [lindex $argv 0]
if {$level ni {srt_slice srt}} {
  error "level must be srt_slice or srt, not '$level'"
}
set out_dir build/$level/synth
if {[llength $argv] > 1} {
  set out_dir [lindex $argv 1]
}
file mkdir $out_dir

set threads 8
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# Slow corner of all three flavours, then the macros' typical-only views
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty [lsort [glob $lib_dir/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_${vt}_SS_nldm_*.lib*]]
}
read_liberty $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef]
read_lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_128x64.lef

# Barred cells. DFFHQx4, the latches and the reset and negative-edge flops
# have no scan twin for the layout's scan swap, and scan flops come only
# from that swap. Flops stay off SLVT, so that the clock tree ends on LVT
# and RVT sinks.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFL* DFFASRHQN* DHLx* DLLx* SDF*
  DFFHQN*_ASAP7_75t_SL
}

# A tie cell of its own for each constant output, so that the layout can
# drop those on the scan outputs when it stitches the chains
set_tie_cells -per_port

# Registers pair by name with the RTL, and keep their polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$level eq "srt_slice"} {
  set_reset_inputs rst_n
}

# Sources. At the top each slice is hardened apart and stays a black box.
set sources [concat rtl/srt_pkg.sv [lsort [lsearch -all -inline -not [glob rtl/*.sv] rtl/srt_pkg.sv]]]
if {$level eq "srt"} {
  read_rtl -top srt -blackbox srt_slice -ignore_assertions $sources
} else {
  read_rtl -top srt_slice -ignore_assertions $sources
}

read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

# Clock gates stay, also those that are always enabled
set gates [get_cells -hierarchical *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/$level.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/paths.rpt

# Cell counts by flavour, macros and black boxes apart
array set count {LVT 0 RVT 0 SLVT 0 other 0}
set macros 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  switch -glob -- $master {
    *_ASAP7_75t_L {incr count(LVT)}
    *_ASAP7_75t_R {incr count(RVT)}
    *_ASAP7_75t_SL {incr count(SLVT)}
    default {incr macros}
  }
}
set cells [expr {$count(LVT) + $count(RVT) + $count(SLVT)}]
set slvt_share [expr {$cells ? 100.0 * $count(SLVT) / $cells : 0.0}]
set report [open $out_dir/cell_counts.rpt w]
puts $report "level $level"
puts $report "cells $cells"
foreach vt {LVT RVT SLVT} {
  puts $report [format "%s %d %.1f%%" $vt $count($vt) [expr {$cells ? 100.0 * $count($vt) / $cells : 0.0}]]
}
puts $report "macros_and_blocks $macros"
close $report
puts "cell counts: $cells cells, LVT $count(LVT), RVT $count(RVT), SLVT $count(SLVT) ([format %.1f $slvt_share]%)"

# The specification allows at most 35% SLVT cells
if {$slvt_share > 35.0} {
  puts stderr "ERROR: SLVT share [format %.1f $slvt_share]% is over 35%"
  exit 1
}
