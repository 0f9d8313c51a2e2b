# Bittern-PDP

Bittern-PDP is the eight-port header parser and deparser of one pipe of a 25.6 Tb/s switch,
on ASAP7 at 1.0 GHz. Each 400G port has a hardened slice (`pdp_slice`, placed eight times,
with nine SRAM macros) that parses every frame into a 512-bit header vector for the
match-action pipe, holds the frame until the vector returns, writes the returned fields
back, and sends the frame to the traffic manager. The top level (`pdp_top`) joins the slices
to two vector lanes and holds the AHB-Lite registers and the port counters. The RTL is
SystemVerilog, and the layout is made with OpenROAD-flow-scripts and our own Tcl hooks.

![pdp_top after its second kit round (run T25 kit2): the eight slices in a row along the south edge and the routed strip above them, M7 and below](runs/pictures/pdp_top_routed_t25_kit2.png)

## Status

The RTL was frozen at commit 9f1ce39 (implementation plan, section "RTL freeze"). Five changes
came after the freeze, each for a failing case, and a sixth is made by a functional ECO:

- In the top, `tm<k>_sop[1]` comes from the slice pin instead of a tie of its own, which changes
  no value at any port, and each slice's vector is registered above the slice as it is taken
  (the entry registers, commit 55d7e76), which delays every vector on `pipe_tx` by one cycle
  and makes the round trip 120 + Q.
- In the slice, the vector pacing (commit e99251f). With every port at line rate and every
  start in region 1, the hold buffer cut stored frames (top testbench run
  `line_rate_region1`: 122 of 20,800 frames at 225 bytes, 94 of 18,000 at 227 and 231 bytes).
  A shared first word is now paced once, a take up to 4 edges late keeps its credit, and
  ingress refuses a frame while the untaken backlog is long (design review, F-1).
- In the slice, the deparser stream's read-ahead count (commit edd4995). A frame found bad
  while older frames were still being sent corrupted every later frame of the port (slice
  testbench run `vector_faults`, phase `late_discard`; design review, F-2).
- In the slice, two output banks on `vec_tx` (commit 6980326). With a single output register,
  `vec_tx_ready` had to reach 537 load selects 600 ps into the cycle, and the slice of the two
  mends above (run S16) missed setup there by 9.8 ps in sign-off.

- In the slice, the deparser stream's test for a first word shared with the frame before
  (`eco/deparser_share.patch`). After a run of frames that the deparser skipped unread (drop
  bit, invalid edit or bus error), a frame starting in region 1 whose first word lay a
  multiple of 256 stored words after the last word read took that old word as its first, and
  bytes 12 to 31 left wrong (slice testbench run `unread_wrap`, which fails on `rtl/` and
  passes on the patched copy; design review, F-3). The last word read now counts only while
  it belongs to the frame that the reader left last.

The first five changes are in `rtl/` and were taken into the layout by new runs of both
levels. The sixth is an ECO as the requirements describe one: `rtl/` stays as the closed
databases were built, `make eco-rtl` applies the patch to a copy under `build/eco_rtl/`, and
the slice's fifth kit round (`kit5`) makes the same change in gates on the fourth
(`eco/deparser_share.tcl`, three cells in front of `last_read_valid`). The kit sign-off
configurations read the patched RTL (`designs/pdp_slice_eco.json`, `designs/pdp_top_eco.json`)
and prove the kit database against the patched RTL's own synthesis (`make slice-fix-synth`).
No script has been retired. Figures of runs before S16 are of the slice before the first
mends; the commits in the run table (`runs/README.md`) rebuild them.

- The slice of the present RTL (run S17, with the output banks) routes with 0 violations and
  goes through its five ECO rounds to setup +13.8 ps at SS on our extraction, hold met.
  `signoff run signoff/pdp_slice.toml --record` on its last round reads SIGNOFF PASS (28
  checks): setup +14.9 ps at SS and +96.9 ps at FF, hold +7.8 ps at SS and +4.8 ps at FF. Its
  views are written (`make slice-views`), and its abstract is the same file as S16's.
- The top (run T25, top RTL unchanged since 55d7e76) was placed and routed on the views of S16,
  which has the same abstract as S17, and its first ECO round ran on them. Its second and third
  rounds ran on S17's views and GDS. The second round's router stopped on pin access and kept
  1,003 violations, so a third round routes the nets of those violations again. It routes with 0
  violations (run T25 eco3, commit e474833), and `make top-eco` now ends on it. Sign-off's timing and electrical checks on it
  (`--only slack,electrical`) read setup -7.7 ps at SS on one input-port path, hold +8.9 ps at
  FF, and 6 pins over the slew limit. The rest of the sign-off has not run on it, so the top is
  not signed off.
