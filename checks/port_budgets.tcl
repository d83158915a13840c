# Outside part of every slice port path in the flat block against the slice's port budgets
# sta -exit checks/port_budgets.tcl, with BUDGET_CORNER, BUDGET_SDC, BUDGET_SLICE_SDC, BUDGET_TOP,
# BUDGET_SLICE and BUDGET_OUT set.
#
# The budgets count from the mean clock arrival at the slice's registers. The slice's sign-off
# takes a register near that mean as the reference of every port delay, and the timer then uses
# its late arrival for a -max delay and its early arrival for a -min delay. The reference here
# is the same, in the flat design: the mean of the slice copy's register arrivals, late at SS and
# early at FF, for an output. An input is captured inside the slice, so there the tree up to the
# slice's clock pin carries the capturing register's derate (early at SS, late at FF) and only
# the slice's own tree the reference's. With these references the flat slack through a port is
# the slice's own slack at that port plus the margin found here. The figure against the plain
# midpoint mean is written beside it.
#
# The data, and the clocks of the far registers, carry the top's 5% derate (late for max, early
# for min), less the reconvergence credit of the trunk that the far register shares with the
# slice, as in the flat timing. The clock uncertainty is left out on both sides: the slice's
# sign-off takes it off at its capturing registers and at its outputs (there the required time is
# the reference plus the period, less the -max delay and the uncertainty), and the flat timing
# takes it once more at the far register, so the two cancel.
#
# Inputs: the latest (SS) or earliest (FF) arrival at the slice's first cells behind the pin. It
# must be at most the -max budget and at least the -min budget.
#
# Outputs, max: the wire and logic from the slice's pin driver to the capturing register, its
# setup time, and the reference less that register's early clock. It must be at most the -max
# budget.
#
# Outputs, min: set_output_delay -min D makes the slice's sign-off hold its output until -D (plus
# the hold uncertainty) after the reference, so the outside may ask for at most -D. The figure is
# the least outside delay less the capturing register's hold time and less its late clock against
# the reference, the usual meaning of an output's -min delay. It must be at least the -min budget.

set corner $::env(BUDGET_CORNER)
set side [dict get {slow max fast min} $corner]
set top_sdc $::env(BUDGET_SDC)
set slice_sdc $::env(BUDGET_SLICE_SDC)
set top $::env(BUDGET_TOP)
set slice $::env(BUDGET_SLICE)
set out $::env(BUDGET_OUT)

proc fail {text} {
  puts "FAIL port budget $::corner: $text"
  exit 1
}

