# Reads the scan chains of a stitched netlist and writes the shift testbench's view of them.
# openroad -exit -no_init checks/scan_chains.tcl, with SCAN_NETLISTS, SCAN_TOP and SCAN_WORK set.

set netlists $::env(SCAN_NETLISTS)
set top $::env(SCAN_TOP)
set work $::env(SCAN_WORK)

proc fail {text} {
  puts "FAIL scan chains: $text"
  exit 1
}

foreach netlist $netlists {
  if {![file exists $netlist]} {
    fail "$netlist is missing"
  }
}

# Kit views
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef

foreach netlist $netlists {
  read_verilog $netlist
}
link_design $top
set block [ord::get_db_block]

# Scan inputs by bit
set scan_ins {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    dict set scan_ins $bit $bterm
  }
}
set chain_count [dict size $scan_ins]
if {$chain_count == 0} {
  fail "$top has no scan_in port"
}

# Next stops of a chain from one net: scan inputs of flops and scan outputs,
# through buffers and inverters, each with the inverters passed on the way.
# From a scan_in port (strict) any other load is a stop of its own, since
# the functional constraints cut these ports on the grounds that they reach
# scan inputs alone.
proc stops_ahead {net {strict 0}} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst $inverted]
        } elseif {$strict} {
          lappend found [list logic $inst $inverted]
        }
        continue
      }
      switch -regexp -- $master {
        {^(BUF|HB)} {set step 0}
        {^INV} {set step 1}
        default {
          if {$strict} {
            lappend found [list logic $inst $inverted]
          }
          continue
        }
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ $step}]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
  }
  return $found
}

# Walk each chain. Every flop inverts, since SDFH has only QN.
set faults {}
set on_chain {}
set lengths {}
set inversions {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $scan_ins $chain] || [[dict get $scan_ins $chain] getNet] eq "NULL"} {
    lappend faults "scan_in\[$chain\] is not connected"
    break
  }
  set net [[dict get $scan_ins $chain] getNet]
  set length 0
  set inverted 0
  while 1 {
    set ahead [stops_ahead $net [expr {$length == 0}]]
    foreach stop $ahead {
      if {[lindex $stop 0] eq "logic"} {
        lappend faults "scan_in\[$chain\] also drives [[lindex $stop 1] getName], which is not a scan input"
      }
    }
    if {[llength $ahead] != 1} {
      lappend faults "chain $chain forks or stops after $length flops"
      break
    }
    lassign [lindex $ahead 0] kind next step
    set inverted [expr {$inverted ^ $step}]
    if {$kind eq "port"} {
      if {$next ne "scan_out\[$chain\]"} {
        lappend faults "chain $chain ends at $next"
      }
      break
    }
    if {[dict exists $on_chain [$next getName]]} {
      lappend faults "[$next getName] is on two chains or on a loop"
      break
    }
    dict set on_chain [$next getName] $chain
    incr length
    set inverted [expr {!$inverted}]
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend faults "chain $chain stops at [$next getName], whose QN drives nothing"
      break
    }
  }
  lappend lengths $length
  lappend inversions $inverted
}

# Flops left off the chains
set off_chain 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    incr off_chain
  }
}
if {$off_chain > 0} {
  lappend faults "$off_chain scan flops are on no chain"
}
if {[llength $faults]} {
  fail [join $faults "; "]
}
puts "PASS scan chains: $chain_count chains, [dict size $on_chain] flops, lengths $lengths, inverting $inversions"

# Testbench view: the chains, and the design with its clocks running, shift
# mode on and every other input low
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  regexp {^(.*)\[\d+\]$} $name -> name
  dict set ports $name [$bterm getIoType]
}

file mkdir $work
set out [open $work/scan_design.svh w]
puts $out "localparam int CHAINS = $chain_count;"
puts $out "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $out "localparam bit INVERTS \[CHAINS\] = '{[join $inversions {, }]};"
puts $out "logic \[CHAINS-1:0\] scan_in;"
puts $out "wire \[CHAINS-1:0\] scan_out;"
puts $out ""
set connections {}
dict for {name direction} $ports {
  switch -glob -- $direction,$name {
    INPUT,clk - INPUT,apb_clk {lappend connections ".$name\(clock\)"}
    INPUT,scan_en - INPUT,scan_mode {lappend connections ".$name\(1'b1\)"}
    INPUT,scan_in {lappend connections ".scan_in\(scan_in\)"}
    OUTPUT,scan_out {lappend connections ".scan_out\(scan_out\)"}
    INPUT,* {lappend connections ".$name\('0\)"}
    default {lappend connections ".$name\(\)"}
  }
}
puts $out "$top dut (\n  [join $connections ",\n  "]\n);"
close $out
