# The slice's abstract. It carries the slice layout's own shapes and one
# obstruction over the whole outline on M1 to M5 (flow/slice/views.tcl), so
# the top's router reads it as written, as sign-off does.
proc read_slice_abstract {file} {
  read_lef $file
}

# What the top's floorplan depends on in an abstract: its size and its pins.
# Inside the outline the placed and the routed slice's abstracts are both
# covered by the outline obstruction; past it they hold only the supply
# grid's via pads, which the slice has from its floorplan on.
proc abstract_pin_text {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set in_pin 0
  foreach line $lines {
    if {[regexp {^\s*SIZE\s} $line]} {
      lappend kept [string trim $line]
    } elseif {[regexp {^\s*PIN\s+\S+} $line]} {
      set in_pin 1
    }
    if {$in_pin} {
      lappend kept [string trim $line]
      if {[regexp {^\s*END\s+\S+} $line]} {
        set in_pin 0
      }
    }
  }
  if {![llength [lsearch -all -regexp $kept {^SIZE}]] || ![llength [lsearch -all -regexp $kept {^PIN}]]} {
    error "$file gives no SIZE or no PIN for the slice"
  }
  return $kept
}
