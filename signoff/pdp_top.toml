include = "signoff/pdp_top.limits.toml"
design = "designs/pdp_top.json"

[files]
synth = "build/pdp_top/results/asap7/pdp_top/base/1_synth.v"
odb = "build/pdp_top/results/asap7/pdp_top/base/6_final.odb"
gds = "build/pdp_top/results/asap7/pdp_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pdp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdp_top_shift.sdc"]

[[macro]]
name = "pdp_slice"
lef = "build/views/pdp_slice.lef"
gds = "build/pdp_slice/results/asap7/pdp_slice/base/6_final.gds"
lib = { slow = "build/views/pdp_slice_slow.lib", fast = "build/views/pdp_slice_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by our own odb scripts after synthesis"