- Our flat timing on that round with S17 reads setup -12.4 ps and hold -51.3 ps at SS (hold
  -24.8 ps at FF). The slice's timing views carry only the latest arc to each output, so the
  top's timer reads hold at the arbiter's entry registers about 60 ps better than flat timing,
  and hold out of a slice is judged flat (integration notes, section "Hand-off views"). Inside
  the slices, 943 ingress flops behind `mac_data` miss hold at FF by up to 8.2 ps in flat
  timing, because flat timing counts the MAC budget from the mean arrival over both levels'
  registers, about 50 ps earlier than the slice's own run. The shift sessions were not run.
- The gate-level runs pass on the kit databases of both levels (S17 kit5 and T25 kit2), as
  they did on T25's third round with S17 eco5: every chain shifts end to end (longest
  16,040 flops) and no control output is unknown after reset.
- The buffer-at-port item of sign-off reads a slice's pin as logic with `signoff` 1.6d (tried
  again on the T20 ECO round and on T25), so it stays a pending row with reason `tool:` on that
  item alone.
- The kit update ran on the present slice: two rounds on S17 eco5, with cells moved up to 10
  um (runs S17 kit1 and kit, commit fff1644), a clock-only third round that moves one far
  clock pin to a nearer leaf, and a fourth that routes the nets of the third's 27 violations
  again (runs S17 kit3 and kit4, commit 8f0bc02). A fifth round makes the functional ECO's gate
  change (run S17 kit5, commit f402819): 3 cells added, 7 shifted, 0 route violations, our
  extraction setup -5.1 ps at SS and hold +0.1 ps at FF. It is the slice's kit database.
  `signoff run signoff/pdp_slice_eco.toml -j 6 --record` on it reads SIGNOFF OPEN: 28 checks
  pass, among them equivalence with the patched slice's synthesis, the RTL check and the bench
  (`unread_wrap` included) on the patched RTL, frozen, clocks, DRC, LVS and the gate-level
  checks; setup -0.4 ps at SS on 3 endpoints stays open, as in the second and fourth rounds.
  Our gate-level runs pass on it (`make gate-sims`, with T25 eco3 for the top).
- The top takes the kit update in two rounds on T25 eco3 (`make top-kit-eco`). The first (run
  T25 kit, second try, commit e65a9eb) swaps the banned cells with every clock driver in place
  (`ECO_KIT_FIXED_CLOCK`) and repairs hold from flat timing's list of short endpoints. It read
  the views and flat lists of the slice's fourth kit round, and its rule now reads those. Its
  reroute ran without the top's own global-route settings, so 513 clock nets came back with
  more than 10 um of wire on M2 and M3 (51 before), and its sign-off missed setup by 27.2 ps and
  hold by 22.2 ps, with 24 slew pins and 2 clock pins at 160.4 ps. The second round (run T25
  kit2, commit adcea15) routes with those settings and the resistance-aware route, routes the
  low clock nets again, repairs slew with a margin, and gives the slices the kit abstract
  (`flow/scripts/eco_abstract.tcl`). It routes with 0 violations and is the top's kit database.
  Its sign-off (`signoff run signoff/pdp_top_eco.toml -j 10 --record`) reads SIGNOFF OPEN:
  setup -22.0 ps at SS on 4 input-port paths from `pipe_rx0`, 1 pin over the slew limit
  (336.0 ps against 320 ps), 4 clock pins over 60 ps of slew at TT (75.3 ps), and the
  port-buffer item (`tool:`); hold, macros, equivalence, rtl, bench, frozen, routing, DRC, LVS,
  IR and the gate-level checks pass. Our extraction leaves out the cut layers' resistance that
  sign-off sets, and reads setup about 10 ps better (-10.3 ps).
- Every miss stands in `signoff/pending` with its figure.

