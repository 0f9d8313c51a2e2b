include = "signoff/pdp_top.limits.toml"
design = "designs/pdp_top_eco.json"

# The kit update's two ECO rounds on the top's last ECO round, with the slices' own kit round,
# judged with the kit's wire capacitance.
[files]
synth = "build/pdp_top/results/asap7/pdp_top/base/1_2_yosys.v"
odb = "build/pdp_top/results/asap7/pdp_top/kit2/6_final.odb"
gds = "build/pdp_top/results/asap7/pdp_top/kit2/6_final.gds"

# Against the start, the ECO only resizes cells, adds buffers and moves cells by at most
# 10 um on each axis, so placement and the clock tree's places are not kept. The slice instances are
# checked in place by flow/scripts/check_eco.tcl.
[frozen]
start = "build/pdp_top/results/asap7/pdp_top/eco3/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic"]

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

# views of the slice's kit round, written as build/views is, with the kit's extraction rules
[[macro]]
name = "pdp_slice"
lef = "build/views_kit/pdp_slice.lef"
gds = "build/pdp_slice/results/asap7/pdp_slice/kit5/6_final.gds"
lib = { slow = "build/views_kit/pdp_slice_slow.lib", typical = "build/views_kit/pdp_slice_typical.lib", fast = "build/views_kit/pdp_slice_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# unread ports
# The check takes no bit ranges, so the returned vector's unread bits are listed one by one,
# grouped by the vector field that they carry.
[[allow]]
what = "unread_input"
names = [
  # parse flags and header offsets
  "pipe_rx*_data[0]", "pipe_rx*_data[1]", "pipe_rx*_data[2]", "pipe_rx*_data[3]",
  "pipe_rx*_data[4]", "pipe_rx*_data[5]", "pipe_rx*_data[6]", "pipe_rx*_data[7]",
  "pipe_rx*_data[8]", "pipe_rx*_data[9]", "pipe_rx*_data[10]", "pipe_rx*_data[11]",
  "pipe_rx*_data[12]", "pipe_rx*_data[13]", "pipe_rx*_data[14]", "pipe_rx*_data[15]",
  "pipe_rx*_data[16]", "pipe_rx*_data[17]", "pipe_rx*_data[18]", "pipe_rx*_data[19]",
  "pipe_rx*_data[20]", "pipe_rx*_data[21]", "pipe_rx*_data[22]", "pipe_rx*_data[23]",
  "pipe_rx*_data[24]", "pipe_rx*_data[25]", "pipe_rx*_data[26]", "pipe_rx*_data[27]",
  "pipe_rx*_data[28]", "pipe_rx*_data[29]", "pipe_rx*_data[30]", "pipe_rx*_data[31]",
  # bit 39, above the edit field
  "pipe_rx*_data[39]",
  # EtherType
  "pipe_rx*_data[136]", "pipe_rx*_data[137]", "pipe_rx*_data[138]", "pipe_rx*_data[139]",
  "pipe_rx*_data[140]", "pipe_rx*_data[141]", "pipe_rx*_data[142]", "pipe_rx*_data[143]",
  "pipe_rx*_data[144]", "pipe_rx*_data[145]", "pipe_rx*_data[146]", "pipe_rx*_data[147]",
  "pipe_rx*_data[148]", "pipe_rx*_data[149]", "pipe_rx*_data[150]", "pipe_rx*_data[151]",
  # TCP or UDP ports and the word after them
  "pipe_rx*_data[184]", "pipe_rx*_data[185]", "pipe_rx*_data[186]", "pipe_rx*_data[187]",
  "pipe_rx*_data[188]", "pipe_rx*_data[189]", "pipe_rx*_data[190]", "pipe_rx*_data[191]",
  "pipe_rx*_data[192]", "pipe_rx*_data[193]", "pipe_rx*_data[194]", "pipe_rx*_data[195]",
  "pipe_rx*_data[196]", "pipe_rx*_data[197]", "pipe_rx*_data[198]", "pipe_rx*_data[199]",
  "pipe_rx*_data[200]", "pipe_rx*_data[201]", "pipe_rx*_data[202]", "pipe_rx*_data[203]",
  "pipe_rx*_data[204]", "pipe_rx*_data[205]", "pipe_rx*_data[206]", "pipe_rx*_data[207]",
  "pipe_rx*_data[208]", "pipe_rx*_data[209]", "pipe_rx*_data[210]", "pipe_rx*_data[211]",
  "pipe_rx*_data[212]", "pipe_rx*_data[213]", "pipe_rx*_data[214]", "pipe_rx*_data[215]",
  "pipe_rx*_data[216]", "pipe_rx*_data[217]", "pipe_rx*_data[218]", "pipe_rx*_data[219]",
  "pipe_rx*_data[220]", "pipe_rx*_data[221]", "pipe_rx*_data[222]", "pipe_rx*_data[223]",
  "pipe_rx*_data[224]", "pipe_rx*_data[225]", "pipe_rx*_data[226]", "pipe_rx*_data[227]",
  "pipe_rx*_data[228]", "pipe_rx*_data[229]", "pipe_rx*_data[230]", "pipe_rx*_data[231]",
  # IP next header, IPv4 fields and IPv6 addresses
  "pipe_rx*_data[248]", "pipe_rx*_data[249]", "pipe_rx*_data[250]", "pipe_rx*_data[251]",
  "pipe_rx*_data[252]", "pipe_rx*_data[253]", "pipe_rx*_data[254]", "pipe_rx*_data[255]",
  "pipe_rx*_data[256]", "pipe_rx*_data[257]", "pipe_rx*_data[258]", "pipe_rx*_data[259]",
  "pipe_rx*_data[260]", "pipe_rx*_data[261]", "pipe_rx*_data[262]", "pipe_rx*_data[263]",
  "pipe_rx*_data[264]", "pipe_rx*_data[265]", "pipe_rx*_data[266]", "pipe_rx*_data[267]",
  "pipe_rx*_data[268]", "pipe_rx*_data[269]", "pipe_rx*_data[270]", "pipe_rx*_data[271]",
  "pipe_rx*_data[272]", "pipe_rx*_data[273]", "pipe_rx*_data[274]", "pipe_rx*_data[275]",
  "pipe_rx*_data[276]", "pipe_rx*_data[277]", "pipe_rx*_data[278]", "pipe_rx*_data[279]",
  "pipe_rx*_data[280]", "pipe_rx*_data[281]", "pipe_rx*_data[282]", "pipe_rx*_data[283]",
  "pipe_rx*_data[284]", "pipe_rx*_data[285]", "pipe_rx*_data[286]", "pipe_rx*_data[287]",
  "pipe_rx*_data[288]", "pipe_rx*_data[289]", "pipe_rx*_data[290]", "pipe_rx*_data[291]",
  "pipe_rx*_data[292]", "pipe_rx*_data[293]", "pipe_rx*_data[294]", "pipe_rx*_data[295]",
  "pipe_rx*_data[296]", "pipe_rx*_data[297]", "pipe_rx*_data[298]", "pipe_rx*_data[299]",
  "pipe_rx*_data[300]", "pipe_rx*_data[301]", "pipe_rx*_data[302]", "pipe_rx*_data[303]",
  "pipe_rx*_data[304]", "pipe_rx*_data[305]", "pipe_rx*_data[306]", "pipe_rx*_data[307]",
  "pipe_rx*_data[308]", "pipe_rx*_data[309]", "pipe_rx*_data[310]", "pipe_rx*_data[311]",
  "pipe_rx*_data[312]", "pipe_rx*_data[313]", "pipe_rx*_data[314]", "pipe_rx*_data[315]",
  "pipe_rx*_data[316]", "pipe_rx*_data[317]", "pipe_rx*_data[318]", "pipe_rx*_data[319]",
  "pipe_rx*_data[320]", "pipe_rx*_data[321]", "pipe_rx*_data[322]", "pipe_rx*_data[323]",
  "pipe_rx*_data[324]", "pipe_rx*_data[325]", "pipe_rx*_data[326]", "pipe_rx*_data[327]",
  "pipe_rx*_data[328]", "pipe_rx*_data[329]", "pipe_rx*_data[330]", "pipe_rx*_data[331]",
  "pipe_rx*_data[332]", "pipe_rx*_data[333]", "pipe_rx*_data[334]", "pipe_rx*_data[335]",
  "pipe_rx*_data[336]", "pipe_rx*_data[337]", "pipe_rx*_data[338]", "pipe_rx*_data[339]",
  "pipe_rx*_data[340]", "pipe_rx*_data[341]", "pipe_rx*_data[342]", "pipe_rx*_data[343]",
  "pipe_rx*_data[344]", "pipe_rx*_data[345]", "pipe_rx*_data[346]", "pipe_rx*_data[347]",
  "pipe_rx*_data[348]", "pipe_rx*_data[349]", "pipe_rx*_data[350]", "pipe_rx*_data[351]",
  "pipe_rx*_data[352]", "pipe_rx*_data[353]", "pipe_rx*_data[354]", "pipe_rx*_data[355]",
  "pipe_rx*_data[356]", "pipe_rx*_data[357]", "pipe_rx*_data[358]", "pipe_rx*_data[359]",
  "pipe_rx*_data[360]", "pipe_rx*_data[361]", "pipe_rx*_data[362]", "pipe_rx*_data[363]",
  "pipe_rx*_data[364]", "pipe_rx*_data[365]", "pipe_rx*_data[366]", "pipe_rx*_data[367]",
  "pipe_rx*_data[368]", "pipe_rx*_data[369]", "pipe_rx*_data[370]", "pipe_rx*_data[371]",
  "pipe_rx*_data[372]", "pipe_rx*_data[373]", "pipe_rx*_data[374]", "pipe_rx*_data[375]",
  "pipe_rx*_data[376]", "pipe_rx*_data[377]", "pipe_rx*_data[378]", "pipe_rx*_data[379]",
  "pipe_rx*_data[380]", "pipe_rx*_data[381]", "pipe_rx*_data[382]", "pipe_rx*_data[383]",
  "pipe_rx*_data[384]", "pipe_rx*_data[385]", "pipe_rx*_data[386]", "pipe_rx*_data[387]",
  "pipe_rx*_data[388]", "pipe_rx*_data[389]", "pipe_rx*_data[390]", "pipe_rx*_data[391]",
  "pipe_rx*_data[392]", "pipe_rx*_data[393]", "pipe_rx*_data[394]", "pipe_rx*_data[395]",
  "pipe_rx*_data[396]", "pipe_rx*_data[397]", "pipe_rx*_data[398]", "pipe_rx*_data[399]",
  "pipe_rx*_data[400]", "pipe_rx*_data[401]", "pipe_rx*_data[402]", "pipe_rx*_data[403]",
  "pipe_rx*_data[404]", "pipe_rx*_data[405]", "pipe_rx*_data[406]", "pipe_rx*_data[407]",
  "pipe_rx*_data[408]", "pipe_rx*_data[409]", "pipe_rx*_data[410]", "pipe_rx*_data[411]",
  "pipe_rx*_data[412]", "pipe_rx*_data[413]", "pipe_rx*_data[414]", "pipe_rx*_data[415]",
  "pipe_rx*_data[416]", "pipe_rx*_data[417]", "pipe_rx*_data[418]", "pipe_rx*_data[419]",
  "pipe_rx*_data[420]", "pipe_rx*_data[421]", "pipe_rx*_data[422]", "pipe_rx*_data[423]",
  "pipe_rx*_data[424]", "pipe_rx*_data[425]", "pipe_rx*_data[426]", "pipe_rx*_data[427]",
  "pipe_rx*_data[428]", "pipe_rx*_data[429]", "pipe_rx*_data[430]", "pipe_rx*_data[431]",
  "pipe_rx*_data[432]", "pipe_rx*_data[433]", "pipe_rx*_data[434]", "pipe_rx*_data[435]",
  "pipe_rx*_data[436]", "pipe_rx*_data[437]", "pipe_rx*_data[438]", "pipe_rx*_data[439]",
  "pipe_rx*_data[440]", "pipe_rx*_data[441]", "pipe_rx*_data[442]", "pipe_rx*_data[443]",
  "pipe_rx*_data[444]", "pipe_rx*_data[445]", "pipe_rx*_data[446]", "pipe_rx*_data[447]",
  "pipe_rx*_data[448]", "pipe_rx*_data[449]", "pipe_rx*_data[450]", "pipe_rx*_data[451]",
  "pipe_rx*_data[452]", "pipe_rx*_data[453]", "pipe_rx*_data[454]", "pipe_rx*_data[455]",
  "pipe_rx*_data[456]", "pipe_rx*_data[457]", "pipe_rx*_data[458]", "pipe_rx*_data[459]",
  "pipe_rx*_data[460]", "pipe_rx*_data[461]", "pipe_rx*_data[462]", "pipe_rx*_data[463]",
  "pipe_rx*_data[464]", "pipe_rx*_data[465]", "pipe_rx*_data[466]", "pipe_rx*_data[467]",
  "pipe_rx*_data[468]", "pipe_rx*_data[469]", "pipe_rx*_data[470]", "pipe_rx*_data[471]",
  "pipe_rx*_data[472]", "pipe_rx*_data[473]", "pipe_rx*_data[474]", "pipe_rx*_data[475]",
  "pipe_rx*_data[476]", "pipe_rx*_data[477]", "pipe_rx*_data[478]", "pipe_rx*_data[479]",
  "pipe_rx*_data[480]", "pipe_rx*_data[481]", "pipe_rx*_data[482]", "pipe_rx*_data[483]",
  "pipe_rx*_data[484]", "pipe_rx*_data[485]", "pipe_rx*_data[486]", "pipe_rx*_data[487]",
  "pipe_rx*_data[488]", "pipe_rx*_data[489]", "pipe_rx*_data[490]", "pipe_rx*_data[491]",
  "pipe_rx*_data[492]", "pipe_rx*_data[493]", "pipe_rx*_data[494]", "pipe_rx*_data[495]",
  "pipe_rx*_data[496]", "pipe_rx*_data[497]", "pipe_rx*_data[498]", "pipe_rx*_data[499]",
  "pipe_rx*_data[500]", "pipe_rx*_data[501]", "pipe_rx*_data[502]", "pipe_rx*_data[503]",
  "pipe_rx*_data[504]", "pipe_rx*_data[505]", "pipe_rx*_data[506]", "pipe_rx*_data[507]",
  "pipe_rx*_data[508]", "pipe_rx*_data[509]", "pipe_rx*_data[510]", "pipe_rx*_data[511]",
]
reason = "only the returned fields go on to the slices (the MAC addresses, the two TCIs, bits 239:232 and 247:240 and the edit field in bits 38:32)"

[[allow]]
what = "unread_input"
names = ["hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "a table entry takes bits 24:0 and ignores 31:25, and a counter write clears the counter whatever the data"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[1] alone tells a transfer from IDLE and BUSY, and the slave takes SEQ like NONSEQ"

# core bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req", "u_bridge.ack", "u_bridge.core_up"]
reason = "request and acknowledge of the bridge's four-phase handshake, and the core domain's ready flag for STATUS bit 0, each through a two-flop sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_write", "u_bridge.hold_table", "u_bridge.hold_port", "u_bridge.hold_item", "u_bridge.hold_data"]
reason = "command words held from the rise of req until ack returns, which the core side copies only on start, after req_sync"

# read_data in the RTL takes the name of the bridge's done_data output in the netlist.
[[crossing]]
scheme = "qualified"
from = ["u_bridge.done_data"]
reason = "read word loaded before ack rises and held until the next command, which hrdata takes only while done, after ack_sync"

# slices
[[crossing]]
scheme = "static"
from = ["u_slice*.vec_tx_data[15]"]
reason = "tied low inside the slice because vector bit 15 is unused, so it never changes and the slice's timing view gives the pin no clock"

[[crossing]]
scheme = "static"
from = ["u_slice*.tm_sop[1]"]
reason = "tied low inside the slice, since the slice starts every frame in region 0 (interface specification), so it never changes and the slice's timing view gives the pin no clock"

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

