# Every endpoint timed, and every register clocked. The functional
# constraints cut the scan data ports, so the scan_out ports and the pins
# that only scan_in ports reach are left untimed in this mode on purpose.
# Shift mode times them. Buffers and inverters that the repairs put on
# those nets are walked through.
proc check_constrained {} {
  set scan_only {}
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_in\[*} [$bterm getName]]} {
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set inputs 0
      set output ""
      foreach pin [$inst getITerms] {
        if {[$pin getSigType] ne "SIGNAL"} {
          continue
        }
        if {[$pin isOutputSignal]} {
          set output [$pin getNet]
        } elseif {[$pin isInputSignal]} {
          incr inputs
        }
      }
      if {![[$inst getMaster] isBlock] && $inputs == 1 && $output ne "" && $output ne "NULL"} {
        lappend nets $output
      } else {
        lappend scan_only [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }

  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]]} {
      lappend scan_only [$bterm getName]
    }
  }

  with_output_to_variable log {check_setup -unconstrained_endpoints -no_clock -verbose}
  set excused 0
  set left {}
  foreach line [split $log \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
      if {[lsearch -exact $scan_only [string map {\\ {}} $name]] >= 0} {
        incr excused
        continue
      }
      lappend left $name
    } elseif {[string trim $line] ne "" && ![regexp {^\[|unconstrained endpoints} $line]} {
      lappend left [string trim $line]
    }
  }
  puts "scan data endpoints left untimed in this mode: $excused"
  if {[llength $left]} {
    puts $log
    error "unconstrained endpoints or unclocked registers: [lrange $left 0 9]"
  }
}
