# Top ECO on the routed layout. The last slews and hold misses are repaired
# against the extracted routes at both corners, and only the nets that the
# repair touched are routed again. The first round (this file) reads the
# routed top, balances the clock tree and repairs slews and hold; the second
# (eco2.tcl) repairs the slews and hold that the first round's routes left,
# and writes the final views.
if {![info exists eco_in]} {
  set eco_in build/srt/10_route
  set eco_out build/srt/11_eco
  set eco_stage eco
  set eco_balance 1
  set eco_flavour 1
  set eco_slew_flavour 0
}

source flow/top/corners.tcl
source flow/top/settings.tcl
source flow/top/reports.tcl

read_db $eco_in.odb
set ::clock_tree_built 1
read_constraints constraints/srt_func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
foreach corner {slow fast} {
  read_spef -corner $corner $eco_in.spef
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set reports build/srt/reports
file mkdir $reports

# Where each cell stands and what it is, to find what the repair touched
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set places [$inst getName] [list $x $y [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $places
}

# Pins over their slew limit, from the limit report. The scan enable and
# test mode nets are held constant by the functional constraints, which
# leaves their slews unchecked here, while sign-off checks them (17 clock
# gate SE pins up to 0.343 ns on a layout that read clean here). Their
# case analysis is lifted while slews are read.
# The routes that a round lays again change some slews by a few percent,
# and each round left a few pins just over the limit (47, 11, then 2 pins
# up to 327 ps). The rounds aim at 95% of the 320 ps limit instead.
set_max_transition 304 [current_design]

proc lift_scan_case {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
}
proc hold_scan_case {} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
proc slew_violators {} {
  lift_scan_case
  with_output_to_variable text {report_check_types -max_slew -violators}
  hold_scan_case
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The strongest cell of the same function and threshold flavour as a
# driver's, by the drive in its name (BUFx12f over BUFx4), or "" if there
# is none stronger
proc cell_drive {name} {
  if {[regexp {x(\d+)[a-z]*_ASAP7} $name -> drive]} {
    return $drive
  }
  return 0
}
proc stronger_cell {cell} {
  set name [get_name $cell]
  if {![regexp {_ASAP7_75t_(\w+)$} $name -> flavour]} {
    return ""
  }
  set best ""
  set best_drive [cell_drive $name]
  foreach other [sta::find_equiv_cells $cell] {
    set other_name [get_name $other]
    if {![string match *_ASAP7_75t_$flavour $other_name] || [string match *xp* $other_name]} {
      continue
    }
    if {[cell_drive $other_name] > $best_drive} {
      set best $other_name
      set best_drive [cell_drive $other_name]
    }
  }
  return $best
}

# Tap balance. The H-tree's branches are balanced on placement estimates,
# and the routed trunk can reach one branch's taps later than the other's:
# on the layout of the port buffer change after 2d6bdd6 the west taps saw
# the clock 22 ps after the east ones at SS, on a jogged route of the split
# net, against the specification's 20 ps. On the layout of 5cdab3f the east
# branch net took 82 um more wire than the west one (278 against 196 um),
# jogging on M6 and M7 through the top's clock and signal wires between x
# 286 and 345 um, and its inner taps (u_slice1, u_slice6) saw the clock 27
# ps after the west taps and 33 ps after the outer east ones. Branch and tap
# buffers change threshold flavour (L, R, SL), which keeps their footprint
# and pins and so their routes, one change at a time. A change is taken
# where it lowers the worst spread over both corners by more than 0.2 ps,
# or keeps that spread and brings the taps closer to their mean by more
# than 0.5 ps in sum: the mirrored taps come late or early in pairs, and
# the spread falls only once both have moved (on the layout of 5cdab3f
# the first rule alone stopped at 33.2 ps).
proc tap_spread {} {
  set worst 0.0
  set deviation 0.0
  foreach corner {slow fast} {
    set taps [lmap pin [get_pins u_slice*/clk] {
      lassign [clock_arrival $pin $corner] early late
      expr {($early + $late) / 2.0}
    }]
    set worst [expr {max($worst, [tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps])}]
    set mean [expr {[tcl::mathop::+ {*}$taps] / [llength $taps]}]
    foreach tap $taps {
      set deviation [expr {$deviation + abs($tap - $mean)}]
    }
  }
  return [list $worst $deviation]
}
proc swap_flavour {name cell} {
  set inst [[ord::get_db_block] findInst $name]
  if {![$inst swapMaster [[ord::get_db] findMaster $cell]]} {
    error "$name cannot take $cell in place"
  }
}
if {$eco_balance} {
  set trunk_taps [concat clock_branch_west clock_branch_east [lmap pin [get_pins u_slice*/clk] {
    get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  }]]
  unset_dont_touch [get_cells $trunk_taps]
  lassign [tap_spread] spread deviation
  puts [format "eco: tap spread %.1f ps, deviation from the mean %.1f ps in sum" $spread $deviation]
  while 1 {
    set best ""
    set best_spread $spread
    set best_deviation $deviation
    foreach name $trunk_taps {
      set cell [get_property [get_cells $name] ref_name]
      if {![regexp {^(.*)_ASAP7_75t_(\w+)$} $cell -> base flavour]} {
        error "tree buffer $name is $cell, of no known flavour"
      }
      foreach other {L R SL} {
        if {$other eq $flavour} {
          continue
        }
        swap_flavour $name ${base}_ASAP7_75t_$other
        lassign [tap_spread] trial trial_deviation
        swap_flavour $name $cell
        if {$trial < $best_spread - 0.2
            || ($trial <= $best_spread + 0.05 && $trial_deviation < $best_deviation - 0.5)} {
          set best [list $name ${base}_ASAP7_75t_$other]
          set best_spread $trial
          set best_deviation $trial_deviation
        }
      }
    }
    if {$best eq ""} {
      break
    }
    swap_flavour {*}$best
    lassign [tap_spread] spread deviation
    puts [format "eco: tap balance: %s to %s, spread %.1f ps, deviation %.1f ps" {*}$best $spread $deviation]
  }
  set_dont_touch [get_cells $trunk_taps]
}

# Leaf flavour balance. Skew at flops across both levels is the latest late
# arrival less the earliest early one, with OCV in full; the slices' own
# registers span 89 ps of it at SS, and the top's tree set both ends (from
# 423.8 ps at u_ring.head_data_n_q[53] to 533.3 ps at
# u_xbar.capture_status_q[3] in flat timing on the layout of a418c80, 109.5
# ps). The clock buffers on the path to the latest register take a faster
# threshold flavour, or those to the earliest a slower one, one change at a
# time, while the estimate across both levels falls by more than 0.2 ps and
# the worst setup slack stays above clock_leaf_setup_margin (or where it
# was). A flavour keeps the footprint and pins, so no wire changes. The
# pass runs before the incremental route opens, as the tap balance does: run
# later, within it, its cells' nets were routed again, and the top's latest
# registers came 7 to 13 ps later than estimated (the load of
# clkbuf_2_0_0_clock_top_tap_net grew by 3.4 fF and the next buffer's delay
# by 12 ps, on the trial with the balance in both rounds). In the first
# round the trim buffers follow it; the second round repeats it on the
# first round's routes.
# The top's registers are kept this far inside the window that the slices'
# estimate gives, against the difference between the router's estimate and
# flat timing.
set clock_leaf_flavour_guard 2.0
# The top's mean arrival stays within this of where the pass found it, so
# that the trim ahead of the top's tap keeps the means of both levels level
# and the port budgets hold: on the layout of a418c80, a
# pass without this bound slowed the root of the top's tree and moved the
# top's mean 14 ps after the slices', and the routed tree then reached one
# branch 18 ps later than the pass had estimated (skew 108.0 ps in flat
# timing, against 97.9 ps estimated).
set clock_leaf_flavour_mean_shift 2.0
proc clock_path_cells {pin} {
  set cells {}
  set iterm [[[ord::get_db_block] findInst [get_full_name [$pin instance]]] findITerm CLK]
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ([string match clock_* [$driver getName]] && ![string match clock_leaf_trim* [$driver getName]])} {
      break
    }
    lappend cells [$driver getName]
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      break
    }
  }
  return $cells
}
proc flavour_steps {name direction} {
  set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
  if {![regexp {^((BUF|INV)\w*)_ASAP7_75t_(L|R|SL)$} $master -> base kind flavour]} {
    return {}
  }
  set speed {R 0 L 1 SL 2}
  set steps {}
  foreach other {R L SL} {
    set change [expr {[dict get $speed $other] - [dict get $speed $flavour]}]
    if {($direction eq "faster" && $change > 0) || ($direction eq "slower" && $change < 0)} {
      lappend steps ${base}_ASAP7_75t_$other
    }
  }
  return $steps
}
proc leaf_arrivals {pins} {
  foreach pin $pins {
    set ::leaf_times($pin) [clock_arrival [get_pins $pin] slow]
  }
}
# Skew estimate at SS: the top's registers from their arrivals, the slices'
# from the taps and the slices' own trees (with the OCV derate), with a
# guard of clock_leaf_flavour_guard on the top's side
proc flavour_skew {} {
  set early 1e9
  set late -1e9
  set sum 0.0
  foreach pin [array names ::leaf_times] {
    lassign $::leaf_times($pin) e l
    set sum [expr {$sum + $e + $l}]
    if {$e < $early} {
      set early $e
      set ::leaf_earliest $pin
    }
    if {$l > $late} {
      set late $l
      set ::leaf_latest $pin
    }
  }
  set ::leaf_mean [expr {$sum / 2.0 / [array size ::leaf_times]}]
  set guard $::clock_leaf_flavour_guard
  return [expr {max($late + $guard, $::slice_late) - min($early - $guard, $::slice_early)}]
}
if {$eco_flavour} {
  set slice_early 1e9
  set slice_late -1e9
  foreach pin [get_pins u_slice*/clk] {
    lassign [clock_arrival $pin slow] early late
    lassign [slice_clock_insertion slow [get_property $pin slew_max]] inside_min inside_max
    set slice_early [expr {min($slice_early, $early + 0.95 * $inside_min)}]
    set slice_late [expr {max($slice_late, $late + 1.05 * $inside_max)}]
  }
  array unset leaf_times
  array set subtree {}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock clk] {
    set master [get_property [$pin instance] ref_name]
    if {![string match *_ASAP7_75t_* $master] || [string match ICG* $master]} {
      continue
    }
    set name [get_full_name $pin]
    set paths($name) [clock_path_cells $pin]
    foreach cell $paths($name) {
      lappend subtree($cell) $name
    }
  }
  leaf_arrivals [array names paths]
  set skew [flavour_skew]
  set start_mean $leaf_mean
  set setup_floor [expr {min([worst_slack -max], $clock_leaf_setup_margin)}]
  puts [format "eco: flavour balance from %.1f ps (slices %.1f to %.1f ps, setup floor %.1f ps)" \
    $skew $slice_early $slice_late $setup_floor]
  set swaps 0
  while {$swaps < 200} {
    set best ""
    set best_skew [expr {$skew - 0.2}]
    foreach {pin direction} [list $leaf_latest faster $leaf_earliest slower] {
      foreach cell $paths($pin) {
        set old [[[$block findInst $cell] getMaster] getName]
        foreach new [flavour_steps $cell $direction] {
          swap_flavour $cell $new
          set saved [lmap name $subtree($cell) {set leaf_times($name)}]
          leaf_arrivals $subtree($cell)
          set trial [flavour_skew]
          if {$trial < $best_skew && abs($leaf_mean - $start_mean) <= $clock_leaf_flavour_mean_shift
                && [worst_slack -max] >= $setup_floor} {
            set best [list $cell $new]
            set best_skew $trial
          }
          foreach name $subtree($cell) times $saved {
            set leaf_times($name) $times
          }
          swap_flavour $cell $old
        }
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best cell new
    set old [[[$block findInst $cell] getMaster] getName]
    swap_flavour $cell $new
    leaf_arrivals [array names paths]
    set skew [flavour_skew]
    incr swaps
    puts [format "eco: flavour balance: %s from %s to %s (%d registers), skew %.1f ps, mean %+.1f ps" \
      $cell $old $new [llength $subtree($cell)] $skew [expr {$leaf_mean - $start_mean}]]
  }
  puts [format "eco: %d flavour changes, skew estimate %.1f ps at SS" $swaps $skew]
}

# Drivers near the slew limit take the fastest flavour of their size, which
# keeps their footprint and wires, ahead of the incremental route (inside
# it, a swapped cell's nets are routed again). The slew repair below
# resizes, and the routes that it lays again move the slews of their
# neighbours: on a trial layout with the second round at 304 ps alone, its
# final extraction read four pins over 304 ps and sign-off one at 343 ps,
# a BUFx2 driving 92 um.
if {$eco_slew_flavour > 0} {
  set_max_transition $eco_slew_flavour [current_design]
  set swapped 0
  foreach pin_name [slew_violators] {
    set net [get_nets -of_objects [get_pins $pin_name]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set name [get_full_name [get_cells -of_objects $driver]]
      set master [[[$block findInst $name] getMaster] getName]
      if {[regexp {^(.+_ASAP7_75t_)(L|R)$} $master -> stem flavour]} {
        swap_flavour $name ${stem}SL
        incr swapped
      }
    }
  }
  set_max_transition 304 [current_design]
  puts "eco: $swapped drivers over $eco_slew_flavour ps of slew to SLVT, [llength [slew_violators]] pins over 304 ps"
}

set fillers [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
remove_fillers
set before [cell_places]
global_route -start_incremental

# Balance on the extracted routes. The tree stage balances the top's
# registers against the slices' on placement estimates, and the routed
# trunk came out slower to the slices than to the top's tap (the slices' by
# 23 ps on average at SS, and 29 ps in flat timing, on the layout of
# 45bd3a7). Trim buffers go in ahead of the top's tap, each of the size whose
# delay comes nearest what is left of the gap, while that brings the means
# closer. The constraints are read again, since the port budgets count from
# the mean clock arrival, but not the parasitics: read again, they put the
# tap's input back on the feed net and hid the trim (23.2 ps of gap again).
if {$eco_balance} {
  set tap [$block findInst clock_top_tap]
  set feed [get_nets -of_objects [get_pins clock_top_tap/A]]
  unset_dont_touch [get_cells clock_top_tap]
  unset_dont_touch $feed
  lassign [$tap getLocation] tap_x tap_y
  set trim_place [list [expr {$tap_x / $dbu - 1.0}] [expr {$tap_y / $dbu}]]
  set trims [trim_ahead clock_top_tap/A clock_top_trim $trim_place clock_gap]
  puts "eco: $trims trim buffers ahead of the top's tap"
  set trunk_cells [get_cells clock_*]
  set_dont_touch $trunk_cells
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $trunk_cells -filter "direction == output"]]
  if {$trims} {
    read_constraints constraints/srt_func.sdc
    clock_gap
  }
}

