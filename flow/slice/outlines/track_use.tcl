# Track use between facing macro pin edges, from the route guides of build/srt_slice/8_global_route.odb

read_db build/srt_slice/8_global_route.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set layers {M2 M3 M4 M5}

# Channels: from each macro with its pins east (MY) to the nearest macro
# east of it with its pins west (R0) that it overlaps in height
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set channels {}
foreach west $macros {
  if {[$west getOrient] ne "MY"} {
    continue
  }
  set west_box [$west getBBox]
  set best ""
  foreach east $macros {
    set east_box [$east getBBox]
    if {[$east getOrient] ne "R0" || [$east_box xMin] < [$west_box xMax]} {
      continue
    }
    if {[$east_box yMin] >= [$west_box yMax] || [$west_box yMin] >= [$east_box yMax]} {
      continue
    }
    if {$best eq "" || [$east_box xMin] < [[$best getBBox] xMin]} {
      set best $east
    }
  }
  if {$best ne ""} {
    set east_box [$best getBBox]
    lappend channels [list "[$west getName] to [$best getName]" [$west_box xMax] \
      [expr {max([$west_box yMin], [$east_box yMin])}] [$east_box xMin] [expr {min([$west_box yMax], [$east_box yMax])}]]
  }
}

# Each guide is one wire through its gcells: its length along the layer's
# direction inside the channel, over the tracks the channel holds there
foreach channel $channels {
  lassign $channel name x_low y_low x_high y_high
  set used [dict create]
  foreach layer $layers {
    dict set used $layer 0.0
  }
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {$layer ni $layers} {
        continue
      }
      set box [$guide getBox]
      set vertical [expr {[[$guide getLayer] getDirection] eq "VERTICAL"}]
      if {$vertical} {
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
        set length [expr {min([$box yMax], $y_high) - max([$box yMin], $y_low)}]
        set inside [expr {$middle >= $x_low && $middle < $x_high}]
      } else {
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        set length [expr {min([$box xMax], $x_high) - max([$box xMin], $x_low)}]
        set inside [expr {$middle >= $y_low && $middle < $y_high}]
      }
      if {$inside && $length > 0} {
        dict set used $layer [expr {[dict get $used $layer] + $length}]
      }
    }
  }
  set shares {}
  foreach layer $layers {
    set tech_layer [$tech findLayer $layer]
    set pitch [$tech_layer getPitch]
    if {[$tech_layer getDirection] eq "VERTICAL"} {
      set capacity [expr {double($x_high - $x_low) / $pitch * ($y_high - $y_low)}]
    } else {
      set capacity [expr {double($y_high - $y_low) / $pitch * ($x_high - $x_low)}]
    }
    lappend shares [format "%s %.0f%%" $layer [expr {100.0 * [dict get $used $layer] / $capacity}]]
  }
  puts [format "channel %s, %.3f um wide: %s" $name [expr {($x_high - $x_low) / $dbu}] [join $shares {, }]]
}
