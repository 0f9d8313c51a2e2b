Kit update ECO
==============

The late kit update bans every flip-flop of the lowest drive in each Vt and the AOI and OAI
gates of the lowest drive of each function, and raises wire capacitance per unit length by 12%
on M1 to M4 and 6% on M5 to M7. ``eco/kit_update.py`` lists 99 banned cells, 36 of them with a
next size that keeps the pins, and writes the scaled ``setRC.tcl`` and ``rcx_patterns.rules``
under ``build/kit_update``. Of the banned cells the slice holds only ``SDFHx1_ASAP7_75t_L``, all
15,402 of its scan flops, and ``SDFHx2_ASAP7_75t_L`` is one site wider.

Legalization
------------

The slice's rows are full in places. Before the swap, 744 rows hold 388,707 free sites on the
signed-off database and the swaps add 15,402; the tightest row (y = 1.890 um, in the south
band) has 63 free sites and gets 42 more cells' worth. A first design unlocked the neighbours
within a window of each swapped flop and let the detailed placer place them again. On the
placed database that worked, but on the routed base route it left 106 cells without a site at a
2 um limit (DPL-0036), most of them in the south band, and it needed a 40 um limit to finish,
where it moved 471 cells by more than 2 um and some by 22 um.

So in a kit round each stretch of row between fixed cells keeps its cells in order and shifts
them just enough to close the overlaps, which moves a cell only as far as the nearest gap. The
repair's new cells join the nearest row first, cells of a stretch that still overflows go to
the nearest free sites, and a cell of the start that finds no room goes to the detailed placer
with the cells within 8 sites of it unlocked. No cell of the start may move more than 2 um on
either axis (``ECO_KIT_MAX_MOVE``), and no macro, tap or endcap moves.

Trial on the base route
-----------------------

One round ran on S15's base route (before its ECO rounds) in a build folder of its own, at 4
threads, in 60 minutes: about 25 s of extraction, 52 s and 32 s of global route, 71 s of
repair, 4 s of legalization and 47 minutes of detailed route, which ended with 0 violations.
It moved 15,613 cells of the start (12,272 of them unchanged neighbours) by at most 1.62 um,
0.094 um on average, and left setup at -19.0 ps at SS after the reroute. The repair sees most
nets through the global route's estimate, because every swapped flop's nets are rerouted, so
the kit update runs as two rounds, the second on the rerouted wires.

Rounds on the signed-off slice (run S15)
----------------------------------------

The first start of ``make slice-kit-eco`` on S15's fourth round stopped at the move bound:

::

    eco: 73516 cells stayed in row stretches that fit them, 0 new cells went to the nearest free
      sites, and 4 cells of the start went to the detailed placer with 28 neighbours within 8
      sites and 1 rows
    detailed_placement -max_displacement 2
    Error: eco_repair.tcl, 632 detailed placement moved 1 cells more than 2 um:
      {deparser/pack/_15566_ (2.862 um)}

The placer holds each axis to the limit, and the check had summed both axes. The bound is now
checked on each axis, as the placer counts it, and the round was started again. Its first
round (``kit1``, 8 threads, 46 minutes):

.. list-table:: First kit round on S15's fourth round (own extraction, kit rules)
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - start, with the kit's RC
     - -11.4 ps
     - -3.1 ps
     - +123.7 ps
     - +4.0 ps
   * - repaired (estimated wires on the changed nets)
     - +11.3 ps
     - +5.8 ps
     - +122.4 ps
     - +5.0 ps
   * - rerouted
     - -17.3 ps
     - -4.9 ps
     - +118.5 ps
     - -3.8 ps

It swapped all 15,402 flops, added 36 cells, moved 15,027 cells of the start (11,800 of them
unchanged neighbours) by 0.073 um on average, routed 45,939 nets, rerouted 323 others and ended
with 0 route violations. The kit's RC alone takes about 25 ps of the slice's setup slack: our own
extraction of the fourth round reads +13.2 ps with the kit's present rules and -11.4 ps with the
scaled ones.

Our own check (``make checks-eco-slice checks-eco-bad``) on the first round's database reads:

::

    PASS: 140742 instances of .../kit1/6_final.odb hold none of 99 banned cells, and its 9 macros
      (1 fakeregfile_64x64, 8 fakeregfile_128x64) are where .../eco4/6_final.odb has them
    check_eco.tcl fails on banned_cell: FAIL: 1 instances of banned cells, for example
      {deparser/edit/_2629_ (AOI221xp5_ASAP7_75t_L)}
    check_eco.tcl fails on moved_macro: FAIL: 1 macros moved or turned, for example
      {descriptor_queue/ram/regfile at {1134 151968 MY}, was {1080 151968 MY}}

The second round (``kit``, 8 threads, about 50 minutes) repaired to +10.1 ps and read -14.0 ps at SS
after its reroute, with hold met at SS and -0.5 ps at FF. Its detailed route stopped at its 64th
iteration with 183 violations (81 end-of-line keep-outs, 46 shorts, 31 metal spacing):

::

    violation type: Short
        srcs: inst:deparser/pack/older\[26\]$_DFF_P_ net:deparser/pack/_13215_
        bbox = (19.5430, 49.8600) - (19.6970, 49.8780) on Layer M2

The round had no flops to swap, but it shifted rows as the first did, moving 592 cells of the
start to fit 177 new ones. Nets that the repair left alone keep their wires, and some of those
wires now ran over the moved cells' pins. The first round did not meet this, because it
rerouted the nets of nearly every cell that it moved. Rows are now shifted only in a round that
swaps cells, and a later round places its new cells as an ordinary ECO round does, with every
other cell locked. The second round also repairs with a setup margin of 35 ps instead of 10,
because the reroute took 28.6 and 24.1 ps of the repaired setup back in the two rounds. It was
started again with both changes.

