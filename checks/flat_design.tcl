# Shared by the flat checks (flat_timing.tcl, port_budgets.tcl,
# handoff_flat.tcl): the kit's views of one corner, both levels linked into
# one design with each slice copy on its own parasitics, and the drivers
# that extraction left without parasitics. Each caller defines fail.

# Kit views of a corner (SS, TT or FF), one file a group and flavour, the
# older where the kit ships two. The macros have a typical view only,
# derated in the SDC.
proc read_kit_corner {tag} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE INVBUF SEQ} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
    }
  }
  read_liberty $lib_dir/fakeram_256x64.lib
  read_liberty $lib_dir/fakeregfile_128x64.lib
}

# Both levels linked into one design, the top's parasitics and each slice
# copy's under its instance. Returns the slice instances' names in order.
proc read_both_levels {top slice} {
  read_verilog $top.v
  read_verilog $slice.v
  link_design srt
  set slices [lsort -dictionary [lmap inst [get_cells -filter "ref_name == srt_slice" *] {get_full_name $inst}]]
  if {[llength $slices] != 8} {
    fail "the top holds [llength $slices] slices, not 8"
  }
  read_spef $top.spef
  foreach inst $slices {
    read_spef -path $inst $slice.spef
  }
  return $slices
}

proc leaf_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![get_property $pin is_hierarchical]} {
      lappend loads $pin
    }
  }
  return $loads
}

# Drivers left without parasitics, but for those on nets that reach no load,
# which extraction leaves out
proc unannotated_drivers {} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    fail "the parasitic annotation report could not be read"
  }
  set unannotated 0
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      incr unannotated
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [leaf_loads $net]]} {
      incr unannotated
    }
  }
  return $unannotated
}
