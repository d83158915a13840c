# Top scan flops: every DFFHQNxN becomes the SDFHxN of its flavour, with its
# name and connections kept, so that registers still pair with the RTL

source flow/top/kit.tcl
source flow/top/settings.tcl

read_db build/srt/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} {
  error "scan_en drives nothing; the slices should take it"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master ${name}__scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

# The slices drive scan_out[31:0]. The RTL ties the top's own chain outputs
# low until the chains are stitched.
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set driver [$iterm getInst]
    set driver_master [[$driver getMaster] getName]
    if {$bit < $core_scan_first} {
      if {$driver_master ne "srt_slice"} {
        error "[$bterm getName] is driven by [$driver getName], not by a slice"
      }
    } elseif {[string match TIE* $driver_master]} {
      odb::dbInst_destroy $driver
    } else {
      error "[$bterm getName] is driven by [$driver getName], not by a tie cell"
    }
  }
}

# Flops of other kinds would stay off the chains
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain]} {
  error "flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}
puts "scan swap: $swapped flops"

write_db build/srt/4_scan.odb
write_def build/srt/4_scan.def