file mkdir $out
foreach name {ports.tsv worst.tsv clocks.tsv worst_paths.rpt untimed.txt} {
  file delete $out/$name
}
foreach file [list $top.v $top.spef $slice.v $slice.spef $top_sdc $slice_sdc] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# Constraints read as data
# Both files run in an interpreter of their own with stand-ins for the SDC commands, which
# record what they are given. Anything these stand-ins do not know stops the check.
set stand_ins {
  rename source tcl_source
  set ::clocks {}
  set ::uncertainty {}
  set ::derates {}
  set ::delays {}

  proc unknown {args} {
    error "the check does not read '[lindex $args 0]'"
  }

  proc number {text} {
    if {![string is double -strict $text]} {
      error "'$text' is no number"
    }
    return $text
  }

  proc names {kind arguments} {
    set found {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
      set word [lindex $arguments $i]
      if {$word in {-filter -of_objects}} {
        incr i
      } elseif {$word in {-quiet -hierarchical}} {
        continue
      } elseif {[string match -* $word]} {
        error "get_$kind option $word"
      } else {
        foreach name $word {
          lappend found "$kind:$name"
        }
      }
    }
    return $found
  }
  proc get_ports {args} { names port $args }
  proc get_clocks {args} { names clock $args }
  proc get_lib_cells {args} { names lib_cell $args }
  proc get_cells {args} { names cell $args }
  proc all_clocks {} { return clock:* }
  proc all_inputs {} { return port:<inputs> }
  proc all_outputs {} { return port:<outputs> }

  proc create_clock {args} {
    set name ""
    set ports {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      switch -- [lindex $args $i] {
        -name { set name [lindex $args [incr i]] }
        -period { set period [number [lindex $args [incr i]]] }
        -waveform { incr i }
        default { lappend ports {*}[lindex $args $i] }
      }
    }
    if {$name eq ""} {
      set name [string range [lindex $ports 0] 5 end]
    }
    dict set ::clocks $name [dict create period $period ports $ports]
  }

  proc set_clock_uncertainty {args} {
    lassign $args check value objects
    if {$check ni {-setup -hold} || [llength $args] != 3} {
      error "set_clock_uncertainty $args"
    }
    foreach object $objects {
      dict set ::uncertainty $object [string range $check 1 end] [number $value]
    }
  }

  proc set_timing_derate {args} {
    lassign $args timing kind value objects
    if {$timing ni {-early -late} || $kind ni {-cell_delay -net_delay} || [llength $args] > 4} {
      error "set_timing_derate $args"
    }
    lappend ::derates [list $timing $kind [number $value] [lsort $objects]]
  }

  proc set_case_analysis {value objects} {}

  proc port_delay {kind arguments} {
    set clock ""
    set reference ""
    set sides {}
    set words {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
      switch -- [lindex $arguments $i] {
        -clock { set clock [lindex $arguments [incr i]] }
        -reference_pin { set reference [lindex $arguments [incr i]] }
        -max { lappend sides max }
        -min { lappend sides min }
        -add_delay {}
        default {
          if {[string match -* [lindex $arguments $i]] && ![string is double -strict [lindex $arguments $i]]} {
            error "$kind option [lindex $arguments $i]"
          }
          lappend words [lindex $arguments $i]
        }
      }
    }
    if {[llength $words] != 2} {
      error "$kind [join $arguments]"
    }
    lassign $words value ports
    if {![llength $sides]} {
      set sides {max min}
    }
    foreach side $sides {
      lappend ::delays [list $kind $side [number $value] $clock $reference $ports]
    }
  }
  proc set_input_delay {args} { port_delay input $args }
  proc set_output_delay {args} { port_delay output $args }

  proc set_driving_cell {args} {}
  proc set_load {args} {}

  # The reference register of at_mean_arrival stands for the mean arrival
  proc source {file} {
    if {[file tail $file] eq "sdc.tcl"} {
      proc ::at_mean_arrival {clock} { list -clock $clock -reference_pin mean:$clock }
      return
    }
    uplevel #0 [list tcl_source $file]
  }
}

proc read_constraints {file strict} {
  set reader [interp create]
  $reader eval $::stand_ins
  if {!$strict} {
    foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
      $reader eval [list proc $command args {}]
    }
  }
  if {[catch {$reader eval [list source $file]} message]} {
    fail "$file: $message"
  }
  set found {}
  foreach name {clocks uncertainty derates delays} {
    dict set found $name [$reader eval [list set ::$name]]
  }
  interp delete $reader
  return $found
}

set slice_constraints [read_constraints $slice_sdc 1]
set top_constraints [read_constraints $top_sdc 0]

set clocks [dict get $slice_constraints clocks]
if {[dict size $clocks] != 1} {
  fail "$slice_sdc defines [dict size $clocks] clocks, not one"
}
set clock [lindex [dict keys $clocks] 0]
set period [dict get $clocks $clock period]
set clock_ports [lmap token [dict get $clocks $clock ports] {string range $token 5 end}]

# Uncertainty and derates must be the same at both levels, or the outside and the slice's own
# sign-off would not add up to the flat timing
proc uncertainty {constraints check} {
  set values {}
  dict for {object checks} [dict get $constraints uncertainty] {
    if {$object in [list clock:$::clock clock:*] && [dict exists $checks $check]} {
      lappend values [dict get $checks $check]
    }
  }
  if {[llength $values] != 1} {
    fail "no single $check uncertainty for $::clock"
  }
  return [lindex $values 0]
}
set setup_uncertainty [uncertainty $slice_constraints setup]
set hold_uncertainty [uncertainty $slice_constraints hold]
if {$setup_uncertainty != [uncertainty $top_constraints setup]
    || $hold_uncertainty != [uncertainty $top_constraints hold]} {
  fail "the slice and the top constraints give $clock different uncertainties"
}
if {[lsort [dict get $slice_constraints derates]] ne [lsort [dict get $top_constraints derates]]} {
  fail "the slice and the top constraints derate differently"
}

# Both levels, linked into one design
source [file join [file dirname [info script]] flat_design.tcl]
read_kit_corner [dict get {slow SS fast FF} $corner]
set slices [read_both_levels $top $slice]
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]
if {abs([get_property [get_clocks $clock] period] - $period) > 0.001} {
  fail "the top's $clock has another period than the slice's $period ps"
}

