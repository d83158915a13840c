# Holds a placed slice and the slice flow's settings to the floorplan and scan targets.
# openroad -exit -no_init checks/floorplan_check.tcl, with FLOORPLAN_DEF and FLOORPLAN_SETTINGS set.

set def_file $::env(FLOORPLAN_DEF)
set settings_file $::env(FLOORPLAN_SETTINGS)

# Targets of the slice floorplan
set target_utilization 0.56
set placed_utilization_range {0.50 0.64}
set least_halo 2.0
set chain_count 4
set top_layer M5
set pin_layers {M3 M4 M5}
set ram_orientations {u_desc_ram0 MY u_desc_ram1 R0 u_desc_ram2 MY u_desc_ram3 R0}
set regfile_orientations {u_handle_rf MY u_chain_rf R0}

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

# Settings of the flow
source $settings_file
if {abs($target_utilization - 0.56) > 1e-6} {
  fail "the flow aims at [expr {$target_utilization * 100}]% utilization, not 56%"
}
set target_utilization 0.56
if {$macro_halo < $least_halo} {
  fail "the flow's macro halo is $macro_halo um, under $least_halo um"
}
if {$max_routing_layer ne $top_layer} {
  fail "the flow routes up to $max_routing_layer, not $top_layer"
}
if {$supply_layer ne $top_layer} {
  fail "the flow puts the supply pins on $supply_layer, not $top_layer"
}
foreach layer [concat $pin_layer_horizontal $pin_layers_vertical] {
  if {$layer ni $pin_layers} {
    fail "the flow puts pins on $layer"
  }
}
if {$scan_chains != $chain_count} {
  fail "the flow stitches $scan_chains chains, not $chain_count"
}

# The placed design
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $def_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]

# Macros: kind, orientation and band
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {^(u_\w+)} [$inst getName] -> owner
    dict set macros $owner $inst
  }
}
foreach {owner orientation} [concat $ram_orientations $regfile_orientations] {
  if {![dict exists $macros $owner]} {
    fail "no macro of $owner"
    continue
  }
  set inst [dict get $macros $owner]
  if {[$inst getOrient] ne $orientation} {
    fail "$owner is at [$inst getOrient], not $orientation"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER FIXED}} {
    fail "$owner is not fixed ([$inst getPlacementStatus])"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "$owner lies outside the die"
  }
}
set macro_list [dict values $macros]
for {set i 0} {$i < [llength $macro_list]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macro_list]} {incr j} {
    set a [[lindex $macro_list $i] getBBox]
    set b [[lindex $macro_list $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[[lindex $macro_list $i] getName] overlaps [[lindex $macro_list $j] getName]"
    }
  }
}

# Each pair faces across its channel, MY to the west of R0, and the
# regfiles lie in the strip-edge band below the RAMs
if {[dict size $macros] == 6} {
  foreach {west east} {u_desc_ram0 u_desc_ram1 u_desc_ram2 u_desc_ram3 u_handle_rf u_chain_rf} {
    set west_box [[dict get $macros $west] getBBox]
    set east_box [[dict get $macros $east] getBBox]
    if {[$west_box xMax] >= [$east_box xMin]} {
      fail "$west and $east do not face each other across a channel"
    }
  }
  foreach regfile {u_handle_rf u_chain_rf} {
    foreach ram {u_desc_ram0 u_desc_ram1 u_desc_ram2 u_desc_ram3} {
      if {[[[dict get $macros $regfile] getBBox] yMax] > [[[dict get $macros $ram] getBBox] yMin]} {
        fail "$regfile reaches above the bottom of $ram"
      }
    }
  }
}