The second try placed the repair's 210 new cells as an ordinary round does and routed with 0
violations, but its repair reached only +13.1 ps against the 35 ps margin, and the reroute left
-39.4 ps at SS and two pins over the slew limit:

::

    | repaired       | slow   |      13.1 |         0.0 |       5.6 |         0.0 |
    | rerouted       | slow   |     -39.4 |      -274.3 |       3.9 |         0.0 |
    | rerouted       | fast   |     123.6 |         0.0 |       4.5 |         0.0 |
    |         210 |           210 |         0 |             0 |          49 |         982 |                  31 |                0 |

With every other cell locked, the new cells go to the nearest free sites, which in rows this
full lie farther away than the shift put them, and their wires cost more than the estimate
showed. So the first kit round (-17.3 ps, 0 violations) is the best kit database so far, and
neither it nor the second round is signed off. The next step is a second round that shifts
rows for its new cells and also removes the wires of untouched nets that cross a shifted cell,
so that they are routed again. Not run in this pass: the slice's kit views, the top's kit
round, sign-off of either kit configuration, flat timing with the scaled RC, and ``make
handoff`` on a kit database.

Kept wires over moved cells, and the move bound in full rows
-----------------------------------------------------------

On the second try's database, 2,054 kept nets have wires on M1 or M2 over a cell that the round
moved or added. Every kit round now shifts rows again, and after the wires come back each kept
net whose M1 or M2 wire (or a V1 or V2 via) overlaps a moved or new cell, grown by the M2
spacing, loses its wire and is routed again. The test walks 1.5 million wire shapes in 15 s.

The first round was run again with the change (``make slice-kit-eco``, 8 threads, on S15
eco4). It destroyed the wires of 3,200 kept nets besides the 45,903 that it rerouted anyway,
routed with 0 violations and read -17.6 ps at SS after the reroute (-17.3 ps before the
change). The second round then stopped before its route:

::

    eco: 73723 cells stayed in row stretches that fit them, 31 new cells went to the nearest free
      sites, and 0 cells of the start went to the detailed placer
    Error: eco_repair.tcl, 695 detailed placement moved 19 cells more than 2 um:
      {load_slew9254 (2.484 um)} {load_slew9242 (2.052 um)} {output2151 (2.052 um)} ...

The shift had carried 19 cells of the start up to 2.484 um to fit the repair's new cells into
full stretches. The new cells of such a stretch now go to the nearest free sites instead, as
in an ordinary round, and the stretch keeps its cells within the bound.

Both kit rounds were then started again on the slice's fifth ECO round (run S15 eco5), since
the kit update starts from the slice that the top signs off with.

Rounds on the fifth slice round
-------------------------------

On S15 eco5 (``make slice-kit-eco``, 8 threads) the first round swapped the 15,402 flops,
moved 15,421 cells of the start by 0.076 um on average, rerouted 49,626 nets (3,224 of them for
kept wires over moved cells) and routed with 0 violations:

::

    | routed         | slow   |     -11.4 |       -61.2 |       1.4 |         0.0 |
    | repaired       | slow   |      11.3 |         0.0 |       5.8 |         0.0 |
    | rerouted       | slow   |     -22.1 |     -1418.5 |      -2.2 |        -2.2 |
    | rerouted       | fast   |     119.6 |         0.0 |      -5.9 |       -90.1 |

The second round repaired to +25.5 ps with its 35 ps margin, added 285 cells, resized 199 and
shifted 1,184 cells of the start (at most 1.674 um, 68 new cells to the nearest free sites).
Its route stopped with 489 violations, unchanged from the fourth iteration to the 64th:

::

    | rerouted       | slow   |     -13.4 |      -156.0 |       2.2 |         0.0 |
    | rerouted       | fast   |     119.7 |         0.0 |      -1.2 |        -1.9 |
    violations: 230 end-of-line keep-outs, 80 shorts, 74 metal spacing, 53 rechecks,
      26 cut spacing, 25 end-of-line spacing; 295 on M2, 131 on M3

They cluster at x 60 to 90 um, y 80 to 160 um. With only 4,716 nets rerouted, kept M3 wires
over the shifted cells block the pins' access through V2, where the first round, which rerouted
nearly every net, routed clean. The worst path after the reroute is a wire-bound parser path
into ``vector_builder/g_slot[3].l4_entry[34]`` (a 38-load AND2 with 230 ps of slew at its far
load), so the reroute took 39 ps of the repaired setup back. A try that also destroys kept M3
wires (and V3 vias) over moved cells was running when this record was written. Its first
iteration left 1,075 violations; its result belongs to the next record.

None of these kit databases is signed off. The kit rounds also start from a slice whose views
were written without wires (top route record), which does not change the slice's own timing.

The try that also destroyed kept M3 wires and V3 vias over moved cells (4,128 nets, 7,990 to
route) stopped twice on pin access (``DRT-1231``, ``vector_builder/net9227`` and
``parser/net9104``, whose wires were destroyed and the route run again) and ended worse, with
1,308 violations from its fourth iteration to its 64th, and setup -16.2 ps at SS:

::

    | rerouted       | slow   |     -16.2 |      -242.0 |       2.0 |         0.0 |
    | rerouted       | fast   |     120.4 |         0.0 |      -1.8 |        -2.5 |
    |         285 |           199 |         0 |             0 |        1184 |        7990 |                 196 |             1308 |

