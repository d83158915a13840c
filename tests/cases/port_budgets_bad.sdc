# Slice constraints with 100 ps outside the slice for the responses, which no placement meets
source constraints/srt_slice_func.sdc
set_output_delay {*}$outside -max 100 $response_outputs
