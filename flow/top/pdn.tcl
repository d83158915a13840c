# Top power grid: rails on M1 and M2 and straps on M5 in the strip, a mesh
# of M8 and M9 over the whole die, and via stacks from M8 down to the strip's
# straps and to every slice's M5 supply pins

source flow/top/kit.tcl
source flow/top/settings.tcl

read_db build/srt/2_taps.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strip and channels. Slices block M1 to M5, so these stop at their edges.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer $strip_supply_layer -width $strip_supply_width -pitch $strip_supply_pitch \
  -offset [expr {$strip_supply_pitch / 4}]

# Mesh over the die
add_pdn_stripe -grid top -layer M8 -width $mesh_width -pitch $mesh_pitch_m8 -offset [expr {$mesh_pitch_m8 / 4}]
add_pdn_stripe -grid top -layer M9 -width $mesh_width -pitch $mesh_pitch_m9 -offset [expr {$mesh_pitch_m9 / 4}]

# Via stacks. V5 to V7 cuts are set 78 nm apart and V8 cuts 114 nm apart,
# because pdngen packs them closer than the cut rules allow.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers [list M2 $strip_supply_layer]
add_pdn_connect -grid top -layers [list $strip_supply_layer M8] -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices: stacks from the M8 straps down to their M5 supply pins
define_pdn_grid -name slices -voltage_domains CORE -macro -cells {srt_slice} -halo [lrepeat 4 $slice_halo]
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.078

pdngen

# Bumps. Pad sites lie on a square grid with VDD and VSS alternating like a
# chessboard, so that each rail's pads are twice the site pitch apart along
# either axis. A pad feeds every M9 strap of its own net that lies under it,
# at points spread over the pad's height, as a bump does. Fed at one strap
# alone, the estimate read 1.52% of drop on VSS instead of 1.39%.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die xMax] / $dbu}]
set height [expr {[$die yMax] / $dbu}]
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps($net) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  if {![llength $straps($net)]} {
    error "no M9 strap on $net"
  }
  set straps($net) [lsort -real -unique $straps($net)]
}
set bumps [open build/srt/bumps.csv w]
puts $bumps "net,layer,x_um,y_um"
set pads 0
for {set row 0} {($row + 0.5) * $bump_site_pitch < $height} {incr row} {
  set y [expr {($row + 0.5) * $bump_site_pitch}]
  for {set column 0} {($column + 0.5) * $bump_site_pitch < $width} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {($column + 0.5) * $bump_site_pitch}]
    set under [lmap strap $straps($net) {expr {abs($strap - $x) <= $bump_pad / 2 ? $strap : [continue]}}]
    if {![llength $under]} {
      error [format "no %s strap under the pad at (%.1f, %.1f)" $net $x $y]
    }
    foreach strap $under {
      for {set point 0} {$point < $bump_points} {incr point} {
        set point_y [expr {$y - $bump_pad / 2 + $bump_pad * ($point + 0.5) / $bump_points}]
        puts $bumps [format "%s,M9,%.3f,%.3f" $net $strap $point_y]
      }
    }
    incr pads
  }
}
close $bumps
puts "bumps: $pads pads at a site pitch of $bump_site_pitch um"

write_db build/srt/3_pdn.odb
write_def build/srt/3_pdn.def
