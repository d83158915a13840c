# Slice global placement, timing driven, then scan chains stitched by place

source flow/slice/kit.tcl
source flow/slice/settings.tcl

read_db build/srt_slice/4_scan.odb
read_constraints constraints/srt_slice_func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

set seed_option [expr {$placement_seed eq "" ? {} : [list -random_seed $placement_seed]}]
global_placement -timing_driven -density $placement_density {*}$seed_option

# Chains. The scan flops are cut into equal groups from west to east, one a
# chain. Each group is walked in columns of about four microns, up one
# column and down the next, so that every hop is short and the chain starts
# and ends at the strip edge, where its ports are.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}] $inst]
  }
}
set flops [lsort -real -index 0 $flops]
set total [llength $flops]
set column_width 4.0
set chain_file [open build/srt_slice/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set group [lrange $flops [expr {$chain * $total / $scan_chains}] [expr {($chain + 1) * $total / $scan_chains - 1}]]
  set west [lindex $group 0 0]
  set east [lindex $group end 0]
  set columns [expr {2 * max(1, round(($east - $west) / $column_width / 2))}]
  set step [expr {($east - $west) / $columns + 1e-6}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set members {}
    foreach flop $group {
      if {int(([lindex $flop 0] - $west) / $step) == $column} {
        lappend members $flop
      }
    }
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -real $direction -index 1 $members]
  }

  # scan_in feeds the first flop, each QN the next SI, and a buffer takes
  # the last QN to scan_out
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach flop $order {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    puts $chain_file "$chain [$inst getName]"
  }
  set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  set last [lindex $order end 2]
  $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
  $buffer setPlacementStatus PLACED
  puts "scan chain $chain: [llength $order] flops"
}
close $chain_file

# The flow in CI ends here, and stops on an unconstrained endpoint, a macro
# off the die, off the grid or on another, or a supply pin left open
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

write_db build/srt_slice/5_global_place.odb
write_def build/srt_slice/5_global_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} build/srt_slice/5_global_place.v
