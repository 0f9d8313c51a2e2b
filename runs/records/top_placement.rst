Top through global placement
============================

This run takes the top through synthesis against the placed slice's views (slow, typical and
fast, each written in its own session), the floorplan, slice and pin placement, the power grid
with its bumps, and global and detailed placement. Timing was then read from the placed
database at the slow corner with ideal clocks, the platform's estimated wire RC, and the top's
functional SDC:

::

    wns max 0.00
    tns max 0.00
    worst slack min 3.45
    u_distributor.g_slice[4].fields_q[120]/D   required 916.20  actual 879.97  slack 36.23
    u_bridge.tbl_wdata[14]/D (max delay)       required 962.63  actual 427.84  slack 534.79

The top places at 30,993 cells (3,348 flops, 4,130 um2) in a die of 901.75 x 282.15 um: eight
101.52 x 200.88 um slices 3 um above the south edge with 10 um channels, and a 75 um strip of
278 rows above them. The worst core path is the return distributor's broadcast from the lane
register in the middle of the strip to the register beside slice 4. The bridge's crossings
are bounded by set_max_delay and have over half a nanosecond to spare.

Not run or not read here: the global route of the strip (DR-8), the congestion map, hold
after a clock tree, and IR drop at the bump map.

T2: the strip's global route with the chain merge
-------------------------------------------------

With the lane merge written as a chain (commit d79cb93, with small fixes to the pin scripts that are not committed yet), the top was placed again against
the placed slice's views and its strip routed globally on M2 to M7, with 70% of each layer
left to signals. The router ended with 121 overflow after its ten extra rounds, nearly all on
the vertical layers, where the balanced tree had left 566:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3             3042341        840431           27.62%             0 /  2 / 59
    M4             2254004        742939           32.96%             1 /  0 /  1
    M5             2177121        440519           20.23%             0 /  1 / 23
    M6             1540321        322386           20.93%             1 /  0 /  1
    M7             1497742         95613            6.38%             0 /  2 / 37
    Total         13031669       3254372           24.97%             2 /  5 / 121

The horizontal layers that sized the strip (M4 and M6) are a third used, so the strip's
height is not the limit. The congestion map shows a dome of crowding that rises toward the
middle of the strip, where the lane registers and ``pipe_*`` pins are, rather than a band
above every slice, so the merge cells were drawn toward the lane register. The next run
(T3) holds each slice's merge cells in a band above that slice during global placement.

.. image:: ../pictures/pdp_top_strip_congestion_t2.png
   :width: 100%

T3: merge cells guided above their slices
------------------------------------------

T3 placed the top with temporary guides, each of which holds one slice's merge cells in a band
of 16 rows above that slice during global placement. The guides were dropped before detailed
placement. The slice views came from the slice's clock-tree database of run S5, which is the
RTL before commit 5b95ee2. The strip's global route then ended without overflow:

::

    M2             2520097        907128           36.00%             0 /  0 /  0
    M3             3042341        971150           31.92%             0 /  0 /  0
    M4             2254004        840737           37.30%             0 /  0 /  0
    M5             2177121        532649           24.47%             0 /  0 /  0
    M6             1540321        393055           25.52%             0 /  0 /  0
    M7             1497742        143208            9.56%             0 /  0 /  0
    Total         13031626       3787927           29.07%             0 /  0 /  0

    placed         slow  setup WNS  -303.8 ps  TNS -102428.3 ps  hold WNS    12.3 ps
    placed         fast  setup WNS   148.6 ps  TNS       0.0 ps  hold WNS   -61.1 ps
    global route   slow  setup WNS  -911.4 ps  TNS -524809.8 ps  hold WNS    12.7 ps

Timing is far from the issue's bar of about -50 ps. These views put the slice's
``vec_tx_valid`` about 500 ps after the clock at the slow corner, because they now include
the slice's clock tree, and the merge then crosses the strip in the same cycle. The paths
have not been read in detail yet. The placement hooks of T3 (the guides and their removal)
were not committed at this point, so DR-8 is not yet covered by a run that the repository
rebuilds.

.. image:: ../pictures/pdp_top_strip_congestion_t3.png
   :width: 100%

T4: T3 again from committed scripts
-----------------------------------

