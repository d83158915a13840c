# Static drop of the top at the typical corner, fed at the bump points.
# IR_DEF names the layout (default: the placed top), IR_BUMPS the feed
# points that the power grid stage wrote, IR_OUT the report folder,
# IR_SLICE_LEF and IR_SLICE_LIB the slice's abstract and typical model.
# It runs in OpenROAD from LEF and DEF, as sign-off's drop check does: the
# router's own drop analysis joins a block's pins to their nearest metal
# and read 2.22% on VDD where OpenROAD's read 5.30% on the same placed top.

source flow/top/settings.tcl

proc env_or {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set def_file [env_or IR_DEF build/srt/6_place.def]
set bump_file [env_or IR_BUMPS build/srt/bumps.csv]
set reports [env_or IR_OUT build/srt/reports]

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef [env_or IR_SLICE_LEF build/srt_slice/views/srt_slice.lef]
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE INVBUF SEQ} {
    set files [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]]
    read_liberty [lindex $files 0]
  }
}
read_liberty [env_or IR_SLICE_LIB build/srt_slice/views/srt_slice_TT.lib]

read_def $def_file
source $platform/setRC.tcl

# Sheet resistance of each metal (ohm a square) and resistance of one cut
# (ohm), as the sign-off command's drop check states them for this kit in
# its log. The platform's technology gives M8 and M9 none, and the drop
# analysis reads these from the database.
set tech [ord::get_db_tech]
foreach {layer ohms} $ir_layer_resistance {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL"} {
    error "no layer $layer in the technology"
  }
  $tech_layer setResistance $ohms
}
read_sdc constraints/srt_func.sdc
estimate_parasitics -placement

# The slice models carry no power, so each slice counts at its own run's
# figure
set_power_activity -input -activity $ir_input_activity
foreach slice {0 1 2 3 4 5 6 7} {
  set_pdnsim_inst_power -inst u_slice$slice -power $slice_power
}
file mkdir $reports
with_output_to_variable power_log {report_power}
puts $power_log

# One source file a net, from the bump points
set points [open $bump_file]
gets $points
set sources {}
while {[gets $points line] >= 0} {
  lassign [split $line ,] net layer x y
  dict lappend sources $net [format "%s, %s, %s, %s" $x $y $ir_source_size [expr {$net eq "VDD" ? $ir_supply : 0.0}]]
}
close $points

# The analysis prints its report; its voltage file is read back here for
# the worst node of each net, and a net without one stops the stage.
set summary [open $reports/ir_summary.txt w]
puts $summary $power_log
foreach net {VDD VSS} {
  if {![dict exists $sources $net]} {
    error "no feed point for $net in $bump_file"
  }
  set source_file $reports/ir_$net.vsrc
  set out [open $source_file w]
  puts $out [join [dict get $sources $net] \n]
  close $out
  set voltage_file $reports/ir_$net.csv
  file delete $voltage_file
  analyze_power_grid -net $net -vsrc $source_file -voltage_file $voltage_file
  if {![file exists $voltage_file]} {
    error "the drop analysis of $net wrote no voltage file"
  }
  set reference [expr {$net eq "VDD" ? $ir_supply : 0.0}]
  set worst -1
  set channel [open $voltage_file]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst term layer x y volts
    set drop [expr {abs($volts - $reference)}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at "$inst ($x, $y)"
    }
  }
  close $channel
  if {$worst < 0} {
    error "no node in $voltage_file"
  }
  set line [format "Net %s: worst drop %.2f mV, %.2f%% of %.2f V, at %s" \
    $net [expr {$worst * 1000}] [expr {$worst / $ir_supply * 100}] $ir_supply $worst_at]
  puts $line
  puts $summary $line
}
close $summary
