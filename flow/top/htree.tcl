# Top clock: an H-tree from the west clock pin to one tap at each slice's
# clock pin and one for the top's own tree, and that tree below its tap

source flow/top/corners.tcl
source flow/top/settings.tcl
source flow/top/reports.tcl

read_db build/srt/6_place.odb

# The top was placed with the placed slice's abstract and goes on with the
# routed slice's. Their size and pins must agree, or the floorplan is stale.
if {[abstract_pin_text build/srt_slice/views/srt_slice.lef] ne [abstract_pin_text $slice_views/srt_slice.lef]} {
  error "the placed and the routed slice abstracts differ in size or pins, so the top must be placed again"
}
read_constraints constraints/srt_func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set clock_net [[$block findBTerm clk] getNet]

# Places taken by fixed cells, which a tree buffer must keep clear of
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# A tree buffer centred as near (x, y) as the rows allow, in the row's
# orientation, on the site grid and clear of fixed cells. It drives a new
# net of its own name.
proc clock_buffer {name cell x y input} {
  global block dbu taken
  set master [[ord::get_db] findMaster $cell]
  set width [$master getWidth]
  set height [$master getHeight]
  set want_x [expr {round($x * $dbu - $width / 2.0)}]
  set want_y [expr {round($y * $dbu - $height / 2.0)}]

  set best {}
  set best_distance Inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$want_x < [$box xMin] || $want_x + $width > [$box xMax]} {
      continue
    }
    set distance [expr {abs([$box yMin] - $want_y)}]
    if {$distance >= $best_distance} {
      continue
    }
    set site [[$row getSite] getWidth]
    set row_x [$box xMin]
    set row_y [$box yMin]
    set start [expr {$row_x + round(double($want_x - $row_x) / $site) * $site}]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
      set left [expr {$start + $step * $site}]
      set clear [expr {$left >= $row_x && $left + $width <= [$box xMax]}]
      foreach other $taken {
        lassign $other x_low y_low x_high y_high
        if {$left < $x_high && $x_low < $left + $width && $row_y < $y_high && $y_low < $row_y + $height} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set best [list $left $row_y [$row getOrient]]
        set best_distance $distance
        break
      }
    }
  }
  if {![llength $best]} {
    error "no free place for $name near ($x, $y)"
  }
  lassign $best left bottom orient

  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  lappend taken [list $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]
  [$inst findITerm A] connect $input
  # The net takes a name of its own: a wire named like its buffer breaks
  # netlist readers and the parasitics' name map
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Slice clock pins, paired into columns of a row A slice over a row B one
set pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    lappend pins [list [expr {[$box xCenter] / $dbu}] [expr {[$box yCenter] / $dbu}] $inst]
  }
}
set columns {}
foreach pin [lsort -real -index 0 $pins] {
  if {[llength $columns] && abs([lindex $columns end end 0] - [lindex $pin 0]) < 1.0} {
    lset columns end [concat [lindex $columns end] [list $pin]]
  } else {
    lappend columns [list $pin]
  }
}
if {[llength $columns] != 4 || [llength [lsort -unique [lmap column $columns {llength $column}]]] != 1} {
  error "expected four columns of two slice clock pins, found [lmap column $columns {llength $column}]"
}

# Trunk geometry. The trunk runs along the strip's middle, halfway between
# the two rows' clock pins. The first split lies midway between the two
# branch points, and each branch point midway between its two columns.
set y_middle [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]
set column_x [lmap column $columns {expr {([lindex $column 0 0] + [lindex $column 1 0]) / 2.0}}]
set branch_x [list [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2.0}] \
  [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2.0}]]
set split_x [expr {([lindex $branch_x 0] + [lindex $branch_x 1]) / 2.0}]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {[$port_box xMax] / $dbu + $clock_root_offset}]
puts [format "trunk at y %.2f um: root x %.2f, split x %.2f, branches x %.2f and %.2f, columns x %s" \
  $y_middle $root_x $split_x {*}$branch_x [join [lmap x $column_x {format %.2f $x}] ", "]]

# Feed from the root along the strip to the first split, in segments of at
# most the longest allowed
set trunk_nets {}
set net [clock_buffer clock_root $clock_trunk_cell $root_x $y_middle $clock_net]
lappend trunk_nets $net
set segments [expr {int(ceil(($split_x - $root_x) / $clock_segment_max))}]
for {set segment 1} {$segment < $segments} {incr segment} {
  set x [expr {$root_x + $segment * ($split_x - $root_x) / $segments}]
  set net [clock_buffer clock_feed$segment $clock_trunk_cell $x $y_middle $net]
  lappend trunk_nets $net
}
set split_net [clock_buffer clock_split $clock_trunk_cell $split_x $y_middle $net]
lappend trunk_nets $split_net