T4 rebuilt T3 on a new machine with the guide hooks written again as scripts of the flow
(``flow/pdp_top/place_guides.tcl`` before global placement, ``drop_guides.tcl`` after it),
against the views of this session's placed slice (run S7's placement). The guides find each
slice's merge cells by query, as the cone of every lane chain net back to the previous chain
net, the slice pins, flops and ports, and size them up one drive step:

::

    [INFO FLW-0833] merge guides of 16 rows (4.32 um): 1270/1156/1154/1162/1160/1156/1162/1261 cells by slice, 2 of them fed by several slices, 9252 sized up
    [INFO FLW-0837] dropped the 8 merge guides and released 8340 cells

Timing-driven placement stopped once with ``[CRITICAL RSZ-2008] buffering pin
u_slice7/vec_tx_valid: wire step options empty``, so the hooks hold the nets that fan out into
the merge untouched until the guides are dropped. The ``pipe_tx`` pins are placed in the order
of the slices' ``vec_tx`` pins over 300 um of the north edge. The placed design passed the
floorplan, scan and placement checks, and the strip's global route ended without overflow,
like T3's:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2520001        900513           35.73%             0 /  0 /  0
    M3             3042341        953343           31.34%             0 /  0 /  0
    M4             2254004        843074           37.40%             0 /  0 /  0
    M5             2177121        534009           24.53%             0 /  0 /  0
    M6             1540321        401595           26.07%             0 /  0 /  0
    M7             1497742        136255            9.10%             0 /  0 /  0
    Total         13031530       3768789           28.92%             0 /  0 /  0

.. image:: ../pictures/pdp_top_strip_congestion_t4.png
   :width: 100%

This covers review finding DR-8 with a run that the repository rebuilds (``make top-route``).
T4's timing is not a useful figure: the placed slice's view has an unbuffered clock net
(2,624 fF) and a clock-tree path of 269.9 to 11,257 ps, which the timer subtracts at the slice
pins, so it reads -237 ps placed without telling much.

T5: the slice's clock-tree views, and where the time goes
---------------------------------------------------------

T5 placed the same flow against the views of S7's clock-tree database (clock-tree path 319.5 to
423.5 ps at the slow corner, ``vec_tx_valid`` 512 ps after the slice's clock pin). With ideal
clocks the timer takes the slice pins as clocked 319.5 ps early, so the figures stand for a top
tree that clocks the top's registers 319.5 ps after the slice pins. Setup missed by 514.5 ps
(TNS -233,990 ps), and the 30 worst endpoints were all lane registers. The worst path, from
slice 7 to ``u_arbiter.g_lane[0].lane_q[0]``:

.. list-table::
   :header-rows: 1

   * - part of the path
     - ps
   * - slice clock-to-output of ``vec_tx_valid``, after the 319.5 ps
     - 152
   * - ``vec_tx_valid`` fanned out to the 522 merge gates of each lane (eight buffers in a
       chain, fanouts 42 to 110)
     - 662
   * - the slice's AND gate and the AO21 chain across four slices (about 110 um between
       gates) into the lane register
     - 643

Half the cycle went into fanning a late slice output out to every bit before the first merge
gate. A granted slice holds its vector until the take, and its outputs are 0 in reset, so the
lane's tag and data bits are now selected by the grant flop alone and only the valid and port
bits wait for ``vec_tx_valid`` (``rtl/top/vector_arbiter.sv``). The grant comes from a flop at
the start of the cycle, so its fan-out overlaps the slice's clock-to-output. The top testbench
passes with the change (9 runs, 400.09 Gb/s at 100%).

T6: lane data selected by the grant flop
----------------------------------------

T6 placed the top again with that RTL change and the same clock-tree views. The guides now
hold every net on a merge cell that a gate drives (9,250 nets), because timing-driven
placement also stopped with RSZ-2008 on the grant's inverter; nets driven by flops and ports
stay free for the scan stitch. Setup at the slow corner went from -514.5 to -174.1 ps (TNS
-80,189 ps), hold at the fast corner stayed at -60.8 ps. The worst path now starts at the
grant flop, which the placer left with the arbiter in the middle of the strip:

::

    u_arbiter.g_lane[1].select[0]/QN         63.0    63.0
    place13502..place13499 (4 x BUFx6f)     239.2   302.2   half the strip to slice 0
    _16057_ INVx2, _16058_/_16059_ BUFx3    241.7   543.9   fan-out to the bits
    _16067_ AND2x4                           48.9   592.8
    3 x AO21x2                              437.1  1029.9   the chain back to the middle
    _28273_ OR2x2 to lane_q[509]/D           82.7  1112.6   required 938.5, slack -174.1

