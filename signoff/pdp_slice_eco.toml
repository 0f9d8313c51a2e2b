include = "signoff/pdp_slice.limits.toml"
design = "designs/pdp_slice_eco.json"

# The kit update's ECO rounds on the closed slice, judged with the kit's wire capacitance, and
# the gate change of eco/deparser_share.patch. The design and the synthesized netlist are
# those of the patched RTL (make eco-rtl slice-fix-synth).
[files]
synth = "build/pdp_slice/results/asap7/pdp_slice/fix/1_2_yosys.v"
odb = "build/pdp_slice/results/asap7/pdp_slice/kit5/6_final.odb"
gds = "build/pdp_slice/results/asap7/pdp_slice/kit5/6_final.gds"

# Against the closed slice, the kit rounds only resize cells, add buffers and move cells by
# at most 10 um on each axis, so placement and the clock tree's places are not kept.
[frozen]
start = "build/pdp_slice/results/asap7/pdp_slice/eco5/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
except = ["deparser.stream.last_read_valid"]
reason = "the functional ECO of eco/deparser_share.patch changes this register's next state through three new gates (eco/deparser_share.tcl); equivalence proves the result against the patched RTL's synthesis"

# The kit's extraction rules with the update's wire capacitance, from eco/kit_update.py
[[corner]]
name = "SS"
role = "slow"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/kit_update/rcx_patterns.rules"

# Port budgets of the slice, derived from the block's in the implementation plan. The top
# adds only a few microns of wire on the MAC and traffic-manager buses, and registers every
# other slice input and output beside the slice or in its strip.
[[timing.port]]
name = "mac*"
modes = ["func"]
input_ns = [0.0, 0.405]

[[timing.port]]
name = "tm*"
modes = ["func"]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "vec_tx_ready"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "vec_tx*"
modes = ["func"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "vec_rx*"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "tbl_rdata*"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "tbl*"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "stat*"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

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

# Outputs that the specification holds at 0 (interface specification, "Frame bus" and
# "Header vector"): the slice starts every frame in region 0, and vector bit 15 is unused.
[[allow]]
what = "constant_output"
names = ["tm_sop[1]", "vec_tx_data[15]"]
reason = "held at 0 by the interface specification: frames leave in region 0 only, and vector bit 15 is unused"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by our own odb scripts after synthesis"
