# Slice power grid: rails on M1 and M2, straps on M5 that are also the
# supply pins the top lands on, and the macros' M4 rails joined to the straps

source flow/slice/kit.tcl
source flow/slice/settings.tcl

read_db build/srt_slice/2_taps.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name slice -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer $supply_layer -width $supply_width -spacing $supply_spacing \
  -pitch $supply_pitch -offset [expr {$supply_pitch / 2}]
# The kit's wide power via rule between M4 and M5 takes over on 0.216 um
# stripes and draws M4 pads 96 nm tall, which M4.W.3 forbids (2,685 markers
# in the top's sign-off of 8145f4d), so the stacks keep the plain vias
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers [list M2 $supply_layer] -dont_use_vias {.*widePWR.*}

define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeregfile_128x64} -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers [list M4 $supply_layer] -dont_use_vias {.*widePWR.*}

pdngen

write_db build/srt_slice/3_pdn.odb
write_def build/srt_slice/3_pdn.def
