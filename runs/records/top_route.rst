Top: global and detailed route, GDS and sign-off run
====================================================

Run T11 takes T10's database after the clock tree (T9's placement, the tree balanced against
the routed S8 slice's views) through global routing, the first-pass detailed route, fill and
GDS, and then through the top's first full ``signoff run``. The slice inside it is run S8 on
the 101.52 x 200.88 um outline, since the frozen outline's slice (run S9) was routed in the same
session.

Global route
------------

T10 had stopped with 5 overflow after two rounds of ten extra iterations, and the router
asked for a smaller layer adjustment:

::

    [WARNING GRT-0704] Try reduce the layer adjustment from 30.000002% to 27%
    [ERROR GRT-0116] Global routing finished with congestion.

T11 gave the router thirty extra iterations and signals 73% of each layer. Its fifth
iteration still read 51,995 overflow, against T10's 55,264, which showed that the new
adjustment had not been applied: the flow sources ``FASTROUTE_TCL`` only at the floorplan,
where the layer settings go into the database, and T11 starts from the tree's database. The
run was stopped, ``route.mk`` now also names ``fastroute.tcl`` as ``PRE_GLOBAL_ROUTE_TCL``,
and the second start ended with 0 overflow at its eleventh extra iteration (32 minutes in the
router, 37 in the stage):

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2572662        934681           36.33%             0 /  0 /  0
    M3             3044589        998777           32.80%             0 /  0 /  0
    M4             2296412        835367           36.38%             0 /  0 /  0
    M5             2217686        520841           23.49%             0 /  0 /  0
    M6             1546797        395844           25.59%             0 /  0 /  0
    M7             1501958        134981            8.99%             0 /  0 /  0
    Total         13180104       3820491           28.99%             0 /  0 /  0

At its tenth iteration two gcells were one track over, both at the bottom of the strip next to
the lane registers (x = 457 to 460 um, y = 211 to 217 um). In the early iterations most of the
overflow sat on lane chain nets pushed into gcells over the slices, where no horizontal track
is free. The strip holds its average load with room to spare (M4 36%, M6 26%), so its height
stays at 75 um, and the margin that decides convergence is the local one at the lane
registers.

Detailed route and GDS
----------------------

The detailed route is capped at the router's second iteration, as for the slice. At 6 threads
the first iteration took 71 minutes, the second 102, with a peak of 19.1 GB:

::

    iteration 0   [INFO DRT-0199]   Number of violations = 19298.
    iteration 1   [INFO DRT-0199]   Number of violations = 2419.

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0     50      0     76      0     16      0      5      0
    EOL                  0    185      0     39      0     41      0      5      0      0      0      0
    Metal Spacing        0     31      0    480      0     77      0      8      0      4      0      1
    Recheck              2     66      0     66      0     12      0      0      0      0      0      0
    Short                0     96      3     94      3     59      0      3      0      0      0      0
    eolKeepOut           0    669      0    129      0    184      0     15      0      0      0      0

The final report then stopped on the power grid (``[ERROR PSM-0021] Resistance map constains
invalid values``, after ``M8 has zero resistance``): the platform gives M8 and M9, which carry
only the top's supplies, no resistance. ``flow/pdp_top/final_report.tcl`` now sets the
extraction rules' values on both as ``PRE_FINAL_REPORT_TCL``. The database, netlist and SPEF of
the stage had been written before the stop, and the GDS was merged afterwards. The flow had no
layout for the slice's abstract, so it is now given the slice's GDS (``SLICE_GDS`` in
``flow/top.mk``), and T11's GDS (228 MB) holds S8's.

.. image:: ../pictures/pdp_top_routed_t11.png
   :alt: pdp_top after the first detailed route; the slices are shown as their abstracts

Sign-off run
------------

``signoff run signoff/pdp_top.toml -j 8 --record``, on T11's database and GDS with S8's
routed slice views, at the same time as our own flat timing. The run was stopped after 90
minutes, before the routing and DRC checks had finished, so it gave no verdict and wrote no
row to ``runs/signoff.csv``. Its other checks had ended:

