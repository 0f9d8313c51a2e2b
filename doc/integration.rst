Bittern-PDP chip integration notes
==================================

Bittern-PDP reaches the chip as one hardened block, ``pdp_top``, 908.66 x 284.31 um. Its
eight ``pdp_slice`` partitions, 102.384 x 203.04 um each (runs S9 to S12 eco4), stand in a row
3 um above the south edge with channels of 9.936 um between them (run T14), and the 75 um logic
strip runs above them along the north edge. The chip sees the MAC and traffic-manager buses on
the south edge, the vector lanes and the clock on the north edge, and the AHB-Lite slave on the
east edge. The block takes two clocks, ``core_clk`` at 1.0 GHz and
``hclk`` at 400 MHz, one supply pair, and twelve scan chains.

These notes give what chip integration needs from the block and where each figure comes from.
Every figure names the run that made it, as in the run table of the run records. The
behaviour at the ports is defined in the Bittern-PDP interface specification, and the
floorplan and budgets are derived in the Bittern-PDP implementation plan.

Pins
----

Top
~~~

Every ``mac<k>_*`` and ``tm<k>_*`` pin sits straight below the slice pin that it feeds, on the
same layer, so these buses reach the slices on a 3 um wire and the chip routes them straight
south. The lane pins share a 300 um span at the middle of the north edge. Top signals cross the
slices only on M7, and M8 and M9 carry power only.

.. list-table:: pdp_top pins
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - south
     - M3
     - ``mac<k>_*`` of port k below slice ``u_slice<k>``, k = 0 west to 7 east
   * - south
     - M5
     - ``tm<k>_*``, interleaved with the MAC pins byte by byte
   * - north, middle
     - M5
     - ``core_clk`` at the centre; ``pipe_tx0_*`` and ``pipe_tx1_*`` side by side in the order
       of a slice's ``vec_tx`` pins (data 0 to 255, tag, port, valid, data 256 to 511), spread
       over the 300 um span on even tracks; ``pipe_rx*`` on free tracks between them
   * - north
     - M5
     - ``core_rst_n``, ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
   * - east, level with the strip
     - M4
     - ``hclk``, ``hresetn`` and the AHB-Lite slave (``hsel``, ``haddr``, ``htrans``, ``hwrite``,
       ``hsize``, ``hwdata``, ``hready``, ``hreadyout``, ``hresp``, ``hrdata``)
   * - top surface
     - M9
     - ``VDD`` and ``VSS`` bumps (see Supplies)

Slice
~~~~~

The slice is placed only by the top, so its pins matter to the chip only through the top's pins
below them. They are listed here because the top's south pins repeat their order.

.. list-table:: pdp_slice pins
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - south
     - M3, M5
     - byte lane j holds ``mac_data`` byte j on M3 beside ``tm_data`` byte j on M5, lanes 0 to 31
       west of the centre and 32 to 63 east of it; the frame controls of both buses in a 4 um
       group at the centre
   * - north
     - M5
     - ``vec_tx_data[255:0]`` west and ``[511:256]`` east, with ``vec_tx_tag``, ``core_clk``,
       ``vec_tx_valid`` and ``vec_tx_ready`` in the middle 2 um
   * - north
     - M3
     - ``scan_in[7:0]`` at the west end, ``scan_out[7:0]`` at the east end, the returned fields
       between them, and the table, statistics, ``core_rst_n`` and ``scan_en`` in the middle 16 um
   * - top surface
     - M6
     - ``VDD`` and ``VSS`` straps, 5.4 um pitch

Clocks
------

``core_clk`` and ``hclk`` are asynchronous. The bridge passes its request, acknowledge and
core-ready flag through two-flop synchronizers, and holds the command and read data until the
other side has seen them. The constraints bound every path between the clocks to one
``core_clk`` period (1,000 ps, clock latency ignored) and check no hold between them. The chip
can run the two clocks from unrelated sources, and nothing in the block relies on their phase.

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - functional mode
     - shift mode
     - pin
   * - ``core_clk``
     - 1.0 ns at SS (0.63 V, 100 C)
     - 10 ns
     - north edge, centre, M5
   * - ``hclk``
     - 2.5 ns
     - 10 ns, no fixed phase to ``core_clk``
     - east edge, M4

Both modes use 30 ps of setup and 8 ps of hold uncertainty and 5% early and late derates on
cells and nets. The top builds its own clock trunk to the eight slice clock pins and its own
taps, so the block needs one clean clock edge at each clock pin. For scale, the slice's
insertion delay from its clock pin is 518 ps at SS in S12's routed views (run T13).

