# Second ECO round on the routed top: slews and hold misses that the first
# round's routes left are repaired the same way, and the final views are
# written. The tap balance and trim buffers are not repeated; the leaf
# flavour balance is, on the first round's routes, which move arrivals by a
# few ps (the top's extremes in flat timing lay 4 ps outside the first
# round's estimate on the layout of its first trial).

set eco_in build/srt/11_eco
set eco_out build/srt/final
set eco_stage eco2
set eco_balance 0
set eco_flavour 1

# Drivers over 270 ps of slew go to SLVT ahead of the last round's routes
set eco_slew_flavour 270
source flow/top/eco.tcl
