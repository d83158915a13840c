# Top global placement, timing driven, then the top's own scan chains
# stitched by place in each clock domain

source flow/top/kit.tcl
source flow/top/settings.tcl

read_db build/srt/4_scan.odb
read_constraints constraints/srt_func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Bands by the slices. The registers that drive or take a slice's pins are
# kept in a band of the strip along that slice's edge, as wide as the slice,
# so that each path across the slice boundary stays within its budget.
# Cells outside the groups stay out of the bands.
proc on_grid {value step} {
  return [expr {round(round($value / $step) * $step * $::dbu)}]
}
set members {}
set matched {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set slice -1
  foreach scope $by_slice_scopes {
    if {[regexp {^([^\[]+)\[(\d+)\]\.} $name -> base number] && $base eq $scope} {
      set slice $number
      dict incr matched $scope
    }
  }
  if {[regexp {^(.+)\[(\d+)\]\$} $name -> base bit] && [dict exists $by_slice_vectors $base]} {
    set slice [expr {$bit / [dict get $by_slice_vectors $base]}]
    dict incr matched $base
  }
  if {$slice >= 0} {
    dict lappend members $slice $inst
  }
}
foreach name [concat $by_slice_scopes [dict keys $by_slice_vectors]] {
  if {![dict exists $matched $name]} {
    error "no register matches $name, which should stand by a slice"
  }
}
for {set slice 0} {$slice < 8} {incr slice} {
  set box [[$block findInst u_slice$slice] getBBox]
  set x_low [expr {[$box xMin] / $dbu}]
  set x_high [expr {[$box xMax] / $dbu}]
  if {[[$block findInst u_slice$slice] getOrient] eq "R0"} {
    set y_high [expr {[$box yMin] / $dbu - $slice_halo}]
    set y_low [expr {$y_high - $slice_band_depth}]
  } else {
    set y_low [expr {[$box yMax] / $dbu + $slice_halo}]
    set y_high [expr {$y_low + $slice_band_depth}]
  }
  set region [odb::dbRegion_create $block slice${slice}_band]
  odb::dbBox_create $region [on_grid $x_low 0.054] [on_grid $y_low 0.27] [on_grid $x_high 0.054] [on_grid $y_high 0.27]
  set group [odb::dbGroup_create $region slice${slice}_band]
  foreach inst [dict get $members $slice] {
    $group addInst $inst
  }
  puts [format "slice %d band x %.3f..%.3f, y %.3f..%.3f um: %d registers and gates" \
    $slice $x_low $x_high $y_low $y_high [llength [dict get $members $slice]]]
}

# Registers beside a slice pin: a box off the slice's edge, centred on the pin
set die [$block getDieArea]
foreach {register slice pin} $by_pin_registers {
  set inst NULL
  foreach candidate [$block getInsts] {
    if {[string first $register\$ [$candidate getName]] == 0} {
      set inst $candidate
    }
  }
  if {$inst eq "NULL"} {
    error "no register $register, which should stand by $slice/$pin"
  }
  set slice_box [[$block findInst $slice] getBBox]
  set pin_box [[[$block findInst $slice] findITerm $pin] getBBox]
  set half [expr {round($pin_box_size / 2 * $dbu)}]
  set halo [expr {round($slice_halo * $dbu)}]
  set x [$pin_box xCenter]
  set y [$pin_box yCenter]
  set edges [lsort -integer -index 1 [list \
    [list west [expr {$x - [$slice_box xMin]}]] [list east [expr {[$slice_box xMax] - $x}]] \
    [list south [expr {$y - [$slice_box yMin]}]] [list north [expr {[$slice_box yMax] - $y}]]]]
  switch [lindex $edges 0 0] {
    west {set box [list [expr {[$slice_box xMin] - $halo - 2 * $half}] [expr {$y - $half}] [expr {[$slice_box xMin] - $halo}] [expr {$y + $half}]]}
    east {set box [list [expr {[$slice_box xMax] + $halo}] [expr {$y - $half}] [expr {[$slice_box xMax] + $halo + 2 * $half}] [expr {$y + $half}]]}
    south {set box [list [expr {$x - $half}] [expr {[$slice_box yMin] - $halo - 2 * $half}] [expr {$x + $half}] [expr {[$slice_box yMin] - $halo}]]}
    north {set box [list [expr {$x - $half}] [expr {[$slice_box yMax] + $halo}] [expr {$x + $half}] [expr {[$slice_box yMax] + $halo + 2 * $half}]]}
  }
  lassign $box x_low y_low x_high y_high
  set x_low [expr {max($x_low, [$die xMin])}]
  set y_low [expr {max($y_low, [$die yMin])}]
  set x_high [expr {min($x_high, [$die xMax])}]
  set y_high [expr {min($y_high, [$die yMax])}]
  set name [string map {. _} $register]_box
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [on_grid [expr {$x_low / $dbu}] 0.054] [on_grid [expr {$y_low / $dbu}] 0.27] \
    [on_grid [expr {$x_high / $dbu}] 0.054] [on_grid [expr {$y_high / $dbu}] 0.27]
  [odb::dbGroup_create $region $name] addInst $inst
  puts [format "%s by %s/%s: x %.3f..%.3f, y %.3f..%.3f um" $register $slice $pin \
    [expr {$x_low / $dbu}] [expr {$x_high / $dbu}] [expr {$y_low / $dbu}] [expr {$y_high / $dbu}]]
}

# Ring registers in the end margins, in a box centred on the mean height of
# the pins they serve
set strip_middle [expr {([[[$block findInst u_slice4] getBBox] yMax] + [[[$block findInst u_slice3] getBBox] yMin]) / 2.0 / $dbu}]
foreach {register side anchors} $margin_registers {
  set heights [lmap anchor $anchors {
    if {$anchor eq "strip"} {
      set strip_middle
    } else {
      lassign [split $anchor /] slice pin
      expr {[[[[$block findInst $slice] findITerm $pin] getBBox] yCenter] / $dbu}
    }
  }]
  set y_centre [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
  set slice_edges [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? ($side eq "west" ? [[$inst getBBox] xMin] : [[$inst getBBox] xMax]) : [continue]}
  }]
  if {$side eq "west"} {
    set x_low [expr {[$die xMin] / $dbu}]
    set x_high [expr {[tcl::mathfunc::min {*}$slice_edges] / $dbu - $slice_halo}]
  } else {
    set x_low [expr {[tcl::mathfunc::max {*}$slice_edges] / $dbu + $slice_halo}]
    set x_high [expr {[$die xMax] / $dbu}]
  }
  set y_low [expr {$y_centre - $margin_box_height / 2}]
  set y_high [expr {$y_centre + $margin_box_height / 2}]
  set insts [lmap inst [$block getInsts] {expr {[string first $register [$inst getName]] == 0 ? $inst : [continue]}}]
  if {![llength $insts]} {
    error "no register $register, which should stand in the $side margin"
  }
  set name [string map {. _} $register]_margin
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [on_grid $x_low 0.054] [on_grid $y_low 0.27] [on_grid $x_high 0.054] [on_grid $y_high 0.27]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "%s: %d registers in the %s margin, x %.3f..%.3f, y %.3f..%.3f um" $register [llength $insts] $side \
    $x_low $x_high $y_low $y_high]
}

