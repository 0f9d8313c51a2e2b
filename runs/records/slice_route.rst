Slice: detailed routes and sign-off runs
========================================

Run S8's slice (RTL of commit 9f1ce39, flow of commit 37b5bbc) was taken from its global route
through detailed routing, fill and GDS, and then through the first full ``signoff run`` of
``signoff/pdp_slice.toml`` (both modes, every check). The route is a first pass: it stops after
the router's second full iteration (``flow/pdp_slice/detail_route.mk``), because in run S7 the
first two iterations took 59 and 86 minutes at 8 threads and the route could not end within
a run. The post-route antenna repair, which would route again, was left out.

Detailed route
--------------

Pin access took about 15 minutes, the two iterations 52 and 81 minutes at 8 threads, with a
peak of 30.0 GB. The counts are close to S7's on the earlier RTL (27,293 and 4,193).

::

    iteration 0   [INFO DRT-0199]   Number of violations = 25167.
    iteration 1   [INFO DRT-0199]   Number of violations = 4097.

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0    146      0     46      0     11      0
    EOL                  0    238      0     41      0     51      0      9      0      0
    Metal Spacing       76     64      0    624      0     99      0     25      0      4
    Recheck             11    318      0    246      0     29      0      0      0      0
    Short                0    148      2    119      0     65      0      5      0      0
    eolKeepOut           0   1266      0    168      0    250      0     36      0      0

The violations spread over the whole core, most between y = 120 and 160 um and in the middle
third of its width, and only 190 of the 3,322 that sign-off lists touch a clock net. Global
routing had used 67% of M2's and 69% of M3's capacity after the adjustments of
``global_route.tcl``, against 18% of M6's, and the sign-off run measures the slice at 71.8%
utilization (cells, hold buffers and taps with the macros, over the core). The router runs out
of room on M2 and M3 near the pins. The next pass spreads the cells or takes the utilization
down before it routes again.

.. image:: ../pictures/pdp_slice_routed_s8.png
   :alt: pdp_slice after the first detailed route, without supply nets

Sign-off run
------------

``signoff run signoff/pdp_slice.toml -j 8`` took 32 minutes. Its verdict:

::

    SIGNOFF FAIL pdp_slice (not signed off): 20 passed; failed: rtl, structure, routing, drc,
    lvs, slack, clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause and next step
   * - routing, drc, lvs
     - 3,322 router violations; 51 DRC markers of classes that stock blocks do not have (M4 and
       M5 spacing, M4 bends); 168 shorts
     - the capped route; route again after the placement change
   * - rtl, clocks
     - 238 of 15,398 registers' next states differ from the RTL in the layout's netlist, and 26
       clock pins have slews up to 305.5 ps
     - not yet read in detail; the shorts join signal and clock nets, which would explain
       both, and this is checked on the next route
   * - slack
     - setup -17.9 ps at SS (32 endpoints, parser stage 2 to the vector slots), hold -1.5 ps
       at FF (8 scan shift endpoints in the return queue)
     - small enough for the scripted ECO on the routed database
   * - electrical
     - 4 input-buffer pins at 329.5 ps slew against 320 ps; the 8 ``scan_out`` ports on the
       last flops' nets beside their functional loads (``port_buffers``)
     - a held buffer before each ``scan_out``, added by the stitch, stopped detailed placement
       (DPL-0033: a dont_touch cell is not legalized) and was taken out again; still open
   * - structure
     - ``tm_sop[1]`` and ``vec_tx_data[15]`` are constant
     - both are 0 by the interface specification, now listed under ``[[allow]]`` with that
       reason (commit 5822d43)
   * - record
     - ``runs/signoff.csv`` had no row for the slice
     - written by a run with ``--record``

Passed: placement, size, grid, design, equivalence (with ``scan_en`` at 0), crossings,
coverage (100% lines, 99.1% branches), mutants (93.3%, control 90.0%), parasitics, bench
(parse latency 8 to 10 cycles), corners, macros, power (101.5 mW, 75.3 mW of it the macros'
stated power), gate-level simulation, static IR drop (0.65%, 4.54 mV, against the slice's 1.0%),
exceptions, constrained, sdc and goals. Clock latency is 353 ps at SS and skew 146 ps.

The macros' timing views are typical only, so paths through them and the IR drop are
estimates, as sign-off notes.

Our own checks on the routed slice
----------------------------------

``make checks-slice-targets`` on the routed database:

::

    utilization of this database 71.8%
    utilization at RTL freeze 57.3% (11316 um2 of cells and macros in 1_synth.odb), target 56% +/- 1
    FAIL: utilization at RTL freeze 57.3%, target 56% +/- 1
    SLVT share 11.7% (8523 of 73041 standard cells), limit 32%
    signal nets 73386, with wires 73367, on M1, M2, M3, M4, M5, M6

The gate-level runs on the routed database's netlist (``make slice-scan-sim slice-four-state
GATE_SLICE_STAGE=6_final``) pass: ``SCAN PASS: 8 chains, longest 1926 flops`` and
``FOUR-STATE PASS: 6 control outputs known after 16 reset cycles``. They read the database's
connectivity, not the GDS, so the route's shorts do not show there. Flat timing was not run,
because the top has no routed database yet.

The sign-off run was repeated with ``--record`` (at ``-j 4``, 51 minutes) once the two
constant outputs were listed, which wrote ``runs/signoff.csv``:

::

    SIGNOFF FAIL pdp_slice (not signed off): 21 passed; failed: rtl, routing, drc, lvs, slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

That run started before ``signoff/pending`` was written. A later ``--only electrical,slack``
run reads the pending rows and reports both checks as open.

Run S9: the frozen outline
--------------------------

