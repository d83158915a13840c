# Second ECO round on the routed top: slews that the first round's routes
# left are repaired the same way, with no hold repair, and the final views
# are written

set eco_in build/srt/11_eco
set eco_out build/srt/final
set eco_stage eco2
set eco_hold 0
source flow/top/eco.tcl
