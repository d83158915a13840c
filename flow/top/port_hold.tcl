# Hold at FF of the paths from one input port into the scan enable pins of one clock's
# flops, on the routed top, with one mode's constraints and only the fast corner loaded.
# Fails when a scan enable pin has no timed hold path from the port.
# sta -exit flow/top/port_hold.tcl, with HOLD_PORT, HOLD_CLOCK, HOLD_SDC, HOLD_TOP (the
# routed top's files without their suffix) and HOLD_OUT set

set hold_port $::env(HOLD_PORT)
set hold_clock $::env(HOLD_CLOCK)
set sdc $::env(HOLD_SDC)
set top $::env(HOLD_TOP)
set out $::env(HOLD_OUT)
set slice_lib build/srt_slice/routed_views/srt_slice_FF.lib

foreach file [list $top.v $top.spef $sdc $slice_lib] {
  if {![file exists $file]} {
    puts "port hold: $file is missing"
    exit 1
  }
}

# Kit and slice at FF
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE INVBUF SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]] 0]
  }
}
read_liberty $slice_lib
read_verilog $top.v
link_design srt
read_spef $top.spef
set ::clock_tree_built 1
read_sdc $sdc

# A clock gate whose test enable is held high passes no clock edge in this timer, which would
# leave every flop behind a gate untimed. Test mode is freed instead; the clock paths through
# the gates stay the same.
unset_case_analysis [get_ports scan_mode]

# Scan enable pins of the clock's flops
set flops [all_registers -clock $hold_clock -cells]
set enables [get_pins -quiet -of_objects $flops -filter "lib_pin_name == SE"]
puts "port hold: [llength $flops] flops on $hold_clock, [llength $enables] scan enable pins"
if {![llength $enables]} {
  puts "port hold: no scan enable pin on $hold_clock"
  exit 1
}

file mkdir [file dirname $out]
sta::redirect_string_begin
report_checks -path_delay min -from [get_ports $hold_port] -to $enables -format full_clock_expanded -digits 1
set worst [sta::redirect_string_end]
sta::redirect_string_begin
report_checks -path_delay min -from [get_ports $hold_port] -to $enables -group_path_count 1000 -endpoint_path_count 1 -format end -digits 1
set ends [sta::redirect_string_end]
set channel [open $out w]
puts $channel "Hold at FF, $hold_port into the SE pins of the $hold_clock flops, constraints $sdc, layout $top"
puts $channel $worst
puts $channel $ends
close $channel
puts $worst

# Every scan enable pin timed
set timed [regexp -all -line {/SE \(\S+\)\s+\S+\s+\S+\s+\S+ \((MET|VIOLATED)\)} $ends]
puts "port hold: $timed of [llength $enables] scan enable pins timed for hold from $hold_port"
if {$timed != [llength $enables]} {
  exit 1
}