The RTL is frozen at commit 9f1ce39, and its netlist (61,317 cells, 8,835 um2, and 2,481 um2
of macros) filled S8's 99.36 x 198.72 um core to 57.3%, outside the 56% +/- 1 of the target.
S9 sizes the core from that netlist: 100.224 x 200.88 um, a die of 102.384 x 203.04 um, which
our floorplan check reads as 56.2% at synthesis and 62.8% after placement. The synthesized
netlist is byte for byte S8's. S9 also carries two flow changes:

* each ``scan_out`` port gets a BUFx4 port buffer, made in odb ahead of the resizer
  (``scan_enable_tree.tcl``), since the stitch hands the port to the chain's last flop after
  the flow's ``buffer_ports`` has run (``FLW-0939 8 scan_out ports buffered``, and detailed
  placement legalized them);
* the repair at global routing aims 30 ps above the clock for setup and 10 ps for hold
  (``global_route.tcl``), because S8 met setup by 7.2 ps there and missed it by 17.9 ps at
  sign-off.

.. list-table::
   :header-rows: 1

   * - stage
     - S8
     - S9
   * - placed, setup WNS (ideal clocks)
     - -19.3 ps
     - -36.7 ps (``vec_tx_ready`` to the vector register)
   * - after the tree and its repair
     - +10.1 ps setup, -23.2 ps hold
     - +6.3 ps setup, -23.9 ps hold
   * - global route, overflow
     - 0
     - 0 (99 at the fifth extra iteration, 0 after the thirtieth)
   * - global route repair
     - +7.2 ps setup, 749 hold buffers, hold +0.6 ps
     - +11.5 ps setup, 379 hold buffers, hold -41.2 ps (TNS -724 ps)

The global route's overflow sat in one spot, around (57, 137) um, where the tree builder
stacked the root buffers of the 64 entry clocks of the frame status array (the flop array beside the descriptor macro) (``clkbuf_0_frame_status/
g_entry[N].entry_clk``, BUFx12f) beside their clock gates: one gcell read 208 tracks of demand
against 13. The router cleared it in its last iterations. The hold repair stopped on scan
inputs of the same entries (``frame_status/g_entry[59].last_region/SI`` and others), whose
launching flops in the chain hang on other entries' clocks. ``repair_timing`` gave up on them
(RSZ-0064). They are short shift paths, so a delay cell on each scan input, inserted ahead of
the detailed route, is the planned fix.

The route after that repair (``global_route -end_incremental``), which took 107 seconds in S8,
had not ended after 70 minutes, one core busy and nothing in the log, and S9 was stopped there.
With no database from it, the detailed route on the frozen outline was left to the next pass.

The tree builder puts its non-default rule (wider spacing) on the root nets of the gated
clocks, and the global router dropped it again on the frame status array's clocks to relieve
congestion (``GRT-0273 Disabled NDR (to reduce congestion) for net:
clknet_0_frame_status/g_entry[38].entry_clk``). Run S9b took S9's placement through the tree
again with ``-apply_ndr none`` and through the first global route, without its repair:

.. list-table::
   :header-rows: 1

   * - run
     - extra iterations to 0 overflow
     - M2
     - M3
     - M5
     - wire length
   * - S9 (rule on the roots)
     - 30 (99 at the fifth, 59 at the twenty-fifth)
     - 66.5%
     - 67.5%
     - 53.5%
     - 756,561 um
   * - S9b (no rule)
     - 3
     - 64.8%
     - 62.4%
     - 57.1%
     - 741,029 um

Timing after the tree is the same in both (+6.3 ps setup, -23.9 ps hold), since the rule only
shows in the routes. S8 had the same patch of clock gates (128 cells within 50 to 65 um in x and
133 to 145 um in y), and its detailed route's violations were densest there. The slice's tree
now runs without the rule (``flow/pdp_slice/cts.mk``), and the repair at global routing keeps
S8's hold margin of 5 ps with the 30 ps setup margin.

On S9b's global route, a hold repair alone (``repair_timing -hold -hold_margin 5``, in a
scratch session, no setup repair) took hold from -35.1 to -5.3 ps with 136 buffers. What it
left is on the vector register's data inputs, whose setup is short as well, and not on the
scan inputs that stopped S9's repair.

Runs S10 to S12: a new start, the repair at global routing, and an uncapped route
---------------------------------------------------------------------------------

The build folders of S8 and S9 were lost with their machine, so the slice was built again
from the frozen RTL (run S10, commit 044e4fa). S10 repeated S9 exactly up to the tree (+6.3 ps
setup and -23.9 ps hold after its repair), and its global route, without the non-default rule,
reached 0 overflow after three extra iterations, as S9b had. The flow's repair at global
routing then ran (setup margin 30 ps, hold margin 5 ps, 227 hold buffers, hold -16.8 ps left
on ``parser/table_flops/tbl_rdata`` inputs), and its incremental route after detailed placement
hung as in S9:
::

    Took 910 seconds: repair_timing -setup_margin 30 -hold_margin 5 -repair_tns 100 -verbose
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file .../congestion_post_repair_timing.rpt

Nothing more was logged in 12 minutes, with one core busy. The hang did not come from the
clock rule, then, but from the incremental route itself. A full global route of the slice
takes 80 seconds, so the flow's repair is now switched off (``SKIP_INCREMENTAL_REPAIR``) and
our own hook (``flow/scripts/global_route_repair.tcl``) runs the same repairs with global-route
parasitics and then routes every net again.

S11 starts again from synthesis with one more change. Slang now reads unpacked arrays as
plain registers (``SYNTH_SLANG_ARGS = --no-implicit-memories``), so that synthesis no longer
folds the deparser's ring indices into memory read ports and the rtl check can pair every
register (it passes on the synthesized netlist). The netlist has 61,378 cells (+61) and
8,825.4 um2 of cells (-9.5 um2), so the outline stays.

