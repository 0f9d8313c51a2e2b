# Bittern-PDP

Bittern-PDP is the eight-port header parser and deparser of one pipe of a 25.6 Tb/s switch,
on ASAP7 at 1.0 GHz. Each 400G port has a hardened slice (`pdp_slice`, placed eight times,
with nine SRAM macros) that parses every frame into a 512-bit header vector for the
match-action pipe, holds the frame until the vector returns, writes the returned fields
back, and sends the frame to the traffic manager. The top level (`pdp_top`) joins the slices
to two vector lanes and holds the AHB-Lite registers and the port counters. The RTL is
SystemVerilog, and the layout is made with OpenROAD-flow-scripts and our own Tcl hooks.

![pdp_top after its ECO round on run T20: the eight slices in a row along the south edge and the routed strip above them, M7 and below](runs/pictures/pdp_top_routed_t20_eco.png)

## Status

The RTL is frozen (commit 9f1ce39, see the implementation plan, section "RTL freeze"). Two
changes came after the freeze, both in the top: `tm<k>_sop[1]` comes from the slice pin instead
of a tie of its own, which changes no value at any port, and each slice's vector is registered
above the slice as it is taken (the entry registers, commit 55d7e76), which delays every vector
on `pipe_tx` by one cycle and makes the round trip 120 + Q. The slice is signed off. The top is
not, and the kit update is not signed off at either level. Figures are from the runs named, at
the commits given in the run table (`runs/README.md`).

- The slice reads SIGNOFF PASS on its fifth ECO round (run S15 eco5): 28 checks passed, setup
  +6.2 ps and hold +5.0 ps at SS. The fifth round adds 225 delay cells on the MAC data inputs
  (a -20 ps minimum input delay), one at each endpoint short of hold.
- The slice's timing views had been written without wires: `extract_parasitics` alone never
  reached the timer, so each view put the slice's clock about 110 ps early at SS (251 ps
  against 361 ps to `vec_tx_valid`'s register). Sign-off of the top times the slices through
  these views and could not see it, and flat timing found it: setup -129.3 ps and hold
  -14.6 ps at SS on the top's ECO round on T20 (`make checks-flat`, functional mode), on paths
  from a slice's `vec_tx_valid` into the arbiter. The views now read their extraction back
  (commit 4719f53). Every top run so far balanced its tree to the wrong views, so the top is
  being built again on the fixed views (run T23). After its tree and repair it reads setup
  -54.9 ps with the strip's RC, where T20 read +1.6 ps on the old views, and its global route
  has no overflow and meets setup with 29.7 ps to spare (T20: +64.2 ps; hold -66.1 ps is left
  for the ECO round). The pass's stop ends it in its detailed route, so its routed figures, ECO
  rounds and sign-off were not run.
- The top's ECO round on T20 (S15 eco5's views) routed with 0 violations in 85 minutes at 8
  threads. Its sign-off on those views (`--record`) passes setup, LVS, static IR, routing,
  clocks, DRC, power, bench, coverage, mutants, gate-level simulation and equivalence. It fails hold on two
  scan links (-2.7 ps at SS, -0.1 ps at FF) and the buffer-at-port item, which reads a slice's
  pin as logic (pending row with reason `tool:`). Its `[[allow]]` and `[[crossing]]` entries
  for `tm<k>_sop[1]` are mended (commit of this record). Our target check finds `scan_en`
  reaching one register without a buffer. The run's own verdict was SIGNOFF FAIL: five of its
  failures were pending rows that nothing failed under any more (now removed) and two were the
  `tm<k>_sop[1]` entries.
- The kit update's ECO on S15 eco5: the first round swaps all 15,402 SDFHx1 flops to SDFHx2 and
  routes with 0 violations, with setup -22.1 ps at SS on its own extraction. The second round
  stops with route violations where it shifts rows for its new cells (489 with M1 and M2 wires
  rerouted over them, 1,308 with M3 as well), at setup -13.4 ps. No kit database is
  signed off, and the top's kit round, the kit configurations' sign-off, flat timing with the
  kit's RC and `make handoff` on the kit databases have not run.
- Every miss stands in `signoff/pending` with its figure.