# Early leaves. The bands' registers are left to their own leaf roots. A
# few of the top's tree leaves see the clock well before the rest (159 registers more than 12 ps early at SS in flat timing on the
# layout of 9ff82bd), and with OCV they set the skew at flops across both
# levels. Each leaf buffer whose registers are on average more than
# clock_leaf_window ahead of the top's mean gets one trim buffer at its
# input, of the size that brings them nearest the mean, unless a path
# launched from its registers has too little setup slack to give.
proc slow_mid_arrival {pin} {
  lassign [clock_arrival $pin slow] early late
  return [expr {($early + $late) / 2.0}]
}
proc leaf_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [slow_mid_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}
if {$eco_balance} {
  set leaves [dict create]
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock clk] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]
          || [register_band [sta::sta_to_db_inst $cell]] ne ""} {
      continue
    }
    set total [expr {$total + [slow_mid_arrival $pin]}]
    incr count
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1 && [get_property [get_cells -of_objects $driver] ref_name] ne "" \
          && [string match BUF* [get_property [get_cells -of_objects $driver] ref_name]] \
          && ![string match clock_* [get_full_name [get_cells -of_objects $driver]]]} {
      dict lappend leaves [get_full_name [get_cells -of_objects $driver]] $pin
    }
  }
  set top_mean [expr {$total / $count}]
  set trimmed 0
  dict for {leaf pins} $leaves {
    set early_mean [leaf_mean $pins]
    if {$early_mean > $top_mean - $clock_leaf_window} {
      continue
    }
    set launch_slack Inf
    foreach pin $pins {
      foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
        set launch_slack [expr {min($launch_slack, [get_property $output slack_max])}]
      }
    }
    set best ""
    set best_off [expr {$top_mean - $early_mean}]
    set leaf_inst [$block findInst $leaf]
    lassign [$leaf_inst getLocation] leaf_x leaf_y
    set leaf_place [list [expr {$leaf_x / $dbu - 1.0}] [expr {$leaf_y / $dbu}]]
    foreach cell $clock_trim_cells {
      set trim [insert_buffer -buffer_cell $cell -load_pins $leaf/A -location $leaf_place \
        -buffer_name clock_leaf_trim_try -net_name clock_leaf_trim_try]
      set trial_mean [leaf_mean $pins]
      remove_buffer [$block findInst [get_full_name $trim]]
      if {$trial_mean - $early_mean > $launch_slack - $clock_leaf_setup_margin} {
        continue
      }
      if {abs($top_mean - $trial_mean) < abs($best_off)} {
        set best $cell
        set best_off [expr {$top_mean - $trial_mean}]
      }
    }
    if {$best eq ""} {
      puts [format "eco: leaf %s at %.1f ps left as it is (launch slack %.1f ps)" $leaf $early_mean $launch_slack]
      continue
    }
    insert_buffer -buffer_cell $best -load_pins $leaf/A -location $leaf_place \
      -buffer_name clock_leaf_trim -net_name clock_leaf_trim
    incr trimmed
    puts [format "eco: leaf %s, %d registers, from %.1f to %.1f ps with %s (top mean %.1f ps)" \
      $leaf [llength $pins] $early_mean [leaf_mean $pins] $best $top_mean]
  }
  puts "eco: $trimmed early leaves trimmed"
}