.. list-table::
   :header-rows: 1

   * - stage
     - S10
     - S11
   * - after the tree and its repair
     - +6.3 ps setup, -23.9 ps hold
     - +10.5 ps setup, -1.9 ps hold
   * - global route, overflow
     - 0 after 3 extra iterations
     - 0 after 3 extra iterations
   * - with global-route parasitics, before repair
     - not read
     - -50.3 ps setup, -5.8 ps hold
   * - after the repair
     - flow's repair: hold -16.8 ps, then its incremental route hung
     - own hook: +16.6 ps setup, -2.5 ps hold, TNS 0 (433 hold buffers, 513 cells resized),
       0 overflow after the second full route, 531 s for the hook

S11's detailed route, still capped at two iterations, took 30 minutes in all, where S8's took
2 h 30 min in 30 GB:
::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 22353.
    [INFO DRT-0267] cpu time = 01:28:34, elapsed time = 00:11:42, memory = 11017.35 (MB), peak = 11650.14 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 3202.
    [INFO DRT-0267] cpu time = 01:19:08, elapsed time = 00:10:35, memory = 11324.55 (MB), peak = 12534.12 (MB)

The cap was set when two iterations took two and a half hours. At this speed the router can
run to its own end, so the cap is gone (``flow/pdp_slice/detail_route.mk``) and run S12
routes S11's global route again without it, with the flow's antenna repair after it.

Run S12 took S11's global route (its stage databases copied, the detailed route redone) and
converged in six iterations and 42 minutes for the stage, with a peak of 12.4 GB:
::

    [INFO DRT-0199]   Number of violations = 22353.
    [INFO DRT-0199]   Number of violations = 3202.
    [INFO DRT-0199]   Number of violations = 2465.
    [INFO DRT-0199]   Number of violations = 55.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The flow's own final report read 0.85% static drop on VDD and 0.76% on VSS. Our target check
reads 70.3% routed utilization (56.2% at RTL freeze), 12.1% SLVT and wires on M1 to M6, and
the gate-level scan shift (8 chains, longest 1,926 flops) and the four-state reset simulation
pass on the routed netlist.

.. image:: ../pictures/pdp_slice_routed_s12.png
   :alt: pdp_slice after its uncapped detailed route (run S12)

Sign-off of S12
---------------

``signoff run signoff/pdp_slice.toml -j 6 --record`` took 29 minutes. Routing, DRC, LVS, the
rtl check and the clock checks now pass, and the first run failed them only because their
pending rows from S8 still stood. The rows were removed (commit a9eae74) and the run repeated
for the record (30 minutes):
::

    SIGNOFF OPEN pdp_slice (not signed off): 26 passed; open: slack, electrical; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

Among what passed: static drop 0.76% (5.32 mV, limit 1.0%), clock skew 50.9 ps and port-register
skew 22.4 ps, clock slew 50.9 ps, coverage 100% of lines and 99.1% of branches, mutants 96.7%
(survivors 6, 100 and 109 as before), 100.7 mW. What stays open:

.. list-table::
   :header-rows: 1

   * - check
     - S8 (capped route, old outline)
     - S12
   * - setup at SS
     - -17.9 ps, 32 endpoints
     - -34.8 ps, 590 of 31,601 endpoints (parser stage 1 into the vector builder's IP entries)
   * - hold
     - -1.5 ps at FF, 8 endpoints
     - -6.7 ps at SS (3, ``vec_rx_data`` into the return queue), -7.6 ps at FF (16, vector
       builder scan inputs)
   * - slew over 320 ps
     - 4 pins
     - 109 pins at SS, 123 at FF, worst 418 ps at SS on the stage 2 IP analyzer's buffer
       ``place6604`` and its clone
   * - router violations, LVS
     - 3,322, 168 shorts
     - 0, clean
   * - rtl check
     - 238 registers unpaired
     - pass

Global routing read +16.6 ps after a repair that aimed 30 ps above the clock, so its
estimate was 51 ps optimistic on this slice, where S8 lost 25 ps. The last misses are left
for the ECO on the routed database.

First try of the ECO
--------------------

The ECO round (``make slice-eco``, ``flow/scripts/eco_repair.tcl``) was tried on S12 with the
extracted parasitics as its start (setup -34.8 ps and hold -11.7 ps at SS, hold -7.6 ps at FF,
the same as sign-off). Its repair reads the global route's estimate for the nets it routes
again, and there it found no setup miss at all (``RSZ-0098 No setup violations found``) and a
hold miss of 60.5 ps on the hold buffer's macro inputs, which by its own estimate it mended
(+1.1 ps), with 666 new or resized cells for detailed placement. Its
incremental route after detailed placement (``global_route -end_incremental``) then logged
nothing for 13 minutes, as in S9 and S10, and the round was stopped. Two changes follow for
the next try: the repair must time untouched nets with their extracted parasitics, and the
changed nets must be routed by a full global route instead of the incremental one.

Second try of the ECO
---------------------

Two changes went into ``eco_repair.tcl``: the SPEF is read again after the wires are detached
(detaching them had dropped their extracted parasitics, so the repair had timed every net
with the global route's estimate), and the nets are routed by a full global route in place of
the incremental one. ``ECO_REPAIR_PARASITICS`` is now ``extracted`` by default
(``flow/eco.mk``). The round on S12 (variant ``eco``) took 36 minutes at 6 threads; its router
converged in four iterations (987, 44, 26, 0 violations) and moved no cell that the repair
left alone. From its report, with extracted parasitics before and after:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (TNS)
     - hold at SS
     - hold at FF
   * - S12 as routed
     - -34.8 ps (-6,520 ps)
     - -11.7 ps
     - -7.6 ps
   * - after the repair, by the repair's own estimate
     - +12.6 ps
     - +5.1 ps
     - +5.0 ps
   * - rerouted and extracted again
     - -11.2 ps (-48.8 ps)
     - -4.4 ps
     - +2.3 ps

It added 502 cells (227 of them hold buffers), resized one, routed 1,008 nets and changed 17
others. The nets that the repair touched got the global route's estimate during the repair,
which reads better than their routed wires, so about 20 ps came back after the route.

The round's database (``eco/6_final.odb`` and its GDS) was signed off with a scratch copy of
``signoff/pdp_slice.toml`` that names it, not committed, since the slice's configuration still
names S12's own database (35 minutes at 5 threads). All checks but two pass, LVS, DRC,
routing, the rtl check, clocks, gate-level simulation and IR drop among them:

.. list-table::
   :header-rows: 1

   * - sign-off item
     - S12
     - S12 after one ECO round
   * - setup at SS
     - -34.8 ps, 590 endpoints
     - -17.0 ps, 10 endpoints (``vec_rx_data[8]`` into the return queue, -90.8 ps in all)
   * - hold
     - -6.7 ps at SS, -7.6 ps at FF
     - met at every corner
   * - slew over 320 ps
     - 109 pins at SS, 121 at TT, 123 at FF
     - 39 pins at FF only (342.8 ps on ``place6604``)

The ECO stage is not yet part of ``make signoff`` and the slice's configuration does not yet
name its result, so the slice's recorded sign-off stays S12's.

A second round on the first one's result (variant ``eco2``, 24 minutes at 5 threads) resized
four cells to a faster Vt, added two hold buffers and routed 12 nets, with no router
violation. By its own extraction setup at SS went from -11.2 to +12.9 ps. Its sign-off run,
again with a scratch copy of the configuration, passes the slack check at every corner and in
both modes. What remains is slew at FF on 39 pins (342.8 ps on ``place6604``, the input of a
buffer in stage 2's IP analyzer and of its clone), which the ECO round does not repair, since
it runs only ``repair_timing``. LVS, DRC, routing, IR drop, the rtl check, gate-level
simulation and mutants pass as well. Its clock, exception, constraint and SDC checks had not
ended when this pass closed, so that run has no verdict.

Third round, and the ECO in the build
-------------------------------------

The slew misses at FF all sit on one net, the input of ``place6604`` in stage 2's IP
analyzer, its clone and 37 gate inputs. ``eco_repair.tcl`` now runs ``repair_design`` ahead
of the timing repair when ``ECO_REPAIR_DESIGN`` is set. A trial in a scratch session on the
second round's database, with the same extracted parasitics, found the one net and buffered it
in 45 seconds (``RSZ-0034 Found 1 slew violations``, ``RSZ-0038 Inserted 1 buffers in 1
nets``), with setup unchanged. ``make slice-eco`` now runs all three rounds, each on the one
before it, and only the third sets ``ECO_REPAIR_DESIGN``. The first two rounds are kept as they
ran: the only lines added to their script count violations. A round is redone when its input
is newer or its scripts' content has changed (``flow/stage_inputs.py``, as for the flow's
stages). ``make signoff``, the slice's sign-off configuration, its views for the top, our
target checks and the gate-level runs all take the third round's database.

S12's placement predates commit 7f7443c, which changed ``scan_enable_tree.tcl`` for the top,
so the content check of ``make`` would have placed the slice again from its resize step. That
step was run once more from S12's global placement with the committed script, and its database
matched S12's in every instance name, cell, location and connection. The step's record of its
inputs was then written anew instead of rebuilding the slice.

The third round (variant ``eco3``, 63 minutes at 4 threads, 25 of them in the router) added
the slew buffer and three hold buffers and routed 8 nets, with no router violation:

::

    | stage           | slew violations | capacitance violations |
    | routed          |              39 |                      0 |
    | design repaired |               0 |                      0 |
    | rerouted        |               0 |                      0 |

By its own extraction setup at SS is +12.8 ps, and hold reads -4.4 ps at SS as after the
second round. The repair mends that hold path by its estimate in every round (+5.1 ps), and the
routed wires take the gain back each time. Sign-off times hold with its own extraction and
derates and has passed it since the first round. The flow's final report reads 0.85% static
drop.

Our target check on the third round's database reads 70.6% routed utilization (56.2% at RTL
freeze), 12.0% SLVT (8,826 of 73,444 standard cells), and signal and supply wires on M1 to
M6. The gate-level scan shift (``SCAN PASS: 8 chains, longest 1926 flops``) and the
four-state reset run (``FOUR-STATE PASS: 6 control outputs known after 16 reset cycles``)
pass on its netlist. Its abstract is the same LEF as S12's, byte for byte, while its timing
views differ at the ports that the rounds touched (the hold requirement of ``mac_data[423]``
at SS went from 145.7 to 89.7 ps, for example), so the top now reads the third round's views.

Sign-off of the third round
---------------------------

``signoff run signoff/pdp_slice.toml -j 4 --record`` on the third round's database and GDS
(commit 3b13c00, 50 minutes, beside the top's detailed route) is the slice's first pass:

::

    SIGNOFF PASS pdp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

A first start of the same run was stopped after 21 minutes, because the pending rows of slack
and electrical from S12 still stood and sign-off failed both checks for having nothing to
hold open. The rows were removed and the run started again.

.. list-table::
   :header-rows: 1

   * - sign-off item
     - S12
     - third ECO round
   * - setup, SS / TT / FF
     - -34.8 ps at SS (590 endpoints)
     - +6.2 / +85.2 / +124.7 ps (``vec_tx_ready`` into the vector register)
   * - hold, SS / TT / FF
     - -6.7 ps at SS, -7.6 ps at FF
     - +2.4 / +7.5 / +5.0 ps
   * - slew, worst pin
     - 109 to 123 pins over 320 ps
     - 0 over, worst 281 ps at SS
   * - capacitance, worst pin
     - passed
     - 0 over, worst 20.3 of 23.0 fF at FF
   * - static IR drop
     - 0.76%
     - 0.76% on VDD, 0.68% on VSS (limit 1.0%)
   * - port-register skew at SS
     - 22.4 ps
     - 22.4 ps (limit 50 ps)

The shift mode passes with the same hold figures and more than 5.6 ns of setup. DRC ran 258
rules on 47 of the die's 231 windows with no judged marker, and 19,553 markers in 15 rules
that stock blocks break as well. Coverage is 100% of lines and 99.1% of branches, mutants
96.7% (control 90%, survivors 6, 100 and 109 as before), and the power 100.8 mW on the
``basic`` run at TT. The SRAM macros' timing views are typical only, so paths through them
and the IR drop are estimates, as sign-off notes.

.. image:: ../pictures/pdp_slice_routed_eco3.png
   :alt: pdp_slice as signed off, after S12's route and three ECO rounds

The frozen outline under the lock, and a fourth round for the top's MAC hold
----------------------------------------------------------------------------

The locked limits now hold the frozen outline as a goal on ``die_area_um2`` (20,700 to 20,800
um2). ``signoff run signoff/pdp_slice.toml --only lock,goals,placement,bench --record`` on the
third round's database passes lock, placement, bench and goals, with ``die_area_um2=20788``
(102.384 x 203.04 um) and the parse latency goal as before. The goals check alone (``--only
lock,goals``) fails, because its figures come from the placement and bench checks.

The top's run T14 missed hold at the MAC inputs by 42.3 ps at SS and 34.9 ps at FF, on the 17
control bits of each slice only (``mac_valid``, ``mac_sop``, ``mac_eop``, ``mac_bytes``):

::

    96 -42.332 u_sliceK/mac_bytes     16 -35.402 u_sliceK/mac_eop
    16 -35.402 u_sliceK/mac_sop        8 -16.11  u_sliceK/mac_valid

The slice's own run gave the same pins 24.7 to 69.3 ps. At the top the input budget counts
from the top registers' mean arrival with the early derate, while the slice's clock pin
arrives with the late one and its view carries no common-path credit, so the top sees up to 85
ps less than the slice did. The data bits have enough slack left, and the control bits do not.
The fourth round (``eco4``, ``flow/pdp_slice/eco_port_hold.mk``) repairs hold on the 17 control
inputs against a minimum input delay of -100 ps instead of 0, in an SDC made from the third
round's by a ``sed`` rule that must change exactly 17 lines.

Its first try added 33 delay cells and left six pins over the slew limit after the reroute
(``input1353/A`` 341.6 ps against 320, on the nets that the delay cells drive):

.. list-table::
   :header-rows: 1

   * - first try of the fourth round (own extraction)
     - setup slow
     - hold slow
     - hold fast
   * - third round's database, with the -100 ps budget
     - +12.8 ps
     - -82.1 ps
     - -84.7 ps
   * - after the hold repair
     - +12.8 ps
     - +5.1 ps
     - -38.0 ps
   * - after the reroute
     - +12.9 ps
     - -4.3 ps
     - -29.7 ps

The fast corner stops short of the -100 ps budget (``RSZ-0064``), which is more than the top
needs there. On T14's routed top, with views written from this try's database, the MAC inputs
pass hold at both corners: worst +32.5 ps at SS and +6.0 ps at FF (``mac_data``), the control
bits +38.2 to +50.2 ps at SS and +10.4 to +15.6 ps at FF. The round now repairs slew once more
after the delay cells and hold again behind it (``ECO_REPAIR_DESIGN_AFTER_HOLD``).

The second try of the fourth round added 40 delay cells, repaired slew and hold once more, and
routed 73 nets with no violation (77 minutes at 4 threads on a loaded machine):

::

    | repaired       | slow   |      12.8 |         0.0 |       5.1 |         0.0 |
    | repaired       | fast   |     129.4 |         0.0 |       5.0 |         0.0 |
    | rerouted       | slow   |      13.2 |         0.0 |      -4.5 |        -4.5 |
    | rerouted       | fast   |     129.4 |         0.0 |       2.2 |         0.0 |
    | rerouted        |               0 |                      0 |

(hold against the -100 ps budget of the 17 control inputs; the slew table reads 0 after the
reroute.) ``signoff run signoff/pdp_slice.toml -j 4 --record`` on this database (commit
07cbcf7, 44 minutes beside the top's runs) reads SIGNOFF PASS with 28 checks passed, as the
third round did: setup +6.2 ps at SS, +86.3 ps at TT, +124.4 ps at FF; hold +2.0 ps at SS,
+7.7 ps at TT, +4.3 ps at FF; IR drop 0.76%; no judged DRC marker; mutants 96.7% (control
90%); power 100.8 mW. The slice's views for the top and the top's merged GDS now come from this
round.

Rebuild from a clean checkout
-----------------------------

The slice part of ``make signoff`` was started from a clean clone (commit 58e7bef, then
ef589eb for the ECO rounds) into an empty build folder at the start of this working period.
``make slice-final SLICE_THREADS=8`` took 2 h 6 min beside the top's runs (load average about
20 on 15 cores). Its routed netlist and DEF are byte for byte those of run S12 (``6_final.v``
and ``6_final.def`` of the base and of the first two ECO rounds compare equal by checksum), and
the first round's report reads the same figures (setup -34.8 ps routed, -11.2 ps after the
round). So the digests of S12's ``3_4`` and ``5_1_grt`` stages that were rewritten by hand did
stand for the committed scripts. The later rounds followed in the same folder and had not all
finished when this pass closed, so the rebuilt database has no sign-off run yet. Its stages are
kept by content, and the next pass goes on from them.

Rebuild on a new machine (run S14)
----------------------------------

The build folder of S13 was lost with its machine, so the rebuild began again from the
committed files at commit 076714c, in an empty build folder. ``make slice-final
SLICE_THREADS=8`` took 2 h 3 min, nearly alone on the machine, with 0 router violations at the
router's last iteration. The four ECO rounds (``make slice-eco``, at the default four threads)
started at once after it and had not finished when this pass closed, so S14 has no views from
its last round and no sign-off run yet. The S13 checksums were lost with that folder, so S14's
netlist was not compared with S12's.

Rebuild and sign-off on a third machine (run S15)
-------------------------------------------------

The machine was replaced again with an empty build folder, so the slice was rebuilt from
commit 91edd0d's files at the start of this working period, this time to its sign-off. The
machine was faster than the last two, and the top's runs shared it from the tree stage on.

.. list-table:: Run S15, times
   :header-rows: 1

   * - step
     - threads
     - time
   * - ``make slice-final`` (synthesis to GDS)
     - 8
     - 47 min (detailed route 21.5 min, global route 10 min, tree 5 min)
   * - ``make slice-eco`` (four ECO rounds)
     - 8
     - 89 min
   * - ``make slice-views``
     - 1
     - 6 min
   * - ``signoff run signoff/pdp_slice.toml -j 4 --record``
     - 4
     - 22 min

The base route's ``6_final.v`` has the checksum that S14's had (md5 beginning 91aa934ce1bc), and
every ECO round reads the figures of S12's rounds (first round -34.8 ps routed and -11.2 ps
after it; the fourth adds 40 delay cells and reroutes 73 nets, with setup +13.2 ps and hold
-4.5 ps at SS on our own extraction). Sign-off reads SIGNOFF PASS with 28 checks passed:

::

    SIGNOFF PASS pdp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.006175 hold_slack_ns=0.002007 ... ir_drop_pct=0.759 ...

The 13 figures that ``--record`` wrote into ``runs/signoff.csv`` are those of S12 eco4 to the
last digit, so the file did not change. The ``record`` check itself reads N/A in a run with
``--record``, and no second run without it was made in this pass. The rebuilt database is the
start of the kit update's ECO.

Fifth ECO round: hold margin on the MAC data inputs (run S15 eco5)
-------------------------------------------------------------------

The top's ECO round on run T20 (see the top route record) met hold everywhere inside the top
but left 236 of the slices' 4,096 ``mac_data`` pins at -4.0 ps at FF. The launch counts from
the top registers' mean clock arrival, and the trunk reaches the eight slices' clock pins up to
11 ps apart (214.6 ps at ``u_slice3``, 225.8 ps at ``u_slice7``, FF). In the slice's own run the
weakest 87 data bits had only 5 to 10 ps of hold, so the slices with the latest clock pins fell
short at the top.

The fifth round (``flow/pdp_slice/eco_port_hold.mk``) times the 512 data bits against a
minimum input delay of -20 ps. Its first try used the flow's hold repair as the fourth round
does. That repair also buffered ``vec_rx_data`` ports, whose 600 ps input budget leaves no
setup room, and an HB4 placed 14 um from its load read setup -23.7 ps after the reroute:

::

    vec_rx_data[64] (in)                 1020.5
    hold20159/Y (HB4xp67_ASAP7_75t_L)    1211.4   (15.0 fF, slew 284.9 ps)
    input1497/Y (BUFx2_ASAP7_75t_L)      1286.5
    slack (VIOLATED)                      -23.7

The second try leaves the flow's hold repair out and puts a delay cell in front of each
endpoint that is still short of hold, only where the endpoint's setup slack exceeds 200 ps
(``ECO_HOLD_MEND_PASSES``). It took 21 minutes at 8 threads:

::

    eco: hold mend pass 1, 183 endpoints short of 5 ps, 180 delay cells, 3 left for want of setup slack
    eco: hold mend pass 2, 48 endpoints short of 5 ps, 45 delay cells, 3 left for want of setup slack
    | rerouted       | slow   |      13.2 |         0.0 |       1.2 |         0.0 |
    | rerouted       | fast   |     129.4 |         0.0 |       2.9 |         0.0 |
    |         225 |             0 |         0 |             0 |           0 |         405 |                   2 |                0 |

``signoff run signoff/pdp_slice.toml -j 4 --record`` on the fifth round (24 minutes, commit
7c283d7's configuration) reads SIGNOFF PASS:

::

    SIGNOFF PASS pdp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=11669 ... setup_slack_ns=0.006192 hold_slack_ns=0.005008 ...

.. list-table:: Fourth and fifth rounds, sign-off
   :header-rows: 1

   * - figure
     - S15 eco4
     - S15 eco5
   * - setup at SS
     - +6.2 ps
     - +6.2 ps
   * - hold
     - +2.0 ps
     - +5.0 ps
   * - cell area
     - 11,654.8 um2
     - 11,669.4 um2
   * - wire length
     - 610,097 um
     - 610,864 um

The rounds eco to eco4 of this database were built from commit 91edd0d's ECO script. The script
has changed since (kit rows, hold mend), with the ordinary round's path left as it was, so the
next ``make slice-eco`` redoes the five rounds by content and should reproduce them; that was
not run in this pass.

Run S16: the slice from the mended RTL
--------------------------------------

The pacing mend (commit e99251f) and the deparser stream mend (commit edd4995) change the
slice's RTL, so the slice was laid out again from its sources on an empty build folder, with the
same flow and ECO rounds as S15: ``make slice-final SLICE_THREADS=8`` and
``make slice-eco ECO_THREADS=8``. Synthesis gives 62,575 cells and 15,483 flops (S15: 61,378
cells), and the base route ends with 0 violations after 1 h 9 min, on a machine that also ran
the benches and gate-level runs.

The first three rounds lost most of what their repairs had met in the reroute that follows:

.. list-table:: S16's ECO rounds, our own extraction (ps)
   :header-rows: 1

   * - round
     - setup at SS, repaired
     - setup at SS, rerouted
     - hold at FF, rerouted
     - cells added
   * - start (base route)
     - 
     - -9.9
     - -6.1
     - 
   * - eco
     - +10.3
     - -36.1
     - -3.1
     - 881
   * - eco2
     - +6.5
     - -3.4
     - -3.1
     - 12
   * - eco3
     - +8.1
     - +0.1
     - -3.1
     - 8
   * - eco4 (setup margin 25 ps)
     - +8.7
     - -11.6
     - +1.6
     - 81
   * - eco5 (setup margin 25 ps)
     - +2.2
     - -6.9
     - +1.4
     - 350

Sign-off reads about 7 ps below our extraction (S15 eco5: +13.2 and +6.2 ps), so after the
third round the last two rounds were given a setup margin of 25 ps instead of 10
(``flow/pdp_slice/eco_port_hold.mk``; the first start of eco4 was stopped for it, and a clean
build runs the same rounds). The repair could not reach it. Its worst endpoints are all
``vec_tx_data`` register inputs, on the path from ``vec_tx_ready`` through the load select
to the 512 output registers:

::

    Startpoint: vec_tx_ready (input port clocked by core_clk)
    Endpoint: vector_builder/vec_tx_data[458]$_DFFE_PP_
       600.00 1003.27 ^ input external delay
       ...  22.34 1112.53 v vector_builder/place7587/Y (BUFx12f_ASAP7_75t_SL)
       ...  67.12 1179.64 v vector_builder/place7586/Y (BUFx12f_ASAP7_75t_SL)
       ...  62.74 1296.91 v vector_builder/_14379_/Y (OR5x1_ASAP7_75t_SL)
                 -11.59   slack (VIOLATED)

The port's budget is 600 ps, because the grant flops that drive it stand beside the round
robin in the middle of the strip since the entry registers came in, so about 300 ps remain to
fan the select out to 512 flops across the vector builder. S15 passed it with 6 ps to spare,
and the mended RTL's placement leaves about 10 ps too few. Hold is met after eco5's reroute (+5.6 ps at SS, +1.4
ps at FF on our extraction), with no pin over the slew or capacitance limit. The next step
is structural: the take must reach the output registers through fewer loads (for example through the output
register's clock gate, or with the select registered in copies per group of bits), which is
an RTL change with its own failing case, or a placement of the output registers closer to the
port. Neither was tried in this pass.

``signoff run signoff/pdp_slice.toml -j 8 --record`` on eco5 (17 minutes) passes every check
but slack, among them bench, coverage, mutants, gate-level runs, equivalence, electrical,
routing, DRC, LVS, static IR and clocks:

::

    FAIL  slack        35 of 36 items passed, 161 s
            fail setup/func/SS: -0.009837 ns (at least 0), vec_tx_ready to vector_builder/vec_tx_data[467]$_DFFE_PP_/D; 16 of 31763 endpoints miss, by 0.05215 ns in all
    figures: ... synth_cells=62575 ... cell_area_um2=11943 wire_length_um=6.1653e+05 power_mw=101.2 period_ns=1 setup_slack_ns=-0.009837 hold_slack_ns=0.001415 ...
    SIGNOFF FAIL pdp_slice (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run started before the miss was listed in ``signoff/pending``, so it reads FAIL rather
than OPEN. The slice of the present RTL is not signed off. Its views were written from eco5
(``make slice-views``), and the top has not been built on them.
With the row written, ``signoff run signoff/pdp_slice.toml -j 8 --only slack`` on the same
database reads ``OPEN  slack`` with the same figure.

.. image:: ../pictures/pdp_slice_routed_s16.png
   :alt: pdp_slice of run S16 after its fifth ECO round, routed, at 0.5 um a pixel (make
         slice-picture's script with PICTURE_RESOLUTION=0.5)


Run S17: two output banks on ``vec_tx``
---------------------------------------

S16's setup miss lay on ``vec_tx_ready``, which arrives 600 ps into the cycle and had to reach
the load selects of all 537 flops of the single output register. Commit 6980326 gives the
output two banks that take turns: the bank on show holds the vector offered, the other follows
the head slot behind its own clock gate, and a take that loads the next vector only flips a
registered select, which has a copy for each 32 output bits. The failing case is S16's
sign-off. The slice bench passes with the change, and ``make test`` on a clean clone of
commit 8c0033a passes 7 of 7 steps.

S17 is ``make slice-final SLICE_THREADS=7`` and ``make slice-eco ECO_THREADS=7`` on that RTL,
from an empty slice folder, beside the top's run T25. Synthesis gives 63,599 cells and 16,036
flops (S16: 62,575 and 15,483). The vector builder grows by 1,065 cells and 553 flops, the
second bank and the select copies.

The first global route failed. Its repair inserted 602 hold buffers, and the route after it kept
46 gcells one or two tracks over, all in the south band under the east macro column (x 91 to
99 um, y 0 to 13 um), where the band's nets leave westward under the macros. The count stayed
between 21 and 27 overflowing gcells from the fifth extra iteration to the thirtieth:

::

    M2              267395        161243           60.30%             1 /  0 /  9
    M4              483943        241985           50.00%             2 /  0 / 13
    M5              490542        279161           56.91%             0 /  1 / 15
    M6              334898         57764           17.25%             1 /  0 /  9
    Total          2060906       1048723           50.89%             4 /  1 / 46
    [ERROR GRT-0116] Global routing finished with congestion.

The same corner held the same cell density at the tree stage in S16 (1,169 cells in the band's
last 17 um against S16's 1,181), whose route after the repair had no overflow, so the hot spot
is this placement's, not the change's. Commit 20d0640 lets the slice's global route end with
its overflow, as the top's does, and the detailed router cleared it: 0 violations after its
sixth iteration, in 33 minutes at 7 threads (22,142, 3,174, 2,472, 82, 10, 10, 0). After the repair the
route read setup -3.1 ps and hold -5.8 ps, and the routed database reads setup -3.2 ps at SS on
our extraction (S16: -9.9 ps).

The five ECO rounds (``make slice-eco ECO_THREADS=7``) no longer give back what they repair:

.. list-table:: S17's ECO rounds, our own extraction (ps)
   :header-rows: 1

   * - round
     - setup at SS, repaired
     - setup at SS, rerouted
     - hold at FF, rerouted
     - cells added
   * - start (base route)
     - 
     - -3.2
     - -8.9
     - 
   * - eco
     - +10.3
     - -5.5
     - +4.4
     - 424
   * - eco2
     - +8.4
     - +10.4
     - +4.4
     - 16
   * - eco3
     - +10.4
     - +10.4
     - +4.4
     - 3
   * - eco4 (setup margin 25 ps)
     - +6.0
     - +12.4
     - +4.4
     - 70
   * - eco5 (setup margin 25 ps)
     - +7.2
     - +13.8
     - +2.9
     - 353

After the first round the worst setup path starts at a ``vec_rx_data`` pin, where the round's
hold repair put a small delay cell in front of a long wire, and the second round sizes it. The
``vec_tx_ready`` paths end at least 5.3 ps clear after the first round, and the ``vec_tx_data``
outputs, which now pass through the bank multiplexer, have 13.5 ps left against their 700 ps
budget (25.6 ps in S16). Hold at SS stays at +7.3 ps, and no pin is over the slew or
capacitance limit.

While eco5 wrote its final report, a second make of the top's target check was started, and
its prerequisites began the same round again. Stopping it removed eco5's ``6_final.odb``, which
was written again by the flow's report step from the round's own ``6_1_fill.odb`` (3 minutes),
and the rounds' input digests were then recorded with ``flow/stage_inputs.py record``, as ``make slice-eco`` does at its end. The round's repair and route were not
rerun.

``signoff run signoff/pdp_slice.toml -j 12 --record`` on eco5 (17 minutes) reads SIGNOFF PASS.
A first start had stopped on the ``pdp_slice:slack`` row, under which nothing failed any more,
so the row was removed and the run started again:

::

    PASS  slack        36 of 36 items passed, 160 s
    PASS  clocks       10 of 10 items passed, 1008 s
    figures: bench_parse_latency_cycles=9 synth_cells=63599 die_area_um2=20788 core_area_um2=20133 cell_area_um2=12188 wire_length_um=6.1081e+05 power_mw=102.35 period_ns=1 setup_slack_ns=0.014854 hold_slack_ns=0.004826 timed_endpoints=67906 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS pdp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: S16 against S17, sign-off
   :header-rows: 1

   * - figure
     - S16 eco5
     - S17 eco5
   * - setup at SS
     - -9.8 ps (16 endpoints)
     - +14.9 ps
   * - hold (worst corner)
     - +1.4 ps
     - +4.8 ps
   * - logic cells
     - 55,991
     - 57,000
   * - utilization
     - 72.0%
     - 73.2%
   * - static IR drop
     - 0.80%
     - 0.79%
   * - power
     - 101.2 mW
     - 102.4 mW

The worst setup path is now a select copy driving its 32 output multiplexers, and the worst
hold endpoint is a select copy's own input (+4.8 ps at FF, ``vector_builder/show[1]``). The
setup path from the sign-off's report at SS:

::

    Startpoint: vector_builder/show[7]$_SDFFE_PN0P_
    Endpoint: vec_tx_data[243] (output port clocked by core_clk)
       2    2.2193    0.0390    0.0729    0.4696 v vector_builder/show[7]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
      32   40.2940    0.0420    0.0322    0.5018 v vector_builder/place8936/Y (BUFx10_ASAP7_75t_SL)
       1    0.6251    0.0425    0.0706    0.5724 ^ vector_builder/_15176_/Y (NAND2x1_ASAP7_75t_SL)
       2    1.4463    0.0201    0.0249    0.5973 ^ vector_builder/_15177_/Y (OA21x2_ASAP7_75t_SL)
                                            0.6351   data arrival time
                                            0.0149   slack (MET)

This is the cost of the banks on the output side, which the kit update's wire capacitance will
take from first on the slice's north edge, so it is the path to watch in the slice's kit rounds.

The slice of the present RTL is signed off. Its views were written from eco5
(``make slice-views``), and its LEF is the same file as S16's, so the top built on S16's views
(run T25) has the present slice's abstract. Its kit rounds are in the kit update's record.

The gate-level runs were made on S17's routed eco5 (``make slice-scan-sim slice-four-state
GATE_SLICE_DB=.../eco5/6_final.odb GATE_WORK=build/gate_s17``). Both pass:

::

    SCAN PASS: 8 chains, longest 2005 flops
    FOUR-STATE PASS: 6 control outputs known after 16 reset cycles and for 32 cycles after

.. image:: ../pictures/pdp_slice_routed_s17.png
   :alt: pdp_slice of run S17 after its fifth ECO round, routed, at 0.5 um a pixel (make
         slice-picture's script with PICTURE_RESOLUTION=0.5)