::

    PASS lock; N/A frozen, rebuilt, antenna; PASS size; FAIL structure; PASS design;
    FAIL crossings; PASS placement, equiv, rtl, bench, coverage, grid; FAIL macros;
    PASS parasitics, corners; FAIL slack, electrical; PASS gatesim, mutants, power;
    FAIL lvs, ir; PASS exceptions; FAIL clocks; PASS constrained, sdc

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause and next step
   * - slack
     - setup -872.5 ps at SS (2,302 of 12,522 endpoints), -545.6 ps at TT, -346.2 ps at FF;
       output setup -132.7 ps on ``pipe_tx*``; hold -155.2 ps at SS (342 endpoints) and output
       hold -3.8 ps on ``tm*_bytes``
     - the worst path runs from a lane's grant register through three AO21 merge hops, each
       driving 33 to 44 fF of routed wire (about 0.3 ns a hop). The tree stage's repair met
       +10.1 ps with placement parasitics, and the repair at global routing was skipped for
       its run time (``SKIP_INCREMENTAL_REPAIR``), so nothing repaired the routed strip. The
       hold misses are the distributor's scan inputs. The top needs its repair with global-route
       parasitics back, at a run time that fits, before it routes again.
   * - electrical
     - slew over 320 ps on 9,152 pins (worst 982 ps), capacitance over the limit on 245 pins
     - the same missing repair
   * - lvs
     - 143 shorts, VDD to VSS among them
     - the capped top route (2,419 violations) and S8's own shorts inside the slice GDS
   * - clocks
     - port-register skew 72.6 ps against 50 at SS (331 of 1,372 port registers, the
       distributor's fields), clock slew up to 291 ps on 187 pins at TT
     - the trunk and taps were balanced with placement parasitics; the next run repairs the
       clock nets with the routed ones
   * - ir
     - static drop 20.5% on VDD (143 mV at a strip cell near (354, 206) um) and 2.6% on VSS,
       against 2.0%
     - not yet read; the VDD to VSS short that LVS finds comes first
   * - structure
     - the eight ``tm*_sop[1]`` are constant; 730 inputs are unread
     - by the specification (frames leave in region 0; only the written-back fields of
       ``pipe_rx*_data`` are forwarded); to be listed under ``[[allow]]`` with those reasons
   * - crossings
     - 85 crossings without an entry
     - the bridge's synchronizers and held words need their ``[[crossing]]`` entries; each
       slice's ``vec_tx_data[15]``, tied low inside the slice, has no clock in the view
   * - macros
     - the slice LEF differs from the one in the database in its obstructions
     - T11 reuses T9's floorplan, made with the clock-tree abstract; the next top run reads the
       frozen slice's routed abstract from the floorplan on

Passed: lock, size, design, placement, equivalence and rtl (with ``scan_en`` at 0), bench (13
items), coverage, grid, parasitics, corners, gate-level simulation, mutants (survivors 6, 17,
24 and 109 as before), power, exceptions, constrained and sdc. The slice counts in power with the 101.5 mW of its own run.

Flat timing (``make checks-flat``, our own script with both netlists and their SPEFs) read
setup -873.4 ps and hold -154.9 ps in the functional mode at the slow corner, within 1 ps of
sign-off's figures from the slice's timing views, and -346.4 ps and -153.6 ps at the fast
corner. Its shift-mode sessions were stopped with the sign-off run, before they ran.

Run T12: the whole top again, judged at global routing
------------------------------------------------------

T12 rebuilds the top from synthesis on the frozen slice's clock-tree views (run S10's
``4_cts``), at commit 878d264 apart from one hook (below). Its flow is T11's. It stops at global
routing, where the question was whether a repair with global-route parasitics can finish on
the top at all.

.. list-table::
   :header-rows: 1

   * - stage
     - T12
   * - after the tree, its tap balance (337 delay buffers) and repair (3,030 hold buffers),
       placement parasitics
     - +10.0 ps setup, -1.8 ps hold
   * - global route, overflow
     - 0 (M2 36.8%, M3 33.2%, M4 36.9%, M5 23.8%, M6 23.7%, M7 8.9%; 23 minutes in the router)
   * - the same database with global-route parasitics
     - -757.3 ps setup (TNS -648 ns), -209.5 ps hold

The repair at global routing ran in ``flow/scripts/global_route_repair.tcl`` (the same hook
that the slice now uses, which routes every net again after the repair). Its ``repair_design``
got through 3,000 of the top's 46,163 nets in 16 minutes, 720 buffers on 381 nets, and would
have needed about four hours before ``repair_timing`` started, so T12 was stopped there. The
first thousand nets had nothing to repair and took two minutes on their own, so the time goes
into reading each net's global route, not into the changes.

A separate session routed T12's tree database again and read the worst paths with
global-route parasitics (setup -726.4 ps, hold -202.8 ps). Two causes stand out:

* Resistance of long nets. A distributor select net (``place10183``, BUFx3, 24 loads, 90 fF)
  adds 317 ps of wire delay and reaches a slew of 971 ps. The platform's estimate after
  placement uses one average layer (32 ohm and 0.17 fF per um), and so the repair after the
  tree saw neither the length of such a net nor the resistance of the layers that it got.
* The clock trunk. The tap balance delays the top's own taps (chains of up to 18 BUFx4f) to
  the slices' insertion as placement parasitics show it. With global-route parasitics the
  trunk's own wires are slower (118 ps on one segment from ``clktrunk_half0``), and a lane
  register is clocked at 1,059 ps against 343 ps at the slice's clock pin, so the path from
  ``u_slice4/vec_tx_data[503]`` into ``lane_q[503]`` misses hold by 202.8 ps.

What T12 changes for the next top run: the trunk and the tap balance need the wire model of
the routed trunk, and the repair needs global-route parasitics in a form that finishes. The
resistance-aware global route was tried on the same database (below).

The resistance-aware global route (``global_route -resistance_aware``, 30 extra iterations
allowed) of the same tree database took 51 minutes, against 23, and changed the picture:

.. list-table::
   :header-rows: 1

   * - global-route parasitics of T12's tree database
     - setup WNS
     - setup TNS
     - hold WNS
   * - flow's global route
     - -726.4 ps
     - -648 ns
     - -202.8 ps
   * - resistance-aware global route
     - -178.6 ps (lane select register to ``lane_q``)
     - -103 ns
     - -13.3 ps

The long nets now get the low-resistance layers, and the trunk with them, so the hold miss at
the lane registers almost goes. The next top run routes resistance-aware, repairs with those
parasitics in a form that finishes on 46,000 nets, and balances the taps against the routed
trunk. The slew and capacitance misses that remain on that route (``report_check_types``
listed some 2,600 lines) were not read further.

Run T13: the top on the routed slice, to its tree
-------------------------------------------------