# Branches, and a tap at each slice clock pin in the first row past the
# slice's halo
foreach side {west east} x $branch_x first {0 2} {
  set branch_net [clock_buffer clock_branch_$side $clock_trunk_cell $x $y_middle $split_net]
  lappend trunk_nets $branch_net
  foreach column [lrange $columns $first [expr {$first + 1}]] {
    foreach pin $column {
      lassign $pin x y slice
      set inward [expr {$y_middle > $y ? 1 : -1}]
      set tap_y [expr {$y + $inward * ($slice_halo + 0.2)}]
      [$slice findITerm clk] disconnect
      set tap_net [clock_buffer clock_tap_[$slice getName] $clock_tap_cell $x $tap_y $branch_net]
      [$slice findITerm clk] connect $tap_net
      lappend trunk_nets $tap_net
      set leaf_net [clock_buffer clock_leaf_[$slice getName] $clock_tap_cell [expr {$x + $clock_leaf_offset}] $tap_y $branch_net]
      dict set leaf_nets [$slice getName] $leaf_net
      dict set leaf_places [$slice getName] [list [expr {$x + $clock_leaf_offset + 2.0}] $tap_y]
    }
  }
}

# The top's own tap leaves the first split. The registers and clock gates
# in a slice's band take their clock from that slice's leaf root, beside its
# tap, so that they see the clock when the slice's registers do; the ports'
# hold budgets count on it. Every other clock pin moves to the top's tap.
set top_net [clock_buffer clock_top_tap $clock_tap_cell [expr {$split_x + 2.0}] [expr {$y_middle - 1.0}] $split_net]
set moved 0
set banded 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] ne "clock_root"} {
    set band [register_band $inst]
    $iterm disconnect
    if {$band ne ""} {
      $iterm connect [dict get $leaf_nets $band]
      incr banded
    } else {
      $iterm connect $top_net
      incr moved
    }
  }
}
puts "clock pins moved to the top's tap: $moved, to the slices' leaf roots: $banded"

# Trunk routing. Each trunk net keeps to M6 and M7 at double width and
# spacing. The rule names its layer range with a colon, and skips a range
# written M6-M7 with only a warning.
set rule_layers [string map {- :} $clock_trunk_layers]
create_ndr -name clock_trunk -width [list $rule_layers *2] -spacing [list $rule_layers *2]
set trunk_names [lmap net $trunk_nets {$net getName}]
foreach name $trunk_names {
  assign_ndr -ndr clock_trunk -net $name
}
set_net_routing -layers $clock_trunk_layers [get_nets $trunk_names]
detailed_placement

# Top tree below the tap, and apb_clk's, whose few registers also need one.
# The trees behind the clock gates are built first. The trees at the tap and
# at the apb_clk port then see the gated registers behind each gate's clock
# pin and balance them against the others.
proc gated_nets {net} {
  set nets [list [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend nets {*}[gated_nets $gated]
      }
    }
  }
  return $nets
}
set roots [concat [list $top_net [[$block findBTerm apb_clk] getNet]] [dict values $leaf_nets]]
set gated [concat {*}[lmap net $roots {lrange [gated_nets $net] 1 end}]]
puts "top tree: [llength $gated] nets behind clock gates"
foreach nets [list $gated [lmap net $roots {$net getName}]] {
  clock_tree_synthesis -clk_nets $nets -root_buf [lindex $clock_tree_cells end] -buf_list $clock_tree_cells \
    -max_skew $clock_tree_max_skew -sink_clustering_size 24 -sink_clustering_max_diameter 20
}
estimate_parasitics -placement

