# Top level: sign-off configuration
include = ["signoff/srt.limits.toml", "signoff/srt.power.toml"]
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

# Bumps on a 25 um grid, VDD and VSS alternating: feed points on each M9
# strap under each 16 um pad, spread over the pad's height, as
# flow/top/pdn.tcl lays them out and writes them
[[rebuilt]]
committed = "signoff/srt.power.toml"
built = "build/srt/srt.power.toml"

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
