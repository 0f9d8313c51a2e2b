include = "signoff/pdp_slice.limits.toml"
design = "designs/pdp_slice.json"

[files]
synth = "build/pdp_slice/results/asap7/pdp_slice/base/1_synth.v"
odb = "build/pdp_slice/results/asap7/pdp_slice/base/6_final.odb"
gds = "build/pdp_slice/results/asap7/pdp_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pdp_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdp_slice_shift.sdc"]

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
