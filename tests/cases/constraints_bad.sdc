# Slice constraints with a port name that matches nothing
source constraints/srt_slice_func.sdc
set_input_delay {*}$outside -max $input_max [get_ports bind_handel[*]]