| target | limit | measured | from |
|---|---|---|---|
| clock, slice | 1.0 GHz at SS, 0.63 V, 100 C | sign-off: setup +6.2 ps at SS, +124.8 ps at FF; hold +7.8 ps at SS, +5.0 ps at FF; both modes | run S15 eco5 |
| clock, top | 1.0 GHz | sign-off through the slice views (which had no wires, see status): setup +14.3 ps at SS and +159.3 ps at FF, hold -2.7 ps at SS and -0.1 ps at FF on two scan links; flat timing, which sees the slices as routed, reads setup -129.3 ps and hold -14.6 ps at SS | run T20 ECO round on S15 eco5 (sign-off and `make checks-flat-func-slow`) |
| parse latency | 11 cycles or fewer | 10 cycles, longest over the slice testbench's runs (bound 2 + 2N + W, idle cycles counted) | slice testbench, commit 9f1ce39; sign-off bench, run S12 |
| throughput | 400 Gb/s offered on every port, 100% delivered, frames of 192 bytes and longer | workload 400.09 Gb/s, 100%, longest lane wait 2 cycles; `line_rate` run with starts placed by arrival: 99.93% to 100% of line time kept at 192, 193, 225, 229, 256, 257, 512, 1,518 and 9,216 bytes and a random mix, no frame lost (the same with the entry registers) | top testbench, commits 3e0c382 and 55d7e76 |
| slice cells | about 30,000 planned (limit file 60,000 at synthesis, 1.5 times that allowed) | 61,378 at synthesis (since commit 3f137c6; 61,317 before), 73,444 standard cells routed | runs S12, S12 eco3 |
| top cells | about 18,000 planned (limit file 36,000) | 31,612 at synthesis with the entry registers (own logic, slices as blocks; 23,084 before), 56,715 placed with the repair buffers | run T20 |
| slice utilization | 56% at RTL freeze | 56.2% at synthesis on the frozen outline, 70.6% routed | run S12 eco4, `make checks-slice-targets` on S12 eco3 |
| slice outline | twice as tall as wide; locked die area 20,700 to 20,800 um2 | 102.384 x 203.04 um die, 20,788 um2 (goals check passes) | runs S9 to S12 eco4 |
| top outline, channels | 10 um or less | 908.66 x 284.31 um die with the frozen slice, channels 9.936 um, 75 um strip | run T14, `make checks-top-targets` |
| top strip routing (DR-8) | global route without overflow | 0 overflow, resistance-aware, with the merge cells in bands by bit and the `tm<k>_sop` nets from the slice pins (T20: M2 37.6%, M4 39.0%, M6 30.8%, M7 2.9%) | runs T19, T21, T20 |
| slice routing | clean | 0 router violations; DRC and LVS pass in sign-off | runs S12, S15 eco5 |
| top routing | clean | 0 router violations after the ECO round's reroute; the routing check and LVS pass in sign-off | run T20 ECO round on S15 eco5 |
| SLVT share | 32% of cells or less | slice 12.0% routed, top 14.6% routed | `make checks-slice-targets checks-top-targets` on runs S12 eco3 and T14 |
| static IR drop | 1.0% slice, 2.0% top | slice 0.76% on VDD, 0.68% on VSS; top 1.07% on VDD, 1.28% on VSS (both in sign-off) | sign-off runs S15 eco5 and the T20 ECO round |
| routing layers | slice M1 to M6, top M1 to M7 | slice wires on M1 to M6; top signal wires on M1 to M7, supplies up to M9 | `make checks-slice-targets checks-top-targets` on runs S12 eco3 and T14 |
| flat timing across both levels | setup and hold met in both modes at SS and FF | functional mode at SS: setup -129.3 ps, hold -14.6 ps (slice `vec_tx_valid` into the arbiter); the other three sessions were not run on this database | `make checks-flat` on the T20 ECO round with S15 eco5 |
| functional checks | testbench, coverage, mutants | slice: 15 bench items pass, coverage 100% lines and 99.1% branches, mutants 96.7% (control 90.0%); top with the entry registers: 15 bench items pass, coverage passes (lines 96.8%, branches 94.9%), mutants 93.3% (28 of 30; control 95%; survivors 7, 17, 108) | sign-off run S15 (slice); `signoff run signoff/pdp_top.toml --only lock,design,bench,coverage,mutants` on commit 55d7e76's RTL (top) |
| scan and reset at gate level | every chain shifts, no control output unknown after reset | slice: 8 chains shift end to end (longest 1,926 flops) and four-state reset passes on the signed-off database; top: 12 chains shift and four-state reset passes on the placed database | `make slice-scan-sim slice-four-state` on run S12 eco3; `make gate-sims` on run T4 |