So the stall is not the kept wires alone, and the round keeps destroying M1 and M2 wires only.
The shifted cells' pin access in these full rows is the next thing to read; the first round,
which reroutes nearly every net, is the only kit round that routes clean.

The second round, routing every net again
-----------------------------------------

The first round routes clean because it reroutes nearly every net. So the second round now
detaches every wire, keeps each net's guides, and routes all nets again inside them
(``ECO_REROUTE_ALL=1``, commit 309f843). Its repair is unchanged (285 cells added, 199 resized,
1,184 shifted). Run at 4 threads beside the top's detailed route, the round took 75 minutes, and
its route ended with 0 violations after five iterations (22,896 in the first):

::

    | repaired       | slow   |      25.5 |         0.0 |       5.0 |         0.0 |
    | repaired       | fast   |     119.6 |         0.0 |       2.6 |         0.0 |
    | rerouted       | slow   |      -3.5 |       -15.2 |       1.0 |         0.0 |
    | rerouted       | fast   |     118.6 |         0.0 |       1.8 |         0.0 |

Against the round that kept wires (-13.4 ps, 489 violations) this is 9.9 ps better, with no
router violation. For the third-round tries below it was renamed ``kit2``, and renamed back
afterwards.

A third round then repaired on these wires with a 15 ps margin and kept every wire that it did
not touch. Its repair was small (59 cells added, 232 shifted by at most 0.594 um, 946 nets to
route), but the route stopped once on pin access (``DRT-1231`` on
``deparser/pack/word[458]$_DFF_P_/SE``, whose net was destroyed and the route run again) and
then stalled at 71 violations from its fourth iteration to its 64th, and the reroute took 33 ps
of setup back:

::

    | repaired       | slow   |      15.6 |         0.0 |       5.2 |         0.0 |
    | rerouted       | slow   |     -17.4 |       -90.9 |       5.9 |         0.0 |
    | rerouted       | fast   |     118.4 |         0.0 |       4.0 |         0.0 |

So in these full rows a kit round that keeps wires stalls however small its change is. The
third round was then run routing every net again, with the second round's 35 ps margin, in
57 minutes at 4 threads. It routed clean but ended no better:

::

    | repaired       | slow   |      26.2 |         0.0 |       5.2 |         0.0 |
    | rerouted       | slow   |      -4.8 |        -7.2 |       1.9 |         0.0 |
    | rerouted       | fast   |     120.8 |         0.0 |       2.5 |         0.0 |
    |          64 |            35 |         0 |             0 |         265 |         998 |                   0 |                0 |

Each reroute takes about 30 ps of what the repair met on the global route's estimate, so
another round of the same kind would end near where it starts. The kit update stays at two
rounds, the second routing every net again (``kit``, the renamed database above at -3.5 ps,
TNS -15.2 ps). It is the best routed kit database, and the setup miss stays in the pending
list with it. Both third-round databases were moved out of the build folder.

Sign-off of the kit slice
-------------------------

``signoff run signoff/pdp_slice_eco.toml -j 4 --record`` on that database (23 minutes) reads
SIGNOFF OPEN: 28 checks pass, among them frozen, routing, DRC, LVS, electrical, corners and
the functional checks, and only the slack row is open:

::

    fail setup/func/SS: -0.00346 ns (at least 0), parser/g_stage[2].stage/out_region[28]$_SDFF_PN0_/QN
      to vector_builder/g_slot[3].l4_entry[34]$_DFF_P_/D; 7 of 31601 endpoints miss, by 0.01522 ns in all
    SIGNOFF OPEN pdp_slice_eco (not signed off): 28 passed; open: slack

A first run without ``--record`` had also failed routing, on the pending row for the old
second round's router violations, which nothing fails under now; that row was removed. The
slice's kit views were written from this database (``build/views_kit``, three one-corner
sessions with the kit's extraction rules), for the top's kit round, which has not run.

Rounds on the present slice (run S17)
-------------------------------------

``make slice-kit-eco ECO_THREADS=6`` on S17 eco5. The swap is the same as on S15, with the
output banks' flops added: 16,036 scan flops go from ``SDFHx1`` to ``SDFHx2``. The first round
stopped three times in legalization, each time at the detailed placer (``DPL-0036``), in the
south band where the output and ingress registers sit:

.. list-table:: First kit round on S17 eco5, legalization
   :header-rows: 1

   * - bound on each axis
     - cells unlocked around the cells without room
     - cells that found no site
   * - 2 um
     - 20 (8 sites, 1 row)
     - ``deparser/pack/tm_data[13]``, ``[15]`` and one neighbour
   * - 2 um
     - 211 (37 sites, 7 rows)
     - ``ingress/hold_wr_data[432]``, ``ingress/word_data[29]``
   * - 6 um
     - 1,274 (111 sites, 22 rows)
     - ``deparser/pack/tm_data[469]``
   * - 10 um
     - 2,446 (185 sites, 37 rows)
     - none

After the second stop we counted, on S17 eco5, the free row length around the cells that had
found no site and the width that the swaps add there. Around ``tm_data[469]``, near the east
end of the band, the swaps take 1.1 um of 1.3 um free within 2 um, 7.6 of 8.0 um within 6 um,
and 16.7 of 45.3 um within 10 um. The band has no room for its wider flops within 6 um, so
the kit rounds now move cells up to 10 um on each axis, with every cell within that reach
unlocked for the placer (``KIT_PLACEMENT`` in ``flow/eco.mk``). The rows as a whole have room:
352,154 free sites before the swap, against 16,036 added.

