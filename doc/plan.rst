Bittern-PDP implementation plan
===============================

Bittern-PDP parses and rebuilds the frames of one pipe of a 25.6 Tb/s switch on ASAP7 at
1.0 GHz. The pipe has eight 400G ports, and each port has its own slice (``pdp_slice``), a
hardened partition placed eight times in the top level (``pdp_top``). A slice registers the
MAC bus, parses the headers of every frame, sends a 512-bit header vector to the match-action
pipe, holds the frame until the vector comes back, writes the returned fields into the frame
and sends it to the traffic manager. The top arbitrates the eight slices onto two vector
lanes, returns the vectors to their slices, and holds the AHB-Lite register block and the
per-port counters. What is seen at the ports and registers is specified in the Bittern-PDP
interface specification. This document gives the architecture, the floorplan and clocking,
and derives the main sizes and margins.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - item
     - name
     - notes
   * - slice level
     - ``pdp_slice``
     - eight instances in the top, one per port
   * - top level
     - ``pdp_top``
     - the arbiter, distributor, AHB-Lite block, bridge and counters
   * - core clock
     - ``core_clk``
     - 1.0 ns at the slow corner (SS, 0.63 V, 100 C)
   * - fabric clock
     - ``hclk``
     - top only, 2.5 ns, asynchronous to ``core_clk``
   * - modes
     - ``func``, ``shift``
     - ``shift`` runs every clock at 10 ns with ``scan_en`` held at 1
   * - resets
     - ``core_rst_n``, ``hresetn``
     - active low and synchronous to their own clocks at the block's pins

The uncertainty is 30 ps for setup and 8 ps for hold, with 5% derates early and late on
cells and nets, and 10% on the SRAM macros, whose timing is given at one corner only.

Every flop is a scan flop. ASAP7 scan flops have no asynchronous reset, so every reset acts
synchronously and the block has no reset synchronizer. ``hresetn`` resets the AHB front end
directly, so a transfer in the first cycle after it rises is taken. ``core_rst_n`` passes two
register stages in the top (the second one repeated beside each slice) and one in the slice,
so K = 3: a MAC word is taken from the third edge after the first edge at which
``core_rst_n`` is sampled high. The reset stages let synthesis and repair fan the reset out
to some 15,000 flops a slice within a cycle.

Slice
-----

.. list-table:: Slice units
   :header-rows: 1

   * - unit
     - function
     - cycles
   * - ``ingress``
     - registers ``mac_*``, keeps the word pointer, the frame offset of each region and the
       open-frame state, writes every word of an admitted frame to the hold buffer, allocates
       the frame's tag, decides drops and records each frame's end and faults in
       ``frame_status``
     - 1
   * - ``analyzer_stage`` x 3
     - two region analyzers a stage: Ethernet with up to two VLAN tags, then IPv4 or IPv6,
       then TCP or UDP
     - 2 each
   * - ``match_table``
     - 16 entries in flops, looked up by every analyzer in parallel
     - inside the stages
   * - ``vector_builder``
     - assembles the vector and the descriptor, and queues up to 8 vectors for ``vec_tx``
     - 1
   * - ``hold_buffer``
     - eight ``fakeregfile_128x64`` side by side behind ``hold_ram`` wrappers, one 512-bit word
       an address
     -
   * - ``descriptor_queue``
     - one ``fakeregfile_64x64`` behind a ``desc_ram`` wrapper, one descriptor a tag
     -
   * - ``deparser``
     - 8-entry return queue, tag check, write-back, VLAN pop and push, incremental IPv4
       checksum, repacking onto ``tm_*``
     - about 6
   * - ``stat_counter``
     - releases drop and error events, at most 3 of each a cycle
     - 1

``ANALYZER_STAGES`` is 3. It is set in the slice's own source and never overridden at the
top.

Parse pipeline
~~~~~~~~~~~~~~

The parse state of a frame (the protocol and offset of its next header, the fields found so
far and its end and error marks) travels with the frame's regions through the stages. Each
stage looks at every region with an 80-byte window, its own 32 bytes plus the 48 bytes before
them, and extracts its header's fixed part in the region that holds the fixed part's last
byte. The fixed parts are 22 bytes at most for Ethernet with two tags, 20 for IPv4, 40 for
IPv6, 20 for TCP and 8 for UDP, so the whole fixed part always lies inside the window. IPv4
and TCP options only move the next offset, so one region never has two headers to extract in
one stage.

Inside a stage, the offset found in region 0 is handed to region 1 of the same word in one
combinational step (length decode, add, region compare, select). The hand-off from region 1
to region 0 of the next word is registered. Each stage takes two cycles: the first selects
the fixed part out of the window, and the second decodes lengths, looks up the match table
and forms the state for the next stage.

Parse latency counts from the edge at which the frame's start is sampled on ``mac_*`` to the
edge at which its vector is first sampled on ``vec_tx``, with the queue empty. It is
1 (ingress) + 2N (stages) + 1 (vector builder) + 1 (queue output) + W = 3 + 2N + W, where W is
the number of words after the start word up to the word holding the last parsed header's end.
The worst supported frame for N = 3 starts in region 1 and has two VLAN tags, IPv4 with IHL 15
and TCP. Its TCP fixed part ends at frame byte 22 + 60 + 20 - 1 = 101, which is bus byte 133
counted from the start word, so W = 2 and the latency is 11 cycles. That meets the 11-cycle
target with nothing to spare. A fourth stage for an inner IP header would give 13 in the same
frame with a tunnel, so N stays 3.

Vector queue and admission
~~~~~~~~~~~~~~~~~~~~~~~~~~