The select crosses half the strip and the chain crosses it back in the same cycle. The guides
now also hold each lane's grant flop for slice k in slice k's band (run T7), so only the chain
crosses the strip. The top's own clock trunk and repair, which run T5's database went through
before this change, ended at -33.5 ps setup and -34.1 ps hold after 2,785 hold cells, which
shows the margin that the tree's latency gives back. That figure is from the RTL before the
change and is not yet repeated.

T7: grant flops in their slices' bands
--------------------------------------

T7 is T6 with each lane's grant flop for slice k held in slice k's band during global placement
(commit 749a607). Setup at the slow corner went from -174.1 to -84.8 ps and TNS from -80,189
to -632 ps, with hold at the fast corner still -60.8 ps (ideal clocks). The lane merge no
longer leads the list. The two worst paths are:

::

    pipe_tx1_data[465] (output)                             required 420.0  arrival 504.8  slack -84.8
      u_arbiter.g_lane[1].lane_q[465]/QN (SDFHx1, 17.5 fF, 148 ps), INVx1 (159 ps), BUFx2, BUFx16f
    u_arbiter.g_lane[1].select[7]/D                         required 947.3  arrival 1017.4 slack -70.1
      from u_slice7's vec_tx_valid through the round robin in the middle of the strip and back

The first is an undersized lane register driving its output pin through an INVx1, which
placement does not repair for setup. The second is the grant's own cycle, which now carries
the trip back to slice 7's band. Neither has been through the top's clock trunk and repair
with this RTL, and the strip's global route has not been repeated with the current hooks.

T8: a setup repair after detailed placement, then the tree and global route
---------------------------------------------------------------------------

T8 is T7 with one ``repair_timing -setup`` pass after detailed placement
(``flow/pdp_top/place_repair.tcl``, commit d1f42ce), against clock-tree views of run S8's
slice. Placement repairs only slew and load, and both of T7's worst paths were drive problems.
Tried first on T7's own database, the pass swapped 29 cells to a faster Vt, added one buffer and
took placed setup from -84.8 to +7.1 ps in 13 seconds. In T8 it resized 113 cells (88 of them
Vt swaps), added 11 buffers and removed 10:

::

    [INFO RSZ-0051] Resized 113 instances: 25 up, 0 up match, 0 down, 88 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.

    placed, slow corner, ideal clocks     WNS -31.6 ps   TNS -31.6 ps   hold (fast) -53.2 ps
    u_arbiter.g_lane[1].select[7]/D       from u_slice0/vec_tx_valid, across the strip and back

Only the grant for slice 7 fails, and it starts at slice 0's ``vec_tx_valid``. The round robin
sits in the middle of the strip, so the request crosses half the strip and the grant crosses
the other half in one cycle. Its last wire buffer drives 50 fF, which the tree stage's repair
rebuffers.

The clock trunk and tap balance (``clock_trunk.tcl`` and ``clock_balance.tcl``) then read
insertion delays of 302.7 to 401.8 ps (slow) and 192.3 to 279.2 ps (fast) from the views, and
342 delay buffers on the 18 taps brought the top's registers to 717 to 733 ps at the slow
corner against a target of 643.3 ps, and to 442 to 450 ps at the fast corner against 430.4 ps.
The fast corner decides the number of delay buffers, so the top's registers are clocked about
80 ps after the slices' own registers at the slow corner. Repair after the tree:

::

    worst slack max -194.49     (before repair)
    [INFO RSZ-0051] Resized 907 instances: 252 up, 0 up match, 0 down, 655 VT
    [INFO RSZ-0032] Inserted 3261 hold buffers.
    worst slack max -66.83      worst slack min -1.25      tns max -398.15

The failing endpoints after the tree are the table write data and address into slices 0 and 1,
which start at the bridge's registers at the east end of the strip:

::

    u_slice0/tbl_wdata[12]   u_bridge.tbl_wdata[12]/QN (SDFHx1, 20 fF), 6 buffers across the strip
    u_arbiter.g_lane[1].select[7]/D   -39.7 ps (our own report, platform wire RC for the clock)