T13 starts the top again from synthesis on S12's routed views (commit cb577f9: the scan_out
ports keep the buffers that ``buffer_ports`` made, ``FLW-0939 0 of 12 scan_out ports
buffered``, and the global route will be resistance-aware). The slice's insertion delay in its
routed views is 518 ps at the slow corner, against 652 ps in the clock-tree views that T12
used, so the tap balance needed 135 delay buffers instead of 337. After the tree and its repair
(1,680 hold buffers) setup reads +10.0 ps and hold -32.7 ps with placement parasitics, where
T12 read -1.8 ps. T13 was not taken further in this pass.

Run T14: the top routed on the signed-off slice
-----------------------------------------------

T14 takes T13's tree database (S12's routed views, whose LEF is the signed-off slice's, byte
for byte) through the resistance-aware global route and the detailed route, at 10 threads
(commit 3b13c00). The repair at global routing is gone from the top: the flow's own repair
and our hook both read every net's global route again for each net that they visit, which in
T9 and T12 would have taken hours. The top now goes to detailed routing as its tree left it,
and its repair runs on the routed top with extracted parasitics, as the slice's ECO rounds do.
The hook at this stage (``flow/pdp_top/global_route_report.tcl``) only reports.

The global route took 71 minutes (4,237 s in the router). Its tenth extra iteration began
with one gcell one track over, beside the lane registers, and took 46 minutes of that to clear
it. Against the flow's route of T12, the long nets moved up to M6 and M7, and the wire got
12% shorter:

.. list-table::
   :header-rows: 1

   * - global route
     - T12 (flow's route)
     - T14 (resistance-aware)
   * - usage M2 / M3 / M4 / M5 / M6 / M7
     - 36.8 / 33.2 / 36.9 / 23.8 / 23.7 / 8.9%
     - 28.0 / 18.2 / 34.2 / 14.7 / 46.2 / 23.6%
   * - wire length
     - 2,348,275 um
     - 2,073,619 um
   * - overflow
     - 0
     - 0
   * - setup WNS (TNS) with global-route parasitics
     - -757.3 ps (-648 ns)
     - -197.2 ps (-109 ns)
   * - hold WNS
     - -209.5 ps
     - -38.0 ps
   * - worst slew, worst capacitance
     - not read
     - 802 ps on ``place11677/A``, 30.7 fF on ``_14956_/Y`` (limit 23.0)

When the route had run for an hour, a second copy of the tree database was started on the
flow's route without ``-resistance_aware``, to fall back on. It was stopped in its third
extra iteration when T14's route ended.

The detailed route, capped at two iterations as before, took 2 hours at 10 threads (50 and 71
minutes) with a peak of 21.2 GB, where T11's took 2 h 53 min at 6 threads. It ends with more
violations than T11's, most of them end-of-line keep-outs on M2 and M4:

::

    iteration 0   [INFO DRT-0199]   Number of violations = 22696.
    iteration 1   [INFO DRT-0199]   Number of violations = 4419.

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0     92      0    186      0     66      0     28      0
    EOL                  0    330      0     53      0     99      0      7      0      5      0      0
    Metal Spacing        0     81      0    536      0    144      0     11      0     25      0      2
    Recheck              5    153      0     87      0      8      0      0      0      0      0      0
    Short                0    264     11    106      1    170      1     12      0     13      0      5
    eolKeepOut           0   1179      0    196      0    486      0     24      0     33      0      0

The routed wire is 1,932,414 um, with 393,364 um on M6 and 191,186 um on M7.

After fill, the flow's GDS merge was repeated with the signed-off slice's GDS (the third ECO
round's, 237 MB for the top). The flow's final report reads, with its own supply model:

::

    Net              : VDD
    Worstcase voltage: -2.17e-01 V
    Average IR drop  : 3.08e-03 V
    Worstcase IR drop: 8.47e-01 V
    Net              : VSS
    Worstcase IR drop: 8.48e-03 V
    Percentage drop  : 1.35 %

An average drop of 3 mV beside a worst node at -0.217 V points to a few grid nodes that are
barely connected, not to a weak grid. The worst node was not yet located.

Our target check on the routed top reads channels of 9.936 um (limit 10 um), 14.6% SLVT
(4,481 of 30,670 standard cells), signal wires on M1 to M7 and supplies up to M9
(``make checks-top-targets``).

.. image:: ../pictures/pdp_top_routed_t14.png
   :alt: pdp_top after its detailed route (run T14); the slices are shown as their abstracts

Sign-off of T14
---------------

``signoff run signoff/pdp_top.toml -j 14 --record`` on T14's database and GDS (commit
5b9e6a8), with the signed-off slice's views, took 95 minutes and wrote the top's rows of
``runs/signoff.csv``:

::

    SIGNOFF OPEN pdp_top (not signed off): 22 passed; open: routing, ir, drc, lvs, slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Structure, crossings and macros now pass (their rows from T11 are gone): the ``[[allow]]`` and
``[[crossing]]`` entries hold on the routed top, and the slice's LEF in the database is the
signed-off slice's. Bench (14 items), coverage, mutants (28 of 30, control 19 of 20, survivors
6, 17 and 109), gate-level simulation, equivalence, the rtl check, power, grid, parasitics and
corners pass as well. What fails:

.. list-table::
   :header-rows: 1

   * - check
     - T14
     - cause and next step
   * - slack
     - setup -380.8 ps at SS (1,263 of 12,522 endpoints, -245.7 ns in all), from a lane's
       select register to ``lane_q``; output setup -63.9 ps on ``pipe_tx1_data`` (10
       endpoints); hold -42.3 ps at SS (145 endpoints) and -34.9 ps at FF (256), worst from
       ``mac4_bytes[8]`` into ``u_slice4``
     - nothing repaired the top after its tree with routed parasitics. The worst hold misses
       are on the MAC buses, which run from the top's pins to the slices on wire alone,
       against a hold requirement of up to 90 ps at the slice's pins. Both go to the top's ECO
       round
   * - electrical
     - slew over 320 ps on 5,886 pins at SS (worst 733.5 ps at
       ``u_distributor.g_slice[1].fields_q[101]``), capacitance over the limit on 58 pins
       (worst 42.3 fF against 23.0 on ``_14956_/Y``)
     - the same missing repair; the ECO round runs ``repair_design`` first
   * - ir
     - 809% on VDD (5.66 V at ``_17814_``, (883.3, 208.2) um), 2.55% on VSS at ``u_slice3``
       (limit 2%)
     - the strip's lowest row (y = 208.17 um) lies inside the slices' grid halo
       (``STRIP_HALO``, 2 um), so the M5 straps start at y = 208.69 um and its VDD rail has a
       single via stack, at the west end of the die. The row must get its straps, or leave the
       halo, in ``flow/pdp_top/pdn.tcl``
   * - lvs
     - 310 shorts, among them VDD to VSS
     - the detailed route, capped at two iterations with 4,419 violations (264 shorts on M2
       alone); the top's route must run to the router's end, as the slice's does
   * - routing, drc
     - 4,129 violations in the routing check (1,179 end-of-line keep-outs and 264 shorts on
       M2); 866 judged DRC markers in 15 rules on 528 of the die's 2,639 windows, all in the
       strip
     - the same capped route
   * - clocks
     - clock slew 61.6 ps against 60 at TT on 3 of 3,348 pins; skew and port-register skew
       pass
     - the distributor's field registers; the ECO round's clock-net repair

The bench's workload run offers 400.09 Gb/s on every port with 100% delivered and a longest
lane wait of 2 cycles, and power reads 824 mW with each slice counted at the 100.8 mW of its
own run. DRC ran on a fifth of the die's windows, as the command draws them.

Flat timing (``make checks-flat``, our own script, with both routed netlists and their SPEFs)
agrees with sign-off:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
   * - functional, SS
     - -381.8 ps
     - -35.5 ps
   * - functional, FF
     - +109.5 ps
     - -30.6 ps
   * - shift, SS
     - +5,178.4 ps
     - -30.3 ps
   * - shift, FF
     - +5,494.0 ps
     - -28.7 ps

The shift mode at FF was stopped at the close of the pass that routed T14. Run again on its
own in the next pass, at 4 threads beside other runs, it took 23 minutes (``make
checks-flat-shift-fast``). The other three sessions took 32, 43 and 30 minutes in that pass.

What T14 leaves for the next top run, in order: the ECO round on the routed top (its two full
global routes would take over an hour each with the top's settings, so the round needs a
cheaper route for the changed nets), delay cells on the MAC buses, straps for the strip's
lowest row, and a detailed route to the router's end.

Budgets of the routed top, and the kit update's share
-----------------------------------------------------

``flow/scripts/path_budget.tcl`` reports the worst path of each of the strip's three long
structures at SS with the routed parasitics, and ``path_budget.py`` adds each driven net's
routed length by layer from the DEF. On T14 (sign-off's setup, 5% derates):

::

    lane    select[6] -> lane_q[87]            -380.8 ps
      select QN 74 ps; its fan-out to 522 merge gates, 5 buffers, 337 ps over 341 um
      hop 6->5  AO21x2 148 ps  206 um (M6 113, M7 92)
      hop 5->4  AO21x2 273 ps  208 um (M6 109, M7 89)
      hop 4->mid AO21x2 279 ps  197 um (M6 111, M7 75)
      OR2 at the lane register 112 ps; launch clock 90 ps after the capture's
    grant   u_slice6/vec_tx_valid -> select[7] -190.1 ps
      slice pin at 354 ps, vec_tx_valid 383 ps after it; 3 buffers to the arbiter 260 ps
      over 337 um; arbiter logic 412 ps (9 gates); 6 buffers back 310 ps over 427 um, most
      of it on M2 to M4
    distributor held_fields[251] -> g_slice[0].fields_q[100]  -287.1 ps
      BUFx3 and BUFx2 driving 363 and 308 um (M6 and M7), AOI21x1 421 ps

Every hop of the merge chain runs along M6 for its 112 um and climbs 40 to 45 um up the strip
and back on M7, because the merge cells sat in one band at the strip's bottom and the free M6
tracks lay higher. The same paths extracted with the kit update's scaled rules (T14's
database, ``build/kit_update/rcx_patterns.rules``) read -437.9 ps on the lane (another lane
bit), -236.5 ps on the grant loop and -361.4 ps on the distributor: the kit update takes 46 to
74 ps from these unrepaired routes.

Run T15: repairs with the strip's RC, judged at global routing
--------------------------------------------------------------

T15 starts the top again from synthesis (commit ef589eb's flow, the third slice round's views)
with the changes that T14 asked for: the slices' grid halo stops 0.1 um short of the strip, so
the lowest row's VDD rail meets the M5 straps (they now start at y = 208.15 um, against 208.69
in T14), leaf clusters of at most 25 um, a merge band of 32 rows instead of 16, and repairs at
placement and after the tree with the wire RC that T14's hops show per micron of placed
distance (0.40 fF and 29 ohm, ``flow/pdp_top/wire_rc.tcl``) and a 60 um wire limit.