Port budgets
------------

Every budget counts from the mean arrival of the port's clock at the block's own registers, not
from the clock pin, so the chip's registers at these ports are taken to be clocked at that same
arrival. An input budget of 400 ps means that the data may reach the pin up to 400 ps after it,
and an output budget of 450 ps that the chip may use 450 ps from the pin to its capturing
register, setup included. Every minimum delay is 0. The budgets assume a ``BUFx4_ASAP7_75t_L``
driving each input and 5 fF on each output.

.. list-table:: pdp_top budgets, functional mode
   :header-rows: 1

   * - ports
     - clock
     - input (max)
     - output (max)
   * - ``mac*``
     - ``core_clk``
     - 400 ps
     -
   * - ``tm*``
     - ``core_clk``
     -
     - 450 ps
   * - ``pipe_tx*``
     - ``core_clk``
     -
     - 550 ps
   * - ``pipe_rx*``
     - ``core_clk``
     - 500 ps
     -
   * - ``core_rst_n``, ``scan_in[10:0]``, ``scan_out[10:0]``
     - ``core_clk``
     - 500 ps
     - 500 ps
   * - ``hresetn`` and the AHB-Lite slave
     - ``hclk``
     - 1,000 ps
     - 1,000 ps
   * - ``scan_in[11]``, ``scan_out[11]``
     - ``hclk``
     - 1,250 ps
     - 1,250 ps

In the shift mode every port has 4.0 ns each way against its own clock. The slice's budgets
(405 ps in and 455 ps out on its MAC and traffic-manager pins, 700 ps on ``vec_tx*``, 600 ps
elsewhere) are derived from these in the implementation plan, section "Slice port budgets".

The MAC buses carry no register in the top, so their hold margin at the chip is what the
slice's input band leaves. Through the slice's views the top sees up to 85 ps less hold slack on
these inputs than the slice's own run, because the view carries no common-path credit (Design
review, third review, R3-3). The slice's fourth ECO round adds delay on the 17 MAC control
inputs for that reason. On T14's routed top with that round's views, the MAC inputs read
+32.5 ps of hold at SS and +6.0 ps at FF (own STA), where T14's sign-off read -42.3 ps and
-34.9 ps. On T20 the data bits then fell short by up to 4.0 ps at FF on the slices whose clock
pins the trunk reaches last, so the fifth round asks the 512 data bits for 20 ps more (run S15
eco5). Chip integration must keep the MAC's clock-to-output at least at the minimum input delay
of 0 ps that the top's SDC assumes, counted from the top registers' mean clock arrival.

Resets
------

Both resets are active low, synchronous to their own clocks at the block's pins, and asserted
for at least 16 cycles of both clocks. Every flop is a scan flop without an asynchronous reset,
so the block has no reset synchronizer and the chip must deliver each reset on its own clock.
A reset of one domain leaves the other working.

.. list-table:: First accepted cycle, with the reset first sampled high at edge e
   :header-rows: 1

   * - reset
     - what is taken first
   * - ``core_rst_n``
     - the word on ``mac<k>_*`` sampled at edge e + 3 (two register stages in the top and one in
       the slice); returned vectors on ``pipe_rx*`` from edge e + 2; the lanes carry nothing
       before then
   * - ``hresetn``
     - the AHB-Lite transfer whose address phase is sampled at the first ``hclk`` edge with
       ``hresetn`` high

When ``core_rst_n`` is first sampled low at edge e, a vector granted before the arbiter clears
can still be taken at edge e + 2 and leave in cycle e + 4, and no lane carries a vector from
cycle e + 5 on. The match-action pipe shares ``core_rst_n`` and must return no vector that it
took before a reset. While the core domain is in reset, and until ``STATUS`` bit 0 rises,
counter and table accesses end with ERROR. The interface specification gives the details in its
section "Resets and crossings".

Scan
----

The block has twelve chains, all shifted with ``scan_en`` held at 1, which also opens every
clock gate, and both clocks at 10 ns. ``scan_en`` must be 0 in functional mode. Chains are
stitched by placement inside one clock domain and never end on a synchronizer's first stage.
The flops are SDFH cells, which have only QN, so every link inverts, and whether a chain inverts
as a whole follows from its length and link inverters. The gate-level runs write the polarity
of each chain into their chain file (``make gate-sims``).