| target | limit | measured | from |
|---|---|---|---|
| clock, slice | 1.0 GHz at SS, 0.63 V, 100 C | sign-off (SIGNOFF PASS): setup +14.9 ps at SS and +96.9 ps at FF, hold +7.8 ps at SS and +4.8 ps at FF, both modes | run S17 eco5 (commit 20d0640) |
| clock, top | 1.0 GHz | kit database in sign-off (SIGNOFF OPEN): setup -22.0 ps at SS on 4 input-port paths, hold +12.0 ps at FF; own extraction setup -10.3 ps at SS. Third ECO round before the kit update: setup -7.7 ps at SS, hold +8.9 ps at FF (`--only slack,electrical`). Not signed off | run T25 kit2 (commit adcea15); run T25 eco3 (commit e474833) |
| parse latency | 11 cycles or fewer | 10 cycles, longest over the slice testbench's runs (bound 2 + 2N + W, idle cycles counted) | slice testbench, commit 9f1ce39; sign-off bench, run S12 |
| throughput | 400 Gb/s offered on every port, 100% delivered, frames of 192 bytes and longer | workload 400.09 Gb/s, 100%, longest lane wait 2 cycles; `line_rate` run with starts placed by arrival: 99.93% to 100% of line time kept at 192, 193, 225, 229, 256, 257, 512, 1,518 and 9,216 bytes and a random mix, no frame lost; `line_rate_region1` run with every start in region 1 on all eight ports: 2,600 frames of 225 bytes a port, then 2,250 frames a port at 200, 209, 218, 227, 231, 240, 251 and 263 bytes, no frame refused or cut (the RTL before the pacing mend cut 122 and 94) | top testbench, commit 3050cee (RTL of e99251f) |
| slice cells | about 30,000 planned (limit file 60,000 at synthesis, 1.5 times that allowed) | 63,599 at synthesis (16,036 flops) with the output banks; 57,000 logic cells in sign-off's count | run S17 |
| top cells | about 18,000 planned (limit file 36,000) | 31,612 at synthesis with the entry registers (own logic, slices as blocks; 23,084 before), 56,715 placed with the repair buffers | run T20 |
| slice utilization | 56% at RTL freeze | 56.2% at synthesis on the frozen outline, 70.6% routed | run S12 eco4, `make checks-slice-targets` on S12 eco3 |
| slice outline | twice as tall as wide; locked die area 20,700 to 20,800 um2 | 102.384 x 203.04 um die, 20,788 um2 (goals check passes) | runs S9 to S12 eco4 |
| top outline, channels | 10 um or less | 908.66 x 284.31 um die with the frozen slice, channels 9.936 um, 75 um strip | run T14; `make checks-top-targets` on run T25 eco3 (widest channel 9.936 um) |
| top strip routing (DR-8) | global route without overflow | 0 overflow, resistance-aware, with the merge cells in bands by bit and the `tm<k>_sop` nets from the slice pins (T25: M2 37.7%, M4 39.4%, M6 30.8%, M7 2.9%) | runs T19, T21, T20, T25 |
| slice routing | clean | 0 router violations; routing, DRC and LVS pass in sign-off | run S17 eco5 |
| top routing | clean | kit database: 0 router violations after nine iterations; routing, LVS and DRC pass in sign-off. T25 eco3: 0 violations | run T25 kit2; runs T25 eco2 and eco3 |
| SLVT share | 32% of cells or less | slice 12.0% routed, top 18.9% routed (12,339 of 65,251 cells) | `make checks-slice-targets` on run S12 eco3, `make checks-top-targets` on run T25 eco3 |
| static IR drop | 1.0% slice, 2.0% top | slice 0.76% on VDD, 0.68% on VSS; top 1.10% on VDD, 1.31% on VSS on its kit database (both in sign-off) | sign-off runs S15 eco5 and T25 kit2 |
| routing layers | slice M1 to M6, top M1 to M7 | slice wires on M1 to M6; top signal wires on M1 to M7, supplies up to M9 | `make checks-slice-targets` on run S12 eco3, `make checks-top-targets` on run T25 eco3 |
| flat timing across both levels | setup and hold met in both modes at SS and FF | kit databases (T25 kit2 with S17 kit5), functional mode: setup -13.0 ps at SS (across a slice boundary, `u_bridge.tbl_wdata[20]` into a table flop of `u_slice7`), hold +14.6 ps at SS and -8.7 ps at FF (MAC data into the slice ingress flops); shift mode: hold +21.4 ps at SS and -3.7 ps at FF on the same inputs, setup met | `make checks-flat-kit` sessions on runs T25 kit2 and S17 kit5 |
| functional checks | testbench, coverage, mutants | slice: 15 bench items pass, coverage 100% lines and 99.2% branches, mutants 96.7% (29 of 30; control 95%; survivors 6, 100); top: 16 bench items pass, coverage passes (lines 96.9%, branches 95.0%), mutants 93.3% (28 of 30; control 95%; survivors 7, 17, 108) | `make test` on a clean clone at commit 6178286, `signoff run --only lock,design,bench,coverage,mutants` for both levels. On the ECO's patched RTL the slice's 14 bench items pass, `unread_wrap` among them, with the same coverage result and survivors (kit sign-off, run S17 kit5) |
| scan and reset at gate level | every chain shifts, no control output unknown after reset | slice: 8 chains shift end to end (longest 2,005 flops) and four-state reset passes (6 control outputs); top: 12 chains shift end to end (longest 16,040 flops) and four-state reset passes (28 control outputs); on the kit databases that are handed off | `make gate-sims` on runs S17 kit5 and T25 kit2 (commit adcea15) |

