# Second ECO round on the routed top: slews and hold misses that the first
# round's routes left are repaired the same way, with no new balance of the
# clock tree, and the final views are written

set eco_in build/srt/11_eco
set eco_out build/srt/final
set eco_stage eco2
set eco_balance 0
source flow/top/eco.tcl
