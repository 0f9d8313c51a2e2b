Slice clock tree and timing repair
==================================

These runs take the placed slice (run S2's flow, placement repeated at the same settings)
through the clock tree and the repair after it, on 8 threads. Each ended or was stopped in
the tree step, so the record gives the tool's own lines and the figures before repair.

S3: SRAM clock pins on the nearest leaf of any tree
---------------------------------------------------

The SRAM clock pins were taken off before the tree and put afterwards on the leaf net whose
driver was nearest. The walk down the tree also counted the clock gates' leaves, which come
early, so the descriptor SRAM landed on one of them. Setup repair stalled at
``-424.936 ps`` on ``descriptor_queue/ram/regfile/wdata_in[9]`` after 8,700 moves, and the run
was stopped. The walk was changed to take only leaves that clock flops.

S4: SRAM pins on register leaves, 15 ps hold margin
---------------------------------------------------

Setup came out at -45.3 ps on a clock gate's enable, but hold repair found violations at
14,237 endpoints and stopped:

::

    [INFO RSZ-0046] Found 14237 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 12703 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

We read the tree on a copy of the database, before any repair, with the SDC read again
(slow corner latencies, fast corner hold):

* The leaf buffer ``clkbuf_leaf_89_core_clk_regs`` drove 87 fF, against 15 to 40 fF on other
  leaves, because an SRAM's two clock pins and 25 um of wire hung on it. Its flops got 70 ps
  of wire delay, and ``ingress/word_bytes[4]`` failed hold on its scan input by 112 ps.
* The tree builder put 136 clock gates on a tree of their own and the 2,823 free flops
  behind five delay buffers. Gated branches arrived at 305 to 385 ps, free flops at 339 to
  432 ps. A scan link from a gated flop into a free one fails hold by the difference.
* With 15 ps of margin, 8 ps of uncertainty and a negative hold time on SI, almost every
  scan link needed a buffer.

S5: own SRAM buffers, gated branches balanced, HB cells for hold
----------------------------------------------------------------

Three changes went in together (flow/scripts/post_cts.tcl, flow/pdp_slice/cts.mk): each SRAM
is clocked by a buffer of its own fed from the net above the nearest register leaf; clock
gates whose flops arrive more than 10 ps ahead of the free tree get BUFx4f buffers in front
of their clock pins (70 buffers on 48 gates, in two rounds); hold is repaired with a 5 ps
margin and with the platform's HB delay cells allowed. Read on a copy before repair, the
worst hold went from -143.5 ps to -73.0 ps and setup from -137.1 ps to -115.9 ps, while the
count of hold violations at zero margin went from 5,020 to 6,043, most of them within 20 ps.

The run's repair then met hold and left setup short on one clock gate's enable:

::

    [INFO RSZ-0046] Found 8804 endpoints with hold violations.
        final |       0 |    8722 |            0 |    +6.9% |   5.001 |   0.000 | ...
    [INFO RSZ-0032] Inserted 8722 hold buffers.
        final |       0 |     214 |       13 |      3 |     5 |    +0.0% |  -46.812 |      -72.3 |     -148.6 |      9 | vector_builder/out_gate/icg/ENA

.. list-table::
   :header-rows: 1

   * - figure
     - S4
     - S5
   * - setup WNS after repair
     - -45.3 ps
     - -46.8 ps
   * - hold endpoints failing before repair
     - 14,237 (15 ps margin)
     - 8,804 (5 ps margin)
   * - hold cells inserted
     - 12,703, stopped at the limit
     - 8,722 (+6.9% area), hold WNS +5.0 ps

S5 through global routing and into detailed routing
---------------------------------------------------

Global routing with the flow's repair after it (23 minutes, 12 of them in pin access) left no
overflow, with M2 at 57% and M3 at 62% of their derated tracks, and M6 at 8%:

::

    [INFO GRT-0096] Final congestion report:
    M2              396437        227751           57.45%             0 /  0 /  0
    M3              615059        381214           61.98%             0 /  0 /  0
    M4              472820        189958           40.18%             0 /  0 /  0
    M5              478658        195626           40.87%             0 /  0 /  0
    M6              330255         26536            8.04%             0 /  0 /  0
    [INFO FLW-0009] Clock core_clk slack -53.494

Detailed routing on 8 threads took 69 minutes for its first pass and ended it with 31,324
violations, most of them on M2 (9,729 end-of-line keep-outs, 2,906 shorts) and M3:

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Metal Spacing       80    816      0   2028      0    411      0    203      0     17
    Short                0   2906    140   1040     21    295     41    123      0      8
    eolKeepOut           0   9729      0   1456      0    731      0     75      0      6

Five minutes into its second pass the router was killed by the kernel for lack of memory
(27 GB of its own, beside a gate-level simulation build of the top), so S5 has no routed
database. Global routing had let M2 and M3 fill close to their limits while M6 stayed nearly
empty, so the routing settings now lower the global router's capacity on M2 and M3
(flow/pdp_slice/global_route.tcl) to move wires up to M4 to M6. That change has not been
through detailed routing yet.

S6: the vector builder's gate enable without vec_tx_ready
---------------------------------------------------------

The enable that failed in S5 (``vector_builder/out_gate/icg/ENA``) carried ``vec_tx_ready``,
a slice input with a 600 ps budget, through one gate into a clock gate that is clocked some
60 ps ahead of its flops. The gate now opens whenever a vector waits at the head of the queue,
and the registers behind it load only when the vector is taken (commit 5b95ee2). The same flow
then repaired the tree's timing to -12.7 ps, on another gate's enable:

::

        final |       0 |     537 |        6 |     13 |     4 |    +0.1% |  -12.695 |      -12.7 |      -42.5 |     10 | deparser/returns/gen_entry\[5\].gate/icg/EN

The same run then went through global routing with the new capacities (M2 0.50, M3 0.40,
M4 to M6 0.25 instead of 0.25 everywhere). It needed 16 minutes and its full 30 rounds of
congestion iterations, and ended without overflow, with less on M2 and M3 and more on M4 to
M6 than S5:

.. list-table::
   :header-rows: 1

   * - global route demand
     - S5
     - S6
   * - M2
     - 227,751 (57% of its capacity)
     - 175,548 (67% of a smaller capacity)
   * - M3
     - 381,214 (62%)
     - 327,389 (69%)
   * - M4
     - 189,958 (40%)
     - 232,473 (49%)
   * - M5
     - 195,626 (41%)
     - 263,954 (55%)
   * - M6
     - 26,536 (8%)
     - 58,053 (18%)
   * - wire length
     - 722,060 um
     - 754,759 um

The repair after it left setup at -12.4 ps on the same clock gate's enable
(``deparser/returns/gen_entry[5].gate/icg/ENA``) and added 1,068 hold cells:

::

    [INFO RSZ-0046] Found 848 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1068 hold buffers.
    [INFO FLW-0009] Clock core_clk slack -12.410

S7: S6 again from a clean build, into detailed routing
------------------------------------------------------

S7 rebuilt S6 from synthesis on a new machine (the RTL and settings of commit 5543564, 8
threads). Every figure up to global routing came out exactly as in S6 (tree -12.7 ps, global
route -12.41 ps, 0 overflow, 1,068 hold cells), so the flow repeats at a fixed thread count.
Its detailed route ran on the new capacities. The first pass took 59 minutes and the second
86, at up to 29 GB:

::

    [INFO DRT-0199]   Number of violations = 27293.      (first pass, S5 had 31,324)
    [INFO DRT-0199]   Number of violations = 4193.       (second pass)
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Metal Spacing       36     92      0    580      0     91      0     18      0      5
    Short                0    154      4    122      0     59      1      8      0      0
    eolKeepOut           0   1473      0    159      0    227      0     33      0      3

M2 still holds most of what is left (end-of-line keep-outs at pin access), with M3 spacing
second. The third pass needed about as long per region as the second (10% in 9 minutes), so
the route could not end within the session, and it was stopped there to free the machine for
the top's runs. S7 has no routed database. It ran on the RTL from before the second review's
changes, so its database would not have been the one that the slice signs off with.

S8: the second review's RTL, through global routing
---------------------------------------------------

S8 took the RTL of commit 9f1ce39 (the second review's cases, and two enables moved off input
ports) through the same flow to global routing, on 4 threads. Synthesis counted 61,317 cells
(59,288 before). The first try of this RTL, before the two enable changes, missed setup by
39.7 ps after the tree: the return queue's gate enables from ``vec_rx_valid`` (-54.4 ps) and
the vector slots' flags from ``vec_tx_ready`` (-39.4 ps), both input ports with a 600 ps budget
against flops that the tree clocks about 100 ps before the mean. The return queue now writes
its free entry in every cycle and only its pointer waits for ``vec_rx_valid``, and a slot's
flags are renewed by the next frame in the slot instead of being cleared at the take.

.. list-table::
   :header-rows: 1

   * - stage (slow corner setup, hold over both corners)
     - S7 (RTL 5b95ee2)
     - S8 (RTL 9f1ce39)
   * - placed, ideal clocks
     - not read
     - WNS -19.3 ps, TNS -224.7 ps, hold -11.8 ps
   * - after the tree and repair
     - WNS -12.7 ps, TNS -42.5 ps, hold +1.5 ps
     - WNS +10.1 ps, TNS 0, hold -23.2 ps
   * - global route and repair
     - WNS -12.4 ps, TNS -39.9 ps, 1,068 hold cells
     - WNS +7.2 ps, TNS 0, hold +0.6 ps, 749 hold cells
   * - global route overflow
     - 0
     - 0 (52.6% of the capacity used)

S8 is the first slice run that meets setup at global routing. Its detailed route and sign-off
run are in the record "Slice: first detailed route and sign-off run".