global_placement -timing_driven -density $placement_density

# Clock port behind a flop: back from its clock pin through clock gates,
# buffers and inverters
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    switch -glob [[$driver getMaster] getName] {
      ICG* {set net [[$driver findITerm CLK] getNet]}
      BUF* - INV* - HB* {set net [[$driver findITerm A] getNet]}
      default {break}
    }
  }
  error "no clock port found behind [$inst getName]"
}

set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set flop [list [expr {[$box xCenter] / $dbu}] [expr {[$box yCenter] / $dbu}] $inst]
  switch [clock_port $inst] {
    clk {lappend core_flops $flop}
    apb_clk {lappend apb_flops $flop}
    default {error "[$inst getName] is clocked by neither clk nor apb_clk"}
  }
}

# Chain order. The clk flops are cut into twice as many bands as chains, by
# height and with equal counts. Each chain runs east along one band and back
# west along the next, so that it starts and ends at the west edge, where its
# ports are. The few apb_clk flops make one chain, walked in columns.
set order {}
set core_flops [lsort -real -index 1 $core_flops]
set total [llength $core_flops]
set bands [expr {2 * $core_scan_chains}]
for {set chain 0} {$chain < $core_scan_chains} {incr chain} {
  set outward [lrange $core_flops [expr {2 * $chain * $total / $bands}] [expr {(2 * $chain + 1) * $total / $bands - 1}]]
  set inward [lrange $core_flops [expr {(2 * $chain + 1) * $total / $bands}] [expr {(2 * $chain + 2) * $total / $bands - 1}]]
  lappend order [expr {$core_scan_first + $chain}] \
    [concat [lsort -real -increasing -index 0 $outward] [lsort -real -decreasing -index 0 $inward]]
}

set apb_flops [lsort -real -index 0 $apb_flops]
set column_width 4.0
set west [lindex $apb_flops 0 0]
set apb_order {}
foreach flop $apb_flops {
  lappend columns([expr {int(([lindex $flop 0] - $west) / $column_width)}]) $flop
}
foreach column [lsort -integer [array names columns]] {
  set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
  lappend apb_order {*}[lsort -real $direction -index 1 $columns($column)]
}
lappend order $apb_scan_chain $apb_order

# Stitching. scan_in feeds the first flop, each QN the next SI, and a buffer
# takes the last QN to scan_out. No chain may end on the first stage of a
# synchronizer, whose output is not yet settled.
set chain_file [open build/srt/scan_chains.txt w]
foreach {chain flops} $order {
  set last [lindex $flops end 2]
  if {[string match *_sync.meta* [$last getName]]} {
    set flops [concat [lrange $flops 0 end-2] [list [lindex $flops end] [lindex $flops end-1]]]
  }

  set in_bterm [$block findBTerm scan_in\[$chain\]]
  set net [$in_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_$chain]
    $in_bterm connect $net
  }
  foreach flop $flops {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    puts $chain_file "$chain [$inst getName]"
  }

  set out_bterm [$block findBTerm scan_out\[$chain\]]
  set out_net [$out_bterm getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block scan_out_$chain]
    $out_bterm connect $out_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  set last [lindex $flops end 2]
  $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
  $buffer setPlacementStatus PLACED
  puts "scan chain $chain: [llength $flops] flops, last [$last getName]"
}
close $chain_file

# The flow stops on an unconstrained endpoint, a slice off the die, off the
# grid or on another, or a supply pin left open
check_constrained
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "[$macro getName] lies outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "[$macro getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$macro getName] overlaps [$other getName]"
    }
  }
}
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

write_db build/srt/5_global_place.odb
write_def build/srt/5_global_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} build/srt/5_global_place.v