With that bound the first round (``kit1``) ran through in 62 minutes at 6 threads. It moved
16,207 cells of the start (12,758 of them unchanged neighbours), by 0.081 um on average and
at most 18.5 um over both axes (``ingress/_3293_``), added 47 cells, and routed 51,230 nets
with 0 violations after six iterations (34,980, 2,662, 1,596, 23, 1, 1, 0):

::

    | routed         | slow   |      -2.2 |        -2.4 |       7.9 |         0.0 |
    | repaired       | slow   |       0.5 |         0.0 |       7.0 |         0.0 |
    | rerouted       | slow   |     -13.2 |      -411.2 |       4.9 |         0.0 |
    | rerouted       | fast   |      97.7 |         0.0 |      -3.5 |        -9.4 |

The kit's RC takes S17 eco5 from +13.8 ps to -2.2 ps at SS before any change, and the repair
met only +0.5 ps of its 10 ps margin.

The second round (``kit``, 35 ps margin, every net routed again inside its guides) was killed
once by the kernel's out-of-memory handler at its first route iteration, while the top's third
ECO round and a top sign-off ran beside it. It was started again with only the top's round beside
it and ran through in about an hour at 6 threads. It added 159 cells, resized 372 and moved 789
(at most 2.4 um), and routed with 0 violations after six iterations (23,873, 3,317, 2,551, 57,
3, 3, 0):

::

    | extracted      | slow   |     -13.2 |      -411.2 |       4.9 |         0.0 |
    | repaired       | slow   |       0.2 |         0.0 |      12.5 |         0.0 |
    | repaired       | fast   |     127.3 |         0.0 |       5.0 |         0.0 |
    | rerouted       | slow   |      -5.1 |       -10.0 |      10.9 |         0.0 |
    | rerouted       | fast   |     118.3 |         0.0 |       0.1 |         0.0 |