Two vectors can complete in one cycle (one per region), so the vector queue (8 entries) takes
two entries a cycle, and ``vec_tx`` sends one. With 60-byte frames a slice builds up to one
vector a cycle, while the top grants each slice a quarter of the lanes when all ports are
loaded. Ingress therefore admits a new frame only while fewer than 8 admitted frames wait to
leave on ``vec_tx``, and drops it whole otherwise. A vector is never lost after its frame is
stored, and the queue can never overflow.

Hold buffer and descriptors
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every word that carries bytes of an admitted frame is written to the next address of the hold
buffer. The round trip of a frame's first word is about

.. math::

   1\ (\text{write}) + 11\ (\text{parse}) + Q\ (\text{wait for a lane}) + 2\ (\text{grant})
   + 100\ (\text{pipe}) + 2\ (\text{return}) + 3\ (\text{deparser start}) = 119 + Q

cycles. At the full bus rate of one word a cycle, 128 words cover the round trip while Q stays
at 9 cycles or less. At line rate (0.78 words a cycle for 188-byte frames), 128 words last
164 cycles and Q can reach 45. The arbiter's fairness keeps Q small (see below), and the top
testbench's workload run measures it.

The descriptor of a frame is written once, when its vector is taken on ``vec_tx``, so the
macro's single write port takes one write a cycle at most. It holds the frame's start
pointer, the VLAN tag count, the IP kind and offset, and the old IPv4 DSCP, TTL and
checksum, so the deparser can compute the new checksum as soon as the vector returns. What
ingress learns later (the end, cut short and error marks) goes into a 64-entry flop array
beside the macro (``frame_status``).

Frames longer than the buffer can hold before their vector returns are sent cut-through, and
the deparser never reads a word before it is written. A cut-through frame that is cut short
after its start has gone out ends on ``tm_*`` with a byte count of 0.

Deparser
~~~~~~~~

Returned vectors wait in an 8-entry return queue. The deparser compares the queue's head with
the oldest held frame by tag, reads the frame's descriptor and its words, and rebuilds its
first bytes: the returned MAC addresses, the new VLAN tag stack (0 to 2 tags after pops and
pushes), and the IP fields. The rest of the frame follows shifted by the change in tag count
(-8, -4, 0, 4 or 8 bytes), and frames that pops leave under 60 bytes are padded. Every frame
starts in region 0 of ``tm_*``. This costs up to one region a frame, which is within line
rate for every frame of 188 bytes and longer even after two pushes, since a frame of
L bytes then takes at most (L + 71) / 64 words against (L + 24) / 50 cycles at line rate.

Top
---

.. list-table:: Top units
   :header-rows: 1

   * - unit
     - function
   * - ``vector_arbiter``
     - round robin from the eight ``vec_tx`` onto ``pipe_tx0`` and ``pipe_tx1``, two grants a
       cycle, with the port number added; ``vec_tx_ready`` is registered
   * - ``vector_distributor``
     - sends the written-back fields of each ``pipe_rx`` lane to the slice that its port
       number names
   * - ``ahb_regs``
     - AHB-Lite slave on ``hclk``: match tables of all eight slices, counters, status
   * - ``core_bridge``
     - ``hclk`` to ``core_clk`` handshake for table writes and reads and counter reads and
       clears
   * - ``port_counters``
     - a drop counter and an error counter for each port

Each lane is an AND-OR merge bus that runs along the strip past every slice, with one merge
point above each slice, and the two halves meet at the lane register in the middle of the
north edge. All eight ports at line rate with 188-byte frames offer 8 / 4.24 = 1.89 vectors a
cycle against two lanes. A granted slice is not granted in the next cycle, because its next
vector is not known when the grant is decided, so one slice can use at most half a lane. The
round robin serves every waiting slice within four cycles when all eight wait, so Q stays
small at line rate.

Floorplan
---------

The figures below are derived from the first synthesis in the run records.

Power and IR drop
-----------------

The static IR-drop limit of 3% is split as 1.0% inside the slice and 2.0% at the top, because
the drops of the two levels add. The slice grid uses M1 and M2 rails with M5 and M6 straps,
which also cross the macros and reach their M4 pins, and the slice exposes its supplies on
M6. The top grid adds M7 to M9 and is fed at bump positions on M9. The macro columns of
neighbouring slices face each other across each channel. Two 3 mW macros on each side of a
channel make a stripe of about 6.7 W/mm2, four times the block average, so bumps sit over
every channel and the pitch is set by those stripes. IR analysis uses 3 mW for each
128x64 macro and 1.5 mW for each 64x64 macro.

Scan and test
-------------

Scan uses SDFH flops swapped in by the project's own odb script, because the stock scan
replacement fails on ASAP7. Chains are stitched by placement within each clock domain and
never end on a synchronizer's first stage. A slice has eight chains. In the top, chain i of
the eight slices is joined in series as top chain i, and the top's own flops form chains 8 to
10 (``core_clk``) and 11 (``hclk``). Wide register banks are clock gated through the
``clock_gate`` wrapper, whose test enable is ``scan_en``.

Kit update
----------

The late kit update bans every flip-flop of drive x1 and every AOI or OAI cell of the smallest
size of its function, in R, L and SL, and raises wire capacitance per unit length by 12% on M1
to M4 and 6% on M5 to M7. It is taken by an ECO script on the closed routed databases, the
slice first: banned cells are swapped to the next size, timing is repaired with the new RC,
and the design is routed incrementally. No macro, pin or outline moves. Because the update
adds capacitance where slack is thinnest, the original design closes with setup margin on its
long wires.