# Balance. The top's registers should see each edge when the slices'
# registers do, on average, and a slice's own tree comes from its timing
# model. Where the top's tree is the slower, its tap takes the trunk just
# ahead of the first split, and if it is still the slower, delay buffers go
# in front of the split, which delays all eight slices alike. Where it is
# the faster, delay buffers go in front of the top's tap. Either way one
# buffer's delay is measured first, and buffers are added until the means
# are within half a buffer.
proc delay_ahead {pin_name name gap location} {
  global block clock_delay_cell
  set pin [get_pins $pin_name]
  set before [lindex [clock_arrival $pin slow] 1]
  set delay [insert_buffer -buffer_cell $clock_delay_cell -load_pins $pin -location $location \
    -buffer_name $name -net_name $name]
  set delay [$block findInst [get_full_name $delay]]
  estimate_parasitics -placement
  set step [expr {[lindex [clock_arrival $pin slow] 1] - $before}]
  set wanted [expr {round($gap / $step)}]
  puts [format "one delay buffer adds %.1f ps, so %s takes %d" $step $pin_name $wanted]
  if {$wanted == 0} {
    set iterm [[$block findInst [lindex [split $pin_name /] 0]] findITerm [lindex [split $pin_name /] 1]]
    set delay_net [[$delay findITerm Y] getNet]
    $iterm disconnect
    $iterm connect [[$delay findITerm A] getNet]
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delay_net
    return 0
  }
  for {set delays 1} {$delays < $wanted} {incr delays} {
    insert_buffer -buffer_cell $clock_delay_cell -load_pins $pin -location $location \
      -buffer_name $name -net_name $name
  }
  return $delays
}
set gap [clock_gap]
if {$gap < 0} {
  set feed_net [[[$block findInst clock_split] findITerm A] getNet]
  set tap_iterm [[$block findInst clock_top_tap] findITerm A]
  $tap_iterm disconnect
  $tap_iterm connect $feed_net
  estimate_parasitics -placement
  puts "the top's tap moved ahead of the first split"
  set gap [clock_gap]
}
set top_delays 0
set slice_delays 0
if {$gap > 0} {
  set top_delays [delay_ahead clock_top_tap/A clock_top_delay $gap \
    [list [expr {$split_x + 2.0}] [expr {$y_middle + 1.0}]]]
} else {
  set slice_delays [delay_ahead clock_split/A clock_slice_delay [expr {-$gap}] \
    [list [expr {$split_x - 2.0}] [expr {$y_middle + 1.0}]]]
}
estimate_parasitics -placement

# A leaf whose band comes later than planned can't be trimmed earlier. Its
# tree's buffers move to the fastest threshold flavour, which keeps their
# footprint and wires; the tree builder balances the band's flops against
# the trees behind its clock gates, so a wide band can come out deep.
proc tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    if {[string match BUF* $master] || [string match ICG* $master]} {
      lappend found $inst
      foreach out {Y GCLK} {
        set output [$inst findITerm $out]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend found {*}[tree_buffers [$output getNet]]
        }
      }
    }
  }
  return $found
}
dict for {slice leaf_net} $leaf_nets {
  set offset [band_offset $slice slow]
  if {$offset <= -$clock_band_lead} {
    continue
  }
  set swapped 0
  foreach inst [tree_buffers $leaf_net] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(BUF\w+)_ASAP7_75t_(L|R)$} $name -> base]} {
      $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      incr swapped
    }
  }
  estimate_parasitics -placement
  puts [format "leaf root of %s: band %+.1f ps late of plan, %d tree buffers to SLVT, now %+.1f ps" \
    $slice [expr {$offset + $clock_band_lead}] $swapped [band_offset $slice slow]]
}

# Each leaf root takes trim buffers until its band's registers see the
# clock clock_band_lead ahead of the mean of its slice's registers
set leaf_delays 0
dict for {slice leaf_net} $leaf_nets {
  puts [format "leaf root of %s: band registers %+.1f ps from the slice's" $slice [band_offset $slice slow]]
  incr leaf_delays [trim_ahead clock_leaf_$slice/A clock_leaf_delay_$slice [dict get $leaf_places $slice] \
    [list expr "-\[band_offset $slice slow\] - $clock_band_lead"]]
}
detailed_placement
check_placement
estimate_parasitics -placement
puts "balanced with $top_delays delay buffers ahead of the top's tap, $slice_delays ahead of the split and $leaf_delays ahead of the leaf roots"
clock_gap
set figures [clock_figures slow]
puts [format "band registers from %.1f to %+.1f ps of their slice's registers" [dict get $figures band_early] [dict get $figures band_late]]

# Tree on global routes. The routed branches come out longer than the tree
# builder priced them, so the stage also gives its clock figures on global
# routes, with the port budgets counted from the routed tree.
global_route
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints constraints/srt_func.sdc
foreach corner {slow fast} {
  set figures [clock_figures $corner]
  puts [format "global route, %s: tap spread %.1f ps, insertion %.1f ps, spread at registers %.1f ps" $corner \
    [dict get $figures tap_spread] [dict get $figures insertion_max] [dict get $figures spread_both_levels]]
}
estimate_parasitics -placement

# Neither the trunk's buffers nor its wires are resized, moved or buffered
# again by the repairs that follow
set trunk_cells [get_cells clock_*]
set_dont_touch $trunk_cells
set_dont_touch [get_nets -of_objects [get_pins -of_objects $trunk_cells -filter "direction == output"]]
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

stage_reports htree [dict create trunk_nets [llength $trunk_nets] top_delay_buffers $top_delays slice_delay_buffers $slice_delays \
  leaf_delay_buffers $leaf_delays]

write_db build/srt/7_htree.odb
write_def build/srt/7_htree.def
