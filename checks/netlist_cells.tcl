# Kit cells of a written netlist, and their areas from the kit's LEF

# Every leaf cell of the netlist as {master instance}, and the count of
# hardened slices it instantiates. Taps and fillers are left out.
proc netlist_cells {file} {
  if {![file exists $file]} {
    error "$file is missing"
  }
  set channel [open $file]
  set cells {}
  set slices 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(\S+_ASAP7_75t_(?:L|R|SL))\s+(\\\S+|\S+)\s*\(} $line -> master name]} {
      if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend cells [list $master [string trimleft $name \\]]
      }
    } elseif {[regexp {^\s*srt_slice\s+\S+\s*\(} $line]} {
      incr slices
    }
  }
  close $channel
  if {![llength $cells]} {
    error "$file holds no kit cell"
  }
  return [list $cells $slices]
}

# Area of every kit cell in um2
proc cell_areas {} {
  set areas {}
  foreach vt {L R SL} {
    set channel [open $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
    set master ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^MACRO\s+(\S+)} $line -> master]} {
        continue
      }
      if {$master ne "" && [regexp {^\s+SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
        dict set areas $master [expr {$width * $height}]
      }
    }
    close $channel
  }
  return $areas
}
