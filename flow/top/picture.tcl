# Picture of the placed top, from its DEF: openroad -gui with an offscreen display

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef build/srt_slice/views/srt_slice.lef
read_def build/srt/6_place.def

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Layers/M4" visible true

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
save_image -area [list 0 0 $width $height] -resolution 0.25 build/srt/6_place.png

# The strip alone, closer
set strip_low [expr {[[[$block findInst u_slice4] getBBox] yMax] / double($dbu) - 5}]
set strip_high [expr {[[[$block findInst u_slice3] getBBox] yMin] / double($dbu) + 5}]
save_image -area [list 0 $strip_low $width $strip_high] -resolution 0.08 build/srt/6_place_strip.png

# The supply mesh over the die
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Layers/M2" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/*" visible true
save_image -area [list 0 0 $width $height] -resolution 0.25 build/srt/6_place_power.png