.. list-table:: Scan chains of pdp_top
   :header-rows: 1

   * - chain
     - clock
     - order
     - length
   * - 0 to 7
     - ``core_clk``
     - ``scan_in[i]``, then chain i of ``u_slice0`` to ``u_slice7`` west to east, then
       ``scan_out[i]``
     - eight times the slice's chain i; a slice chain has 2,004 or 2,005 flops (16,036 in all),
       so these chains have 16,032 or 16,040 flops (run S17)
   * - 8 to 10
     - ``core_clk``
     - the top's own ``core_clk`` flops in three groups west to east, each in a snake through
       bands 5.4 um tall
     - 2,588, 2,588 and 2,589 flops (the stitch of runs T20 and T24, with the entry registers)
   * - 11
     - ``hclk``
     - the top's ``hclk`` flops in the same snake
     - 83 flops (runs T20 and T24)

All twelve chains shift end to end, and no control output is unknown after reset, in the
gate-level runs (``make gate-sims``) on the routed top of run T25's third ECO round with the
slice's kit database (run S17 kit5, which carries the functional ECO of
``eco/deparser_share.patch``). The slice's own runs pass on the same slice (8 chains, longest
2,005 flops; 6 control outputs). No run has checked capture.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V (SS), 0.70 V (TT) and 0.77 V (FF).
The slice grid uses M1 and M2 rails with M5 and M6 straps and exposes its supplies on M6. The top
adds M7 straps at a tenth of the slice pitch (11.232 um, a strap pair 0.47 um either side of each
slice's middle), M8 and M9, and is fed at 16 um bumps on M9.

The bump map has a column over every channel, where the macro columns of two slices face each
other, one over the middle of every slice and one at each end of the die. ``VDD`` and ``VSS``
alternate every 30 um along a column, so each rail has a bump every 60 um, and neighbouring
columns are staggered by half that. This gives 153 bumps on the 284.31 um die.

The 3% static drop of each rail is shared out as 1.0% inside the slice and 2.0% in the top,
because the drops of the two levels add. Both levels' analyses take the bumps as ideal
sources, so the package and whatever feeds the bumps come on top of these figures.

.. list-table:: Static IR drop and power
   :header-rows: 1

   * - level
     - limit
     - measured
     - from
   * - ``pdp_slice``
     - 1.0%
     - 0.76% on VDD, 0.68% on VSS; 100.8 mW on the ``basic`` run at TT
     - sign-off, run S15 eco5
   * - ``pdp_top``
     - 2.0%
     - 1.07% on VDD, 1.28% on VSS
     - sign-off, run T20's ECO round
   * - ``pdp_top``, fixed grid
     - 2.0%
     - 1.01% on VDD and 1.23% on VSS at 0.70 V (not sign-off)
     - own analysis on T14's database with the present ``pdn.tcl``

IR analysis counts 3 mW for each 128x64 SRAM macro and 1.5 mW for each 64x64 macro.

Kit update
----------

The late kit update bans every flip-flop of drive x1 and every AOI or OAI cell of the smallest
size of its function, and raises wire capacitance per unit length by 12% on M1 to M4 and 6% on
M5 to M7. ``eco/kit_update.py`` writes the banned cells and the scaled ``setRC.tcl`` and
``rcx_patterns.rules`` under ``build/kit_update``. An ECO round on each closed routed database
swaps the banned cells to the next size, repairs timing with the new RC and routes the changed
nets. All 15,402 scan flops of the slice are SDFHx1, and SDFHx2 is one site wider, so the swap
needs room in the rows beside most flops.

.. list-table:: What has run with the kit update
   :header-rows: 1

   * - item
     - corner
     - result
     - from
   * - the strip's three long paths on T14's routed wire, extracted with the scaled rules
     - SS, setup
     - lane chain -437.9 ps, arbiter loop -236.5 ps, distributor -361.4 ps (-380.8, -190.1 and
       -287.1 ps with the unscaled rules)
     - path budget report on run T14
   * - slice kit ECO rounds (``make slice-kit-eco``)
     - SS and FF
     - fifth round, with the functional ECO's three gates: setup -5.1 ps at SS, hold +0.1 ps
       at FF on our extraction, 0 router violations
     - run S17 kit5
   * - top kit ECO rounds (``make top-kit-eco``)
     - SS and FF
     - second round, routed with the top's own global-route settings: setup -10.3 ps at SS,
       hold +12.0 ps at FF, 1 pin over the slew limit on our extraction, 0 router violations
       (the first round read -17.2 ps, -22.2 ps and 24 pins)
     - runs T25 kit, second try, and T25 kit2
   * - flat timing on both kit databases with the scaled RC (``make checks-flat-kit``)
     - SS and FF, both modes
     - functional: setup -13.0 ps and hold +14.6 ps at SS, hold -8.7 ps at FF, on the slices'
       MAC data inputs; shift: hold +21.4 ps at SS and -3.7 ps at FF on the same inputs
     - runs T25 kit2 and S17 kit5
   * - sign-off of either kit database
     - SS, TT, FF
     - slice (fifth round): SIGNOFF OPEN, setup -0.4 ps at SS on 3 endpoints, every other check
       passes (equivalence with the patched RTL's synthesis among them). Top (second round):
       SIGNOFF OPEN, setup -22.0 ps at SS on 4 input-port paths, 1 pin over the slew limit, 4
       clock pins over 60 ps of slew at TT (75.3 ps), hold met; equivalence, bench, frozen,
       macros, routing, DRC, LVS and IR (1.10% on VDD, 1.31% on VSS) pass
     - runs S17 kit5 and T25 kit2 sign-offs
   * - hand-off views from the kit databases (``make handoff``)
     - SS, TT, FF
     - all ten files of each level written
     - runs S17 kit5 and T25 kit2

The kit update takes 46 to 74 ps from the strip's paths, so each must close with at least that
much left before the update (implementation plan, section "Timing across the strip").

The slice's kit database also carries a functional ECO of the deparser stream
(``eco/deparser_share.patch``, design review F-3): ``rtl/`` is the RTL that the closed
databases were built from, and the RTL that matches the handed-off netlists is that copy with
the patch applied (``make eco-rtl`` writes it under ``build/eco_rtl/``). Simulate the block
from the patched copy.

SRAM views
----------

The slice's nine SRAM macros (eight ``fakeregfile_128x64`` and one ``fakeregfile_64x64``) have a
typical timing view only. That one view is read at SS, TT and FF, with a 10% early and late
derate on its arcs, which the slice's constraints set and flat timing sets itself. Three things
rest on it:

* every path through a macro at every corner, in the slice's sign-off, in flat timing, and in
  the slice's timing views and so in the top's,
* the slice's power, of which the macros' stated power was 75.3 mW of 101.5 mW (sign-off, run
  S8),
* the static IR drop at both levels, which draws the stated 3 mW and 1.5 mW a macro.

These figures are estimates, as the sign-off reports say.

Hand-off views
--------------

``make handoff`` writes the views of both levels from the kit ECO databases, each into
``build/handoff/<level>``. ``make handoff-slice`` and ``make handoff-top`` write one level, and
``HANDOFF_SLICE_DB`` and ``HANDOFF_TOP_DB`` name other databases (the GDS beside each, or
``HANDOFF_SLICE_GDS`` and ``HANDOFF_TOP_GDS``). A view is written again when its database, GDS,
rules or scripts change, and a missing input stops the target. At the end the command lists
every file with its size and the time of its session. ``make handoff-bad`` runs it once on a
missing database and once on an unrouted one, and both must fail.

.. list-table:: Hand-off views of a level (``pdp_slice`` or ``pdp_top``)
   :header-rows: 1

   * - file
     - contents
     - made from
   * - ``<level>.gds``
     - layout
     - copy of the kit round's ``6_final.gds`` (the top's holds the slices' layout)
   * - ``<level>.lef``
     - abstract
     - ``write_abstract_lef -bloat_occupied_layers`` on the kit database
   * - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
     - ``write_timing_model`` in one session for each corner, with the parasitics extracted
       with the scaled rules, the functional constraints without ``set_driving_cell``, and a
       source latency of 0; outputs that are tied get the constant as their function
       (``tm_sop[1]`` and ``vec_tx_data[15]`` in the slice, the eight ``tm<k>_sop[1]`` in the top)
   * - ``<level>.v``
     - netlist
     - ``write_verilog`` without taps and fillers; the top's netlist holds the slices as
       ``pdp_slice`` instances
   * - ``<level>.spef``
     - parasitics
     - OpenRCX with ``build/kit_update/rcx_patterns.rules``
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - constraints of each mode
     - ``write_sdc`` after the mode's constraints are read on the database with its SPEF, at SS

The kit has a single RC table, so one extraction gives the parasitics of all three corners, and
the corners differ only in their cell libraries. The top's SPEF holds the top's own nets. A flat
analysis reads it first and then the slice's SPEF once for each of the eight instances, because a
slice's file read before the top's leaves the nets that cross into that slice with only their
inner part.

A timing view has one arc from the clock to each output, and ``write_timing_model`` gives it
that output's latest delay. Through a view, the top therefore reads hold with the slowest path
inside the slice, which can be much slower than the fastest. At ``vec_tx_data`` the arc follows
the bank select register (about 530 ps at SS), while a bank flop reaches the same pin about
140 ps sooner. On run T25's third ECO round the top's timer read hold +8.9 ps at FF at the
arbiter's entry registers, and flat timing read -24.8 ps at FF and -51.3 ps at SS on the same
registers. Hold on paths from a slice's outputs is therefore judged by flat timing (``make
checks-flat``), and the top's kit round repairs it from flat timing's list of endpoints short of
the margin. Anyone who times the top through these views should do the same.

The constraints in ``constraints/`` count every port budget from the mean clock arrival of the
tree as built. The procedure ``at_mean_arrival``, which the installed sign-off command provides,
finds it when the file is read and names the register clock pin whose arrival is nearest the
mean. The hand-off SDC is therefore written from
a session on the routed database with its SPEF, and each port delay stands in it with that pin
as ``-reference_pin``. The file then reads in any tool, which times the pin's arrival at its own
corner. The pin is chosen at SS, where the budgets are set.

The top's timing views read the slice's hand-off views of the same corner, so the top's views
follow the slice's kit round. The slice's kit views (``make slice-kit-views``) and the hand-off
views of both levels (``make handoff``) are written from the kit databases, runs S17 kit5 and
T25 kit2. The top's kit database carries the slices' kit abstract, which differs from the one
that the top was laid out with only in its obstructions (``flow/scripts/eco_abstract.tcl``).

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - top setup and hold
     - the top's kit database (run T25 kit2): setup -22.0 ps at SS on 4 input-port paths into
       the distributor (``pipe_rx0_data[180]``), whose two delay cells hold at FF keeps, and hold
       met (+12.0 ps at FF), in sign-off through the slice views. T25's third ECO round before
       the kit update: setup -7.7 ps at SS, hold +8.9 ps at FF
   * - top slew, capacitance and port buffers
     - 1 pin over the slew limit at SS and TT on the top's kit database (6 slew pins on T25's
       third round), none over the capacitance limit. The MAC and traffic-manager ports reach the slices' pins on wire alone, and sign-off's
       port-buffer item reads a slice pin as logic; the slice holds a buffer at each of its own
       ports. ``make checks-top-targets`` on T25's third round finds every one of the 10,671
       ports at a buffer or a slice pin
   * - top routing, DRC, LVS, IR drop and clocks
     - the top's kit database routes with 0 violations, and sign-off's routing, DRC, LVS, IR
       and macro checks pass on it (IR 1.10% on VDD and 1.31% on VSS, within the top's 2.0%).
       Four clock pins have up to 75.3 ps of slew at TT against 60 ps, two of them
       (``u_bridge.tbl_wr[7]``, ``u_distributor.vec_rx_valid[6]``) at the far end of one 171 um
       leaf net
   * - lane latency
     - the entry registers add one cycle on the lanes: a vector granted in cycle t leaves on
       ``pipe_tx`` in cycle t + 3, and the round trip is 120 + Q (interface specification)
   * - flat timing
     - on the kit databases (T25 kit2 with S17 kit5): setup -13.0 ps at SS and hold -8.7 ps
       at FF in the functional mode, hold -3.7 ps at FF in the shift mode. The setup miss runs
       from ``u_bridge.tbl_wdata`` into a slice's table flops. Slice ingress flops behind
       ``mac_data`` miss hold at FF by up to 8.7 ps, because flat timing
       counts the MAC budget from the mean arrival over both levels' registers, earlier than
       the slice's own run does. Hold from the slices' bank flops into the arbiter's entry
       registers, which the views cannot show (see "Hand-off views"), is met flat after the
       top's kit rounds (+14.6 ps at SS)
   * - kit update
     - the slice's kit database (fifth round) misses setup by 0.4 ps on 3 endpoints in
       sign-off. The top's kit database (run T25 kit2) misses setup by 22.0 ps at SS in
       sign-off, with 1 slew pin and 4 clock pins over the clock slew limit
   * - SRAM views
     - typical only; every figure through the macros is an estimate
