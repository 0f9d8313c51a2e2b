# Bittern-PDP

Bittern-PDP is the eight-port header parser and deparser of one pipe of a 25.6 Tb/s switch,
on ASAP7 at 1.0 GHz. Each 400G port has a hardened slice (`pdp_slice`, placed eight times,
with nine SRAM macros) that parses every frame into a 512-bit header vector for the
match-action pipe, holds the frame until the vector returns, writes the returned fields
back, and sends the frame to the traffic manager. The top level (`pdp_top`) joins the slices
to two vector lanes and holds the AHB-Lite registers and the port counters. The RTL is
SystemVerilog, and the layout is made with OpenROAD-flow-scripts and our own Tcl hooks.

![pdp_slice after its first detailed route](runs/pictures/pdp_slice_routed_s8.png)

## Status

First full pass, under way. Both levels are placed at 1.0 GHz within the timing bar of the
trial netlist. The slice has a GDS from a first-pass detailed route, capped at two router
iterations, and its first full `signoff run` (run S8), which fails on the route's violations
and shorts and on small timing misses. Every miss stands in `signoff/pending`. The top has
been through its own clock tree, repair and a global route without overflow (run T9) against
clock-tree views of the slice, and through its tree again against the routed slice's views
(run T10). Nothing is signed off. Figures are from the runs named, at the commits given in
the run table (`runs/README.md`).

| target | limit | measured | from |
|---|---|---|---|
| clock, slice | 1.0 GHz at SS, 0.63 V, 100 C | sign-off on the routed slice: setup -17.9 ps at SS (32 endpoints), hold -1.5 ps at FF (8 endpoints); global route +7.2 ps, placed -19.3 ps | run S8 |
| clock, top | 1.0 GHz | placed +2.3 ps (T9); after its own trunk, tap balance and repair against the routed slice's views +10.1 ps setup and -15.3 ps hold (T10, flow's estimate) | runs T9, T10 |
| parse latency | 11 cycles or fewer | 10 cycles, longest over the slice testbench's runs (bound 2 + 2N + W, idle cycles counted) | slice testbench, commit 9f1ce39; sign-off bench, run S8 |
| throughput | 400 Gb/s offered on every port, 100% delivered | 400.09 Gb/s, 100%, longest lane wait 2 cycles | top testbench `workload`, commit 9f1ce39 |
| slice cells | about 30,000 planned (limit file 60,000 at synthesis, 1.5 times that allowed) | 61,317 at synthesis (54,799 logic cells as sign-off counts them) | run S8 |
| top cells | about 18,000 planned (limit file 36,000) | 13,586 at synthesis (own logic, slices as blocks) | top synthesis, commit ff02788 |
| slice utilization | 56% at RTL freeze | 57.3% at synthesis, 71.8% routed (cells, hold buffers and taps with the macros) | run S8, `make checks-slice-targets` and sign-off |
| slice outline | twice as tall as wide | 101.52 x 200.88 um die | run S2 |
| top outline, channels | 10 um or less | 901.75 x 282.15 um die, 10 um channels, 75 um strip | top floorplan, commit ff02788 |
| top strip routing (DR-8) | global route without overflow | 0 overflow on the whole top after its tree and 3,252 hold buffers, M2 37%, M4 37%, M6 25% used | run T9 |
| slice routing | clean | 4,097 router violations after two iterations, 51 DRC markers, 168 shorts | run S8 |
| SLVT share | 32% of cells or less | slice 11.7% routed | run S8, `make checks-slice-targets` |
| static IR drop | 1.0% slice, 2.0% top | slice 0.65% (4.54 mV), with the stated macro power; top not run | run S8 sign-off |
| routing layers | slice M1 to M6, top M1 to M7 | slice wires on M2 to M6 | run S8, `make checks-slice-targets` |
| functional checks | testbench, coverage, mutants | slice: 15 bench items pass, coverage 100% lines and 99.1% branches, mutants 93.3% (control 90.0%); top: 9 runs pass, coverage 96.8% lines and 94.9% branches, mutants 27 of 30 and 19 of 20 | sign-off run S8 (slice), `signoff run --only` at commit bab6126 (top) |
| scan and reset at gate level | every chain shifts, no control output unknown after reset | slice: 8 chains shift end to end (longest 1,926 flops) and four-state reset passes on the routed database; top: 12 chains shift and four-state reset passes on the placed database | `make slice-scan-sim slice-four-state GATE_SLICE_STAGE=6_final` on run S8; `make gate-sims` on run T4 |

Open: a clean detailed route of the slice (the capped route ends at 4,097 violations, with M2
and M3 crowded at 71.8% utilization, so the outline or the placement changes first), the
routed slice's small setup and hold misses (for the ECO), the scan_out port buffers, the top's
hold after its tree against the routed slice's views (-15.3 ps), the top's global route, which
ended with 0 overflow in T9 but with 5 in T10 and did not end in T8, the top's detailed route, GDS and sign-off run, flat
timing, the top's IR drop, and the kit-update ECO. Nothing is signed off.

Mutants that survive (numbers from the `mutants` check): slice 6 (the saturation of a waiting
event count at 255, which no legal input reaches), 7 (the done bit of region 0's parse state
held at 0 in stage 2), 100 (stage 2's `middle_valid` reset to 1) and 109 (the output
register's clock-gate enable held on, which changes only data that the specification leaves
free while `vec_tx_valid` is low); top 6 and 109 (a distributor clock gate held open, seen only
in returned fields while `vec_rx_valid` is low), 17 (a lane register's clock gate held open,
which then loads the zeros that an idle lane holds anyway) and 24 (the arbiter's lane select
without reset, seen only in the first cycles of a core reset, which the specification leaves
open).

Slice 7 now has a test. It shows when the table ends a parse after Ethernet with TCP or UDP as
the end protocol: stage 3 then parses the bytes behind the Ethernet header of a frame that
started in region 1, and the vector carries TCP or UDP fields. The `end_protocols` case in the
`basic` run finds 12 of its vectors wrong with the mutant made by hand. The `mutants` check has
not been run again with the new case.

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
| `make top-cts`, `make top-groute` | the top through its own clock trunk, the tree below its taps and timing repair, then the flow's global route with repair (needs the slice's views from its clock-tree stage or later) |
| `make slice-final` | the slice through clock tree, routing, fill and GDS |
| `make slice-views` | the slice's LEF and its slow, typical and fast timing views for the top, from the routed slice (or the stage named by `SLICE_VIEW_STAGE`) |
| `make checks-slice-targets`, `make checks-flat` | our own target checks (utilization, SLVT share, routing layers, channels) and flat timing across both levels |
