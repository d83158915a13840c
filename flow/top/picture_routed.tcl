# Pictures of the routed top, from its DEF, on an offscreen display: the
# cells and signal wires, and the supply mesh

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef build/srt_slice/routed_views/srt_slice.lef
read_def build/srt/final.def

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set width [expr {[$die xMax] / $dbu}]
set height [expr {[$die yMax] / $dbu}]

# Cells, slices and the signal and clock wires, without fill and supplies
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area [list 0 0 $width $height] -resolution 0.25 build/srt/final.png

# The supply mesh on M8 and M9
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  gui::set_display_controls "Layers/$layer" visible false
}
save_image -area [list 0 0 $width $height] -resolution 0.25 build/srt/final_power.png