::

    [INFO RSZ-0037] Found 9902 long wires.
    [INFO RSZ-0038] Inserted 17975 buffers in 10172 nets.
    placement setup repair   WNS -498.5 -> -176.6 ps, 547 endpoints left (select[7]/D)
    after the tree and repair  setup -188.6 ps, hold -8.1 ps (u_slice5/mac_bytes[8])

Read with the same RC after the tree, the lane chain came to -140.8 ps (three hops of an AO21
and two BUFx6f, about 230 ps each), the grant loop to -196.3 ps, the grant registers to -95.1
ps, the distributor to -115.5 ps and the counters to -74.9 ps. The repair thus took the lane
chain most of the way, and the arbiter's loop is now the worst path.

The global route did not converge. At its fifth extra iteration it read 44,244 overflow on
20,000 gcells, between y = 170 and 235 um, against about 50,000 for T14's route at the same
point, and each iteration took 5 to 10 minutes on the loaded machine. The repair's chain
buffers sit in the 32-row band at the strip's bottom with the merge cells, and their nets,
1,044 at every cut, found no room there and were routed over the slices, where the top has no
horizontal track at all:

::

    violation type: Horizontal congestion
        srcs: net:net18176
        comment: capacity:0 usage:1 overflow:1
        bbox = (464.5500, 194.3700) - (465.1200, 194.9400) on Layer -

T15 was stopped in its seventh extra iteration after 50 minutes. Stage times on the loaded
machine: synthesis 1 min, floorplan 2 min, placement 31 min (our repair 14 of them), tree
and repair 22 min.

Static IR drop: our own analysis of the bump map
------------------------------------------------

T14's sign-off read 2.55% on VSS at ``u_slice3`` against the top's 2.0%, while the slice's own
run reads 0.68%. Our own scripts (``analyze_power_grid -source_type FULL`` on T14's database,
the bump pins as ideal sources, each slice drawing 100.8 mW, TT power at 0.70 V, the grid
rebuilt from ``pdn.tcl`` and ``bumps.tcl`` for each variant; 17 analyses of 10 to 12 minutes at
one thread) read 2.51% there, close to sign-off's figure. Zero-power probe cells along the path
into ``u_slice3`` and runs with one level made nearly free of resistance split the 17.6 mV:

::

    M8, M9 and their vias          2.63 mV
    M7                             1.29 mV
    M6 to M7 vias into the slice   0.56 mV
    the slice's M6 pins           13.07 mV

The analysis draws each slice's current at the middle of each M6 pin, so the distance from
that point to the nearest M7 strap sets the drop, and with M7 at 10.8 um pitch it differed
from slice to slice (0.13 um and 6.2 mV for ``u_slice4``, 4.45 um and 17.6 mV for
``u_slice3``). Bump variants moved the worst VSS figure between 2.35% and 4.30%; M7 at a tenth
of the slice pitch (11.232 um, a strap pair 0.47 um either side of every slice's middle) gives
1.01% on VDD and 1.23% on VSS, and 0.80% and 1.09% with the slice's current spread over its own
M5 to M6 vias. The table is in the plan (section "Power and IR drop"); ``pdn.tcl`` now uses that
pitch, and the next top run from its floorplan confirms it in sign-off. Not run: VDD as T14
was routed (the open strip row), combined variants, electromigration, and any DRC of the new
M7 pitch. The strip's power came from default activity (11.6 mW against sign-off's 18 mW).

Runs T16 and T17: merge cells in bands by bit
---------------------------------------------

T16 and T17 start from T15's synthesis and floorplan with the merge cells of each slice in six
bands of 8 rows, 14.6 um apart up the strip, the bits of each sixth of the lane in one band
(``MERGE_BAND_COUNT``). T16 was placed with the table band as before (-341.7 ps after the
placement repair with the strip's RC, worst on a grant register's input). When its tree stage
began, the flow found ``pdn.tcl`` newer than the floorplan and placed it again, so T16 became a
copy of T17 and was stopped. T17 (commit 07cbcf7's flow, the third slice round's views) also
holds the arbiter's 16 grant and pointer registers in the middle band, gives the grant
registers above the slices 90 ps of clock delay (80 BUFx4f), and, because its floorplan was
redone for the same reason, has the new M7 pitch. Its tree stage first failed at once because
the direct flow call lacked the slice view variables (``SLICE_SLOW_LIB``) that ``flow/top.mk``
exports, and was started again.

::

    placement repair (strip RC)   setup -243.6 ps, 1,362 endpoints (select[7]/D)
    after the tree and repair     setup -177.2 ps, hold -12.5 ps (u_slice4/mac_bytes[8], third-round views)

With the strip's RC, which counts every wire at twice its placed length, the tree stage reads
the chain at -195.9 ps, the grant loop at -192.9 ps and the grant registers at -109.2 ps. In
T17 the grant register launching the chain was clocked 195 ps after the lane register, more
than the 90 ps asked for, so the clock delay cost the chain as much as it gave the loop.

The bands took the congestion away. At its fifth extra iteration T17's global route read 2,848
overflow against T15's 44,244, all of it on eight nets:

::

    violation type: Vertical congestion
        srcs: net:tm3_sop[1]
        comment: capacity:0 usage:1 overflow:1
        bbox = (399.5700, 110.0100) - (400.1400, 110.5800) on Layer -

The top ties each ``tm<k>_sop[1]`` port low (frames leave in region 0) with a TIELO cell that
placement puts in the strip, at (396.7, 208.2) um for ``tm3_sop[1]``, and the tie's net must
then cross the slice to its pin at the south edge, where no track is free. The RTL ties the
port in the top because the slice's own ``tm_sop[1]`` is constant and has no timing arc in the
slice's view. Either that pin gets a timed path to the port (a 3 um wire like every other
``tm`` bit) or the tie must stand beside the pin, where the top has no rows; neither was done
in this pass. The flow's route would have spent its 30 iterations on these nets, so it was
stopped in its eighth.

