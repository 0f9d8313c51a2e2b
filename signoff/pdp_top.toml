include = "signoff/pdp_top.limits.toml"
design = "designs/pdp_top.json"

[files]
synth = "build/pdp_top/results/asap7/pdp_top/base/1_2_yosys.v"
odb = "build/pdp_top/results/asap7/pdp_top/base/6_final.odb"
gds = "build/pdp_top/results/asap7/pdp_top/base/6_final.gds"

# Budgets of the top's ports that the specification's limits leave open, as the SDC gives
# them: the core reset comes from the chip's reset controller on a core_clk edge, and the
# scan chains from the neighbouring blocks.
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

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
lib = { slow = "build/views/pdp_slice_slow.lib", typical = "build/views/pdp_slice_typical.lib", fast = "build/views/pdp_slice_fast.lib" }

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

# The slice is a hardened block with its own testbench, coverage and mutants at its own
# level (signoff/pdp_slice.toml). At the top its modules run as written, so the top's
# mutants test the top's own logic and its joins to the slices.
[[mutants.keep]]
module = "pdp_slice"
reason = "hardened block, mutated and tested by its own testbench at its own level"

