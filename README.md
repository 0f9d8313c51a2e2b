# Bittern-PDP

Bittern-PDP is the eight-port header parser and deparser of one pipe of a 25.6 Tb/s switch,
on ASAP7 at 1.0 GHz. Each 400G port has a hardened slice (`pdp_slice`, placed eight times,
with nine SRAM macros) that parses every frame into a 512-bit header vector for the
match-action pipe, holds the frame until the vector returns, writes the returned fields
back, and sends the frame to the traffic manager. The top level (`pdp_top`) joins the slices
to two vector lanes and holds the AHB-Lite registers and the port counters. The RTL is
SystemVerilog, and the layout is made with OpenROAD-flow-scripts and our own Tcl hooks.

![pdp_slice as signed off, after its route and three ECO rounds (run S12 eco3; the fourth round adds 40 delay cells)](runs/pictures/pdp_slice_routed_eco3.png)

## Status

The RTL is frozen (commit 9f1ce39, see the implementation plan, section "RTL freeze"). Since then
the top takes `tm<k>_sop[1]` from the slice pin instead of a tie of its own, which changes no
value at any port. The
slice is signed off. The top is routed (run T14) and not signed off, and its closure is under
way. Figures are from the runs named, at the commits given in the run table
(`runs/README.md`).

- The slice reads SIGNOFF PASS with 28 checks passed on its fourth ECO round (run S12 eco4):
  setup +6.2 ps and hold +2.0 ps at SS. The fourth round gives the 17 MAC control inputs of
  each slice the hold margin that the top needs through the slice's views (design review
  R3-3). A rebuild of the slice from a clean checkout into an empty build folder (run S13)
  reproduced S12's routed netlist and DEF, and those of its first two ECO rounds, byte for byte;
  its last two rounds and its sign-off had not run when that pass closed. The rebuild started
  again on a new machine from an empty build folder (run S14): the routed GDS took 2 h 3 min at
  8 threads, and its four ECO rounds and sign-off had not finished at this commit.