Run T9 holds the 29 table address and data registers in a 20 um band in the middle of the
strip during global placement, so that the farthest slice is half the strip away.

T8's global route did not end. Its first ``global_route`` call was still running extra rounds
to remove overflow after 73 minutes, with 45,964 overflow at the fifth round, most of it in
the middle of the strip (x from 400 to 700 um) and on lane chain nets pushed over the slices,
where there is no horizontal capacity. It was stopped once T9 had routed.

T9: table registers in the middle of the strip
----------------------------------------------

T9 is T8 with the 29 table address and write-data registers held during global placement in
a 20 um band in the middle of the strip, 16 rows above the merge bands (commit fea0aeb).

.. list-table::
   :header-rows: 1

   * - stage
     - T8
     - T9
   * - placed, after the setup pass (ideal clocks)
     - WNS -31.6 ps, TNS -31.6 ps
     - WNS +2.3 ps, TNS 0
   * - after the tree, tap balance and repair (flow's report)
     - WNS -66.8 ps, TNS -398 ps, hold -1.25 ps
     - WNS +10.1 ps, TNS 0, hold +0.71 ps
   * - hold buffers
     - 3,261
     - 3,252
   * - first global route
     - not ended after 73 minutes
     - 0 overflow in 31 minutes

T9's first global route, on the whole top after the tree and its hold buffers:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2519539        939971           37.31%             0 /  0 /  0
    M3             3042341       1016449           33.41%             0 /  0 /  0
    M4             2254004        840078           37.27%             0 /  0 /  0
    M5             2177121        521916           23.97%             0 /  0 /  0
    M6             1540321        388267           25.21%             0 /  0 /  0
    M7             1497742        138129            9.22%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:30:42

This repeats the strip's route of run T4 (DR-8) with the current hooks, the tree and the hold
buffers in place. The views are from run S8's clock-tree stage, not from the routed slice, so
these figures rest on an abstract and are estimates until the top is timed with the routed
slice's views.

T10: the tree against the routed slice's views
----------------------------------------------

Once the slice had a routed database (run S8), its views were written from it
(``build/views``). Their insertion delays are far below those of the clock-tree views that T9
was balanced against, because the clock-tree stage estimates clock wires with the platform's
resistance:

.. list-table::
   :header-rows: 1

   * - slice views
     - insertion, slow
     - insertion, fast
   * - S8 after the tree (used by T8 and T9)
     - 302.7 to 401.8 ps
     - 192.3 to 279.2 ps
   * - S8 routed
     - 191.4 to 279.2 ps
     - 113.0 to 163.9 ps

Timed with our own script on T9's tree database (placement parasitics, the same script for
both), setup goes from -15.7 to -121.9 ps and hold from -34.5 to -192.1 ps when the routed
views replace the clock-tree views: T9's registers are clocked about 110 ps too late. T9's
detailed route was therefore stopped in its first iteration, and T10 took T9's placement
through the tree again with the routed views (commit bae5ea0):

::

    [INFO FLW-0893] pdp_slice_slow.lib: slice insertion delay 191.4 to 279.2 ps
    [INFO FLW-0893] pdp_slice_fast.lib: slice insertion delay 113.0 to 163.9 ps
    [INFO FLW-0897] round 2: targets 520.3 ps slow and 329.4 ps fast, 0 of 18 taps early, 149 delay buffers in all
    worst slack max -50.97      worst slack min -90.76      (before repair)
    [INFO RSZ-0032] Inserted 2166 hold buffers.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack max 10.08       worst slack min -15.31      tns max 0.00

T10 needs 149 delay buffers on the taps instead of 338 and 2,166 hold buffers instead of
3,252, and leaves hold 15.3 ps short. Its global route behaved as T8's did, with 55,264
overflow at the fifth extra round, most of it on lane chain nets in gcells at y = 170 to
180 um, which lie over the slices where no horizontal track is free, and at y = 230 to 250 um
in the strip. After two rounds of ten extra iterations (about 50 minutes) it stopped with 5
overflow left:

::

    M4             2254004        828643           36.76%             1 /  0 /  4
    M6             1540321        378222           24.55%             1 /  0 /  1
    Total         13031068       3867310           29.68%             2 /  0 /  5
    [ERROR GRT-0116] Global routing finished with congestion.

T9 routed the same placement with 0 overflow, so the router's convergence on the top is
fragile, and the cause is not yet known.