The repair met only +0.2 ps of its 35 ps margin, and the reroute took 5.3 ps back, so the
kit slice misses setup by 5.1 ps on our extraction (S15's ended at -3.5 ps). No pin is over
the slew or capacitance limit. The slice's kit views were written from this round
(``build/views_kit``). Their LEF differs from S17's only in the extent of the obstructions on
the lowest layers (``RECT 0.133 0 102.083 203.04`` against ``0.037 0 102.131 203.04``), and
the pins and the outline are the same.

``signoff run signoff/pdp_slice_eco.toml -j 6 --record`` on the second round (about 25
minutes) reads SIGNOFF FAIL: 27 checks pass, among them frozen, routing, DRC, LVS, electrical,
IR and the functional checks, the slack row is open and the clocks check fails:

::

    fail setup/func/SS: -0.000443 ns (at least 0), vec_tx_ready to
      deparser/sched/outstanding[4]$_SDFF_PN0_/D; 3 of 32870 endpoints miss, by 0.000706 ns in all
    fail slew/func/TT: 72.39 ps (at most 60), ingress/hold_wr_data[286]$_DFF_P_/CLK; 1 of 16036 pins over
    SIGNOFF FAIL pdp_slice_eco (not signed off): 27 passed; failed: clocks; open: slack

Setup misses by 0.4 ps on three endpoints, against -3.5 ps on S15's kit round. The clock slew
miss is new. ``hold_wr_data[286]`` is an ingress flop of the south band, where the kit
rounds moved cells under the 10 um bound. We have not read whether this flop moved or its clock
net grew, and no kit round repairs clock slew yet. The figures are in
``runs/signoff.csv``. The top's kit round has not run on these views.

A third kit round for the clock pin and the last picosecond
------------------------------------------------------------

``ingress/hold_wr_data[286]`` sits at (77.1, 42.7) um and its leaf buffer
(``clkbuf_leaf_27_ingress/data_clk``) at (96.8, 12.4) um, about 50 um away, while the leaf's
other flops lie within 4 um of it. Its clock pin reads 72.4 ps of slew at TT and 78.3 ps at SS.
A third kit round (``kit3`` in ``flow/eco.mk``) moves every register clock pin over 70 ps at
SS to the nearest leaf buffer below the same gate (``ECO_CLOCK_SLEW`` in
``flow/scripts/eco_repair.tcl``). Here that is ``clkbuf_leaf_24_ingress/data_clk``, 24.2 um
away. The move comes before the wires are detached: made after the global route, it left the
resizer's parasitics inconsistent and the round stopped in ``repair_design``
(``EST-0104``).

The first try kept the wires of the nets that it left alone. It repaired setup from -5.1 ps to
-2.8 ps on our extraction (10 ps margin) and hold at FF from -0.8 ps to +5.0 ps, added 60
cells, moved 204 (at most 0.756 um), and had 874 nets to route. Its router stopped once on pin
access (``DRT-1231`` on ``parser/g_stage[3].word[105]``'s scan enable) and then stayed at 1,511
violations from its sixth iteration on (5,997, 1,724, 1,666, 1,514, 1,514, 1,511, ...), as the
kept-wire third round on S15 did. We stopped it. The second try routes every net again, as the
second kit round does, with the same 35 ps margin.

The second try (``ECO_REROUTE_ALL``, 35 ps margin) stopped after its router had reached 0
violations, in the post-processing, with ``STA-0341`` (incomplete command at end of file).
OpenROAD reads its script as it runs it, and ``flow/scripts/eco_repair.tcl`` had been edited
during the run, so the rest of the file no longer lined up. The script was put back and the
round started again, and the third try ran through in about 70 minutes at 6 threads:

::

    | extracted      | slow   |      -5.1 |       -10.0 |      10.9 |         0.0 |
    | extracted      | fast   |     118.3 |         0.0 |      -0.8 |        -0.8 |
    | repaired       | slow   |       0.6 |         0.0 |      10.9 |         0.0 |
    | repaired       | fast   |     129.7 |         0.0 |       5.0 |         0.0 |
    | rerouted       | slow   |     -11.0 |       -72.1 |      10.8 |         0.0 |
    | rerouted       | fast   |     122.7 |         0.0 |       4.3 |         0.0 |

It added 71 cells, resized 141 and moved 403 (at most 1.0 um), and routed with 0 violations
after seven iterations (23,914, 3,450, 2,522, 64, 3, 3, 0). The reroute took 11.6 ps of setup
back, so the round ends 5.9 ps below the second round on our extraction, and it leaves 2 pins
over the slew limit where the second had none. The repair met +0.6 ps of its 35 ps margin.
Three rounds after the second have now tried setup on the slice's kit database (S15's kept-wire
and rerouting third rounds, and this one), and none ended better than the second, so the
second round stays the slice's kit database. Its setup miss (-0.4 ps in sign-off) stays
listed as a miss.

The top's kit round on T25's third round
----------------------------------------

The top's kit round (``make top-kit-eco``, run T25 kit) ran on the third ECO round with the
views and GDS of the slice's second kit round, at 8 threads. Besides the kit swap it repairs
three things that the third round left (see the top route record, section "Why the slice's
view and flat timing disagree on hold"): hold that only flat timing sees, from the lists of
``build/checks/kit_input``; the delay cells on input-port paths short of setup; and drivers
still over the slew limit after ``repair_design``.

The first start was stopped after 26 minutes in the reading of the flat lists. ``get_pins``
took 54 ms for each of the 28,754 names of pins inside a slice (a pattern search over the
top's instances), so the script now looks each name up exactly (``sta::find_pin``, 0 ms).
The second start read the lists in a few minutes:

::

    eco: flat hold lists 2088 endpoints of this level short of 15 ps, and 28754 lines name pins inside a slice
    eco: 7501 banned cells swapped to the next size
    | routed         | slow   |     -14.3 |       -16.6 |      33.0 |         0.0 |
    | extracted      | slow   |     -14.4 |       -14.4 |      19.3 |         0.0 |
    | extracted      | fast   |     153.9 |         0.0 |       2.0 |         0.0 |
    eco: flat hold, 2088 endpoints listed, 2282 delay cells at 2038 of them, 2 left
    | repaired       | slow   |       9.3 |         0.0 |      20.2 |         0.0 |
    | repaired       | fast   |     146.1 |         0.0 |      15.0 |         0.0 |

``repair_design`` found 24 slew violations with the kit's RC and resized 6 cells and added 6
buffers, and 14 drivers were then put on a stronger inverter (``INVx2`` to ``INVx3``). The
trim of delay cells on input-port paths did not work: the resizer refused to remove every one of
them (``RSZ-0097``: "cannot be removed because it is not a buffer, functions as a feedthrough
port buffer, or is constrained"), and the script reported them as removed. The script now
checks the result, and a refused cell takes its fastest threshold voltage where the floor
allows; that branch has not run yet. The setup repair itself then took the worst
endpoint, ``u_distributor.g_half[0].fields_q[64]`` on the ``pipe_rx0_data[104]`` path, from
-14.4 ps to +9.3 ps or better, with 72 cells resized (34 of them to a faster threshold voltage), and
stopped on ``u_slice7/mac_bytes[2]``, a port net that reaches the slice pin on wire alone. The
flat hold mend left two distributor endpoints 0.2 and 1.7 ps short, for want of setup slack
(86.9 and 87.2 ps against the 90 ps that it asks). The round added 2,429 cells and moved 6,934
(at most 4.2 um), and 52,974 nets were to be routed, 24,399 of them because a kept wire crossed
a moved or new cell.

The router ended with 0 violations after eight iterations (74,586, 4,860, 2,701, 150, 3, 1, 1,
0), about 55 minutes of routing. Timing on our extraction after the reroute is far from the
repair's:

::

    | repaired       | slow   |       9.3 |         0.0 |      20.2 |         0.0 |
    | repaired       | fast   |     146.1 |         0.0 |      15.0 |         0.0 |
    | rerouted       | slow   |     -27.4 |      -140.3 |     -76.0 |     -1068.1 |
    | rerouted       | fast   |     138.0 |         0.0 |    -113.2 |    -22990.3 |

    | stage           | slew violations | capacitance violations |
    | routed          |              27 |                      0 |
    | design repaired |              14 |                      0 |
    | drivers upsized |               0 |                      0 |
    | rerouted        |              21 |                      0 |

The worst hold path at FF is a scan link from ``u_arbiter.g_lane[0].lane_q[104]`` into
``u_arbiter.g_entry[3].data_n_q[114]`` (``SI``). Its capture clock passes
``clkbuf_leaf_31_u_arbiter.g_entry[3].entry_clk`` with 128.6 ps at FF, where such a leaf takes
about 45 ps, because the net that feeds it now carries 73.3 fF. So the clock tree changed. Of
the top's 1,178 clock nets, 813 have other wires than on the third round, 42 of them are more
than 20% longer, and the trunk net ``clktrunk_pair1_net`` went from 227 to 537 um. The round
destroyed every kept wire on M1 and M2 that crossed a moved or new cell (24,399 nets), clock
nets among them, and 116 clock nets had their driver moved by the row shifts; the router then
took those clock nets around the new cells in the strip. The round's database is therefore not
used: the top's kit database has to keep its clock nets, which means that the row shifts must
leave clock buffers and the cells under clock wires in place, and the clock nets whose pins do
move must be routed again before the signal nets. That change has not been made, and the top
kit round has not been run again. Its sign-off did not run.

A clock-only third round and a fourth for its route
---------------------------------------------------

Since no round that repairs setup has ended above the second, ``kit3`` now moves the far clock
pin and repairs nothing else (``ECO_SETUP_REPAIR=0``, no design repair, hold to 0 ps), so that
only the two leaf nets of ``ingress/data_clk`` change. It ran in about 45 minutes at 6 threads.
Timing on our extraction is the second round's (setup -5.1 ps at SS, hold +0.1 ps at FF, no
slew pin), one cell was added, and 7 nets were routed, but after one restart on the same pin
as the first try (``parser/g_stage[3].word[105]``'s scan enable) the router held 27 violations
from its third iteration to its last (132, 29, 27, ...). Twenty of them are on one net of the
deparser's output packer (``deparser/pack/net8802``) and six on the old leaf net, all around
(80, 43) um, where the moved pin's old wire ran. A fourth round (``kit4``) routes again every
net that those violations name (``ECO_INPUT_DRC``).

The fourth round (``kit4``, 12 threads, about 30 minutes) routed those 15 nets again inside
their guides and ended with 0 violations after two iterations (185, 0). It changes no cell,
and our extraction reads the second round's figures (setup -5.1 ps at SS, hold +0.1 ps at FF,
no pin over the slew or capacitance limit). The fourth round is now the slice's kit database
(``SLICE_KIT_FINAL`` in ``flow/eco.mk``, and both kit sign-off configurations). The slice's kit
views in ``build/views_kit`` are still those of the second round, which has the same cells and
the same ports.

``signoff run signoff/pdp_slice_eco.toml -j 14 --record`` on the fourth round (about 20
minutes) reads SIGNOFF FAIL, but only because the pending row for the clock pin had nothing
left under it:

::

    OPEN  slack        35 of 36 items passed
    FAIL  clocks       10 of 11 items passed
      pending/* nothing fails under the pending row pdp_slice_eco:clocks: remove the row
    SIGNOFF FAIL pdp_slice_eco (not signed off): 27 passed; failed: clocks; open: slack

Every clock item passes, the slew of ``hold_wr_data[286]``'s clock pin among them, and the row
is removed. Setup stays at -0.4 ps at SS on the same 3 endpoints (``vec_tx_ready`` to
``deparser/sched/outstanding[4]``), which stays open. Routing, DRC, LVS, IR, frozen and the
gate-level checks pass. The run was not repeated without the row before the stop.

A fifth round for the deparser's functional ECO
-----------------------------------------------

The slice testbench run ``unread_wrap`` fails on the frozen RTL: after frames that the deparser
skips unread, a region-1 start whose first word lies a multiple of 256 stored words after the
last word read takes that old word as its first (design review, F-3). The RTL stays as the
closed databases were built, and the mend is a functional ECO. ``eco/deparser_share.patch``
clears the stream's ``last_read_valid`` whenever the reader enters a ring entry. With the patch
on a copy of the RTL (``make eco-rtl``) the run passes, and so does every other run of the slice
bench. ``unread_wrap`` on the frozen RTL, first failing byte of each sequence:

::

    ERROR edge 635: frame 9 (record 9): tm byte 12 is bb, expected 88      (255 words, drop bit)
    ERROR edge 1292: frame 20 (record 20): tm byte 12 is bf, expected 81   (256 words, shared word)
    ERROR edge 2465: frame 39 (record 39): tm byte 16 is fc, expected 88   (511 words, pushed tag)
    ERROR edge 3221: frame 50 (record 50): tm byte 12 is cb, expected 88   (invalid edit)
    ERROR edge 3877: frame 61 (record 61): tm byte 12 is 0a, expected 86   (count-0 end)

and on the patched copy:

::

    run unread_wrap: case unread_wrap then unread_wrap_511 then unread_wrap_errors, 63 frames
    driven, 63 vectors, 15 frames sent, 0 of 0 load frames forwarded, 32 drops, 16 errors, 4186 edges
    BENCH PASS

Runs of 128, 250 and 257 unread words pass on the frozen RTL, so the failure needs the multiple
of 256.

No tool computes the gate change, so ``eco/deparser_share.tcl`` writes it by hand. The reader
enters an entry exactly when ``read_has`` is set next and either ``read_index[0]`` toggles or no
entry was held, and the stream's flops are scan twins with QN only, so three cells (XNOR2,
OAI21, AND2) from the D and QN pins of ``read_has`` and ``read_index[0]`` gate the old input of
``last_read_valid``. A fifth kit round (``kit5``, 8 threads, about 35 minutes) sources it on the
fourth round (``ECO_NETLIST_EDIT``), places the three cells beside their flops and routes the
changed nets, with nothing else repaired:

::

    | rerouted       | slow   |      -5.1 |       -10.0 |      10.8 |         0.0 |
    | rerouted       | fast   |     118.3 |         0.0 |       0.1 |         0.0 |
    | cells added | cells resized | kit swaps | cells removed | cells moved | nets routed | ...| route violations |
    |           3 |             0 |         0 |             0 |           7 |          35 | ...|                0 |

Seven cells of the start shifted by at most 0.324 um to make room, and the router ended with 0
violations after three iterations (105, 4, 0). Timing on our extraction is the fourth round's.
On the fourth round with its extraction, ``last_read_valid/D`` read +310.0 ps of setup at SS and
+40.7 ps of hold at FF before the edit, and +239.2 ps and +22.0 ps after it (placement without
wires).

The kit sign-off configuration now reads the patched RTL (``designs/pdp_slice_eco.json``) and
the patched slice's own synthesis (``make slice-fix-synth``) as ``files.synth``.
Its first sign-off stopped on ``[frozen]``, which named the three new cells, while the check
reports the changed register:

::

    FAIL  frozen       4 of 6 items passed, 227 s
            fail logic: 1 changes: deparser.stream.last_read_valid (its logic differs from eco_share_leave.Y on)
            fail listed: 1 frozen.except names that match no change: eco_share_*

With the register listed instead, ``signoff run signoff/pdp_slice_eco.toml -j 6 --record``
(about 22 minutes) reads:

::

    PASS  equiv        6 of 6 items passed, 366 s
    PASS  frozen       (logic: frozen.except allows 1 changes)
    OPEN  slack        35 of 36 items passed, 279 s
            fail setup/func/SS: -0.000417 ns (at least 0), vec_tx_ready to deparser/sched/outstanding[4]$_SDFF_PN0_/D; 3 of 32870 endpoints miss
    PASS  bench        14 of 14 items passed, 291 s
    PASS  gatesim      22 of 22 items passed, 941 s
    PASS  mutants      2 of 2 items passed, 1052 s
    SIGNOFF OPEN pdp_slice_eco (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record

The mutant survivors are the slice's own (6 and 100). Our gate-level runs (``make gate-sims``
on kit5, with T25 eco3 for the top) pass: 8 slice chains shift end to end (longest 2,005 flops)
and 6 control outputs are known after reset; the top's 12 chains (longest 16,040 flops) and
28 control outputs pass with the kit5 slice inside.

The fifth round's views (``make slice-kit-views``) differ from the fourth's by at most 0.23 ps,
on the setup and hold constraints of ``vec_rx_data[15]``, and have the same LEF.

Our check of the kit database against its start (``make checks-eco-slice``) passes on kit5, and
fails as planted on the two broken copies (``make checks-eco-bad``):

::

    PASS: 142680 instances of .../kit5/6_final.odb hold none of 99 banned cells, and its 9 macros (1 fakeregfile_64x64, 8 fakeregfile_128x64) are where .../eco5/6_final.odb has them
    banned_cell fails as planted: FAIL: 1 instances of banned cells, for example {deparser/edit/_2629_ (AOI221xp5_ASAP7_75t_L)}
    moved_macro fails as planted: FAIL: 1 macros moved or turned, for example {descriptor_queue/ram/regfile at {1134 151968 MY}, was {1080 151968 MY}}

``make handoff-slice`` wrote the slice's ten hand-off views from kit5 in about 8 minutes at 3
threads. The routed slice of the fifth round (M1 to M6, supplies left out):

.. image:: ../pictures/pdp_slice_routed_kit5.png

The top's kit round with its clock drivers in place
---------------------------------------------------

The first try moved 116 clock drivers in its row shifts. One of them, ``clktrunk_leaf2``, moved
0.918 um, so ``clktrunk_pair1_net`` counted as changed, got new guides (39 against 28) and came
out at 537 against 227 wire units. With ``ECO_KIT_FIXED_CLOCK`` every cell that drives a net
of signal type CLOCK (1,178 nets, driven by buffers and 18 clock gates) is fixed in the row
stretches, like a tap. The second try (run T25 kit, second try, 8 threads, about 2 h 55 min)
ran on the third round with the flat lists and views of the slice's fourth kit round, and the
fifth round's GDS. Its repairs are the first try's: 7,501 swaps, 2,270 delay cells at 2,034 of
the 2,082 endpoints in the flat lists (one left 1.4 ps short for want of setup slack), 14
drivers upsized for slew, and on input-port paths 18 delay cells to their SLVT twin (the
resizer refused each removal) and 48 kept for the 10 ps hold floor. 6,668 cells of the start
moved (at most 4.158 um), 24,611 kept wires that crossed a moved or new cell on M1 or M2 were
destroyed, and 52,827 nets were routed again. The router ended with 0 violations after eight
iterations (74,628, 4,642, 2,591, 118, 5, 3, 3, 0).

::

    | repaired       | slow   |       9.3 |         0.0 |      20.2 |         0.0 |
    | repaired       | fast   |     146.1 |         0.0 |      15.0 |         0.0 |
    | rerouted       | slow   |     -17.2 |       -29.4 |      18.3 |         0.0 |
    | rerouted       | fast   |     123.2 |         0.0 |     -22.2 |       -22.2 |

against -27.4 ps and -113.2 ps (TNS -22,990.3 ps) on the first try. No clock driver moved. Of
the 1,178 clock nets, 782 have other wires than on the third round (813 on the first try) and 40
are more than 20% longer (42); the trunk net went from 227 to 273 wire units (537), and the
clock wire in all from 458,715 to 435,675. The leaf nets change because their flops are
swapped and shifted. Our extraction still counts 24 pins over the slew limit after the reroute.

The flat lists and views that the round read were those of the fourth kit round, since the
fifth was being made. The fifth round's views differ from them by at most 0.23 ps, and its flat
lists by 12 endpoints of the top at SS (1,144 against 1,132, slack up to 3.0 ps apart; setup
-25.5 ps against -28.4 ps) and 9 at FF (up to 0.6 ps apart). The cause of the difference at SS
was not found. ``make top-kit-eco`` reads the fifth round's, so it would run this round again.

The routed top of the second try (M7 and below, supplies left out; the slices are shown as
their abstracts):

.. image:: ../pictures/pdp_top_routed_t25_kit.png

Sign-off of the top's kit database
----------------------------------

``signoff run signoff/pdp_top_eco.toml -j 14 --record`` on the second try, with the fifth kit
round's views and GDS of the slice (46 minutes):

::

    PASS  equiv        6 of 6 items passed, 106 s
    PASS  rtl          6 of 6 items passed, 135 s
    PASS  bench        16 of 16 items passed, 136 s
    FAIL  macros       6 of 7 items passed, 195 s
            fail lef/pdp_slice: 10 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, ...
    PASS  frozen       5 of 5 items passed, 243 s
    PASS  gatesim      24 of 24 items passed, 263 s
    FAIL  electrical   0 of 13 items passed, 286 s
            fail slew/func/SS: 24 pins over; worst wire25583/A 0.4099 ns (at most 0.32), u_distributor.g_slice[3].fields_q[127]$_DFF_P_/D 0.3877 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst _20851_/Y 23.72 fF (at most 23.04)
    FAIL  slack        25 of 30 items passed, 291 s
            fail setup/func/SS: -0.027178 ns (at least 0), pipe_rx0_data[72] to u_distributor.g_half[0].fields_q[32]$_DFF_P_/D; 8 of 21522 endpoints miss, by 0.07787 ns in all
            fail hold/func/FF: -0.022205 ns (at least 0), u_distributor.g_slice[6].fields_q[19]$_DFF_P_/QN to u_distributor.vec_rx_valid[6]$_DFF_P_/SI; 1 of 21519 endpoints miss, by 0.0222 ns in all
    PASS  ir           2 of 2 items passed, 944 s
    PASS  lvs          7 of 7 items passed, 1033 s
    PASS  routing      6 of 6 items passed, 1939 s
    FAIL  clocks       14 of 16 items passed, 2552 s
            fail slew/func/TT: 160.42 ps (at most 60), u_bridge.tbl_wr[7]$_SDFF_PN0_/CLK; 2 of 7848 pins over
    PASS  drc          3 of 3 items passed, 2692 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL pdp_top_eco (not signed off): 25 passed; failed: macros, slack, clocks, electrical; open: levels; not applicable: antenna, rebuilt, faults, record

IR reads 1.10% on VDD and 1.31% on VSS, within the top's 2.0%, and the port skew items pass. The
misses were not yet listed as pending, so the verdict is FAIL; each now has a row with its
figure. Setup misses by 27.2 ps at SS on 8 input-port paths into the distributor's held fields,
against the round's own -17.2 ps. Hold misses by 22.2 ps at FF on one scan link in the
distributor, where the repair had left every endpoint at +15.0 ps or more before the reroute.
The worst slew pins are a repair buffer's input (``wire25583/A``) and distributor registers'
``D`` pins; the round upsized 14 drivers before its reroute, and the reroute left these. Two clock pins of ``u_bridge`` (``tbl_wr[7]``
among them) have 160.4 ps of slew at TT against 60 ps. The slice abstract in the top database
is the one that the top was laid out with: the kit round reads the database, not the kit LEF,
whose obstructions on 10 layers lie inside the old ones (x 0.133 to 102.083 um against 0.037
to 102.131 um) with the same 1,816 pins and size. A further round on this database, with the
design repair after the reroute, has not run.

``make top-scan-sim top-four-state`` with this database and the slice's kit database passes (12
chains, longest 16,040 flops; 28 control outputs known after reset), ``make checks-eco-top``
passes (312,050 instances, no banned cell, the 8 slices where T25 eco3 has them), and ``make
handoff-top`` writes the top's ten hand-off views from it.

Flat timing of the kit databases
--------------------------------

The four flat sessions of ``make checks-flat-kit`` ran on the two kit databases (T25 kit, second
try, with S17 kit5 in all eight places), each extracted with the scaled rules, two at a time at
4 threads, in about 35 minutes. The commands were the rule's own, run from a script because the
rule's prerequisites would have rebuilt the pre-kit views by date.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
     - worst hold across a slice boundary (ps)
   * - functional, SS
     - -17.1 (TNS -47.1)
     - +8.9
     - +12.4 (a bank flop of ``u_slice0`` into the arbiter's entry register)
   * - functional, FF
     - +136.7
     - -22.0 (TNS -2,436.7)
     - -8.8 (``mac1_data[397]`` into ``u_slice1``'s ingress)
   * - shift, SS
     - +4,988.8
     - +14.8
     -
   * - shift, FF
     - +5,397.8
     - -4.3 (TNS -229.4)
     - -4.3 (the same MAC data path)

The top's flat-hold mend holds across the boundary: on the round's input the worst hold from
the slices' bank flops into the entry registers was -41.7 ps at SS and is now +12.4 ps. The
worst setup path across a boundary is ``u_bridge.tbl_addr[3]`` into a table clock gate's enable
in ``u_slice0`` (-4.4 ps at SS). The slice ingress flops behind ``mac_data`` are still short at
FF (-8.8 ps functional, -4.3 ps in shift), since the slice's MAC hold margin has not been
raised. The top's own worst setup and hold at SS and FF are the sign-off's misses above.

With the pending rows in place, ``signoff run signoff/pdp_top_eco.toml -j 8 --only
macros,slack,electrical,clocks`` reads each of the four checks as OPEN (SIGNOFF PARTIAL). The
full run was not repeated.