Open: the top's kit database misses setup by 22.0 ps at SS on 4 input-port paths, has 1 pin over the slew limit and 4 clock pins over the clock slew limit at TT; flat timing on the kit databases misses setup by 13.0 ps at SS (functional), and hold at FF by 8.7 ps (functional) and 3.7 ps (shift) on the slices' MAC inputs, whose hold margin has not been raised; the slice's kit database misses setup by 0.4 ps on 3 endpoints. Our extraction leaves out the cut layers' resistance. The hand-off views of both levels are written from the kit databases (`make handoff`), and neither level is signed off.

## Repository

| folder | contents |
|---|---|
| `doc/` | the implementation plan, the interface specification, the design review, the integration notes |
| `rtl/` | SystemVerilog: `pdp_pkg.sv`, `lib/` (wrappers of the SRAMs, clock gate and synchronizer), `slice/`, `top/` |
| `model/` | the Python reference model and the generator of the directed cases |
| `tests/cases/` | cases generated by `model/gen_cases.py` |
| `tb/` | the slice and top testbenches and our own SRAM models |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and Tcl hooks of both levels, shared scripts |
| `eco/` | the kit update's generator, and the functional ECO's RTL patch and its gate change on the routed slice |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `signoff/*.limits.toml` are locked |
| `runs/` | the run table, run records, layout pictures and report excerpts |

## Tools

Required: `signoff` (the project's sign-off command; only SIGNOFF PASS counts as signed
off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3 (standard library only). The ASAP7 platform of the
installed ORFS is used as it is.

## Commands

| command | what it does |
|---|---|
| `make test` | the test command, which CI runs: model checks, the functional sign-off checks of both levels (lock, design, bench, coverage, mutants), the slice's bench on the ECO's patched RTL (`signoff/pdp_slice_eco.toml`), the slice through global placement with its placement and floorplan checks, the top's synthesis, and `signoff run --early` on both levels |
| `make cases` | regenerate `tests/cases/` from the model |
| `make slice-place`, `make top-place` | a level through global placement, under `build/` |
| `make slice-check`, `make top-check` | placement and floorplan checks of a placed level |
| `make top-route` | the top's strip through global routing |
| `make gate-sims`, `make gate-sims-bad` | gate-level scan shift through every chain and four-state reset of both levels, and each check once on a planted fault |
| `make top-cts`, `make top-groute` | the top through its own clock trunk, the tree below its taps and timing repair, then a resistance-aware global route without repair (needs the slice's views from its clock-tree stage or later) |
| `make top-final` | the top through detailed routing, fill and GDS, with the slice's GDS merged in |
| `make slice-final` | the slice through clock tree, routing, fill and GDS |
| `make slice-views` | the slice's LEF and its slow, typical and fast timing views for the top, from the slice's last ECO round (or the stage named by `SLICE_VIEW_STAGE`) |
| `make checks-slice-targets`, `make checks-top-targets`, `make checks-flat` | our own target checks (utilization, SLVT share, routing layers, channels) and flat timing across both levels; `make checks-bad` runs each once on a broken input |
| `make slice-eco`, `make top-eco` | ECO rounds on the routed database (slew and timing repair with extracted parasitics, reroute of the changed nets, fill), each written as its own flow variant with the flow's report and GDS; the slice's five rounds and the top's three are part of `make signoff` |
| `make kit-update`, `make slice-kit-eco`, `make slice-kit-views`, `make top-kit-eco` | the kit update's banned cells and scaled RC under `build/`, the slice's five kit rounds on its last ECO round (the fifth makes the functional ECO's gate change), the slice's views from the last and the fourth, and the top's two kit rounds on its ECO round (the first with the fourth round's views, the second with the last's and the slice's kit abstract) |
| `make eco-rtl`, `make slice-fix-synth` | the RTL with the patches in `eco/` applied, under `build/eco_rtl/`, and the patched slice's synthesis, which the kit sign-off configurations read |
| `make checks-eco`, `make checks-eco-bad` | our own checks of the kit databases against their starts (no banned cell, every macro and slice in its place and orientation), and each once on a broken copy |
| `make checks-flat-kit` | flat timing of both kit databases with the scaled extraction rules, both modes, SS and FF |
| `make handoff`, `make handoff-bad` | the hand-off views of both levels from the kit databases under `build/handoff/` (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of each mode), and the target once on a missing and on an unrouted database |
| `make signoff` | every level from its sources through its ECO and kit rounds to GDS, then `signoff` on all four configurations, our own checks, the gate-level runs and the hand-off views, with a pass or fail line for each (hours, outside CI) |
| `make slice-picture`, `make top-picture` | layout pictures of the routed levels |
