# Abstract of the whole block for the chip floorplan, from the top's final database
# Run by the router's shell on BLOCK_DB, writing BLOCK_LEF and the database's ports to BLOCK_PORTS.

set database $::env(BLOCK_DB)
set lef $::env(BLOCK_LEF)
read_db $database
set block [ord::get_db_block]
set units [$block getDefUnits]

# The tool's abstract with every layer in use blocked over the outline, which
# is then cut back to what the chip needs: M1 to M7 blocked, since the top
# routes its signals on them, the top's own M8 straps as they are, and M9
# free but for the supply pins. The supply pins also carry short M1, M2 and
# M8 pieces at the die edge, which are dropped so that the chip joins the
# grid on M9 alone.
set routing_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_nets {VDD VSS}
set pin_layer M9
set strap_layer M8

write_abstract_lef -bloat_occupied_layers $lef.tool
set channel [open $lef.tool]
set lines [split [read $channel] \n]
close $channel
file delete $lef.tool

# Straps of the supplies on M8, from the special wiring
set straps {}
foreach name $supply_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "$database has no net $name"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $strap_layer} {
        lappend straps [format "%.3f %.3f %.3f %.3f" \
          [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
          [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
      }
    }
  }
}
if {![llength $straps]} {
  error "no $strap_layer straps on $supply_nets"
}

set kept {}
set pin ""
set section ""
set layer ""
set blocked {}
set supply_rects 0
foreach line $lines {
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
    set section pin
  } elseif {[regexp {^  END (\S+)} $line -> name] && $section eq "pin" && $name eq $pin} {
    set section ""
  } elseif {[regexp {^  OBS\s*$} $line]} {
    set section obstruction
    lappend kept $line
    continue
  } elseif {$section eq "obstruction" && [regexp {^  END\s*$} $line]} {
    lappend kept "    LAYER $strap_layer ;"
    foreach box $straps {
      lappend kept "     RECT  $box ;"
    }
    set section ""
  }

  if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    if {$section eq "obstruction"} {
      if {$layer in $routing_layers} {
        lappend blocked $layer
        lappend kept $line
      }
      continue
    }
    if {$section eq "pin" && $pin in $supply_nets && $layer ne $pin_layer} {
      continue
    }
  } elseif {[regexp {^\s*RECT } $line]} {
    if {$section eq "obstruction" && $layer ni $routing_layers} {
      continue
    }
    if {$section eq "pin" && $pin in $supply_nets} {
      if {$layer ne $pin_layer} {
        continue
      }
      incr supply_rects
    }
  }
  lappend kept $line
}

if {[lsort $blocked] ne [lsort $routing_layers]} {
  error "the tool's abstract blocks [lsort $blocked], not all of $routing_layers"
}
if {!$supply_rects} {
  error "the tool's abstract has no $pin_layer shapes on $supply_nets"
}

set channel [open $lef w]
puts -nonewline $channel [join $kept \n]
close $channel
# Outline and ports of the database, for the read-back of the abstract
set die [$block getDieArea]
set channel [open $::env(BLOCK_PORTS) w]
puts $channel [format "size\t%.3f\t%.3f" [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]
foreach bterm [$block getBTerms] {
  puts $channel "port\t[$bterm getName]\t[$bterm getIoType]\t[$bterm getSigType]"
}
close $channel

puts "block abstract: [llength $routing_layers] layers blocked, [llength $straps] $strap_layer straps,\
  $supply_rects $pin_layer supply shapes, written to $lef"
