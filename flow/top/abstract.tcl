# The slice's abstract, read through a copy whose obstructions end at the
# slice's outline. The abstract blocks every layer over the slice's whole
# bounding box, which its supply pins stretch 23 nm past the outline, so
# the obstruction covered the approach to every strip-edge pin and detailed
# routing left 3,576 shorts there. No signal wire of the slice leaves its
# outline, and the supply straps' ends beyond it stay as pin shapes.
proc read_slice_abstract {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel

  set width ""
  set height ""
  set in_obstruction 0
  set clipped {}
  foreach line $lines {
    regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x1 y1 x2 y2]} {
      set line [format "%s%s %s %s %s ;" $lead [expr {max($x1, 0)}] [expr {max($y1, 0)}] \
        [expr {min($x2, $width)}] [expr {min($y2, $height)}]]
    }
    lappend clipped $line
  }
  if {$width eq ""} {
    error "$file gives no SIZE for the slice"
  }

  file mkdir build/srt
  set copy build/srt/[file rootname [file tail $file]]_[file tail [file dirname $file]].lef
  set channel [open $copy w]
  puts -nonewline $channel [join $clipped \n]
  close $channel
  read_lef $copy
}
