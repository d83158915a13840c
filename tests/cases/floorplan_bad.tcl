# Breaks a placed slice in five ways that the floorplan check must catch:
# a RAM turned, a ring pin moved to the strip edge, a cell in a keep-out,
# a chain cut, and supply straps on M6. Reads FLOORPLAN_DEF, writes BAD_DEF.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(FLOORPLAN_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# A RAM at R0 where MY belongs
foreach inst [$block getInsts] {
  if {[string match u_desc_ram0* [$inst getName]]} {
    set ram $inst
    $ram setPlacementStatus PLACED
    $ram setOrient R0
    $ram setPlacementStatus FIRM
  }
}

# ring_in_valid on the strip edge
set bterm [$block findBTerm ring_in_valid]
set pin [lindex [$bterm getBPins] 0]
set layer [[lindex [$pin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin [$tech findLayer M5] [expr {20 * $dbu}] 0 [expr {20 * $dbu + 24}] [expr {$dbu / 2}]
$pin setPlacementStatus PLACED

# A flop just beside the RAM, inside its keep-out
set ram_box [$ram getBBox]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
$flop setLocation [expr {[$ram_box xMax] + $dbu / 2}] [expr {[$ram_box yMin] + 10 * 270}]

# The chain through that flop cut at its scan input
[$flop findITerm SI] disconnect

# A supply strap on M6
set strap [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $strap [$tech findLayer M6] 0 0 [expr {10 * $dbu}] 288 STRIPE

write_def $::env(BAD_DEF)
