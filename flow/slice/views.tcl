# Slice views for the top: abstract and a timing model of one corner

# Only the corner named in VIEW_CORNER is loaded. With several corners in one
# session every model takes the slow corner's clock-to-output, which would
# hide hold misses at the top.
set corner $::env(VIEW_CORNER)
if {$corner ni {SS TT FF}} {
  error "VIEW_CORNER must be SS, TT or FF, not '$corner'"
}

# The placed database by default. A routed one comes with its SPEF, and its
# clock tree then counts in every arc.
set database build/srt_slice/6_place.odb
if {[info exists ::env(VIEW_DB)]} {
  set database $::env(VIEW_DB)
}
set views build/srt_slice/views
if {[info exists ::env(VIEW_DIR)]} {
  set views $::env(VIEW_DIR)
}
file mkdir $views

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# One library file a group and flavour. Where the kit ships two dates of a
# file (SIMPLE RVT at FF), the older one is taken, which the sign-off
# command reads too.
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE INVBUF SEQ} {
    set files [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    read_liberty [lindex $files 0]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

read_db $database
source $platform/setRC.tcl
if {[info exists ::env(VIEW_SPEF)]} {
  set ::clock_tree_built 1
  read_spef $::env(VIEW_SPEF)
}

# Constraints without the drivers, which would count the clock port's driving
# cell into every arc, and without the case analysis of scan_en and
# scan_mode, so that the one model also carries the scan arcs for shift mode
set sdc_in [open constraints/srt_slice_func.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set kept {}
foreach line [split $sdc_text \n] {
  if {![regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line]} {
    lappend kept $line
  }
}
set view_sdc $views/srt_slice_views_$corner.sdc
set sdc_out [open $view_sdc w]
puts $sdc_out [join $kept \n]
close $sdc_out

with_output_to_variable log {read_sdc $view_sdc}
puts -nonewline $log
if {[regexp {not found} $log]} {
  error "$view_sdc names objects that the design lacks"
}

# The SPEF is read again because the port loads of the SDC, set after it,
# would otherwise be timed without the wires
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name srt_slice_$corner -cell_name srt_slice $views/srt_slice_$corner.lib

# Mean latency of the registers from the clock pin, each taken midway
# between its early and late arrival. The timing model gives only the
# earliest and the latest, with derates and slews at both ends, and their
# midpoint came out 9 ps short of the registers' mean in flat timing, so the
# top balances its tree against this figure. Only a routed slice has a tree
# to measure.
if {[info exists ::env(VIEW_SPEF)]} {
  proc midway {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
  }
  set first [get_ports clk]
  set total 0.0
  set registers 0
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock clk] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set total [expr {$total + [midway $pin]}]
    incr registers
  }
  if {!$registers} {
    error "no register clock pins on clk"
  }
  set latency [expr {$total / $registers - [midway $first]}]
  set channel [open $views/srt_slice_${corner}_clock.txt w]
  puts $channel [format "mean_register_latency_ps %.2f" $latency]
  puts $channel "registers $registers"
  close $channel
  puts [format "views: %d registers, mean latency from the clock pin %.1f ps" $registers $latency]
}

# Spot check of the corner: clock to the slowest output
report_checks -path_delay max -to [all_outputs] -format end -group_path_count 5 > $views/srt_slice_$corner.rpt
report_checks -path_delay min -to [all_outputs] -format end -group_path_count 5 >> $views/srt_slice_$corner.rpt

# The abstract keeps the layout's own shapes, so that the top's router and
# sign-off see the same metal, the few shapes that reach past the outline
# included (the edge rows' supply via pads, 17 nm on M3). It then gets one
# obstruction over the whole outline on each of the slice's routing layers,
# M1 to M5, so that no top wire runs inside the slice on them. The pins on
# the outline's edge stay reachable from outside, as pins of the block.
proc write_slice_abstract {file} {
  set real $file.shapes
  write_abstract_lef $real
  set channel [open $real]
  set lines [split [read $channel] \n]
  close $channel
  file delete $real

  set width ""
  set height ""
  set out {}
  set in_obstruction 0
  set added 0
  foreach line $lines {
    regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      if {$width eq ""} {
        error "$real gives no SIZE before its obstructions"
      }
      foreach layer {M1 M2 M3 M4 M5} {
        lappend out "      LAYER $layer ;" "        RECT  0 0 $width $height ;"
        incr added
      }
      set in_obstruction 0
    }
    lappend out $line
  }
  if {$added != 5} {
    error "$real has no obstruction section to add the outline to"
  }
  set channel [open $file w]
  puts -nonewline $channel [join $out \n]
  close $channel
}

if {$corner eq "SS"} {
  write_slice_abstract $views/srt_slice.lef
}
