# Slice partition: sign-off configuration
include = "signoff/srt_slice.limits.toml"
design = "designs/srt_slice.json"

[files]
synth = "build/srt_slice/synth/srt_slice.v"
def = "build/srt_slice/final.def"
gds = "build/srt_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/srt_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srt_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# Port budgets, one set for all eight placements (specification, Slice port budgets).
# The response data go only to the capture registers beside the slice and get the usual
# 500 ps outside. rsp_valid and rsp_status also feed the capture registers' clock gate,
# which sees the clock about 100 ps ahead of them, and get 600 ps. The outputs captured in
# the band beside the slice hold 45 ps: its registers are meant to see the clock 12 ps ahead of the
# slice's, and the clock paths' derate, the hold time and a margin make up the rest.
[[timing.port]]
name = ["rsp_valid", "rsp_status*"]
modes = ["func"]
output_ns = [-0.045, 0.600]

[[timing.port]]
name = ["rsp_port", "rsp_tag*", "rsp_data*", "rsp_fill_done"]
modes = ["func"]
output_ns = [-0.045, 0.500]

[[timing.port]]
name = ["alloc_valid", "alloc_row*", "alloc_entry*", "alloc_handle*"]
modes = ["func"]
output_ns = [-0.045, 0.500]

[[timing.port]]
name = ["bind_credit", "bind_done_valid", "bind_done_epoch*"]
modes = ["func"]
output_ns = [-0.045, 0.500]

[[timing.port]]
name = ["ring_out_valid", "ring_out_slice*", "ring_out_entry*", "ring_out_row*", "ring_out_error", "ring_out_data*"]
modes = ["func"]
output_ns = [-0.035, 0.500]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [-0.020, 0.500]
output_ns = [-0.020, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties the scan outputs low"