Open: the top built again on the fixed slice views (run T23), its ECO rounds, sign-off and flat
timing in both modes; the kit update's second slice round, the top's kit round, both kit
configurations' sign-off and flat timing with the scaled RC, and the hand-off views built from
them (`make handoff`, which has run only on the slice's base route).

Mutants that survived the `mutants` checks of runs S15 (slice) and of the top's functional
checks on commit 55d7e76's RTL: slice 6 (the saturation of a waiting event count at 255, which
no legal input reaches), 100 (stage 2's `middle_valid` reset to 1) and 109 (the output
register's clock-gate enable held on, which changes only data that the specification leaves
free while `vec_tx_valid` is low); top 7 (the test enable of a distributor slice register's
clock gate inverted, which holds that gate open in functional mode), 108 (a distributor slice
gate's `hit1` held at 1, the same open gate) and 17 (`~rst_n` held at 0 in a lane register's
clock-gate enable, so that reset no longer clears the lane register; it shows only when a lane
register powers up holding port, tag or data with its valid bit low, and RTL simulation starts
every flop at 0, which the testbench cannot change without reaching inside the design; the
testbench now checks the lanes from the fifth cycle of the power-on reset, and a random start
caught the mutant in 1 of 24 seeds by hand). The two
distributor survivors change only the returned fields while `vec_rx_valid` is low, which the
specification leaves free. Top 24 (the arbiter's lane select without reset) is caught by the top
testbench's `reset_backlog` run, which resets the core while eight vectors wait for the lanes
and checks that no lane carries a vector from the fifth cycle of the reset on, as the interface
specification states (section "Resets and crossings").

Slice 7 now has a test. It shows when the table ends a parse after Ethernet with TCP or UDP as
the end protocol: stage 3 then parses the bytes behind the Ethernet header of a frame that
started in region 1, and the vector carries TCP or UDP fields. The `end_protocols` case in the
`basic` run finds 12 of its vectors wrong with the mutant made by hand, and 7 no longer
survives in the `mutants` check of the CI test run on commit 9e95eca.

Slice 100 cannot be seen at the ports under the specification. Stage 2's `out_valid` rises for
one cycle after reset with no live region, so stage 3 only marks a word in its second cycle,
and that mark drives nothing but the clock-gate enable of the vector output register. The
register then loads the head slot once more at the third edge after `core_rst_n` is first
sampled high, while `vec_tx_valid` is still low and `vec_tx_data` is free, and every load that
raises `vec_tx_valid` loads all of it again. The extra loads of stage 3's data line and
lookback during reset are overwritten by the first word taken after reset before any stage
reads them, and the lookback bytes of that word lie before it, where no frame taken after the
reset can be.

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
| `make test` | the test command, which CI runs: model checks, the functional sign-off checks of both levels (lock, design, bench, coverage, mutants), the slice through global placement with its placement and floorplan checks, the top's synthesis, and `signoff run --early` on both levels |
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
| `make slice-eco`, `make top-eco` | ECO rounds on the routed database (slew and timing repair with extracted parasitics, reroute of the changed nets, fill), each written as its own flow variant with the flow's report and GDS; the slice's four rounds and the top's one are part of `make signoff`; the top's round has run once, on T19, and was stopped in its reroute |
| `make kit-update`, `make slice-kit-eco`, `make slice-kit-views`, `make top-kit-eco` | the kit update's banned cells and scaled RC under `build/`, the slice's two kit rounds on its last ECO round, the slice's views from them, and the top's kit round on its ECO round with those views |
| `make checks-eco`, `make checks-eco-bad` | our own checks of the kit databases against their starts (no banned cell, every macro and slice in its place and orientation), and each once on a broken copy |
| `make checks-flat-kit` | flat timing of both kit databases with the scaled extraction rules, both modes, SS and FF |
| `make handoff`, `make handoff-bad` | the hand-off views of both levels from the kit databases under `build/handoff/` (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of each mode), and the target once on a missing and on an unrouted database |
| `make signoff` | every level from its sources through its ECO and kit rounds to GDS, then `signoff` on all four configurations, our own checks, the gate-level runs and the hand-off views, with a pass or fail line for each (hours, outside CI) |
| `make slice-picture`, `make top-picture` | layout pictures of the routed levels |
