# Slice clock tree, timing repair at both corners and detailed placement

source flow/slice/corners.tcl
source flow/slice/settings.tcl
source flow/slice/reports.tcl

read_db build/srt_slice/6_place.odb
read_constraints constraints/srt_slice_func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Clock wires are estimated on M5, where the router takes the tree's trunks,
# rather than by the platform's mean clock wire, whose resistance is near
# three times higher
set_wire_rc -clock -layer M5

# A buffer on every port, and a buffer tree for the scan enable and test
# mode. Their case analysis is lifted for both, because buffer_ports skips
# an input held constant, and the constant hides the slews that shift mode
# sees (on routed wires one leaf of the scan enable read 16 ps in the
# router's timer and 309 ps at sign-off, against a limit of 320 ps).
# The port buffers are BUFx2. Left to choose, buffer_ports took the hold
# buffer HB1xp67 for some outputs once the outputs' hold budgets grew to 35
# to 50 ps, and on the response outputs it then drove the 5 fF port load at
# 125 ps of slew and 78 ps at SS, which missed setup by up to 16 ps after
# routing (234 ps inside the slice).
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
without_hold_cells repair_design -slew_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement

# SRAM clock pins off the tree. The tree builder would put them on a tree of
# their own, balanced apart and clocked well before the registers that feed
# them, so they are cut off here and hung on the register tree once it is
# built.
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clocks $iterm
  }
}
foreach iterm $macro_clocks {
  $iterm disconnect
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"

# Tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers \
  -max_skew 20 -sink_clustering_size 24 -sink_clustering_max_diameter 20 -clone_clock_gates

# Each SRAM clock pin gets a buffer of its own beside it, fed from the net
# that feeds the nearest ungated leaf buffer, so that the macro is clocked at
# the registers' level. Hung on a leaf net itself, its 25 fF pin would slow
# that leaf's edge for every register on it.
proc behind_gate {inst} {
  while {1} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      return 1
    }
    if {![string match BUF* $name]} {
      error "clock tree cell [$inst getName] ($name) is neither a buffer nor a clock gate"
    }
  }
}

set leaf_drivers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && [[[$load getInst] getMaster] isSequential]} {
      if {![behind_gate $inst]} {
        lappend leaf_drivers $inst
      }
      break
    }
  }
}

set macro_buffer BUFx12f_ASAP7_75t_L
set buffer_offset 3.0
foreach iterm $macro_clocks {
  set box [$iterm getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set best ""
  set best_distance 1e12
  foreach driver $leaf_drivers {
    set place [$driver getBBox]
    set distance [expr {abs([$place xCenter] - $x) + abs([$place yCenter] - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  $iterm connect $feed

  set macro [$iterm getInst]
  set outward [expr {$x > [[$macro getBBox] xCenter] ? 1 : -1}]
  set location [list [expr {$x / $dbu + $outward * $buffer_offset}] [expr {$y / $dbu}]]
  set pin_name [$macro getName]/[[$iterm getMTerm] getName]
  set buffer [insert_buffer -buffer_cell $macro_buffer -load_pins [get_pins $pin_name] \
    -location $location -buffer_name macro_clock_buffer -net_name macro_clock]
  puts [format "%s fed from %s, beside %s at %.1f um" $pin_name [$feed getName] [$best getName] \
    [expr {$best_distance / $dbu}]]
}

# Constraints again, with the port budgets now taken from the mean clock
# arrival at the registers
set ::clock_tree_built 1
read_constraints constraints/srt_slice_func.sdc
estimate_parasitics -placement
foreach corner {slow fast} {
  puts "tree built, $corner: setup [worst_slack -max -corner $corner] hold [worst_slack -min -corner $corner]"
}

# Repair at both corners. Hold is repaired to a margin over the slowest
# wires to come, since extraction and the flat run read it a little worse.
set setup_margin 15
set hold_margin 10
without_hold_cells repair_design
without_hold_cells repair_timing -setup -setup_margin $setup_margin
scan_enable_hold_repair $hold_margin
detailed_placement
check_placement
check_constrained

estimate_parasitics -placement
stage_reports cts

write_db build/srt_slice/7_cts.odb
write_def build/srt_slice/7_cts.def
