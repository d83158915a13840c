# Slice floorplan: outline, macros, pins

source flow/slice/kit.tcl
source flow/slice/settings.tcl

read_verilog build/srt_slice/synth/srt_slice.v
link_design srt_slice
read_constraints constraints/srt_slice_func.sdc

set block [ord::get_db_block]
set db [ord::get_db]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Macros by the wrapper instance that holds them
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [lindex [split [$inst getName] .] 0] $inst
  }
}
foreach name {u_desc_ram0 u_desc_ram1 u_desc_ram2 u_desc_ram3 u_handle_rf u_chain_rf} {
  if {![dict exists $macros $name]} {
    error "no macro in $name"
  }
}
set rams [lmap name {u_desc_ram0 u_desc_ram1 u_desc_ram2 u_desc_ram3} {dict get $macros $name}]
set handle_rf [dict get $macros u_handle_rf]
set chain_rf [dict get $macros u_chain_rf]
set regfiles [list $handle_rf $chain_rf]

set ram_master [[lindex $rams 0] getMaster]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]
set rf_master [$handle_rf getMaster]
set rf_width [microns [$rf_master getWidth]]
set rf_height [microns [$rf_master getHeight]]

# Cell area as it will be after the scan swap, which turns each DFFHQNxN
# into the larger SDFHxN of the same flavour
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set width [microns [$master getWidth]]
  }
  set cell_area [expr {$cell_area + $width * $height}]
}