# Keep-outs and utilization
set cell_area 0.0
set macro_area 0.0
set keepout_area 0.0
set halo [expr {round($least_halo * $dbu)}]
foreach inst $macro_list {
  set box [$inst getBBox]
  set width [expr {[$box getDX] / $dbu}]
  set height [expr {[$box getDY] / $dbu}]
  set macro_area [expr {$macro_area + $width * $height}]
  set keepout_area [expr {$keepout_area + ($width + 2 * $least_halo) * ($height + 2 * $least_halo) - $width * $height}]
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
  set box [$inst getBBox]
  foreach macro $macro_list {
    set keepout [$macro getBBox]
    if {[$box xMin] < [$keepout xMax] + $halo && [$keepout xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keepout yMax] + $halo && [$keepout yMin] - $halo < [$box yMax]} {
      if {[incr intruders] <= 5} {
        fail "[$inst getName] lies within $least_halo um of [$macro getName]"
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells lie within the keep-outs"
}
set free_area [expr {$die_width * $die_height - $macro_area - $keepout_area}]
set utilization [expr {$cell_area / $free_area}]
lassign $placed_utilization_range least most
if {$utilization < $least || $utilization > $most} {
  fail [format "placed utilization %.1f%% is outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $least}] [expr {100 * $most}]]
}

# Pins: the ring on the side edges in their outer half, each ring_out bit
# level with its ring_in bit, everything else on the strip edge, the clock
# at its middle, and no pin above the top layer
proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return {}
  }
  return [lindex [[lindex $pins 0] getBoxes] 0]
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set ring_heights {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
    if {![dict exists $layers $top_layer]} {
      fail "supply pin $name has no shape on $top_layer"
    }
    foreach layer [dict keys $layers] {
      if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
        fail "supply pin $name has a shape on $layer"
      }
    }
    continue
  }
  set box [pin_box $bterm]
  if {$box eq ""} {
    fail "pin $name is not placed"
    continue
  }
  set layer [[$box getTechLayer] getName]
  if {$layer ni $pin_layers} {
    fail "pin $name is on $layer"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  switch -glob $name {
    ring_in_* {
      set edge [expr {abs($x - $die_width) < 0.5 ? "east" : "other"}]
      dict set ring_heights [string range $name 8 end] in $y
    }
    ring_out_* {
      set edge [expr {$x < 0.5 ? "west" : "other"}]
      dict set ring_heights [string range $name 9 end] out $y
    }
    default {
      set edge [expr {$y < 0.5 ? "south" : "other"}]
    }
  }
  switch -glob $name {
    ring_in_* {set wanted east}
    ring_out_* {set wanted west}
    default {set wanted south}
  }
  if {$edge ne $wanted} {
    fail "pin $name is not on the $wanted edge"
  } elseif {[string match ring_* $name] && $y < $die_height / 2} {
    fail "pin $name lies in the inner half of the $wanted edge"
  }
  if {$name eq "clk" && abs($x - $die_width / 2) > 1.0} {
    fail [format "the clock pin is at x = %.2f um, not at the middle of the strip edge" $x]
  }
}
dict for {bit heights} $ring_heights {
  if {![dict exists $heights in] || ![dict exists $heights out]} {
    fail "ring bit $bit has no pair"
  } elseif {abs([dict get $heights in] - [dict get $heights out]) > 0.01} {
    fail "ring_out_$bit is not level with ring_in_$bit"
  }
}

# Routing layers of the supply grid
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        fail "supply net [$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}

# Scan chains: from each scan_in, through buffers and inverters, one SI at a
# time, to its scan_out; every flop on exactly one chain
proc loads_ahead {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
  }
  return $found
}

set on_chain {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is not connected"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  while 1 {
    set ahead [loads_ahead $net]
    if {[llength $ahead] != 1} {
      fail "chain $chain forks or stops after $length flops ([llength $ahead] loads ahead: [lmap item $ahead {expr {[lindex $item 0] eq "flop" ? [[lindex $item 1] getName] : [lindex $item 1]}}])"
      break
    }
    lassign [lindex $ahead 0] kind next
    if {$kind eq "port"} {
      if {$next ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at $next"
      }
      break
    }
    if {[dict exists $on_chain [$next getName]]} {
      fail "[$next getName] is on two chains or on a loop"
      break
    }
    dict set on_chain [$next getName] $chain
    incr length
    set net [[$next findITerm QN] getNet]
  }
  lappend lengths $length
}
set off_chain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  if {![string match SDFH* [$master getName]]} {
    fail "[$inst getName] is a [$master getName], which has no scan input"
  } elseif {![dict exists $on_chain [$inst getName]] && [incr off_chain] <= 5} {
    fail "[$inst getName] is on no chain"
  }
}
if {$off_chain > 5} {
  fail "[expr {$off_chain - 5}] more flops are on no chain"
}
if {[llength $lengths] == $chain_count && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} {
  fail "chain lengths are uneven: $lengths"
}

puts [format "utilization %.1f%% of %.0f um2 free, chains %s, die %.2f x %.2f um" \
  [expr {100 * $utilization}] $free_area $lengths $die_width $die_height]
if {[llength $failures]} {
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "floorplan check: passed"