# Port buffers. Every port meets a buffer first, as buffer_ports left it
# (or a hold buffer that hold repair made of it, or the tie cell of a
# constant output), but setup repair can take one out again
# (disp0_req_valid, build of 9d4aa48). Such a port gets a new buffer beside
# its pin.
proc is_buffer {iterm} {
  return [regexp {^(BUF|HB|TIE)} [[[$iterm getInst] getMaster] getName]]
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set iterms [$net getITerms]
  set logic [lmap iterm $iterms {expr {[is_buffer $iterm] ? [continue] : $iterm}}]
  if {![llength $logic]} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  # The names leave out the bit's brackets: a net named port_net_cmd_mask[4] reads as a bus bit
  # in the SPEF, which sign-off then could not match to the net (partial parasitics)
  set name [string map {[ _ ] _} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] port_buffer_$name]
  set inner [odb::dbNet_create $block port_net_$name]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  incr port_buffers
  puts "eco: port buffer for [$bterm getName]"
}
puts "eco: $port_buffers ports given a buffer"

# Slews. The routed top has a few pins over the 320 ps limit behind long
# wires. A general design repair here, with its margin of slew, added 7,227
# buffers and touched 21,492 nets, and the detailed route that followed did
# not settle. Only the drivers of the nets over the limit are made stronger,
# in up to three rounds.
set resized 0
for {set round 1} {$round <= 3} {incr round} {
  set pins [slew_violators]
  puts "eco: slew round $round: [llength $pins] pins over the limit"
  if {![llength $pins]} {
    break
  }
  set drivers [dict create]
  foreach pin_name $pins {
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set changed 0
  foreach inst_name [dict keys $drivers] {
    set cell [get_lib_cells -of_objects [get_cells $inst_name]]
    set stronger [stronger_cell $cell]
    if {$stronger ne ""} {
      replace_cell $inst_name $stronger
      incr changed
    }
  }
  incr resized $changed
  if {!$changed} {
    break
  }
}
set left [slew_violators]
puts "eco: $resized drivers made stronger, [llength $left] pins over the slew limit left"

# Nets whose driver is already the strongest (BUFx24 on this layout) miss
# by their wire alone. Design repair buffers those nets and no other: every
# other net is held untouched while it runs.
if {[llength $left]} {
  set nets [dict create]
  foreach pin_name $left {
    set net [get_nets -of_objects [get_pins $pin_name]]
    dict set nets [get_full_name $net] $net
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      puts "eco: left: $pin_name, driven by [get_full_name $driver] ([get_name [get_lib_cells -of_objects [get_cells -of_objects $driver]]])"
    }
  }
  set held [get_nets -hierarchical *]
  set_dont_touch $held
  unset_dont_touch [dict values $nets]
  lift_scan_case
  repair_design -slew_margin 10
  hold_scan_case
  unset_dont_touch $held
  set left [slew_violators]
  puts "eco: after buffering [dict size $nets] nets, [llength $left] pins over the slew limit left"
}

