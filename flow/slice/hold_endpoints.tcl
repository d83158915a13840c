# Hold slack of every endpoint within 40 ps at FF, on the repaired global
# route or on the routed slice, as build/srt_slice/reports/hold_STAGE.tsv

source flow/slice/corners.tcl
source flow/slice/settings.tcl

set stage $::env(HOLD_STAGE)
switch $stage {
  global_route {
    read_db build/srt_slice/8_global_route.odb
  }
  route {
    read_db build/srt_slice/final.odb
  }
  default {
    error "HOLD_STAGE must be global_route or route, not $stage"
  }
}
set ::clock_tree_built 1
read_constraints constraints/srt_slice_func.sdc
set_wire_rc -clock -layer M5
if {$stage eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  read_spef build/srt_slice/final.spef
}

with_output_to_variable text {
  report_checks -path_delay min -corner fast -format end -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 40 -digits 2
}
set out [open build/srt_slice/reports/hold_$stage.tsv w]
puts $out "endpoint\tslack_ps"
set endpoints 0
foreach line [split $text \n] {
  if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin slack]} {
    puts $out "$pin\t$slack"
    incr endpoints
  }
}
close $out
if {!$endpoints} {
  error "no hold endpoint read from the report"
}
puts "hold endpoints within 40 ps at FF on $stage: $endpoints"