T17 was then judged at global routing by a script of its own on the tree database (the flow's
layer settings, ``global_route -resistance_aware`` with two extra iterations and congestion
allowed, then ``estimate_parasitics -global_routing``; 10 minutes at 10 threads). The overflow
left is T17's 2,852 on the tie nets above. With the global route's parasitics at SS:

.. list-table::
   :header-rows: 1

   * - path group
     - T14, global-route parasitics
     - T17, global-route parasitics
   * - worst setup, TNS
     - -197.2 ps, -109 ns
     - -74.1 ps, -2.4 ns
   * - lane chain (grant register to ``lane_q``)
     - -197.2 ps
     - -45.0 ps
   * - arbiter loop (``vec_tx_valid`` to a grant register)
     - not read
     - -10.6 ps
   * - grant registers (``vec_tx_ready``)
     - not read
     - +64.6 ps
   * - distributor fields
     - not read
     - -70.8 ps
   * - counters
     - not read
     - +13.5 ps
   * - worst hold
     - -38.0 ps
     - -43.8 ps
   * - layer use M2 / M4 / M6 / M7
     - 28.0 / 34.2 / 46.2 / 23.6%
     - 41.9 / 31.6 / 22.8 / 2.9%

A chain hop now takes 140 to 160 ps (an AO21 and one or two buffers) against T14's 270 ps,
with the chain routed straight along its band. The grant register that starts the chain is
clocked 165 ps after the lane register, which costs the chain what it gives the loop; without
the 90 ps of clock delay the chain would gain about that and the loop lose it. The top is thus
within about 75 ps of closure at global routing, the mark we set for starting a detailed
route, but the kit update's 46 to 74 ps are not yet left over. The repair buffers split the long
nets into short ones, which the router puts on M2 to M4, so the kit update's 12% on those
layers weighs more than on T14's wires. No detailed route of T17 ran in this pass. On the loaded machine T17's placement took 40
minutes and its tree stage 21, at 10 threads.

The tie of ``tm<k>_sop[1]`` (run T18)
-------------------------------------

T17's last overflow was on the eight ``tm<k>_sop[1]`` ports. A slice starts every frame in
region 0 and ties its own ``tm_sop[1]`` low, so the top tied its port low too instead of taking
the slice pin, because ``write_timing_model`` writes a tied output with neither an arc nor a
function, and the top's STA would then see an untimed output of unknown value. The top's tie cell
was placed in the strip, and its net had to cross the slice down to the south edge.

Now the view writer (``flow/scripts/write_slice_views.tcl``) finds every output port that a
TIELO or TIEHI drives in the slice database and writes that cell's function into the pin of
the timing model. In the views written from the rebuilt slice's tree stage these are
``tm_sop[1]`` and ``vec_tx_data[15]``, both ``function : "0"``. The top takes ``tm<k>_sop``
whole from the slice, so the net is the 3 um wire from the slice pin to the top pin below it,
which ``keep_bus_nets.tcl`` keeps as it does every other MAC and traffic-manager net. A small
OpenSTA session on a wrapper around the slice view showed the effect: with the function, the
output that takes ``tm_sop[1]`` is a constant (simulated value 0) and is not listed among the
unconstrained endpoints; with the function line removed from the same view, it is listed. The
top's ``lock``, ``design`` and ``bench`` checks pass with the change (``signoff run --only``).

T18 is the top from its synthesis with this change and the committed flow, on views that the
rebuilt slice's tree stage gave (run S14, written to a folder of their own so that the final
views do not restart it). Its timing from those views is not comparable with T17's and is not
reported. When this pass closed, T18 was in its placement stage; its global route, which shows
whether the eight nets are free of overflow, has not run.

Runs T19 and T21: the top through its global route, before and after the entry registers
-------------------------------------------------------------------------------------------

T18 was lost with its machine. On the new machine the slice's tree stage (run S15) was ready 13
minutes after the slice started, so T19 took the committed top (commit 91edd0d, with
``tm<k>_sop`` from the slice pins) through ``make top-groute`` at 4 threads on views written
from that stage (``build/views_cts``). This machine ran the top far faster than the earlier
ones: synthesis 21 s, floorplan 1 min, placement 11 min, the tree and its repair 9.5 min, and
the flow's resistance-aware global route 11 min (8 min in the router). The global route ended
with no overflow on any layer, so the tie nets were T17's last overflow and the slice pins
remove it:

::

    Layer     Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2         2588112   895017     34.58%       0 /  0 /  0
    M4         2315139   781067     33.74%       0 /  0 /  0
    M6         1560872   427935     27.42%       0 /  0 /  0
    M7         1519623    26019      1.71%       0 /  0 /  0
    worst slack max -4.1
    worst slack min -53.3
    tns max -10.7

T19 then went on through ``make top-final`` (6 threads, with the slice's base GDS because the
ECO rounds were still running). The detailed route ran to the router's end for the first time
on the top and finished with 0 violations after its sixth iteration, in 1 h 23 min:

.. list-table:: T19's detailed route
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4 to 5
     - 6
   * - violations
     - 16,907
     - 3,334
     - 2,249
     - 37
     - 4
     - 0

T14's route had 4,419 violations left after two capped iterations. Here the router met a strip
whose merge cells lie in bands and whose last overflow was gone, and it cleared the rest
without help.

