# Top floorplan: die from the slice outline, slices, pins

source flow/top/kit.tcl
source flow/top/settings.tcl

read_verilog build/srt/synth/srt.v
link_design srt
read_constraints constraints/srt_func.sdc

set db [ord::get_db]
set block [ord::get_db_block]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Slices by name, u_slice0 .. u_slice7
array set slices {}
foreach inst [$block getInsts] {
  if {[regexp {^u_slice(\d+)$} [$inst getName] -> number]} {
    if {[[$inst getMaster] getName] ne "srt_slice"} {
      error "[$inst getName] is a [[$inst getMaster] getName], not a srt_slice"
    }
    set slices($number) $inst
  }
}
if {[lsort -integer [array names slices]] ne {0 1 2 3 4 5 6 7}} {
  error "expected slices u_slice0 to u_slice7, found [lsort [array names slices]]"
}
set slice_master [$slices(0) getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

# The top's own cell area as it will be after the scan swap
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Die. Four slices a row with three channels and a margin at each end, all
# on the site grid. The channels are rounded down so that they stay within
# the specification's 10 um. The strip takes the top's cells at the target
# utilization over the die's width and a halo along each slice row, but no
# less than the floor that routing sets.
set row_height 0.27
set site_width 0.054
set channel [expr {floor($slice_channel / $site_width) * $site_width}]
set margin [expr {ceil($end_margin / $site_width) * $site_width}]
set width [expr {2 * $margin + 4 * $slice_width + 3 * $channel}]
set strip [expr {max($strip_min_height, $cell_area / $target_utilization / $width + 2 * $slice_halo)}]
set strip [expr {ceil($strip / (2 * $row_height)) * 2 * $row_height}]
set height [expr {2 * $slice_height + $strip}]
puts [format "slice %.3f x %.3f um, channel %.3f um, end margin %.3f um" $slice_width $slice_height $channel $margin]
puts [format "top cells %.1f um2, strip %.3f um (%.1f um at %.0f%% over the die width)" $cell_area $strip \
  [expr {$cell_area / $target_utilization / $width}] [expr {100 * $target_utilization}]]
puts [format "die %.3f x %.3f um" $width $height]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Signal pins of an instance that lie off the routing tracks of their layer,
# counted by layer. The router finds no way into such a pin.
proc off_track_pins {inst} {
  set block [ord::get_db_block]
  set counts {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        set grid [$block findTrackGrid $layer]
        set box [$iterm getBBox]
        if {[$layer getDirection] eq "VERTICAL"} {
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
          set tracks [$grid getGridX]
        } else {
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
          set tracks [$grid getGridY]
        }
        if {[lsearch -sorted -integer $tracks $centre] < 0} {
          dict incr counts [$layer getName]
        }
      }
    }
  }
  return $counts
}

# Slices. Row A lies north of the strip at R0 (3, 2, 1, 0 from west to east)
# and row B south of it at R180 (4, 5, 6, 7), so that every slice turns its
# strip edge to the strip and the ring runs from each ring_out straight
# across a channel into the next ring_in. Each is moved onto the nearest
# place where its pins meet the routing tracks. The router cannot enter a
# pin off its tracks, so a slice that finds no such place is named here.
#
# The slice's vertical pins are all on one layer, so the move is less than
# one track pitch of that layer. The slices are set out that much closer
# than the channel allows, centred in the die, so that no channel grows
# past the specification's 10 um.
set row_a_y [expr {$slice_height + $strip}]
set vertical_pin_layers {}
foreach mterm [$slice_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {[$layer getDirection] eq "VERTICAL" && [lsearch $vertical_pin_layers [$layer getName]] < 0} {
        lappend vertical_pin_layers [$layer getName]
      }
    }
  }
}
if {[llength $vertical_pin_layers] != 1} {
  error "slice pins on the strip edge lie on $vertical_pin_layers, where one vertical layer is expected"
}
set tracks [[$block findTrackGrid [[$db getTech] findLayer $vertical_pin_layers]] getGridX]
set pin_grid [microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
puts [format "slice strip-edge pins on %s, track pitch %.3f um" $vertical_pin_layers $pin_grid]
set placed_channel [expr {floor(($slice_channel - $pin_grid) / $site_width) * $site_width}]
set first_x [expr {($width - 4 * $slice_width - 3 * $placed_channel) / 2}]
set columns {{3 4} {2 5} {1 6} {0 7}}
foreach column $columns index {0 1 2 3} {
  lassign $column north south
  set x [expr {$first_x + $index * ($slice_width + $placed_channel)}]
  foreach slice [list $north $south] y [list $row_a_y 0] orient {R0 R180} {
    set name [$slices($slice) getName]
    if {[catch {place_macro -macro_name $name -location [list $x $y] -orientation $orient} message]} {
      puts "WARNING $name: $message"
      place_inst -name $name -location [list $x $y] -orientation $orient -status FIXED
    }
  }
}

# Every slice inside the die, its pins checked against the tracks, and its
# channels within the specification's 10 um
set dbu [$block getDbUnitsPerMicron]
set stranded {}
foreach number [lsort [array names slices]] {
  set box [$slices($number) getBBox]
  if {[$box xMin] < 0 || [$box yMin] < 0 || [microns [$box xMax]] > $width + 1e-6 || [microns [$box yMax]] > $height + 1e-6} {
    error "u_slice$number lies outside the die"
  }
  set off_track [off_track_pins $slices($number)]
  puts [format "u_slice%s %s at (%.3f, %.3f), pins off the tracks: %s" $number [$slices($number) getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [expr {[llength $off_track] ? $off_track : "none"}]]
  if {[llength $off_track]} {
    lappend stranded u_slice$number
  }
}
if {[llength $stranded]} {
  error "pins off the routing tracks on $stranded"
}
foreach row {{3 2 1 0} {4 5 6 7}} {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set gap [microns [expr {[[$slices($east) getBBox] xMin] - [[$slices($west) getBBox] xMax]}]]
    if {$gap > $slice_channel + 1e-6} {
      error [format "the channel between u_slice%s and u_slice%s is %.3f um" $west $east $gap]
    }
  }
}

# Pins by interface. The west edge holds the dispatcher ports beside row B,
# clocks, reset, tile events, APB, scan and the command link's control beside
# the strip, and the link's data beside row A. The AXI master is on the east
# edge beside the strip.
set strip_low $slice_height
set strip_high $row_a_y
set dispatch {}
set middle_group {}
set link {}
set axi {}
foreach name [lmap bterm [$block getBTerms] {$bterm getName}] {
  switch -glob $name {
    clk {}
    disp0_* - disp1_* {lappend dispatch $name}
    cmd_data* {lappend link $name}
    axi_* {lappend axi $name}
    default {lappend middle_group $name}
  }
}
set_io_pin_constraint -pin_names $dispatch -region left:1.0-[expr {$strip_low - 1.0}]
set_io_pin_constraint -pin_names $middle_group -region left:$strip_low-$strip_high
set_io_pin_constraint -pin_names $link -region left:[expr {$strip_high + 1.0}]-[expr {$height - 1.0}]
set_io_pin_constraint -pin_names $axi -region right:[expr {$strip_low - 10.0}]-[expr {$strip_high + 10.0}]
place_pin -pin_name clk -layer $clock_pin_layer -location [list 0 [expr {($strip_low + $strip_high) / 2}]] -force_to_die_boundary

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

write_db build/srt/1_floorplan.odb
write_def build/srt/1_floorplan.def
