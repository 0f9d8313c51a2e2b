# Run records

One line for each run that decided something. Stage is the last stage reached. Timing is at
the slow corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty; before the
clock tree it uses ideal clocks and the platform's estimated wire RC. Overflow is the global
router's, DRC the router's violation count. Area is standard cells (without taps and fill)
plus macros.

`signoff.csv` holds the main figures of the last recorded sign-off run of each level. It is
written by `signoff run signoff/NAME.toml --record` and not edited by hand.

| run | commit | level | stage | WNS (ps) | TNS (ps) | hold WNS (ps) | overflow | DRC | area (um2) | record |
|---|---|---|---|---|---|---|---|---|---|---|
| S1 | 6a69133 with an earlier pin script | pdp_slice | global placement | -23.9 | -149 | not read | not read | not run | not read | [slice placement](records/slice_placement.rst) |
| S2 | 422c3d6 | pdp_slice | global placement | +3.1 | 0 | -0.4 | 0 | not run | 9,808 + 2,481 | [slice placement](records/slice_placement.rst) |
| T1 | 612d5b3 (top RTL before the tm_sop tie of b0bb6a1) | pdp_top | global placement | +36.2 | 0 | +3.5 | not run | not run | 4,130 + 8 slices | [top placement](records/top_placement.rst) |
| S3 | RTL 0165a5d, hooks before 43bb91c | pdp_slice | clock tree, stopped in setup repair | -424.9 | -190,741 | not read | not run | not run | not read | [slice clock tree](records/slice_clock_tree.rst) |
| S4 | RTL 0165a5d, hooks before 43bb91c | pdp_slice | clock tree, hold repair failed (RSZ-0060) | -45.3 | not read | 14,237 endpoints failing | not run | not run | not read | [slice clock tree](records/slice_clock_tree.rst) |
| S5 | RTL 0165a5d, flow 43bb91c | pdp_slice | global route; detailed route killed (out of memory) in its second pass | -53.5 | -290 | +5.0 | 0 | 31,324 after the first pass | not read | [slice clock tree](records/slice_clock_tree.rst) |
| S6 | 5b95ee2, routing capacities of this commit | pdp_slice | global route with repair; detailed route under way at this commit | -12.4 | -39.9 | repaired (1,068 hold cells) | 0 | not run | not read | [slice clock tree](records/slice_clock_tree.rst) |
| T2 | d79cb93, with pin-script fixes not in this commit | pdp_top | global route of the strip, failed | not read | not read | not read | 121 | not run | not read | [top placement](records/top_placement.rst) |
| T3 | c839b83, with placement guides not in this commit | pdp_top | global route of the strip | -911.4 (global route), -303.8 (placed) | -524,810 | +12.7 slow, -61.2 fast | 0 | not run | not read | [top placement](records/top_placement.rst) |
| S7 | 5543564 (RTL 5b95ee2) | pdp_slice | detailed route, stopped in its third pass | -12.4 (global route) | -39.9 | repaired (1,068 hold cells) | 0 | 27,293 after the first pass, 4,193 after the second | not read | [slice clock tree](records/slice_clock_tree.rst) |
| S8 | 9f1ce39 RTL, flow 37b5bbc | pdp_slice | GDS from a detailed route capped at two iterations; full sign-off run | +7.2 (global route), -17.9 (sign-off, routed, SS) | 0 (global route), sign-off: 32 endpoints fail | +0.6 (749 hold cells), -1.5 at FF (sign-off) | 0 | 4,097 router violations (3,322 at sign-off), 51 DRC markers, 168 shorts | 11,623 + 2,481 routed | [slice clock tree](records/slice_clock_tree.rst), [slice route](records/slice_route.rst) |
| T4 | 5543564 RTL, 135fc3c hooks with the earlier held-net set | pdp_top | global route of the strip | not useful (placed slice's views) | not read | not read | 0 | not run | 4,737 + 8 slices | [top placement](records/top_placement.rst) |
| T5 | top RTL of 5543564, earlier version of the 135fc3c hooks | pdp_top | clock trunk, tap balance and repair; global route not finished | -514.5 (placed), -33.5 (after the tree and repair) | -233,990 (placed), -5,691 | -34.1 after 2,785 hold cells | not read | not run | 4,574 + 8 slices | [top placement](records/top_placement.rst) |
| T6 | 135fc3c | pdp_top | global placement | -174.1 | -80,189 | -60.8 (placed, ideal clocks) | not run | not run | not read | [top placement](records/top_placement.rst) |
| T7 | 749a607 | pdp_top | global placement | -84.8 | -632 | -60.8 (placed, ideal clocks) | not run | not run | 3,719 + 8 slices | [top placement](records/top_placement.rst) |
| T8 | d1f42ce (S8 clock-tree views) | pdp_top | global route, stopped in its first call | -31.6 (placed), -66.8 (after the tree and repair) | -31.6 (placed), -398 | -1.25 (3,261 hold cells) | 45,964 at the fifth extra round | not run | not read | [top placement](records/top_placement.rst) |
| T9 | fea0aeb, global route without its repair from 5822d43 (S8 clock-tree views) | pdp_top | global route; detailed route stopped in its first iteration | +2.3 (placed), +10.1 (after the tree and repair) | 0 | +0.71 (3,252 hold cells) | 0 | not run | not read | [top placement](records/top_placement.rst) |
| T10 | bae5ea0 (T9's placement, routed S8 views) | pdp_top | global route, failed (GRT-0116) | +10.1 (after the tree and repair) | 0 | -15.3 (2,166 hold cells) | 5 after two rounds (55,264 at the fifth extra iteration) | not run | not read | [top placement](records/top_placement.rst) |
| S9 | RTL 9f1ce39, frozen outline (102.384 x 203.04 um) | pdp_slice | global route; its route after repair did not end and the run was stopped | -36.7 (placed), +6.3 (tree), +11.5 (global route repair, margin 30) | 0 (global route repair) | -41.2 after 379 hold buffers (margin 10) | 0 (99 at the fifth extra iteration, 0 after the thirtieth) | not run | 10,085 + 2,481 placed | [slice route](records/slice_route.rst) |
| S9b | S9's placement, clock tree without the non-default rule | pdp_slice | global route without repair (experiment) | +6.3 (tree) | not read | -23.9 (tree) | 0 after three extra iterations | not run | not read | [slice route](records/slice_route.rst) |
| T11 | 79eb079 (T10's tree database, routed S8 views) | pdp_top | detailed route capped at two iterations, fill and GDS; sign-off run stopped before routing and DRC ended | -872.5 (sign-off, SS) | not read | -155.2 (sign-off, SS) | 0 (eleventh extra iteration) | 2,419 router violations, LVS 143 shorts | 3,957 + 163 taps + 8 slices routed | [top route](records/top_route.rst) |
| S10 | 044e4fa (frozen RTL and outline, a new start) | pdp_slice | global route; the flow's repair, then its incremental route did not end and the run was stopped | +6.3 (tree) | not read | -23.9 (tree), -16.8 after the flow's repair | 0 (third extra iteration) | not run | not read | [slice route](records/slice_route.rst) |
| S11 | 3f137c6 (synthesis with unpacked arrays as registers), global-route hook of 072082f | pdp_slice | GDS from a detailed route capped at two iterations | -50.3 (global route, before repair), +16.6 (after) | 0 (after repair) | -2.5 (433 hold buffers) | 0 | 3,202 router violations | not read | [slice route](records/slice_route.rst) |
| S12 | 37e7056 (S11's global route, route to the router's end) | pdp_slice | GDS; full sign-off run | +16.6 (global route), -34.8 (sign-off, SS) | -6,520 (sign-off, SS) | -6.7 at SS, -7.6 at FF (sign-off) | 0 | 0 router violations, LVS clean | 11,599 (sign-off's cell area) | [slice route](records/slice_route.rst) |
| T12 | 044e4fa to its tree (S10's tree views), global route at 072082f | pdp_top | global route; its repair was stopped in repair_design (3,000 of 46,163 nets in 16 minutes) | +10.0 (tree, placement parasitics), -757.3 (global-route parasitics) | -648,177 (global-route parasitics) | -1.8 (tree), -209.5 (global-route parasitics) | 0 | not run | not read | [top route](records/top_route.rst) |
| T13 | cb577f9 (S12's routed views) | pdp_top | clock tree and its repair | +10.0 (tree, placement parasitics) | not read | -32.7 (1,680 hold buffers) | not run | not run | not read | [top route](records/top_route.rst) |
| S12 eco | c1aad0e (ECO round on S12) | pdp_slice | ECO round: repair with extracted parasitics, reroute of 1,008 nets, GDS; sign-off with a scratch configuration | -11.2 (own extraction), -17.0 (sign-off, SS) | -48.8 (own extraction) | met (sign-off) | not run | 0 router violations, LVS clean | not read | [slice route](records/slice_route.rst) |
| S12 eco2 | c1aad0e (second round on the first) | pdp_slice | ECO round, GDS; sign-off with a scratch configuration | +12.9 (own extraction), slack check passes (sign-off) | 0 | met (sign-off) | not run | 0 router violations, LVS clean | not read | [slice route](records/slice_route.rst) |
| S12 eco3 | 3b13c00 (third round on the second, with slew repair) | pdp_slice | ECO round, GDS; full sign-off run with `--record`: SIGNOFF PASS | +12.8 (own extraction), +6.2 (sign-off, SS) | 0 | +2.4 at SS, +5.0 at FF (sign-off) | not run | 0 router violations, DRC and LVS pass | 11,651 (sign-off's cell area) | [slice route](records/slice_route.rst) |
| T14 | 3b13c00 (T13's tree database), sign-off at 5b9e6a8 | pdp_top | resistance-aware global route, detailed route capped at two iterations, fill and GDS with the signed-off slice's GDS; full sign-off run with `--record`: SIGNOFF OPEN | -197.2 (global-route parasitics), -380.8 (sign-off, SS) | -109,494 (global-route parasitics), -245,700 (sign-off, SS) | -38.0 (global-route parasitics), -42.3 at SS (sign-off) | 0 (tenth extra iteration) | 4,419 router violations, 4,129 in sign-off's routing check, LVS 310 shorts | 3,918 + 163 taps + 8 slices routed | [top route](records/top_route.rst) |
| S12 eco4 | 07cbcf7 (fourth round on the third, MAC control inputs held against -100 ps) | pdp_slice | ECO round, GDS; full sign-off run with `--record`: SIGNOFF PASS | +13.2 (own extraction), +6.2 (sign-off, SS) | 0 | +2.0 at SS, +4.3 at FF (sign-off) | not run | 0 router violations, DRC and LVS pass | 11,655 (sign-off's cell area) | [slice route](records/slice_route.rst) |
| S13 | 58e7bef, ECO rounds at ef589eb (clean clone, empty build folder) | pdp_slice | GDS and the first two ECO rounds, byte for byte S12's; the third round running at the close | -34.8 (routed), -11.2 (first round) | as S12 | as S12 | 0 | 0 | as S12 | [slice route](records/slice_route.rst) |
| T15 | ef589eb (eco3 views) | pdp_top | global route stopped in its seventh extra iteration | -176.6 (placed, strip RC), -188.6 (tree and repair, strip RC) | -68,755 (tree) | -8.1 (tree) | 44,244 at the fifth extra iteration | not run | not read | [top route](records/top_route.rst) |
| T16 | 07cbcf7's bands with the table band of 29 registers, T15's floorplan | pdp_top | placement; stopped when the flow redid its floorplan after `pdn.tcl` changed | -341.7 (placed, strip RC) | not read | not read | not run | not run | not read | [top route](records/top_route.rst) |
| T17 | 07cbcf7 (eco3 views; floorplan redone with the new M7 pitch) | pdp_top | tree and repair; the flow's global route stopped in its eighth extra iteration, then our own global route with two extra iterations judged timing | -243.6 (placed, strip RC), -177.2 (tree, strip RC), -74.1 (global-route parasitics) | -2,420 (global-route parasitics) | -43.8 (global-route parasitics) | 2,852 (the eight `tm<k>_sop[1]` tie nets) | not run | not read | [top route](records/top_route.rst) |
| S14 | 076714c (new machine, empty build folder) | pdp_slice | GDS of the base route (2 h 3 min at 8 threads); ECO rounds running at the close | not read | not read | not read | not read | 0 router violations | not read | [slice route](records/slice_route.rst) |
| T18 | b659512 (`tm<k>_sop` from the slice pins; views from S14's tree stage) | pdp_top | placement; lost with its machine, repeated as T19 | not comparable (tree-stage views) | not read | not read | not run | not run | not read | [top route](records/top_route.rst) |
| S15 | 91edd0d (third machine, empty build folder; ECO rounds at 8 threads) | pdp_slice | GDS in 47 min at 8 threads, four ECO rounds in 89 min, views, full sign-off run with `--record` (22 min at 4 threads), then again without it: SIGNOFF PASS, 28 and 29 checks | -34.8 (routed), +13.2 (own extraction, fourth round), +6.2 (sign-off, SS) | 0 | +2.0 at SS, +4.3 at FF (sign-off) | 0 | 0 router violations, DRC and LVS pass | 11,655 (sign-off's cell area) | [slice route](records/slice_route.rst) |
| T19 | 91edd0d (views from S15's tree stage) | pdp_top | resistance-aware global route, detailed route to the router's end (0 violations after six iterations, 1 h 23 min at 6 threads), fill and GDS with the slice's base GDS; ECO round started | -196.0 (tree, strip RC), -4.1 (flow's global route), -60.2 on the chain and -104.5 worst (global route with two extra iterations), -39.1 (routed, own extraction) | -10.7 (flow's global route), -729.5 (routed) | -53.3 (flow's global route), -51.4 (routed) | 0 | 0 router violations | not read | [top route](records/top_route.rst) |
| T21 | entry registers and distributor copies midway in each half (views from S15's tree stage) | pdp_top | resistance-aware global route | -149.3 (tree, strip RC), -16.4 (flow's global route), -20.4 on the chain and -64.9 worst (global route with two extra iterations) | -83,731 (tree), -97.6 (flow's global route) | -58.7 (flow's global route) | 0 | not run | not read | [top route](records/top_route.rst) |
| S15 kit1 | 5232c86 with the per-axis bound of 7cd5336 (kit update, first round on S15's fourth round) | pdp_slice | kit ECO round: 15,402 flops swapped, 15,027 cells shifted (mean 0.073 um), 45,939 nets routed, GDS (46 min at 8 threads); the first start stopped at the 2 um move bound | -11.4 (start, kit rules), -17.3 (rerouted, own extraction) | -102.3 | -4.9 at SS, -3.8 at FF | not run | 0 router violations | not read | [kit update](records/kit_update.rst) |
| S15 kit | 7cd5336 (second kit round, first try) | pdp_slice | kit ECO round: 177 cells added, 592 shifted, route stopped at its 64th iteration | -14.0 (rerouted, own extraction) | -202.9 | +4.3 at SS, -0.5 at FF | not run | 183 router violations | not read | [kit update](records/kit_update.rst) |
| T20 | 55d7e76 (entry registers, distributor copies one pitch out; S15's fourth-round views) | pdp_top | GDS by `make top-final` in 2 h 24 min at 8 threads: tree, resistance-aware global route, detailed route to the router's end (0 violations after six iterations, 1 h 23 min); ECO round started | +1.6 (tree, strip RC), +64.2 (flow's global route), +49.2 (routed, own extraction; +173.5 at FF) | 0 (global route, routed) | +5.0 (tree, strip RC), -53.5 (global route), -52.5 at SS and -40.5 at FF (routed) | 0 | 0 router violations | not read | [top route](records/top_route.rst) |
| S15 kit, second try | 567eea1 (second kit round without row shifts, 35 ps margin) | pdp_slice | kit ECO round: 210 cells added at the nearest free sites, GDS | +13.1 (repaired), -39.4 (rerouted, own extraction) | -274.3 | +3.9 at SS, +4.5 at FF | not run | 0 router violations | not read | [kit update](records/kit_update.rst) |
| S15 kit1, rerun | 3b32c57 (kept M1 and M2 wires over moved cells rerouted; on S15's fourth round) | pdp_slice | kit ECO round: 15,402 flops swapped, 3,200 more nets rerouted, GDS; its second round stopped at the 2 um move bound (19 cells up to 2.484 um) | -17.6 (rerouted, own extraction) | -187.6 | -3.1 at SS, -5.5 at FF | not run | 0 router violations | not read | [kit update](records/kit_update.rst) |
| S15 eco5 | f981f35 (fifth slice round: -20 ps minimum input delay on mac_data, per-endpoint delay cells; on S15 eco4) | pdp_slice | ECO round in 21 min at 8 threads (225 delay cells), views, sign-off with `--record` (24 min at 4 threads): SIGNOFF PASS, 28 checks; a first try with the flow's hold repair read -23.7 ps after its reroute | +13.2 (own extraction), +6.2 (sign-off, SS) | 0 | +1.2 at SS, +2.9 at FF (own); +5.0 (sign-off) | 0 | 0 router violations, DRC and LVS pass | 11,669 (sign-off's cell area) | [slice route](records/slice_route.rst) |
| T20 ECO round | f981f35 (hold mend; S15 eco4's views, then S15 eco5's) | pdp_top | ECO round on T20's base route, 78 min at 8 threads on eco4's views (236 slice pins short at FF, -4.0 ps), then 85 min on eco5's views; sign-off with `--record` on the second: slack (hold) and electrical open, structure and crossings mended in the configuration afterwards; flat timing fails | +19.1 (rerouted, own extraction), +14.3 (sign-off, SS; views without wires), -129.3 (flat, SS) | 0 (sign-off) | -2.7 at SS, -0.1 at FF (sign-off); -14.6 at SS (flat) | 0 | 0 router violations; routing, LVS and IR pass in sign-off | not read | [top route](records/top_route.rst) |
| S15 kit1 and kit, on eco5 | 7c283d7 (kit rounds on S15 eco5) | pdp_slice | first round: 15,402 swaps, 0 router violations; second round: 285 cells added, 1,184 shifted, 854 kept wires rerouted, route stuck at 489 violations to its 64th iteration | -22.1 (first, rerouted), +25.5 (second, repaired), -13.4 (second, rerouted) | -1,418.5 (first), -156.0 (second) | -2.2 at SS, -5.9 at FF (first); +2.2 at SS, -1.2 at FF (second) | not run | 0 (first), 489 (second) | not read | [kit update](records/kit_update.rst) |
| T23 | 4719f53 (slice views that time their wires); detailed route onward at 26ada28 | pdp_top | GDS by `make top-final` (8 threads): synthesis 52 s, floorplan 2 min, placement 32 min, tree and repair 16 min, global route 14 min; ended by the stop in its detailed route, then taken up again from its global route: detailed route 81 min (0 violations after five iterations, 20.5 GB), final report 10 min, GDS 28 s; 2 h 36 min in all | -206.9 (tree, before repair), -54.9 (after repair, strip RC), +29.7 (flow's global route), +30.8 (routed, own extraction; +170.7 at FF) | -21,290.5 (tree), 0 (global route, routed) | +5.0 (after repair), -66.1 (global route), -75.4 at SS and -56.7 at FF (routed) | 0 | 0 router violations | not read | [top route](records/top_route.rst) |
| S15 kit, M3 try | 7c283d7 with M3 in the kept-wire test (second kit round on S15 eco5) | pdp_slice | 4,128 kept nets rerouted besides the changed ones, two restarts on pin access (DRT-1231), route stuck at 1,308 violations | -16.2 (rerouted, own extraction) | -242.0 | +2.0 at SS, -1.8 at FF | not run | 1,308 router violations | not read | [kit update](records/kit_update.rst) |
| S15 kit (reroute of every net) | 309f843 (second kit round routes every net again inside its guides; on S15 eco5's kit1) | pdp_slice | kit ECO round in 75 min at 4 threads: 285 cells added, 199 resized, 1,184 shifted, every net routed again, 0 violations after five iterations | +25.5 (repaired), -3.5 (rerouted, own extraction; +118.6 at FF) | -15.2 | +1.0 at SS, +1.8 at FF | not run | 0 router violations | not read | [kit update](records/kit_update.rst) |
| S15 kit, kept-wire third round | 309f843 with a third round that keeps wires (15 ps margin; on the second round) | pdp_slice | 59 cells added, 232 shifted, 946 nets routed, one restart on pin access (DRT-1231), route stuck at 71 violations to its 64th iteration | +15.6 (repaired), -17.4 (rerouted, own extraction) | -90.9 | +5.9 at SS, +4.0 at FF | not run | 71 router violations | not read | [kit update](records/kit_update.rst) |
| S15 kit, third round routing every net | 309f843 with a third round like the second (35 ps margin; on the second round) | pdp_slice | 57 min at 4 threads: 64 cells added, 35 resized, 265 shifted, 0 violations | +26.2 (repaired), -4.8 (rerouted, own extraction; +120.8 at FF) | -7.2 | +1.9 at SS, +2.5 at FF | not run | 0 router violations | not read | [kit update](records/kit_update.rst) |
| T23 ECO round | 309f843 to 7060025 (hold margin 15 ps, `scan_en` buffer after the repair; on T23's base route) | pdp_top | ECO round, 8 threads: extraction, repair (hold 35 min, 1,773 endpoints), 3,168 cells added; detailed route stopped three times on pin access (DRT-1231) and the round wrote no database; 2 h 35 min | +30.8 (routed, own extraction), +13.9 (repaired); flat before the round +8.2 | 0 | -75.4 at SS, -56.7 at FF (routed); +20.4 at SS, -2.6 at FF (repaired); flat before the round -81.6 | not read | route not finished (24,726 and 26,701 violations after the first iteration of the second and third attempts) | not read | [top route](records/top_route.rst) |
| S15 kit sign-off | 7060025 | pdp_slice | `signoff run signoff/pdp_slice_eco.toml --record` on S15 kit: SIGNOFF OPEN, 28 passed, slack open | -3.5 (sign-off, SS) | -15.2 | +1.8 | not run | 0 (routing, DRC and LVS pass) | 11,929 cells (um2) | [kit update](records/kit_update.rst) |
| T23 ECO round, second start | 7060025 (kept M1 and M2 wires within 0.3 um of a new cell routed again) | pdp_top | ECO round, 8 threads: same repair, 22,445 nets routed, 0 router violations after seven iterations, final report and GDS written; not signed off; eco2 started and ended by the pass's close | +13.9 (repaired), -11.5 (rerouted, own extraction; +143.1 at FF) | -12.5 | +18.7 at SS, -8.1 at FF (rerouted) | not read | 0 router violations; 9 pins over the slew limit | not read | [top route](records/top_route.rst) |
| T24 | e99251f (top RTL as in 55d7e76; views of the slice's placed database at 4472653) | pdp_top | placement in 16 min at 6 threads, for the gate-level runs: with run S16's placed slice, 12 chains shift end to end (longest 15,488 flops) and four-state reset passes (28 control outputs) | not read | not read | not read | not run | not run | not read | [top route](records/top_route.rst) |
| S16 | e99251f (mended slice RTL; eco4 and eco5 with the 25 ps setup margin of 501bd55) | pdp_slice | GDS of the base route (1 h 9 min at 8 threads), five ECO rounds (eco4 stopped once and started again for the margin), views, full sign-off with `--record` (17 min at 8 threads): SIGNOFF FAIL on slack alone | -9.9 (routed, own extraction), -6.9 (eco5, own extraction), -9.8 (sign-off, SS; 16 endpoints from vec_tx_ready) | -17.7 (own), -52.2 (sign-off) | -6.1 at FF (routed); +5.6 at SS, +1.4 at FF (eco5, own); +1.4 (sign-off) | 0 | 0 router violations; routing, DRC and LVS pass in sign-off | 11,943 (sign-off's cell area) | [slice route](records/slice_route.rst) |
| T25 | 736f2b3 (top RTL as in 55d7e76; views and GDS of S16 eco5) | pdp_top | GDS by `make top-final` (8 threads): placement 9 min, tree and repair 14 min, global route 16 min (0 overflow), detailed route 1 h 29 min (0 violations after six iterations); 2 h 25 min in all | -46.6 (tree, after repair), +34.4 (flow's global route), +23.5 (routed, own extraction; +160.1 at FF) | -6,717.9 (tree), 0 (global route, routed) | +5.0 (tree), -54.9 (global route), -58.7 at SS and -45.3 at FF (routed) | 0 | 0 router violations | not read | [top route](records/top_route.rst) |
| T25 ECO round | 3f8490f (setup margin 30 ps; views of S16 eco5) | pdp_top | ECO round, 8 threads, 2 h 10 min: 3,301 cells added, 23,526 nets routed, 0 router violations after four iterations, final report and GDS; eco2 started and stopped; not signed off | +28.5 (repaired), +20.7 (rerouted, own extraction; +167.2 at FF) | 0 | +26.0 at SS, -5.9 at FF (rerouted) | not read | 0 router violations; 4 pins over the slew limit | not read | [top route](records/top_route.rst) |
| S17 | 6980326 (two output banks), 20d0640 (global route ends with its overflow) | pdp_slice | first global route failed (46 gcells over after repair); from the global route again: detailed route 33 min at 7 threads, five ECO rounds, views, full sign-off with `--record` | -3.1 (global route), -3.2 (routed, own extraction), +13.8 (eco5, own extraction), +14.9 (sign-off, SS) | -6.5 (routed, own), 0 (eco5, sign-off) | -8.9 at FF (routed); +7.3 at SS, +2.9 at FF (eco5, own); +4.8 (sign-off, FF) | 46, then 46 left to the router | 0 router violations; routing, DRC and LVS pass in sign-off: SIGNOFF PASS | 12,188 (sign-off's cell area) | [slice route](records/slice_route.rst) |
| T25 eco2 | 3f8490f (second ECO round on T25's first, with the views and GDS of S17 eco5) | pdp_top | ECO round, 8 threads, 2 h 39 min: 149 slew pins at start (into the slices' `vec_rx_data`), 233 cells added, 155 resized, route stopped once on pin access (DRT-1231), second attempt held 1,003 violations to its 64th iteration; GDS | +13.0 (start, S17 views), +16.7 (repaired), -15.7 (rerouted, own extraction) | -17.4 | +29.2 at SS, +10.0 at FF | not run | 1,003 router violations | not read | [top route](records/top_route.rst) |
| T25 ECO round sign-off | 3f8490f (`signoff run signoff/pdp_top.toml -D round=eco`, S17's views and GDS) | pdp_top | stopped after about 18 minutes to free memory: slack passes, slew 149 pins at SS, LVS fails on the slice's GDS (S16's in the top's GDS) | +7.1 (sign-off, SS) | 0 | +2.8 at FF | not run | not read | not read | [top route](records/top_route.rst) |
| T25 eco3 | e474833 (third ECO round on eco2, routes the nets of eco2's violations again) | pdp_top | ECO round, 6 threads, 1 h 28 min: 846 violation nets and 490 kept wires routed again, 31 cells added, 0 violations after six iterations; GDS; `signoff --only slack,electrical`, flat timing (functional), gate-level runs | +3.6 (rerouted, own extraction), -7.7 (sign-off, SS, one input-port path), -12.4 (flat, SS) | -20.4 (flat) | +8.9 at FF (sign-off); -51.3 at SS and -24.8 at FF (flat, bank flops into the entry registers) | not run | 0 router violations; 6 slew pins | not read | [top route](records/top_route.rst) |
| S17 kit1 | fff1644 (kit rounds move cells up to 10 um; on S17 eco5) | pdp_slice | three starts stopped at the detailed placer (DPL-0036) at bounds of 2, 2 and 6 um; with 10 um: 16,036 swaps, 16,207 cells moved (mean 0.081 um), 51,230 nets routed, 0 violations after six iterations, 62 min at 6 threads | -2.2 (start, kit rules), +0.5 (repaired), -13.2 (rerouted, own extraction) | -411.2 | +4.9 at SS, -3.5 at FF | not run | 0 router violations | not read | [kit update](records/kit_update.rst) |
| S17 kit | fff1644 (second kit round, every net routed again) | pdp_slice | killed once by the out-of-memory handler; then about an hour at 6 threads: 159 cells added, 372 resized, 789 moved, 0 violations after six iterations; kit views | +0.2 (repaired), -5.1 (rerouted, own extraction) | -10.0 | +10.9 at SS, +0.1 at FF | not run | 0 router violations | not read | [kit update](records/kit_update.rst) |
| S17 kit sign-off | fff1644 | pdp_slice | `signoff run signoff/pdp_slice_eco.toml --record`: SIGNOFF FAIL, 27 passed, slack open, clocks failed (one clock pin at 72.4 ps at TT) | -0.4 (sign-off, SS, 3 endpoints) | -0.7 | +0.1 | not run | 0 (routing, DRC and LVS pass) | 12,449 cells (um2) | [kit update](records/kit_update.rst) |
| flat, kit round input | f54fb9a (`checks-flat-func-slow` and `-fast` with `FLAT_HOLD_ENDS`; T25 eco3 with S17 kit, kit rules) | both | flat timing, functional mode, lists of endpoints short of 15 ps of hold: 1,144 at SS, 30,825 at FF (2,074 in the top) | -25.5 (flat, SS) | -91.4 | -41.7 at SS, -21.1 at FF | not run | not read | not read | [top route](records/top_route.rst) |
| S17 kit3, first try | f54fb9a (third kit round on S17 kit, clock pin moved, setup repair, kept wires) | pdp_slice | one clock pin moved to a nearer leaf, 60 cells added, 874 nets routed, one restart on pin access (DRT-1231), route held 1,511 violations from its sixth iteration; stopped | -2.8 (repaired) | -4.2 | +5.0 at FF (repaired) | not run | 1,511 router violations | not read | [kit update](records/kit_update.rst) |
| S17 kit3, routing every net | f54fb9a with `ECO_REROUTE_ALL` and 35 ps margin | pdp_slice | second try stopped after its route (STA-0341, the script edited during the run); third try about 70 min at 6 threads: 71 cells added, 141 resized, 403 moved, 0 violations after seven iterations; not used | +0.6 (repaired), -11.0 (rerouted, own extraction) | -72.1 | +10.8 at SS, +4.3 at FF | not run | 0 router violations, 2 slew pins | not read | [kit update](records/kit_update.rst) |
| T25 kit | f54fb9a (top kit round on T25 eco3 with S17 kit's views and GDS, flat hold lists, 8 threads) | pdp_top | first start stopped in the reading of the flat lists; second start: 7,501 swaps, 2,282 flat-hold delay cells at 2,038 endpoints, 14 drivers upsized, 6,934 cells moved, 52,974 nets routed, 0 violations after eight iterations; 813 of 1,178 clock nets rerouted; not used | +9.3 (repaired), -27.4 (rerouted, own extraction) | -140.3 | -76.0 at SS, -113.2 at FF | not read | 0 router violations, 21 slew pins | not read | [kit update](records/kit_update.rst) |
| T25 eco3 targets | d11533a (`make checks-top-targets` on T25 eco3) | pdp_top | our target checks pass: SLVT 18.9%, widest channel 9.936 um, every port at a buffer or a slice pin, signal wires on M1 to M7 | not run | not run | not run | not run | not read | 9,425 cells, 166,304 blocks (um2) | [top route](records/top_route.rst) |
| S17 kit3, clock only | d11533a (third kit round on S17 kit: one clock pin moved, no setup or design repair) | pdp_slice | about 45 min at 6 threads: 1 cell added, 7 nets routed, one restart on pin access (DRT-1231), route held 27 violations to its last iteration; GDS | -5.1 (rerouted, own extraction) | -10.0 | +10.9 at SS, +0.1 at FF | not run | 27 router violations | not read | [kit update](records/kit_update.rst) |
| S17 kit4 | 8f0bc02 (fourth kit round: the 15 nets of kit3's violations routed again) | pdp_slice | about 30 min at 12 threads: no cell changed, 0 violations after two iterations; GDS; the slice's kit database | -5.1 (rerouted, own extraction) | -10.0 | +10.9 at SS, +0.1 at FF | not run | 0 router violations | not read | [kit update](records/kit_update.rst) |
| S17 kit4 sign-off | 8f0bc02 with the configurations on kit4 | pdp_slice | `signoff run signoff/pdp_slice_eco.toml --record`: SIGNOFF FAIL from a pending row with nothing under it (clocks items all pass), slack open, 27 passed | -0.4 (sign-off, SS, 3 endpoints) | -0.7 | +0.1 | not run | 0 (routing, DRC and LVS pass) | not read | [kit update](records/kit_update.rst) |
| S17 kit5 | f402819 (fifth kit round on kit4: the gate change of `eco/deparser_share.patch`) | pdp_slice | about 35 min at 8 threads: 3 cells added, 7 shifted by at most 0.324 um, 35 nets routed, 0 violations after three iterations; GDS; the slice's kit database | -5.1 (rerouted, own extraction) | -10.0 | +10.8 at SS, +0.1 at FF | not run | 0 router violations | not read | [kit update](records/kit_update.rst) |
| S17 kit5 gate-level runs | f402819 (`make gate-sims` on S17 kit5 and T25 eco3) | both | slice: 8 chains shift end to end (longest 2,005 flops), four-state reset passes (6 control outputs); top: 12 chains (longest 16,040 flops), four-state reset passes (28 control outputs) | not run | not run | not run | not run | not run | not read | [kit update](records/kit_update.rst) |
| S17 kit5 sign-off | fc73e13 (kit configuration on kit5, patched RTL, frozen except on `last_read_valid`) | pdp_slice | `signoff run signoff/pdp_slice_eco.toml -j 6 --record` (about 22 min): SIGNOFF OPEN, 28 passed (equivalence with the patched RTL's synthesis, rtl, bench with `unread_wrap`, frozen, clocks, DRC, LVS, gate simulation), slack open; `make checks-eco-slice` passes; `make handoff-slice` writes the ten views | -0.4 (sign-off, SS, 3 endpoints) | -0.7 | +0.1 | not run | 0 (routing, DRC and LVS pass) | 12,449.8 cells (um2) | [kit update](records/kit_update.rst) |
| T25 kit, second try | e65a9eb (top kit round on T25 eco3 with every clock driver fixed; kit4's views and flat lists, kit5's GDS) | pdp_top | about 2 h 55 min at 8 threads: 7,501 swaps, 2,270 flat-hold delay cells, 6,668 cells moved, 52,827 nets routed, 0 violations after eight iterations; GDS; the top's kit database | -17.2 (rerouted, own extraction) | -29.4 | +18.3 at SS, -22.2 at FF (one endpoint) | not run | 0 router violations | not read | [kit update](records/kit_update.rst) |
| T25 kit sign-off | e65a9eb with the kit configuration on it | pdp_top | `signoff run signoff/pdp_top_eco.toml -j 14 --record` (46 min): SIGNOFF FAIL, 25 passed (equiv, rtl, bench, frozen, routing, DRC, LVS, IR 1.31%, gate simulation), failed macros (pre-kit slice abstract), slack, clocks (2 pins at TT), electrical (24 slew, 1 capacitance); gate-level runs, `make checks-eco-top` and `make handoff-top` pass | -27.2 (sign-off, SS, 8 endpoints) | -77.9 | -22.2 at FF | not run | 0 (routing, DRC and LVS pass) | not read | [kit update](records/kit_update.rst) |
| flat, kit databases | 697c095 (`make checks-flat-kit` sessions on T25 kit, second try, with S17 kit5) | both | four sessions, about 35 min: functional setup -17.1 ps at SS, hold -22.0 ps at FF (-8.8 ps on the slices' MAC inputs), shift hold -4.3 ps at FF; hold into the entry registers met (+12.4 ps at SS) | -17.1 (flat, SS) | -47.1 | -22.0 at FF | not run | not run | not read | [kit update](records/kit_update.rst) |
| T25 kit2, first start | adcea15 (second top kit round on T25 kit, second try, with the slice's kit abstract, kit5's views and flat lists) | pdp_top | stopped at the start of its detailed route: the repair's summary read setup -1,534.9 ps at SS after the flat-hold step, an estimate of the new cells' nets (+12.3 ps before that step and in a fresh session on the repaired database) | -1,534.9 (estimate) | -6,037.4 | +15.0 at FF (repaired) | 2 | not run | not read | [kit update](records/kit_update.rst) |
| T25 kit2 | adcea15, GDS merge with the LEF copy of the next commit | pdp_top | about 1 h 45 min at 8 threads: 524 low clock nets and 8,976 nets routed again, 101 slew buffers, 158 hold buffers, 57 flat-hold delay cells, 0 violations after nine iterations; GDS; the top's kit database | -10.3 (rerouted, own extraction) | -10.3 | +27.4 at SS, +12.0 at FF | 4 | 0 router violations, 1 slew pin | not read | [kit update](records/kit_update.rst) |
| T25 kit2 sign-off | adcea15 with the pending rows of the next commit, kit configuration on T25 kit2 | pdp_top | `signoff run signoff/pdp_top_eco.toml -j 10 --record` (60 min, beside the flat sessions): SIGNOFF OPEN, 26 passed; open slack (4 setup endpoints at SS), electrical (1 slew pin, port buffers `tool:`), clocks (4 pins at TT, worst 75.3 ps); macros, equiv, rtl, bench, frozen, routing, DRC, LVS, IR 1.31% and gate simulation pass; our gate-level runs and `make checks-eco-top` pass | -22.0 (sign-off, SS, 4 endpoints) | -27.6 | +12.0 at FF | not run | 0 (routing, DRC and LVS pass) | not read | [kit update](records/kit_update.rst) |
| flat, kit databases, second round | `make checks-flat-kit` sessions on T25 kit2 with S17 kit5 | both | four sessions: functional setup -13.0 ps at SS (bridge table data into `u_slice7`), hold -8.7 ps at FF on the slices' MAC inputs, shift hold -3.7 ps at FF on the same inputs; hold into the entry registers +14.6 ps at SS | -13.0 (flat, SS) | -138.2 | -8.7 at FF | not run | not run | not read | [kit update](records/kit_update.rst) |