# Hold padding on setup paths. Hold repair on the global routes pads paths
# against clock arrivals that the detailed routes and the balance above
# move, and on the layout of the port buffer change after 2d6bdd6 the
# AXI read data inputs kept 57 ps of hold at FF behind three hold buffers
# while missing setup by 1.8 ps at SS. On each path under the setup
# target, each hold buffer is taken out, or put back at the least size,
# where the hold slack at its loads stays at hold_padding_keep or more.
# A path that has reached the target plus its margin keeps the rest. The
# target was 15 ps, which left the AXI read data at +22 ps of setup at SS
# behind three hold buffers, with +52 ps of hold at FF.
set hold_padding_target 40
set hold_padding_keep 12
proc setup_paths_with_padding {target} {
  with_output_to_variable text {
    report_checks -path_delay max -corner slow -slack_max $target -group_path_count 100000 \
      -endpoint_path_count 1 -format full -digits 1
  }
  set paths {}
  set cells {}
  foreach line [split $text \n] {
    if {[regexp {^Startpoint:} $line]} {
      if {[llength $cells]} {
        lappend paths $cells
      }
      set cells {}
    } elseif {[regexp {\s(\S+)/Y \(HB\dxp67_ASAP7_75t_\w+\)\s*$} $line -> inst]} {
      lappend cells $inst
    }
  }
  if {[llength $cells]} {
    lappend paths $cells
  }
  return $paths
}
proc hold_cell_loads {inst} {
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getBTerms]]} {
    return ""
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $loads
}
proc worst_hold_at {pins} {
  set worst Inf
  foreach name $pins {
    set worst [expr {min($worst, [get_property [get_pins $name] slack_min])}]
  }
  return $worst
}
set padding_changed 0
set hold_sizes {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
foreach path [setup_paths_with_padding $hold_padding_target] {
  foreach name $path {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    if {[get_property [get_pins $name/Y] slack_max] >= $hold_padding_target} {
      break
    }
    set loads [hold_cell_loads $inst]
    if {![llength $loads]} {
      continue
    }
    set master [[$inst getMaster] getName]
    regexp {^(HB\dxp67)_ASAP7_75t_(\w+)$} $master -> size flavour
    set rank [lsearch $hold_sizes $size]
    lassign [$inst getLocation] x y
    set place [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    remove_buffer $inst
    if {[worst_hold_at $loads] >= $hold_padding_keep} {
      incr padding_changed
      puts [format "eco: hold padding: %s (%s) taken out, hold %.1f ps at its loads" $name $master [worst_hold_at $loads]]
      continue
    }
    set kept ""
    for {set i 0} {$i <= $rank} {incr i} {
      set cell [lindex $hold_sizes $i]_ASAP7_75t_$flavour
      if {$kept eq ""} {
        set kept [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] -location $place \
          -buffer_name $name -net_name ${name}_net]
      } else {
        replace_cell $kept $cell
      }
      if {[worst_hold_at $loads] >= $hold_padding_keep} {
        break
      }
    }
    if {$i < $rank} {
      incr padding_changed
      puts [format "eco: hold padding: %s from %s to %s, hold %.1f ps at its loads" $name $master $cell [worst_hold_at $loads]]
    }
  }
}
puts "eco: $padding_changed hold buffers taken out or made faster on setup paths"

# Hold, to a margin of 5 ps at FF, as at the route stage. A margin of 2 ps
# covered the difference between the router and sign-off (sign-off read
# -2.2 ps where the router read -1.5 ps on an earlier layout), but left the
# least hold at 2.2 ps in flat timing once the leaf flavour balance had
# delayed the clock to the ring's head registers (first trial of that
# balance), against +5.6 ps before. It runs in the second round too, since
# a driver made stronger for its slew can be a hold buffer (one went to
# BUFx24 there and left -16.6 ps at FF, on a trial layout after b7fd1ec).
# Hold buffers keep 15 ps of setup slack in hand: on input port paths the
# port budgets here, with both corners in one session, count from another
# register than at sign-off, one corner at a time, and the second round's
# hold buffers on axi_rdata[172] left +6.4 ps here and -6.2 ps at sign-off.
set eco_hold_margin 5
set eco_hold_setup_margin 15
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_margin
set_case_analysis 0 [get_ports scan_en]
set_false_path -from [get_ports {scan_in[*]}]
detailed_placement
check_placement

# Nets of every cell that the repair added, moved or resized lose their
# wires, so that the router lays them again
set touched [dict create]
set after [cell_places]
dict for {name place} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $place} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set rewired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "eco: [expr {[dict size $after] - [dict size $before]}] cells added, [dict size $touched] nets touched, $rewired wires taken up"
global_route -end_incremental
detailed_route -output_drc $reports/${eco_stage}_drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/${eco_stage}_antennas.rpt]

filler_placement $fillers
check_placement
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

set violations 0
if {[file exists $reports/${eco_stage}_drc.rpt]} {
  set channel [open $reports/${eco_stage}_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}

# Views, written ahead of extraction, which drops the router's patches
write_db $eco_out.odb
write_def $eco_out.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $eco_out.v

extract_routes $eco_out.def $eco_out.spef $slice_views/srt_slice.lef
foreach corner {slow fast} {
  read_spef -corner $corner $eco_out.spef
}
puts "eco: after: [llength [slew_violators]] pins over the slew limit"
stage_reports $eco_stage [dict create router_violations $violations antenna_violations $antennas]
