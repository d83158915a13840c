# Top level: sign-off configuration
include = "signoff/srt.limits.toml"
design = "designs/srt.json"

[files]
synth = "build/srt/synth/srt.v"
def = "build/srt/final.def"
gds = "build/srt/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/srt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srt_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# The slice is timed by the routed slice's views, which the top's stages
# from the clock tree on also use. An early run of the placed top, which
# needs only the placed slice, names those views instead with
# -D slice_views=build/srt_slice/views.
[vars]
slice_views = "build/srt_slice/routed_views"

[[macro]]
name = "srt_slice"
lef = "$slice_views/srt_slice.lef"
gds = "build/srt_slice/final.gds"
lib = { slow = "$slice_views/srt_slice_SS.lib", typical = "$slice_views/srt_slice_TT.lib", fast = "$slice_views/srt_slice_FF.lib" }

[[mutants.keep]]
module = "srt_slice"
reason = "the slice is hardened on its own, and its mutants are drawn and caught by this bench in the slice's own sign-off configuration"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties the top's own scan outputs low"

# Bumps on a 25 um grid, VDD and VSS alternating: one feed point on each M9
# strap under each 16 um pad, at the pad's centre, as flow/top/pdn.tcl lays
# them out (build/srt/bumps.csv)
[power]
sources.VDD = [
  ["M9", 7.500, 12.500], ["M9", 17.500, 12.500], ["M9", 57.500, 12.500], ["M9", 67.500, 12.500], ["M9", 107.500, 12.500],
  ["M9", 117.500, 12.500], ["M9", 157.500, 12.500], ["M9", 167.500, 12.500], ["M9", 207.500, 12.500], ["M9", 217.500, 12.500],
  ["M9", 257.500, 12.500], ["M9", 267.500, 12.500], ["M9", 307.500, 12.500], ["M9", 317.500, 12.500], ["M9", 357.500, 12.500],
  ["M9", 367.500, 12.500], ["M9", 407.500, 12.500], ["M9", 417.500, 12.500], ["M9", 37.500, 37.500], ["M9", 87.500, 37.500],
  ["M9", 137.500, 37.500], ["M9", 187.500, 37.500], ["M9", 237.500, 37.500], ["M9", 287.500, 37.500], ["M9", 337.500, 37.500],
  ["M9", 387.500, 37.500], ["M9", 437.500, 37.500], ["M9", 7.500, 62.500], ["M9", 17.500, 62.500], ["M9", 57.500, 62.500],
  ["M9", 67.500, 62.500], ["M9", 107.500, 62.500], ["M9", 117.500, 62.500], ["M9", 157.500, 62.500], ["M9", 167.500, 62.500],
  ["M9", 207.500, 62.500], ["M9", 217.500, 62.500], ["M9", 257.500, 62.500], ["M9", 267.500, 62.500], ["M9", 307.500, 62.500],
  ["M9", 317.500, 62.500], ["M9", 357.500, 62.500], ["M9", 367.500, 62.500], ["M9", 407.500, 62.500], ["M9", 417.500, 62.500],
  ["M9", 37.500, 87.500], ["M9", 87.500, 87.500], ["M9", 137.500, 87.500], ["M9", 187.500, 87.500], ["M9", 237.500, 87.500],
  ["M9", 287.500, 87.500], ["M9", 337.500, 87.500], ["M9", 387.500, 87.500], ["M9", 437.500, 87.500], ["M9", 7.500, 112.500],
  ["M9", 17.500, 112.500], ["M9", 57.500, 112.500], ["M9", 67.500, 112.500], ["M9", 107.500, 112.500], ["M9", 117.500, 112.500],
  ["M9", 157.500, 112.500], ["M9", 167.500, 112.500], ["M9", 207.500, 112.500], ["M9", 217.500, 112.500], ["M9", 257.500, 112.500],
  ["M9", 267.500, 112.500], ["M9", 307.500, 112.500], ["M9", 317.500, 112.500], ["M9", 357.500, 112.500], ["M9", 367.500, 112.500],
  ["M9", 407.500, 112.500], ["M9", 417.500, 112.500], ["M9", 37.500, 137.500], ["M9", 87.500, 137.500], ["M9", 137.500, 137.500],
  ["M9", 187.500, 137.500], ["M9", 237.500, 137.500], ["M9", 287.500, 137.500], ["M9", 337.500, 137.500], ["M9", 387.500, 137.500],
  ["M9", 437.500, 137.500], ["M9", 7.500, 162.500], ["M9", 17.500, 162.500], ["M9", 57.500, 162.500], ["M9", 67.500, 162.500],
  ["M9", 107.500, 162.500], ["M9", 117.500, 162.500], ["M9", 157.500, 162.500], ["M9", 167.500, 162.500], ["M9", 207.500, 162.500],
  ["M9", 217.500, 162.500], ["M9", 257.500, 162.500], ["M9", 267.500, 162.500], ["M9", 307.500, 162.500], ["M9", 317.500, 162.500],
  ["M9", 357.500, 162.500], ["M9", 367.500, 162.500], ["M9", 407.500, 162.500], ["M9", 417.500, 162.500], ["M9", 37.500, 187.500],
  ["M9", 87.500, 187.500], ["M9", 137.500, 187.500], ["M9", 187.500, 187.500], ["M9", 237.500, 187.500], ["M9", 287.500, 187.500],
  ["M9", 337.500, 187.500], ["M9", 387.500, 187.500], ["M9", 437.500, 187.500], ["M9", 7.500, 212.500], ["M9", 17.500, 212.500],
  ["M9", 57.500, 212.500], ["M9", 67.500, 212.500], ["M9", 107.500, 212.500], ["M9", 117.500, 212.500], ["M9", 157.500, 212.500],
  ["M9", 167.500, 212.500], ["M9", 207.500, 212.500], ["M9", 217.500, 212.500], ["M9", 257.500, 212.500], ["M9", 267.500, 212.500],
  ["M9", 307.500, 212.500], ["M9", 317.500, 212.500], ["M9", 357.500, 212.500], ["M9", 367.500, 212.500], ["M9", 407.500, 212.500],
  ["M9", 417.500, 212.500], ["M9", 37.500, 237.500], ["M9", 87.500, 237.500], ["M9", 137.500, 237.500], ["M9", 187.500, 237.500],
  ["M9", 237.500, 237.500], ["M9", 287.500, 237.500], ["M9", 337.500, 237.500], ["M9", 387.500, 237.500], ["M9", 437.500, 237.500],
  ["M9", 7.500, 262.500], ["M9", 17.500, 262.500], ["M9", 57.500, 262.500], ["M9", 67.500, 262.500], ["M9", 107.500, 262.500],
  ["M9", 117.500, 262.500], ["M9", 157.500, 262.500], ["M9", 167.500, 262.500], ["M9", 207.500, 262.500], ["M9", 217.500, 262.500],
  ["M9", 257.500, 262.500], ["M9", 267.500, 262.500], ["M9", 307.500, 262.500], ["M9", 317.500, 262.500], ["M9", 357.500, 262.500],
  ["M9", 367.500, 262.500], ["M9", 407.500, 262.500], ["M9", 417.500, 262.500],
]
sources.VSS = [
  ["M9", 32.500, 12.500], ["M9", 42.500, 12.500], ["M9", 82.500, 12.500], ["M9", 92.500, 12.500], ["M9", 132.500, 12.500],
  ["M9", 142.500, 12.500], ["M9", 182.500, 12.500], ["M9", 192.500, 12.500], ["M9", 232.500, 12.500], ["M9", 242.500, 12.500],
  ["M9", 282.500, 12.500], ["M9", 292.500, 12.500], ["M9", 332.500, 12.500], ["M9", 342.500, 12.500], ["M9", 382.500, 12.500],
  ["M9", 392.500, 12.500], ["M9", 432.500, 12.500], ["M9", 442.500, 12.500], ["M9", 12.500, 37.500], ["M9", 62.500, 37.500],
  ["M9", 112.500, 37.500], ["M9", 162.500, 37.500], ["M9", 212.500, 37.500], ["M9", 262.500, 37.500], ["M9", 312.500, 37.500],
  ["M9", 362.500, 37.500], ["M9", 412.500, 37.500], ["M9", 32.500, 62.500], ["M9", 42.500, 62.500], ["M9", 82.500, 62.500],
  ["M9", 92.500, 62.500], ["M9", 132.500, 62.500], ["M9", 142.500, 62.500], ["M9", 182.500, 62.500], ["M9", 192.500, 62.500],
  ["M9", 232.500, 62.500], ["M9", 242.500, 62.500], ["M9", 282.500, 62.500], ["M9", 292.500, 62.500], ["M9", 332.500, 62.500],
  ["M9", 342.500, 62.500], ["M9", 382.500, 62.500], ["M9", 392.500, 62.500], ["M9", 432.500, 62.500], ["M9", 442.500, 62.500],
  ["M9", 12.500, 87.500], ["M9", 62.500, 87.500], ["M9", 112.500, 87.500], ["M9", 162.500, 87.500], ["M9", 212.500, 87.500],
  ["M9", 262.500, 87.500], ["M9", 312.500, 87.500], ["M9", 362.500, 87.500], ["M9", 412.500, 87.500], ["M9", 32.500, 112.500],
  ["M9", 42.500, 112.500], ["M9", 82.500, 112.500], ["M9", 92.500, 112.500], ["M9", 132.500, 112.500], ["M9", 142.500, 112.500],
  ["M9", 182.500, 112.500], ["M9", 192.500, 112.500], ["M9", 232.500, 112.500], ["M9", 242.500, 112.500], ["M9", 282.500, 112.500],
  ["M9", 292.500, 112.500], ["M9", 332.500, 112.500], ["M9", 342.500, 112.500], ["M9", 382.500, 112.500], ["M9", 392.500, 112.500],
  ["M9", 432.500, 112.500], ["M9", 442.500, 112.500], ["M9", 12.500, 137.500], ["M9", 62.500, 137.500], ["M9", 112.500, 137.500],
  ["M9", 162.500, 137.500], ["M9", 212.500, 137.500], ["M9", 262.500, 137.500], ["M9", 312.500, 137.500], ["M9", 362.500, 137.500],
  ["M9", 412.500, 137.500], ["M9", 32.500, 162.500], ["M9", 42.500, 162.500], ["M9", 82.500, 162.500], ["M9", 92.500, 162.500],
  ["M9", 132.500, 162.500], ["M9", 142.500, 162.500], ["M9", 182.500, 162.500], ["M9", 192.500, 162.500], ["M9", 232.500, 162.500],
  ["M9", 242.500, 162.500], ["M9", 282.500, 162.500], ["M9", 292.500, 162.500], ["M9", 332.500, 162.500], ["M9", 342.500, 162.500],
  ["M9", 382.500, 162.500], ["M9", 392.500, 162.500], ["M9", 432.500, 162.500], ["M9", 442.500, 162.500], ["M9", 12.500, 187.500],
  ["M9", 62.500, 187.500], ["M9", 112.500, 187.500], ["M9", 162.500, 187.500], ["M9", 212.500, 187.500], ["M9", 262.500, 187.500],
  ["M9", 312.500, 187.500], ["M9", 362.500, 187.500], ["M9", 412.500, 187.500], ["M9", 32.500, 212.500], ["M9", 42.500, 212.500],
  ["M9", 82.500, 212.500], ["M9", 92.500, 212.500], ["M9", 132.500, 212.500], ["M9", 142.500, 212.500], ["M9", 182.500, 212.500],
  ["M9", 192.500, 212.500], ["M9", 232.500, 212.500], ["M9", 242.500, 212.500], ["M9", 282.500, 212.500], ["M9", 292.500, 212.500],
  ["M9", 332.500, 212.500], ["M9", 342.500, 212.500], ["M9", 382.500, 212.500], ["M9", 392.500, 212.500], ["M9", 432.500, 212.500],
  ["M9", 442.500, 212.500], ["M9", 12.500, 237.500], ["M9", 62.500, 237.500], ["M9", 112.500, 237.500], ["M9", 162.500, 237.500],
  ["M9", 212.500, 237.500], ["M9", 262.500, 237.500], ["M9", 312.500, 237.500], ["M9", 362.500, 237.500], ["M9", 412.500, 237.500],
  ["M9", 32.500, 262.500], ["M9", 42.500, 262.500], ["M9", 82.500, 262.500], ["M9", 92.500, 262.500], ["M9", 132.500, 262.500],
  ["M9", 142.500, 262.500], ["M9", 182.500, 262.500], ["M9", 192.500, 262.500], ["M9", 232.500, 262.500], ["M9", 242.500, 262.500],
  ["M9", 282.500, 262.500], ["M9", 292.500, 262.500], ["M9", 332.500, 262.500], ["M9", 342.500, 262.500], ["M9", 382.500, 262.500],
  ["M9", 392.500, 262.500], ["M9", 432.500, 262.500], ["M9", 442.500, 262.500],
]

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "axi_arsize", "axi_arburst"]
reason = "every read is an INCR burst of 32-byte beats from a 32-byte aligned address, of at most eight beats, so these AXI fields are fixed by the interface description"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "an APB access starts when PSEL rises and ends with PREADY after the handshake to the core, which takes more than one cycle, so PENABLE carries nothing the block needs (interface description, APB registers)"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ack_q", "u_apb.request_q"]
reason = "request and acknowledge toggles of the APB handshake, each through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_core_reset_sync.meta"]
reason = "the APB reset also resets the core side of the handshake, through a synchronizer of the core clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb.addr_q", "u_apb.write_q", "u_apb.wdata_q"]
reason = "address, direction and write data are held from PSEL until the acknowledge returns, and the core takes them only after the request toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.core_error_q", "u_apb.core_rdata_q"]
reason = "the core's answer is held until the next request, and the APB side loads it only once the acknowledge toggle has passed its synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
reason = "scan data reaches only scan inputs, which functional mode never selects since it holds scan_en low"
