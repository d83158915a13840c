# Kit views, slow corner and wire values for every top stage, with the
# slice's abstract and its slow timing model

source flow/slice/kit.tcl

# Slice views
source flow/top/abstract.tcl
read_slice_abstract build/srt_slice/views/srt_slice.lef
read_liberty build/srt_slice/views/srt_slice_SS.lib

# Cells that the platform keeps out of placement
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Endpoint check of the top
source flow/top/constrained.tcl