# Ports and their budgets
set first [lindex $slices 0]
set ports {}
foreach pin [get_pins $first/*] {
  set name [string range [get_full_name $pin] [string length $first/] end]
  if {$name ni $clock_ports} {
    dict set ports $name [get_property $pin direction]
  }
}

proc matches {pattern name} {
  string match [string map {[ \\[ ] \\]} $pattern] $name
}

set budget {}
foreach delay [dict get $slice_constraints delays] {
  lassign $delay kind delay_side value delay_clock reference objects
  if {$delay_clock ne $clock || $reference ne "mean:$clock"} {
    fail "a $kind delay of $slice_sdc does not count from the mean arrival of $clock"
  }
  foreach object $objects {
    set matched 0
    set pattern [string range $object 5 end]
    dict for {name direction} $ports {
      if {[matches $pattern $name]} {
        if {$direction ne $kind} {
          fail "$slice_sdc gives the $direction $name an $kind delay"
        }
        dict set budget $name $delay_side $value
        set matched 1
      }
    }
    if {!$matched} {
      fail "$object of $slice_sdc matches no slice port"
    }
  }
}
dict for {name direction} $ports {
  if {![dict exists $budget $name $side]} {
    fail "$name has no -$side budget in $slice_sdc"
  }
}

# The functional constraints of the top cut the scan data ports, which are timed in shift mode
set untimed_ports {scan_in[*] scan_out[*]}

proc group_of {name direction} {
  regexp {^([a-z]+)} $name -> prefix
  return ${prefix}_[dict get {input in output out} $direction]
}

# Clock arrivals at each slice copy's registers, macros and clock gates left out
set sums {}
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
  set master [get_property [$pin instance] ref_name]
  if {![string match *_ASAP7_75t_* $master] || [string match ICG* $master]} {
    continue
  }
  if {![regexp {^(u_slice\d+)/} [get_full_name $pin] -> inst]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  if {![dict exists $sums $inst]} {
    dict set sums $inst {0 0.0 0.0}
  }
  lassign [dict get $sums $inst] count early_sum late_sum
  dict set sums $inst [list [incr count] [expr {$early_sum + $early}] [expr {$late_sum + $late}]]
}

proc leaf_pins {net direction} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
    if {![get_property $pin is_hierarchical]} {
      lappend found $pin
    }
  }
  return $found
}

# Clock path to a pin, root first
proc clock_path {pin} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
  if {$path eq "NULL" || $path eq ""} {
    fail "no clock path to [get_full_name $pin]"
  }
  lreverse [$path pins]
}

# Reference of each slice copy for its inputs and for its outputs
set clocks_table [open $out/clocks.tsv w]
puts $clocks_table "slice\tregisters\tmean_early_ps\tmean_ps\tmean_late_ps\ttap_pin\ttap_early_ps\ttap_late_ps\treference_ps"
set tap_path {}
set mean {}
set reference {}
foreach inst $slices {
  if {![dict exists $sums $inst]} {
    fail "$inst has no $clock registers"
  }
  lassign [dict get $sums $inst] count early_sum late_sum
  set mean_early [expr {$early_sum / $count}]
  set mean_late [expr {$late_sum / $count}]
  dict set mean $inst [expr {($mean_early + $mean_late) / 2}]

  set tap [lindex [lsort [lmap pin [leaf_pins [get_nets $inst/[lindex $clock_ports 0]] input] {get_full_name $pin}]] 0]
  if {$tap eq ""} {
    fail "$inst has no cell behind its clock pin"
  }
  set pin [get_pins $tap]
  dict set tap_path $inst [clock_path $pin]
  set tap_early [get_property $pin arrival_min_rise]
  set tap_late [get_property $pin arrival_max_rise]
  if {$side eq "max"} {
    dict set reference $inst input [expr {$tap_early + $mean_late - $tap_late}]
    dict set reference $inst output $mean_late
  } else {
    dict set reference $inst input [expr {$tap_late + $mean_early - $tap_early}]
    dict set reference $inst output $mean_early
  }
  puts $clocks_table [format "%s\t%d\t%.2f\t%.2f\t%.2f\t%s\t%.2f\t%.2f\tinput %.2f, output %.2f" $inst $count \
    $mean_early [dict get $mean $inst] $mean_late $tap $tap_early $tap_late \
    [dict get $reference $inst input] [dict get $reference $inst output]]
}
close $clocks_table

# Reconvergence credit of a far register against a slice copy, from the trunk they share
set credit_cache {}
proc credit {clock_pin inst} {
  if {$clock_pin eq "null"} {
    return 0.0
  }
  if {[dict exists $::credit_cache $clock_pin $inst]} {
    return [dict get $::credit_cache $clock_pin $inst]
  }
  # Tags print the pin's name escaped
  set pin [sta::find_pin $clock_pin]
  if {$pin eq "NULL" || $pin eq ""} {
    set pin [sta::find_pin [string map {\\ ""} $clock_pin]]
  }
  if {$pin eq "NULL" || $pin eq ""} {
    fail "no pin $clock_pin"
  }
  set common ""
  foreach a [clock_path $pin] b [dict get $::tap_path $inst] {
    if {$a eq "" || $b eq "" || [get_full_name $a] ne [get_full_name $b]} {
      break
    }
    set common $a
  }
  set value 0.0
  if {$common ne ""} {
    set late [get_property $common arrival_max_rise]
    set early [get_property $common arrival_min_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      fail "no clock arrival at [get_full_name $common]"
    }
    set value [expr {$late - $early}]
  }
  dict set ::credit_cache $clock_pin $inst $value
  return $value
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

# The worst data path at a pin, as {value far_pin}: for an input the arrival less (max) or plus
# (min) the credit of its launch register, for an output the required time
proc worst_at {pin inst kind} {
  set worst {}
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $::side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[string match "*(clock *" $tag]
            || ![regexp {^\S+ \S+ [v^](?:min|max) (\S+) [v^] } $tag -> path_clock]
            || $path_clock ne $::clock} {
          continue
        }
        if {$kind eq "arrival"} {
          if {![regexp {crpr_pin (\S+)} $tag -> clock_pin]} {
            fail "no launch register in the tag '$tag'"
          }
          set start [$path start_path]
          set far [expr {$start eq "NULL" || $start eq "" ? "" : [get_full_name [$start pin]]}]
          set value [ps [$path arrival]]
          set sign [expr {$::side eq "max" ? -1 : 1}]
          set value [expr {$value + $sign * [credit $clock_pin $inst]}]
        } else {
          set value [ps [$path required]]
          if {abs($value) > 1e12} {
            continue
          }
          set far ""
        }
        if {![llength $worst]
            || ($kind eq "arrival" && $::side eq "max" && $value > [lindex $worst 0])
            || ($kind eq "arrival" && $::side eq "min" && $value < [lindex $worst 0])
            || ($kind eq "required" && $::side eq "max" && $value < [lindex $worst 0])
            || ($kind eq "required" && $::side eq "min" && $value > [lindex $worst 0])} {
          set worst [list $value $far]
        }
      }
      $paths finish
    }
  }
  return $worst
}

# Loads of an output outside its slice: cells of the top and inputs of other slices
proc top_loads {hierarchical_pin} {
  set found {}
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $hierarchical_pin] -filter "direction == input"] {
    if {$pin ne $hierarchical_pin} {
      lappend found $pin
    }
  }
  return $found
}

proc top_loads_of_net {net} {
  get_pins -quiet -of_objects $net -filter "direction == input"
}

# Least delay of the top's hold buffers that every path through a slice pin crosses: the
# chain that drives an input, or the chain that an output alone loads
proc hold_buffer {pin} {
  regexp {^hold\d+/} [get_full_name $pin]
}

proc buffer_delay {instance} {
  set in [get_pins $instance/A]
  set out [get_pins $instance/Y]
  set delays {}
  foreach edge {rise fall} {
    set early_in [get_property $in arrival_min_$edge]
    set early_out [get_property $out arrival_min_$edge]
    if {[string is double -strict $early_in] && [string is double -strict $early_out]} {
      lappend delays [expr {$early_out - $early_in}]
    }
  }
  if {![llength $delays]} {
    fail "no arrival at $instance"
  }
  tcl::mathfunc::min {*}$delays
}

proc hold_chain {hierarchical_pin direction} {
  set delay 0.0
  set net [get_nets -of_objects $hierarchical_pin]
  while 1 {
    if {$direction eq "input"} {
      set next [leaf_pins $net output]
    } else {
      set next [top_loads_of_net $net]
    }
    if {[llength $next] != 1 || ![hold_buffer [lindex $next 0]]} {
      return $delay
    }
    set instance [get_full_name [[lindex $next 0] instance]]
    set delay [expr {$delay + [buffer_delay $instance]}]
    set net [get_nets -of_objects [get_pins $instance/[expr {$direction eq "input" ? "A" : "Y"}]]]
  }
}

proc constant {pin} {
  expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}

# Every port of every slice copy
report_checks -path_delay $side -group_path_count 1 > /dev/null
sta::find_requireds
set rows {}
set untimed {}
dict for {name direction} $ports {
  set group [group_of $name $direction]
  set limit [dict get $budget $name $side]
  foreach inst $slices {
    set net [get_nets -quiet $inst/$name]
    if {![llength $net]} {
      fail "no net $inst/$name inside the slice"
    }
    set status timed
    set outside ""
    set far ""
    if {$direction eq "input"} {
      set loads [leaf_pins $net input]
      if {![llength $loads]} {
        fail "$inst/$name reaches no cell inside the slice"
      }
      if {[constant [lindex $loads 0]]} {
        set status constant
      } else {
        set worst {}
        foreach load $loads {
          set found [worst_at $load $inst arrival]
          if {[llength $found] && (![llength $worst]
              || ($side eq "max" && [lindex $found 0] > [lindex $worst 0])
              || ($side eq "min" && [lindex $found 0] < [lindex $worst 0]))} {
            set worst $found
          }
        }
        if {[llength $worst]} {
          set outside [expr {[lindex $worst 0] - [dict get $reference $inst input]}]
          set far [lindex $worst 1]
        }
      }
    } else {
      set drivers [leaf_pins $net output]
      if {[llength $drivers] != 1} {
        fail "$inst/$name has [llength $drivers] drivers inside the slice"
      }
      if {[llength [leaf_pins $net input]]} {
        fail "$inst/$name also loads cells inside the slice, so its driver's required time is not the outside's alone"
      }
      if {![llength [top_loads [get_pins $inst/$name]]]} {
        set status unloaded
      } elseif {[constant [lindex $drivers 0]]} {
        set status constant
      } else {
        set worst [worst_at [lindex $drivers 0] $inst required]
        if {[llength $worst]} {
          set required [lindex $worst 0]
          if {$side eq "max"} {
            set outside [expr {[dict get $reference $inst output] + $period - $setup_uncertainty - $required}]
          } else {
            set outside [expr {[dict get $reference $inst output] + $hold_uncertainty - $required}]
          }
        }
      }
    }
    if {$status eq "timed" && $outside eq ""} {
      set cut 0
      foreach pattern $untimed_ports {
        if {[matches $pattern $name]} {
          set cut 1
        }
      }
      if {!$cut} {
        lappend untimed $inst/$name
        continue
      }
      set status cut
    }
    if {$status eq "timed"} {
      set margin [expr {$side eq "max" ? $limit - $outside : $outside - $limit}]
      set hold [expr {$side eq "min" ? [hold_chain [get_pins $inst/$name] $direction] : 0.0}]
      set shift [expr {[dict get $reference $inst $direction] - [dict get $mean $inst]}]
      set midpoint [expr {$direction eq "input" ? $outside + $shift : $outside - $shift}]
      lappend rows [list $inst $name $group $direction $status $outside $limit $margin $far $hold $midpoint]
    } else {
      lappend rows [list $inst $name $group $direction $status "" $limit "" "" "" ""]
    }
  }
}
if {[llength $untimed]} {
  set list [open $out/untimed.txt w]
  puts $list [join $untimed \n]
  close $list
  fail "[llength $untimed] slice ports without a timed path, such as [lrange $untimed 0 4]"
}

set table [open $out/ports.tsv w]
puts $table "slice\tport\tgroup\tdirection\tstatus\toutside_${side}_ps\tbudget_ps\tmargin_ps\tlaunch\ttop_hold_buffers_ps\tfrom_midpoint_ps"
foreach row $rows {
  lassign $row inst name group direction status outside limit margin far hold midpoint
  if {$status eq "timed"} {
    set outside [format %.2f $outside]
    set margin [format %.2f $margin]
    set hold [format %.2f $hold]
    set midpoint [format %.2f $midpoint]
  }
  puts $table [join [list $inst $name $group $direction $status $outside $limit $margin $far $hold $midpoint] \t]
}
close $table

# Worst port of each group and slice copy
set groups {}
set counts {}
set bare {}
foreach row $rows {
  lassign $row inst name group direction status outside limit margin far hold
  dict incr counts $status
  if {$status ne "timed"} {
    continue
  }
  if {![dict exists $groups $group $inst] || $margin < [lindex [dict get $groups $group $inst] 3]} {
    dict set groups $group $inst [list $name $outside $limit $margin]
  }
  set without [expr {$outside - $hold}]
  if {![dict exists $bare $group $inst] || $without - $limit < [lindex [dict get $bare $group $inst] 1] - $limit} {
    dict set bare $group $inst [list $name $without]
  }
}

# Exact path through each worst port, for its far register and the top's hold buffers on it.
# For an output the path also gives the outside part again, from its slack at the driver.
proc exact {inst name direction} {
  set hpin [get_pins $inst/$name]
  set ends [find_timing_paths -through $hpin -path_delay $::side -group_path_count 1]
  if {![llength $ends]} {
    fail "no path through $inst/$name"
  }
  set end [lindex $ends 0]
  set far [get_full_name [get_property $end [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]]
  set slack [get_property $end slack]
  set driver ""
  if {$direction eq "output"} {
    set driver [get_full_name [lindex [leaf_pins [get_nets $inst/$name] output] 0]]
  }
  set again ""
  set hold_delay 0.0
  set hold_cells 0
  set previous 0.0
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[regexp {^hold\d+/} [get_full_name $pin]] && [get_property $pin direction] eq "output"} {
      set hold_delay [expr {$hold_delay + $arrival - $previous}]
      incr hold_cells
    }
    if {[get_full_name $pin] eq $driver} {
      set base [dict get $::reference $inst output]
      if {$::side eq "max"} {
        set again [expr {$base + $::period - $::setup_uncertainty - $arrival - $slack}]
      } else {
        set again [expr {$base + $::hold_uncertainty - $arrival + $slack}]
      }
    }
    set previous $arrival
  }
  if {$direction eq "output" && $again eq ""} {
    fail "the path through $inst/$name misses its driver $driver"
  }

  # A new search frees the path found above, so the report comes last
  with_output_to_variable text [list report_checks -through $hpin -path_delay $::side \
    -format full_clock_expanded -fields {cap slew} -digits 2]
  if {![string match "*slack*" $text]} {
    fail "no path report through $inst/$name"
  }
  puts $::paths_report "$inst/$name\n$text"
  return [list $far $slack $again $hold_cells $hold_delay]
}

set paths_report [open $out/worst_paths.rpt w]
set worst_table [open $out/worst.tsv w]
puts $worst_table "group\tslice\tport\toutside_${side}_ps\tbudget_ps\tmargin_ps\tfar_register\tpath_slack_ps\tpath_outside_ps\ttop_hold_buffers\ttop_hold_delay_ps"
set failed 0
foreach group [lsort [dict keys $groups]] {
  foreach inst $slices {
    if {![dict exists $groups $group $inst]} {
      continue
    }
    lassign [dict get $groups $group $inst] name outside limit margin
    lassign [exact $inst $name [dict get $ports $name]] far slack again hold_cells hold_delay
    if {$again ne ""} {
      set again [format %.2f $again]
    }
    puts $worst_table [format "%s\t%s\t%s\t%.2f\t%s\t%.2f\t%s\t%.2f\t%s\t%d\t%.2f" $group $inst $name $outside $limit $margin \
      $far $slack $again $hold_cells $hold_delay]
    set verdict [expr {$margin >= 0 ? "PASS" : "FAIL"}]
    if {$margin < 0} {
      set failed 1
    }
    set line [format "%s port budget %s %s %s %s: outside %.1f ps at %s, budget %s ps, margin %.1f ps" \
      $verdict $corner $side $group $inst $outside $name $limit $margin]
    if {$side eq "min"} {
      lassign [dict get $bare $group $inst] bare_name bare_outside
      append line [format ", %.1f ps at %s without the top's hold buffers" $bare_outside $bare_name]
    }
    puts $line
  }
}
close $worst_table
close $paths_report

foreach status {timed constant cut unloaded} {
  if {![dict exists $counts $status]} {
    dict set counts $status 0
  }
}
if {![dict get $counts timed]} {
  fail "no slice port was timed"
}
if {!$failed} {
  puts [format "PASS port budget %s %s: %d slice ports timed, %d constant, %d cut by the top's constraints, %d outputs left open by the top" \
    $corner $side [dict get $counts timed] [dict get $counts constant] [dict get $counts cut] [dict get $counts unloaded]]
}
exit $failed