- The top's last routed run (T14) reads SIGNOFF OPEN with 22 checks passed. Its misses and the
  fixes made since are in the design review (R3-1 to R3-7) and in `signoff/pending`. The strip's
  lane chains, the arbiter's loop and the distributor's broadcast are wire-bound (-380.8,
  -190.1 and -287.1 ps on T14's routed wire, and the kit update takes another 46 to 74 ps), so
  the repairs before routing now use the strip's RC and the merge cells go into bands by bit
  (runs T15 to T17, see the plan, section "Timing across the strip"). Run T17 reads -74.1 ps
  (TNS -2.4 ns) with its global route's parasitics, against T14's -197.2 ps (-109 ns), and its
  last overflow is on the eight `tm<k>_sop[1]` tie nets. These ports now come from the slice pin
  above each (the slice's view gives tied outputs their constant); run T18 with this change had
  not reached its global route at this commit. The static IR miss has a
  found cause and a fix in the grid (our own analysis: 1.23% on VSS, 1.01% on VDD), not yet
  through a routed top.
- Every miss stands in `signoff/pending` with its figure.

| target | limit | measured | from |
|---|---|---|---|
| clock, slice | 1.0 GHz at SS, 0.63 V, 100 C | sign-off: setup +6.2 ps at SS, +124.4 ps at FF; hold +2.0 ps at SS, +4.3 ps at FF; both modes | run S12 eco4 |
| clock, top | 1.0 GHz | sign-off on the routed top: setup -380.8 ps at SS (lane chain), hold -42.3 ps at SS and -34.9 ps at FF (MAC control inputs); with the slice's fourth round the MAC inputs read +32.5 ps at SS and +6.0 ps at FF on the same database (own STA) | run T14; S12 eco4 views |
| parse latency | 11 cycles or fewer | 10 cycles, longest over the slice testbench's runs (bound 2 + 2N + W, idle cycles counted) | slice testbench, commit 9f1ce39; sign-off bench, run S12 |
| throughput | 400 Gb/s offered on every port, 100% delivered, frames of 192 bytes and longer | workload 400.09 Gb/s, 100%, longest lane wait 2 cycles; `line_rate` run with starts placed by arrival: 99.93% to 100% of line time kept at 192, 193, 225, 229, 256, 257, 512, 1,518 and 9,216 bytes and a random mix, no frame lost | top testbench, commit 3e0c382 |
| slice cells | about 30,000 planned (limit file 60,000 at synthesis, 1.5 times that allowed) | 61,378 at synthesis (since commit 3f137c6; 61,317 before), 73,444 standard cells routed | runs S12, S12 eco3 |
| top cells | about 18,000 planned (limit file 36,000) | 23,084 at synthesis (own logic, slices as blocks), 30,670 routed | T10 synthesis, run T14 |
| slice utilization | 56% at RTL freeze | 56.2% at synthesis on the frozen outline, 70.6% routed | run S12 eco4, `make checks-slice-targets` on S12 eco3 |
| slice outline | twice as tall as wide; locked die area 20,700 to 20,800 um2 | 102.384 x 203.04 um die, 20,788 um2 (goals check passes) | runs S9 to S12 eco4 |
| top outline, channels | 10 um or less | 908.66 x 284.31 um die with the frozen slice, channels 9.936 um, 75 um strip | run T14, `make checks-top-targets` |
| top strip routing (DR-8) | global route without overflow | 0 overflow on the whole top after its tree, resistance-aware (M4 34.2%, M6 46.2%, M7 23.6%); with the merge cells in bands, 2,852 overflow, all on the eight `tm<k>_sop[1]` tie nets, since taken from the slice pins (global route not yet run) | runs T14, T17, T18 |
| slice routing | clean | 0 router violations; DRC and LVS pass in sign-off | runs S12, S12 eco4 |
| top routing | clean | 4,419 router violations after two iterations | run T14 |
| SLVT share | 32% of cells or less | slice 12.0% routed, top 14.6% routed | `make checks-slice-targets checks-top-targets` on runs S12 eco3 and T14 |
| static IR drop | 1.0% slice, 2.0% top | slice 0.76% on VDD, 0.68% on VSS; top 809% on VDD (strip's lowest row outside the straps) and 2.55% on VSS in sign-off; with the fixed grid our own analysis reads 1.01% on VDD and 1.23% on VSS (not sign-off) | sign-off runs S12 eco4 and T14; own analysis on T14's database |
| routing layers | slice M1 to M6, top M1 to M7 | slice wires on M1 to M6; top signal wires on M1 to M7, supplies up to M9 | `make checks-slice-targets checks-top-targets` on runs S12 eco3 and T14 |
| flat timing across both levels | setup and hold met in both modes at SS and FF | functional mode: setup -381.8 ps and hold -35.5 ps at SS, +109.5 ps and -30.6 ps at FF; shift mode: setup +5,178.4 ps and hold -30.3 ps at SS, +5,494.0 ps and -28.7 ps at FF | `make checks-flat` on T14 with S12 eco3 |
| functional checks | testbench, coverage, mutants | slice: 15 bench items pass, coverage 100% lines and 99.1% branches, mutants 96.7% (control 90.0%); top: 14 bench items pass in T14's run, 11 runs pass since `line_rate` was added, coverage passes, mutants 93.3% (control 95%, survivors 6, 17, 109) | sign-off runs S12 eco4 (slice) and T14 (top); CI on commit 07cbcf7 |
| scan and reset at gate level | every chain shifts, no control output unknown after reset | slice: 8 chains shift end to end (longest 1,926 flops) and four-state reset passes on the signed-off database; top: 12 chains shift and four-state reset passes on the placed database | `make slice-scan-sim slice-four-state` on run S12 eco3; `make gate-sims` on run T4 |

Open: a top run with the bands by bit and the fixed grid through its global route (run T17),
then a detailed route to the router's end and the top's ECO round on the routed database; if
the lane chain and the arbiter's loop stay short with the kit update's share left, the RTL
change that the plan names (a register where each slice's bits enter the chain); the slice's
rebuilt database through its last round and sign-off; the kit-update ECO, which swaps all
15,402 of the slice's scan flops to a wider cell and so needs a placement step that may move
their neighbours.

Mutants that survived the `mutants` checks of runs S12 eco3 (slice) and T14 (top): slice 6 (the saturation of a waiting
event count at 255, which no legal input reaches), 100 (stage 2's `middle_valid` reset to 1)
and 109 (the output
register's clock-gate enable held on, which changes only data that the specification leaves
free while `vec_tx_valid` is low); top 6 and 109 (a distributor clock gate held open, seen only
in returned fields while `vec_rx_valid` is low) and 17 (a lane register's clock gate held open,
which then loads the zeros that an idle lane holds anyway). Top 24 (the arbiter's lane select
without reset) is now caught by the top testbench's `reset_backlog` run, which resets the core
while eight vectors wait for the lanes and checks that no lane carries a vector from the
fourth cycle of the reset on, as the interface specification now states (section "Resets and
crossings"). The top's sign-off run T14 reads 28 of 30 mutants caught (93.3%, control 95%)
with 14 bench items passing.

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
| `doc/` | the implementation plan, the interface specification, the design review |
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
| `make slice-eco`, `make top-eco` | ECO rounds on the routed database (slew and timing repair with extracted parasitics, reroute of the changed nets, fill), each written as its own flow variant with the flow's report and GDS; the slice's four rounds are part of `make signoff`; the top's round routes its changed nets with five extra iterations and has not been run |
| `make kit-update`, `make slice-kit-eco`, `make top-kit-eco` | the kit update's banned cells and scaled RC under `build/`, and the ECO round that takes them (not yet run on either level) |
| `make slice-picture`, `make top-picture` | layout pictures of the routed levels |
| `make signoff` | every level from its sources to GDS, then `signoff run` on both levels and our own checks and gate-level runs, with a pass or fail line for each (hours, outside CI) |
