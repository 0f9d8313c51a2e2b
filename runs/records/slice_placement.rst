Slice through global placement
==============================

These runs take the full slice RTL through synthesis, floorplan, macro and pin placement,
the power grid, the scan swap, global and detailed placement, and scan stitching, with
``make slice-check slice-report`` on 4 threads.

Synthesis gives 59,288 cells, 15,259 flops and 8,611 um2 of standard cells, against the
plan's first estimate of about 42,500 cells. The outline was sized from this count for 56%
at synthesis (core 99.36 x 198.72 um). After placement the design holds 58,308 cells and
15,258 flops in 9,808 um2, which is 62.8% of the core with the macros.

Run S1 placed ``vec_tx_ready``, the vector tag and valid, and the table and statistics pins
spread along the north edge. Timing at placement missed by 23.9 ps (TNS -149 ps), and the
failing paths started at ``vec_tx_ready``, which goes through the vector builder's
combinational "taken" signal into the ingress admission counter in the south band and the
deparser's scheduler. That run's path report was not kept. The ready, tag and valid pins
were moved next to ``core_clk`` at the centre of the north edge, and the table, statistics
and reset pins to the middle on M3. Run S2 then met timing at placement:

::

    wns 3.1 ps  tns 0.0 ps  hold wns -0.4 ps
      3.1  tbl_addr[1] -> parser/table_flops/tbl_rdata[19]
     18.7  vec_tx_ready -> ingress/untaken[1]
     22.8  vec_tx_ready -> deparser/sched/taken_ptr[5]
     53.6  vector_builder/vec_tx_data[70] -> vec_tx_data[70]

.. list-table::
   :header-rows: 1

   * - figure
     - S1
     - S2
   * - WNS
     - -23.9 ps
     - +3.1 ps
   * - TNS
     - -149 ps
     - 0
   * - global-route usage (M2, M3, M4, M5, M6)
     - not run
     - 54%, 58%, 35%, 37%, 4%, no overflow
   * - SLVT share (placed)
     - not read
     - 14.0%

The scan swap replaced all 15,258 flops with SDFH, and stitching by placement made eight
chains of 1,907 or 1,908 flops. The early sign-off run on S2's database passes lock,
placement (taps), exceptions, constrained and sdc.

Two margins are thin. The table read is a 16:1 multiplexer straight from ``tbl_addr``, and
``vec_tx_ready`` reaches the admission counter through about six levels. Both pass with 3 to
19 ps to spare, before the clock tree and real wires. Registering the "taken" signal would
give back most of a cycle on the second path. Clock tree, routing, hold and IR drop were not
run.
