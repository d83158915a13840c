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

[[macro]]
name = "srt_slice"
lef = "build/srt_slice/views/srt_slice.lef"
gds = "build/srt_slice/final.gds"
lib = { slow = "build/srt_slice/views/srt_slice_SS.lib", typical = "build/srt_slice/views/srt_slice_TT.lib", fast = "build/srt_slice/views/srt_slice_FF.lib" }

[[mutants.keep]]
module = "srt_slice"
reason = "the slice is hardened on its own, and its mutants are drawn and caught by this bench in the slice's own sign-off configuration"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties the top's own scan outputs low"
