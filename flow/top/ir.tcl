# Static drop of the placed top at the typical corner, fed at the bump points

source flow/top/settings.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE INVBUF SEQ} {
    set files [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]]
    read_liberty [lindex $files 0]
  }
}
read_liberty build/srt_slice/views/srt_slice_TT.lib

read_db build/srt/6_place.odb
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance. They take M7's 0.4 ohm a
# square, 0.01 kohm/um at their least width, as at sign-off.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
read_sdc constraints/srt_func.sdc
estimate_parasitics -placement

# The slice models carry no power, so each slice counts at its estimate
set_power_activity -input -activity $ir_input_activity
foreach slice {0 1 2 3 4 5 6 7} {
  set_pdnsim_inst_power -inst u_slice$slice -power $slice_power_estimate
}
set reports build/srt/reports
file mkdir $reports
with_output_to_variable power_log {report_power}
puts $power_log

# One source file a net, from the bump points
set points [open build/srt/bumps.csv]
gets $points
set sources {}
while {[gets $points line] >= 0} {
  lassign [split $line ,] net layer x y
  dict lappend sources $net [format "%s, %s, %s, %s" $x $y $ir_source_size [expr {$net eq "VDD" ? $ir_supply : 0.0}]]
}
close $points

set summary [open $reports/ir_summary.txt w]
puts $summary $power_log
foreach net {VDD VSS} {
  set source_file build/srt/ir_$net.vsrc
  set out [open $source_file w]
  puts $out [join [dict get $sources $net] \n]
  close $out
  with_output_to_variable log {
    analyze_power_grid -net $net -vsrc $source_file -voltage_file $reports/ir_$net.csv
  }
  puts $log
  puts $summary $log
}
close $summary