# Area a set of boxes {x_low y_low x_high y_high} covers inside the die, in
# um2. The boxes are clipped to the die and each grid cell between their
# edges counts once, so rings that meet, overlap or leave the die are not
# counted twice or outside.
proc covered_area {boxes die_width die_height} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set clipped {}
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x_low y_low x_high y_high
    lappend clipped [list [expr {max($x_low, 0)}] [expr {max($y_low, 0)}] \
      [expr {min($x_high, round($die_width * $dbu))}] [expr {min($y_high, round($die_height * $dbu))}]]
  }
  set xs [lsort -integer -unique [concat {*}[lmap box $clipped {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -integer -unique [concat {*}[lmap box $clipped {list [lindex $box 1] [lindex $box 3]}]]]
  set area 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      foreach box $clipped {
        lassign $box x_low y_low x_high y_high
        if {$x_low <= [lindex $xs $i] && [lindex $xs $i+1] <= $x_high && $y_low <= [lindex $ys $j] && [lindex $ys $j+1] <= $y_high} {
          incr area [expr {([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return [expr {$area / double($dbu) / $dbu}]
}

# Macro places of the arrangement, {instance x y orientation} in um. The
# descriptor RAMs stand in two facing pairs across the middle band, flush
# with the side edges, the backs of the inner two meeting. Each pair shares
# the channel between its pin edges, the west one taking west_channel_share
# of the width they leave. Height beyond the least goes to the strip-edge
# band, which holds the most logic. The regfiles stand flush with the side
# edges of the strip-edge band, right under the RAMs' keep-out, facing each
# other across the band. A column under both a RAM and a regfile is closed
# to horizontal wires in both bands, which at a side edge cuts nothing off.
# An outline attempt can bring its own arrangement.
if {[info procs macro_places] eq ""} {
  proc macro_places {width height} {
    global rams handle_rf chain_rf ram_width ram_height rf_width rf_height
    global ring_pin_band macro_grid macro_halo west_channel_share
    set ram_y [expr {floor(($height - $ram_height - $ring_pin_band) / $macro_grid) * $macro_grid}]
    set west_channel [expr {($width - 4 * $ram_width) * $west_channel_share}]
    set places {}
    foreach ram $rams x [list 0.0 [expr {$ram_width + $west_channel}] [expr {2 * $ram_width + $west_channel}] \
        [expr {$width - $ram_width}]] orientation {MY R0 MY R0} {
      lappend places [list $ram $x $ram_y $orientation]
    }
    set rf_y [expr {floor(($ram_y - 2 * $macro_halo - $rf_height) / $macro_grid) * $macro_grid}]
    lappend places [list $handle_rf 0.0 $rf_y MY]
    lappend places [list $chain_rf [expr {$width - $rf_width}] $rf_y R0]
    return $places
  }
}

# Keep-out of each macro at its place, grown by the halo
proc keepout_boxes {places} {
  global macro_halo
  set boxes {}
  foreach place $places {
    lassign $place inst x y orientation
    set master [$inst getMaster]
    lappend boxes [list [expr {$x - $macro_halo}] [expr {$y - $macro_halo}] \
      [expr {$x + [microns [$master getWidth]] + $macro_halo}] [expr {$y + [microns [$master getHeight]] + $macro_halo}]]
  }
  return $boxes
}

# Outline. The outline that the slice and the top were built and signed
# off with is given in the settings, and an outline attempt may give its
# own. Without one, cells take the target share of what the macros and
# their keep-outs leave. The height must then hold, from the strip edge up,
# a margin of rows under the regfiles, the regfiles, the RAMs and the band
# of ring pins; where the area gives less, the width shrinks instead, down
# to four RAMs and two channels. Macros sit on a 2.16 um grid, where rows
# (0.27) and M4 tracks (0.048) meet, so their pins land on tracks.
set row_height 0.27
set site_width 0.054
set macro_grid 2.16
set min_channel [expr {14.0 + 2 * $macro_halo}]
set min_width [expr {4 * $ram_width + 2 * $min_channel}]
set least_ram_y [expr {ceil(($strip_margin + $rf_height + 2 * $macro_halo) / $macro_grid) * $macro_grid}]
set min_height [expr {$least_ram_y + $ram_height + $ring_pin_band}]
if {[llength $slice_outline] == 2} {
  lassign $slice_outline width height
} else {
  set keepout_area [covered_area [keepout_boxes [macro_places $slice_width $min_height]] $slice_width $min_height]
  set area [expr {$keepout_area + $cell_area / $target_utilization}]
  set width $slice_width
  set height [expr {$area / $width}]
  if {$height < $min_height} {
    set height $min_height
    set width [expr {max($min_width, $area / $height)}]
  }
  set width [expr {ceil($width / $site_width) * $site_width}]
  set height [expr {ceil($height / (2 * $row_height)) * 2 * $row_height}]
}

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Macros
foreach place [macro_places $width $height] {
  lassign $place inst x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Starting utilization as placed, against the area the keep-outs leave, and
# the outline that the target share of it would need with the macros kept
# where they stand against the edges and each other
set macro_boxes {}
foreach inst [concat $rams $regfiles] {
  set box [$inst getBBox]
  lappend macro_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set keepout_area [covered_area [lmap box $macro_boxes {list \
  [expr {[lindex $box 0] - $macro_halo}] [expr {[lindex $box 1] - $macro_halo}] \
  [expr {[lindex $box 2] + $macro_halo}] [expr {[lindex $box 3] + $macro_halo}]}] $width $height]
set free_area [expr {$width * $height - $keepout_area}]
set needed_area [expr {$keepout_area + $cell_area / $target_utilization}]
puts [format "outline %.3f x %.3f um: cells %.1f um2, macros with their keep-outs %.1f um2, free %.1f um2" \
  $width $height $cell_area $keepout_area $free_area]
puts [format "utilization of the area left by macros and keep-outs: %.1f%%" [expr {100.0 * $cell_area / $free_area}]]
puts [format "%.0f%% needs %.1f um2: %.3f x %.3f um at this height, or %.3f x %.3f um at this width" \
  [expr {100 * $target_utilization}] $needed_area \
  [expr {round($needed_area / $height / $site_width) * $site_width}] $height \
  $width [expr {round($needed_area / $width / (2 * $row_height)) * 2 * $row_height}]]

# Pins. The ring enters on the east edge and leaves on the west, each bit
# of ring_out level with its ring_in bit so that neighbours line up. All
# other ports face the strip, responses and lookups on the west half and
# the bind lane, notices and the rest on the east half, with the clock
# between them.
set ring_low [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 3}]]
set ring_inputs {}
set ring_pairs {}
foreach bterm [lsort -dictionary [lmap b [$block getBTerms] {$b getName}]] {
  if {[string match ring_in_* $bterm]} {
    lappend ring_inputs $bterm
    lappend ring_pairs $bterm [string map {ring_in_ ring_out_} $bterm]
  }
}
set_io_pin_constraint -pin_names $ring_inputs -region right:$ring_low-$height
set_io_pin_constraint -mirrored_pins $ring_pairs

set middle [expr {$width / 2}]
set lookup_side {}
set bind_side {}
foreach bterm [lmap b [$block getBTerms] {$b getName}] {
  switch -glob $bterm {
    ring_* - clk {}
    lk_* - rsp_* {lappend lookup_side $bterm}
    default {lappend bind_side $bterm}
  }
}
set_io_pin_constraint -pin_names $lookup_side -region bottom:0-[expr {$middle - 1.0}]
set_io_pin_constraint -pin_names $bind_side -region bottom:[expr {$middle + 1.0}]-$width
place_pin -pin_name clk -layer [lindex $pin_layers_vertical end] -location [list $middle 0] -force_to_die_boundary

# Strip-edge pins stay on M3 alone. The top places row B at R180, and no
# x position puts a rotated slice's pins on the top's M3 and M5 tracks at
# once (their pitches of 36 and 48 nm with offsets of 9 and 12 nm leave
# them 6 nm apart), so a second vertical pin layer loses its access there.
#
# The supply straps' via stacks land on M3 over the edge row's rail, so
# the stretches under each strap pair are kept free of pins, with 0.15 um
# clear on either side.
set strap_pair [expr {2 * $supply_width + $supply_spacing}]
set pin_clearance 0.15
set excluded {}
for {set x [expr {$supply_pitch / 2}]} {$x < $width} {set x [expr {$x + $supply_pitch}]} {
  set pair_left [expr {$x - $supply_width / 2}]
  set from [expr {max(0.0, $pair_left - $pin_clearance)}]
  set to [expr {min($width, $pair_left + $strap_pair + $pin_clearance)}]
  lappend excluded -exclude bottom:$from-$to
}

# Nor under a macro that stands on the strip edge, or in its keep-out
foreach box $macro_boxes {
  if {[lindex $box 1] < $macro_halo} {
    set from [expr {max(0.0, [lindex $box 0] - $macro_halo)}]
    set to [expr {min($width, [lindex $box 2] + $macro_halo)}]
    lappend excluded -exclude bottom:$from-$to
  }
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layers_vertical {*}$excluded

write_db build/srt_slice/1_floorplan.odb
write_def build/srt_slice/1_floorplan.def