Because T19's global route is the flow's, with up to thirty extra iterations, its slack is not
that of T17's own evaluation. The tree databases of T19 and of T21 (below) were therefore
routed again by one script with two extra iterations, and the path groups read with those
parasitics at SS (``build/pdp_top_t*/logs/.../eval_grt.log``):

.. list-table:: Global-route parasitics, two extra iterations, SS setup
   :header-rows: 1

   * - path group
     - T19 (91edd0d)
     - T21 (entry registers)
   * - lane chain into ``lane_q``
     - -60.2 ps
     - -20.4 ps
   * - arbiter loop into the grant flops
     - +11.3 ps
     - +44.6 ps
   * - entry registers and grant copies
     - none
     - +171.9 ps
   * - distributor field registers above the slices
     - -68.6 ps
     - -56.3 ps
   * - distributor held fields, or their copies
     - +147.1 ps
     - -64.9 ps
   * - worst
     - -104.5 ps (table address into ``u_slice0``)
     - -64.9 ps
   * - worst hold
     - -63.4 ps
     - -99.0 ps

With the kit update's 46 to 74 ps still to come, T19 leaves the chain and the distributor
60 to 70 ps short and the loop with 11 ps, which is what the plan set as the condition for the
register where each slice's bits enter the chain. T21 is that change (the RTL of commit
55d7e76 before its last placement edit), placed and routed globally with the same views and
threads. Its tree stage read -149.3 ps and TNS -83.7 ns with the strip's RC against T19's
-196.0 ps and -230.8 ns, and the flow's global route again ended with no overflow (M2 37.3%,
M4 38.9%, M6 31.8%, M7 5.8%) and -16.4 ps. The chain gains 40 ps and the loop 33 ps.

Two things in T21 were fixed before the next run. Synthesis first folded the entry flops'
output inverters into OA222 gates that merged the bits of three slices at once, so that the
kept chain nets became unused copies and the merge guides put three slices' gates above the
fourth (``522/524/522/3579/3584/522/522/522 cells by slice``). That T21 was stopped in its
placement. The entry registers now hold the vector inverted, and the chain is again one AO21
a bit above each slice (``1674/1676/1674/1678/1684/1674/1674/1674``). The distributor copies
stood midway in each half, and the feed from the ``pipe_rx`` pins, which starts 500 ps into the
cycle, read -64.9 ps, 105 ps of it because the copies' flops were clocked that much before the
mean arrival that the input budget counts from:

::

    Startpoint: pipe_rx1_data[170] (input port clocked by core_clk)
    Endpoint: u_distributor.g_half[0].fields_q[265]$_DFF_P_
              879.3  879.3   clock network delay (propagated)
              500.0 1379.3 v input external delay
    ... eleven buffers ...
                    1784.9   data arrival time
              774.0 1774.0   clock network delay (propagated)
                     -64.9   slack (VIOLATED)

The copies now stand one slice pitch out from the middle, where the feed is about 110 um and
the broadcast at most 280 um. Run T20 is the change with that placement, built by ``make
top-final`` on the views of the slice's last ECO round.

The first ECO round on a routed top (T19)
-----------------------------------------

``make top-eco`` had never run. It ran on T19's routed database (4 threads, views from the
slice's tree stage), first as a measure of its time on the top:

::

    | stage          | corner |     setup |   setup TNS |      hold |    hold TNS |
    | extracted      | slow   |     -39.1 |      -729.5 |     -51.4 |     -4098.6 |
    | extracted      | fast   |     229.0 |         0.0 |     -35.3 |     -6678.0 |
    | repaired       | slow   |      10.4 |         0.0 |     -24.4 |       -77.2 |
    | repaired       | fast   |     229.0 |         0.0 |      -9.0 |       -47.4 |
    eco: 1195 cells added, 308 resized (0 by the kit swap), 0 removed, 6 moved, 2966 nets to route (1771 had wires)

The routed T19 reads -39.1 ps at SS with extracted parasitics, against T14's -380.8 ps, and the
repair closes setup. The hold that is left lies on the slice's inputs, where the tree-stage
views lack the fourth round's delay cells. Extraction and the first global route took about 4
minutes, setup repair 36 s, hold repair 12.5 minutes and the second global route 72 s. The
detailed route of the changed nets then took its first pass over the whole top: 9,574
violations after about 40 minutes at 4 threads. It was stopped in its second iteration to
free its 19 GB for T20's detailed route, so no figure after the reroute exists. At that pace
the top's ECO round takes one to two hours at 4 threads, within the six hours that the
tree-to-signed-off plan allows (design review R3-2).

Run T20: the entry registers on the slice's signed-off views
------------------------------------------------------------

T20 is commit 55d7e76's top built by ``make top-final`` (8 threads) on the views of S15's
fourth ECO round, in the default build folder. The distributor copies now stand one slice
pitch out from the middle. Its tree stage ends at +1.6 ps setup and +5.0 ps hold with the
strip's RC (T21: -149.3 ps, T19: -196.0 ps), and its global route has no overflow and meets
setup with 64.2 ps to spare:

::

    Layer     Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2         2480651   933238     37.62%       0 /  0 /  0
    M4         2248028   877694     39.04%       0 /  0 /  0
    M6         1508068   464779     30.82%       0 /  0 /  0
    M7         1471641    42882      2.91%       0 /  0 /  0
    worst slack max 64.2
    worst slack min -53.5
    tns max 0.0

