# Kit and slice views at the slow and the fast corner, for the top's stages
# from the clock tree on

source flow/slice/corners.tcl

# The routed slice's views, whose models carry the slice's own clock tree
set slice_views build/srt_slice/routed_views
source flow/top/abstract.tcl
read_slice_abstract $slice_views/srt_slice.lef
read_liberty -corner slow $slice_views/srt_slice_SS.lib
read_liberty -corner fast $slice_views/srt_slice_FF.lib

# Cells that the platform keeps out of placement
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# The hold buffers HB1xp67 to HB4xp67 are freed again for hold repair. With
# them, hold buffers took 8.8% of the cell area at global route, against
# 10.4% without them and the specification's 10%.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

# Endpoint check of the top
source flow/top/constrained.tcl
