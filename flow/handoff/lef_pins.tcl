# Read-back of the block's abstract: pins by side and layer, against the database's outline and ports
# openroad -no_init -exit flow/handoff/lef_pins.tcl, with BLOCK_LEF, BLOCK_PORTS and BLOCK_PINS set.

set lef $::env(BLOCK_LEF)
set pins_table $::env(BLOCK_PINS)

proc fail {text} {
  puts "FAIL block abstract: $text"
  exit 1
}

foreach file [list $lef $::env(BLOCK_PORTS)] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# Outline and ports as the database has them
set ports {}
set channel [open $::env(BLOCK_PORTS)]
foreach line [split [string trim [read $channel]] \n] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    size {lassign [lrange $fields 1 2] width height}
    port {dict set ports [lindex $fields 1] [lrange $fields 2 3]}
  }
}
close $channel

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $lef
set master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster srt]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  fail "$lef has no macro srt"
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set lef_width [expr {double([$master getWidth]) / $units}]
set lef_height [expr {double([$master getHeight]) / $units}]
if {abs($lef_width - $width) > 0.0005 || abs($lef_height - $height) > 0.0005} {
  fail "outline $lef_width by $lef_height um, the database's $width by $height"
}

# Side of each shape: the one edge that it touches, or over the block where
# it touches none or two opposite ones
proc side {box} {
  global units width height
  set edges {}
  if {[$box xMin] <= 0} {lappend edges west}
  if {[$box xMax] >= round($width * $units)} {lappend edges east}
  if {[$box yMin] <= 0} {lappend edges south}
  if {[$box yMax] >= round($height * $units)} {lappend edges north}
  if {[llength $edges] == 1} {
    return [lindex $edges 0]
  }
  return over
}

set failures {}
set summary {}
set table [open $pins_table w]
puts $table "pin\tdirection\tuse\tside\tlayer\tshapes"
set listed {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  lappend listed $name
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr shapes "[side $box] [[$box getTechLayer] getName]"
    }
  }
  if {![dict size $shapes]} {
    lappend failures "pin $name has no shapes"
  }
  dict for {place count} $shapes {
    lassign $place where layer
    puts $table "$name\t[$mterm getIoType]\t[$mterm getSigType]\t$where\t$layer\t$count"
    dict lappend summary "[$mterm getSigType] $where $layer" $name
  }

  if {![dict exists $ports $name]} {
    lappend failures "pin $name is not a port of the database"
    continue
  }
  lassign [dict get $ports $name] direction use
  if {$direction ne [$mterm getIoType] || $use ne [$mterm getSigType]} {
    lappend failures "pin $name is [$mterm getIoType] [$mterm getSigType], the port $direction $use"
  }
  set places [dict keys $shapes]
  if {$use in {POWER GROUND}} {
    if {$places ne [list "over M9"]} {
      lappend failures "supply pin $name lies on [join $places {, }], not on M9 over the block"
    }
  } else {
    set expected [expr {[string match axi_* $name] ? "east" : "west"}]
    foreach place $places {
      lassign $place where layer
      if {$where ne $expected || $layer ni {M4 M6}} {
        lappend failures "pin $name lies on the $where side on $layer, not on the $expected side on M4 or M6"
      }
    }
  }
}
close $table
foreach name [dict keys $ports] {
  if {$name ni $listed} {
    lappend failures "port $name has no pin"
  }
}

# Obstructions: the outline on M1 to M7 and nothing on M9
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= round($width * $units) && [$box yMax] >= round($height * $units)} {
    lappend blocked $layer
  }
  dict incr obstructions $layer
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $blocked} {
    lappend failures "no obstruction covers the outline on $layer"
  }
}
if {[dict exists $obstructions M9]} {
  lappend failures "M9 has obstructions over the supply pins"
}

puts "block abstract: $lef_width by $lef_height um, [llength $listed] pins"
foreach key [lsort [dict keys $summary]] {
  lassign $key use where layer
  puts [format "  %-7s %-6s %-3s %5d pins" $use $where $layer [llength [dict get $summary $key]]]
}
puts "  obstructions: [join [lmap {layer count} $obstructions {format "%s %d" $layer $count}] {, }]"
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL block abstract: $failure"
  }
  exit 1
}
puts "PASS block abstract: outline, [dict size $ports] ports, supply pins on M9 only, M1 to M7 blocked"