The hold misses are left for the ECO round, as on every top run, because the flow's repair
after the global route is off (``flow/pdp_top/route.mk``). That is the point the plan set for
starting the detailed route, with the kit update's 46 to 74 ps nearly covered, and T20's
detailed route started at once.

T20 then ran its detailed route to the router's end in 1 h 23 min at 8 threads and ended with 0
violations after its sixth iteration. ``make top-final`` took 2 h 24 min from synthesis to GDS.

.. list-table:: T20's detailed route
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4 to 5
     - 6
   * - violations
     - 20,315
     - 4,162
     - 2,912
     - 24
     - 10
     - 0

.. image:: ../pictures/pdp_top_routed_t20.png

The top's ECO round on T20 (``make top-eco``, 6 threads) was started at the close of this pass.
Its first step times the routed top on its own extraction:

::

    | stage          | corner |     setup |   setup TNS |      hold |    hold TNS |
    | routed         | slow   |      49.2 |         0.0 |     -52.5 |     -3794.9 |
    | routed         | fast   |     173.5 |         0.0 |     -40.5 |     -5072.3 |

Setup is met with 49.2 ps left at SS, where T14 read -380.8 ps and T19 -39.1 ps, before the
kit update's share. The hold misses are the ECO round's to repair, as on T19. T20 has not been
signed off or timed flat in this pass.

T20's worst paths on its routed wires, read with the ECO round's extraction (SPEF of the round's
first step, ``report_checks`` at SS):

::

    Startpoint: u_bridge.command_port[1]$_DFFE_PP_ (core_clk)
    Endpoint: u_bridge.done_data[17]$_DFFE_PP_ (core_clk)
               611.9  611.9   clock network delay (propagated)
    ... eleven buffers across the strip, OA211, five buffers, OR3, NAND2, OA211, AO21 ...
                     1498.1   data arrival time
                      49.2   slack (MET)

    setup: u_bridge.done_data[17] 49.2, u_bridge.done_data[22] 52.7,
           u_distributor.g_half[0].fields_q[61] 54.9, u_arbiter.pointer_mask[7] 55.1
    hold:  u_counters.error_count[132]/SI -52.5, error_count[137]/SI -45.8,
           error_count[141]/SI -44.4, drop_count[158]/SI -43.6

The worst setup path is now the bridge's read of a table word, gathered across the strip, and
the strip's three paths follow it with 55 ps or more. The worst hold misses are scan links
between neighbouring counter flops, which the ECO round's hold repair is there to fix.

The top's ECO round on T20
--------------------------

The round started at the close of the last pass did not survive the machine's stop. Two more
starts failed before the round ran through, and both failures changed the script:

* The ECO script was edited in place while the round ran. OpenROAD reads its script as it goes,
  so the round stopped on a garbled line (``invalid bareword "tes"``) after its hold repair.
  Scripts that a run may be reading are now replaced by a new file, never rewritten in place.
* That hold repair had stopped short, as on every top round:

  ::

      [INFO RSZ-0046] Found 845 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -52.458 | -5072.274 | u_counters.error_count[132]$_SDFF_PP0_/SI
      final |       0 |      26 |            0 |    +0.0% | -10.730 | -314.154 | u_counters.drop_count[158]$_SDFF_PP0_/SI
      [WARNING RSZ-0064] Unable to repair all hold checks within margin.

  The worst misses are scan links from the lane registers (clock arrival 485 ps at SS) into
  the counters (607 ps). The round now mends what the repair leaves: each endpoint still short
  of the margin gets a delay cell in front of its pin when its setup slack exceeds 200 ps
  (``ECO_HOLD_MEND_PASSES=2`` for the top's rounds). Its first start stopped on a slice's pin
  (``RSZ-3017 ... load pin 'u_slice7/mac_data[327]'``), so a slice's pins are now left to the
  slice and counted.

The third start (``make top-eco``, 8 threads, on S15 eco4's views) ran through in 78 minutes:
extraction 1 minute, the first global route 2.4 minutes, repair 9 minutes (hold 8.3 of them),
the second global route 1.5 minutes, the detailed route 50 minutes (peak 24.5 GB), the final
report 8 minutes and the GDS merge 21 minutes.

::

    | stage          | corner |     setup |   setup TNS |      hold |    hold TNS |
    | routed         | slow   |      49.2 |         0.0 |     -52.5 |     -3794.9 |
    | routed         | fast   |     173.5 |         0.0 |     -40.5 |     -5072.3 |
    | repaired       | slow   |      20.4 |         0.0 |       5.2 |         0.0 |
    | repaired       | fast   |     162.5 |         0.0 |      -4.1 |      -303.4 |
    | rerouted       | slow   |      19.1 |         0.0 |      -2.7 |        -2.7 |
    | rerouted       | fast   |     161.3 |         0.0 |      -4.0 |      -294.1 |
    |         867 |             0 |         0 |             0 |           0 |        1605 |                 477 |                0 |
    eco: hold mend pass 1, 238 endpoints short of 5 ps, 2 delay cells, 0 left for want of setup slack, 236 at slice pins

.. list-table:: The round's detailed route
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5 to 6
     - 7
   * - violations
     - 4,686
     - 725
     - 636
     - 16
     - 2
     - 1
     - 0

Inside the top, setup and hold are met. What is left is hold at FF on 236 of the slices' 4,096
``mac_data`` pins (worst -4.0 ps), whose delay cells belong in the slice's input band: the
top has no rows along its south edge. The slice's fifth ECO round (slice route record, run S15
eco5) adds them, and the round was run again on its views. This database was kept outside the
build folder and was not signed off.
