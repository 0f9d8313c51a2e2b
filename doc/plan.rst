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
     - assembles the vector and the descriptor, queues up to 8 vectors for ``vec_tx`` and
       spaces their takes by the previous frame's length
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
edge at which its vector is first sampled on ``vec_tx``, when neither the vector queue nor the
pacing holds it back. It is 1 (ingress) + 2N (stages) + 1 (vector builder) + W = 2 + 2N + W,
where W is the number of cycles from the start word to the word holding the last parsed
header's end, idle cycles included. When the queue is empty, the vector builder loads the
``vec_tx`` output in the cycle in which the last stage delivers the end fields, so the
vector does not pass through its slot first.

The ``vec_tx`` output has two 537-bit banks (the vector, its start address and its checksum
field) that take turns. The bank on show holds the vector offered, and the other follows the
head slot, so a take that loads the next vector at once only flips a registered select. The
select has a copy for each 32 bits of ``vec_tx_data``. ``vec_tx_ready`` arrives 600 ps into
the cycle, which leaves too little time to reach the 537 load selects of a single register.

The worst supported frame for N = 3 starts in region 1 and has two VLAN tags, IPv4 with IHL 15
and TCP. Its TCP fixed part ends at frame byte 22 + 60 + 20 - 1 = 101, which is bus byte 133
counted from the start word, in the third word. A 400G MAC that forwards a frame as it arrives
sends 50 bytes a cycle on average, 200 bytes in four cycles, which is more than three 64-byte
words, so ``mac_valid`` is low in at most one of any four cycles inside a frame. The third word
then comes at most 3 cycles after the start word, W = 3 and the latency is 11 cycles. That
meets the 11-cycle target with nothing to spare. A fourth stage for an inner IP header would
give 13 in the same frame with a tunnel, so N stays 3.

Vector queue and admission
~~~~~~~~~~~~~~~~~~~~~~~~~~

Two vectors can complete in one cycle (one per region), so the vector queue (8 entries) takes
two entries a cycle, and ``vec_tx`` sends one. With 60-byte frames a slice builds up to one
vector a cycle, while the top grants each slice a quarter of the lanes when all ports are
loaded. Ingress therefore admits a new frame only while fewer than 8 admitted frames wait to
leave on ``vec_tx``, and drops it whole otherwise. A vector is never lost after its frame is
stored, and the queue can never overflow. The vector pacing (below) also holds vectors in the
queue. Its backlog is stopped earlier, by a limit that keeps the hold buffer from filling under
a stored frame (see Vector pacing).

Hold buffer and descriptors
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every word that carries bytes of an admitted frame is written to the next address of the hold
buffer. The round trip of a frame's first word is about

.. math::

   1\ (\text{write}) + 11\ (\text{parse}) + Q\ (\text{wait for a lane}) + 3\ (\text{grant})
   + 100\ (\text{pipe}) + 2\ (\text{return}) + 3\ (\text{deparser start}) = 120 + Q

cycles, where the grant's 3 cycles are the take and the top's entry and lane registers. At the
full bus rate of one word a cycle, 128 words cover the round trip while Q stays at 8 cycles or
less. At line rate (0.78 words a cycle for 188-byte frames), 128 words last 164 cycles and Q
can reach 44. The arbiter's fairness keeps Q small (see below), and the top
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

Returned vectors wait in an 8-entry return queue. The deparser compares the tag at the queue's
head with the head frame, the oldest frame whose vector has left and that has not yet been
scheduled. The frames from the head frame up to the last vector taken are outstanding, and
a vector for a later outstanding frame means that the head frame's vector was lost, so the
head frame is dropped, one a cycle, until the vector meets its own frame. A vector for no
outstanding frame is discarded. On a match the deparser reads the frame's descriptor and its
words, and rebuilds its first bytes: the returned MAC addresses, the new VLAN tag stack (0 to
2 tags after pops and pushes), and the IP fields. The rest of the frame follows shifted by the
change in tag count (-8, -4, 0, 4 or 8 bytes), and frames that pops leave under 60 bytes are
padded.

Every frame starts in region 0 of ``tm_*``. The stream reads one hold-buffer word and sends
one ``tm_*`` word a cycle, and both move on to the next frame without an idle cycle, so a frame
that is sent takes as many cycles as the larger of its buffer words R and its output words E.
A frame of L bytes occupies R = ceil(L / 64) buffer words from region 0 and
ceil((L + 32) / 64) from region 1, one less when the frame before it has already read its
first word, and E is at most ceil((L + 8) / 64) after two pushes. A skipped frame (drop bit,
invalid edit, lost vector) takes one cycle, and so does the zero-count end of a discarded
frame. Frames of one output word are further limited by the four edit slots, each busy from
the match until two cycles after the frame's first word, to four frames in six cycles.

.. list-table:: Deparser cycles per frame
   :header-rows: 1

   * - frame
     - R
     - E
     - cycles
   * - 60 bytes from region 0
     - 1
     - 1, 2 after two pushes
     - 1.5 on average (edit slots), 2 after two pushes
   * - 188 bytes from region 0
     - 3
     - 3, 4 after two pushes
     - 3 or 4
   * - 188 bytes from region 1
     - 4, 3 when the first word is shared
     - 3, 4 after two pushes
     - 4
   * - 1,500 bytes from region 0
     - 24
     - 24
     - 24

For frames of 188 bytes and longer, ceil((L + 8) / 64) output words fit into the
(L + 24) / 50 cycles that the frame takes at line rate, and the stream reads every stored word
once, so the deparser keeps line rate. It can fall behind only when vectors come back faster
than their frames arrived, which the pacing below prevents.

Vector pacing
~~~~~~~~~~~~~

A vector that waits for ``vec_tx_ready`` lets the frames behind it catch up, and their vectors
would then leave one a cycle. The pipe returns them with the same spacing, faster than the
deparser can send the frames. For example, the vector of a 1,500-byte frame waits 32 cycles
while 64-byte frames follow it at line rate, one every 1.68 cycles. With the pipe at 100
cycles, about 11 vectors come back while the long frame's 24 words are being sent, and the
8-entry return queue overflows.

The vector builder therefore spaces its takes by P(F) = max(2, ceil((L + 8 + 24 s) / 64))
cycles for each frame F, where L is the frame's stored length. s is 1 when the frame's first
word is its own region 1, and 0 otherwise. P covers the deparser's cycles S(F) for the frame.
From region 0 it covers both R = ceil(L / 64) and E = ceil((L + 8) / 64), and from region 1
R = ceil((L + 32) / 64) is the larger of the two. A frame that starts in region 1 of the word
in which the frame before it ended shares that word, which the stream has already read for the
frame before. Its R is then one less, and the region-0 value of P still covers R and E. Ingress
takes s = 0 there only when region 0 of the word holds an error-free end of the admitted frame
before, so that frame is either read to its end or skipped. A frame of one output word gets
P = 2 against the 1.5 cycles that the edit slots allow it, and a skipped frame uses one cycle
of its P. The floor of 2 only concerns runts, and the derivation below needs it.

For frames of 188 bytes and longer, E fits into the frame's time at line rate, (L + 24) / 50
cycles, as ceil((L + 8) / 64) does for every frame over 125 bytes. R counts only the words that
the frame alone takes on the bus, which carries one word a cycle. P is the larger of the two,
so the takes keep up with such frames at line rate whatever their start regions. For
example, 225-byte frames that all start in region 1 at line rate arrive 4.98 cycles apart. Of
every 50, 49 start 5 cycles after the frame before and take 5 words of their own (P = 5), and
one starts 4 cycles after it, in the word where it ends, and gets P = 4. The takes then follow
the frames exactly. Were the shared word counted for both frames, the takes would fall one
cycle behind every 50 frames.

The spacing is kept with a due edge D, before which no vector is offered. Taking the vector of
frame F at edge e moves D to max(e - 4, D) + P(F). The top grants a vector one cycle after it
first sees it offered, and with all eight ports waiting its round robin reaches each port within
four cycles. A take up to four edges after D therefore moves D on from D itself, and a waiting
port's takes come P apart on average, as fast as its frames arrive. A rule that moved D on from
the take would lose every such cycle for good. Where P equals the frames' time at line rate, as
for 226-byte frames from region 1 (5 cycles), the vector queue would then fall further behind
with each wait for a lane, and the hold buffer would fill. A take later than D + 4 loses the
excess. After an idle spell a top that takes at once may take a few vectors up to 4 cycles
sooner than their P, but any run of takes spans at least the sum of its P less 4 cycles, and
the derivation below allows for that.

The ingress reports, for every stored region, the region's number inside its frame and whether
the frame's first word is its own region 1. The vector builder keeps P - 1 of each frame in the
frame's vector slot, follows the value of the frame last taken until that frame has ended, and
counts the cycles since its take. At each take it keeps how many edges after D the take came,
up to 4. From these it registers, for the coming edge, whether a load there keeps to D, how late
a take there would be and how far D lies ahead, and ``vec_tx_ready`` only selects between the
values for a take and for no take. A frame that is still arriving when its vector is taken thus
ends with its full length, before the next frame can have a vector.

The pacing holds a vector only while frames come faster than the deparser can take them, and
at one bus word a cycle the hold buffer has little room for that. A frame's first word is
covered while its vector is taken within 19 cycles of its start (the 11-cycle parse and Q of 8
cycles, see Hold buffer and descriptors), whereas the vector queue holds 8 vectors, some 40
cycles of 225-byte frames. With the vector-queue limit alone, a backlog fills the buffer and
cuts the frame then arriving before admission refuses anything. Ingress therefore also refuses
a frame while the backlog ahead of it is long. It adds the words stored since the start word of
the oldest frame whose vector has not been taken and the cycles until D, and admits a frame
only while the sum is below 15. The frames ahead still owe about one cycle of pacing for each
of their words, so the sum estimates how far after its start the new frame's due edge lies. The
sum is registered and misses the words of the last two or three cycles before the start, which
are still in the ingress pipeline, and one cycle for each frame ahead whose P exceeds its words
(frames from region 0 that end 57 to 64 bytes past a multiple of 64, and runts). With a sum
of 14 at most and the top's wait of up to 4 cycles for a lane, the vector is taken within about
the 19 cycles, so the margin is thin on this side. At line rate a vector waits only for its
parse and its lane, the words counted are those of one or two frames, and the sum stays near
10, which leaves a similar margin on the other side. A lasting backlog, from frames faster
than line rate or from a top that leaves vectors waiting, is thus dropped at admission. A
single wait of many cycles for ``vec_tx_ready`` can still fill the buffer under a frame that was
admitted before it began.

The return queue then never overflows when the pipe meets its requirements. Let vector i be
sampled on ``vec_rx`` at edge a(i), and let frame i leave the stream in cycle c(i). The pipe
keeps the spacing of the takes, so the arrivals obey the same rule as the takes, and
a(j) >= a(i) + P(i) + ... + P(j - 1) - 4 for i < j. With b(1) = a(1) and
b(i+1) = max(a(i+1), b(i) + P(i)), this gives b(i) - 4 <= a(i) <= b(i). When the stream is
idle, a frame's first output step comes at most X = 6 cycles after its vector is sampled (3
cycles normally, 4 from region 1, and 6 when the pipe answers within two cycles and the frame's
descriptor is still being read), so frame i starts by max(c(i-1), a(i) + X).

A frame that is sent after its end has arrived takes S(i) <= P(i) cycles, with one exception.
When a frame paced as sharing its first word follows a skipped frame, the stream reads that word
for it, so S(i) <= P(i) + 1, but the skipped frame used one cycle of its P of at least 2, so
S(i-1) <= P(i-1) - 1. We show that c(i) <= b(i+1) + X + 1 for every frame. Suppose it holds for
the frames before i. Frame i then starts by b(i) + X + 1, and in the usual case

.. math::

   c(i) \le b(i) + X + 1 + S(i) \le b(i+1) + X + 1 - (P(i) - S(i)) \le b(i+1) + X + 1

In the exception the skipped frame has left by b(i-1) + X + 1 + P(i-1) - 1 <= b(i) + X, so
frame i starts by b(i) + X, and c(i) <= b(i) + X + P(i) + 1 <= b(i+1) + X + 1 again. A frame
that is sent before its end has arrived leaves the stream at most 15 cycles after its last word
is sampled on ``mac_*`` (ingress, buffer write, status read, the stream's read and emit). The
next frame's vector is taken at least 8 cycles after that word, because it must be parsed
first, and comes back at least one cycle later, so c(i) <= a(i+1) + 6 <= b(i+1) + X holds for
such a frame too. Only such frames can end with a zero count, since a fault that is known
before a frame starts on ``tm_*`` has it dropped quietly.

A vector leaves the return queue once the frame before its own has left the stream, because
the ring of four and the four edit slots then hold nothing older than the frame of that vector.
Vector j thus leaves by b(j) + 7, and a vector still waiting at edge t has
t - 7 < b(j) <= a(j) + 4 <= t + 4. The b(j) lie at least P >= 2 apart, so at most 6 of them
fit into these 11 cycles. At most 6 vectors wait, and the queue has 8 entries.

The figures X = 6 and 15 cycles come from the RTL's pipeline and were measured in
simulation, not proven. The slice testbench checks the outcome in every run: with a pipe that
meets its requirements, no returned vector is lost and no error is counted.

Top
---

.. list-table:: Top units
   :header-rows: 1

   * - unit
     - function
   * - ``vector_arbiter``
     - round robin from the eight ``vec_tx`` onto ``pipe_tx0`` and ``pipe_tx1``, two grants a
       cycle, with the port number added; ``vec_tx_ready`` is registered, and each slice's
       vector is registered above the slice as it is taken
   * - ``vector_distributor``
     - sends the written-back fields of each ``pipe_rx`` lane to the slice that its port
       number names, from one copy of the held fields for each half of the strip
   * - ``ahb_regs``
     - AHB-Lite slave on ``hclk``: match tables of all eight slices, counters, status
   * - ``core_bridge``
     - ``hclk`` to ``core_clk`` handshake for table writes and reads and counter reads and
       clears
   * - ``port_counters``
     - a drop counter and an error counter for each port

Each lane is an AND-OR merge bus that runs along the strip past every slice, with one merge
point above each slice, and the two halves meet at the lane register in the middle of the
north edge. A slice's vector enters the bus through the slice's entry register, which is
placed in the strip right above the slice and loads the tag and data in the take cycle. At
each merge point the entry register's bits are selected by a copy of that lane's grant flop
for the slice, registered beside the entry register, and only the lane's valid and port bits
use a second copy that also took in the slice's ``vec_tx_valid``. A granted slice holds its
vector until the take, and its outputs are 0 while it is in reset, so the grant alone is
enough for the data, and the late ``vec_tx_valid`` does not have to fan out to every bit. The
grant flops themselves stand beside the round robin in the middle.
All eight ports at line rate with 188-byte frames offer 8 / 4.24 = 1.89 vectors a
cycle against two lanes. A granted slice is not granted in the next cycle, because its next
vector is not known when the grant is decided, so one slice can use at most half a lane. The
round robin serves every waiting slice within four cycles when all eight wait, so Q stays
small at line rate.

Sizes
-----

The first synthesis of the full RTL (run record "Slice through global placement") gave
59,288 cells a slice, 15,259 of them flops, with 8,611 um2 of standard cells. The plan's
first estimate was about 14,500 flops and 28,000 other cells, and the requirements name
about 30,000 cells. The frozen RTL gives 61,317 cells (see RTL freeze below), and its largest
units are the deparser (about 28,700 cells, with its
read-ahead and four 512-bit history registers for the realignment), the parser with the
match table (13,900) and the vector builder with its eight 512-bit vector slots (12,000).
``ANALYZER_STAGES`` stays at 3, which is both the smallest count allowed and the only one
that meets the 11-cycle parse bound. The top's own logic synthesizes to about 23,100 cells
(3,348 flops) and places at about 28,100 cells with its repair buffers, against the estimate
of 18,000 to 24,000. The locked size limits (60,000 cells a slice, 36,000 in the top) are
under the sign-off ceiling of 1.5 times those figures at both levels. The entry registers and
the second distributor copy (see Entry registers) raise the top's own logic at synthesis to
32,282 cells, 7,848 of them flops, and 4,562 um2. These figures come from the flow's synthesis
script with the slice read as a black box from its RTL, which gives the frozen netlist's 23,084
cells and 3,348 flops exactly for the RTL before the change. The top has not been placed with
the change.

RTL freeze
----------

The RTL is frozen as of commit 9f1ce39, the last change to ``rtl/``. The slice outline below
is sized from the netlist that this RTL synthesizes to, and from now on every change to the
RTL needs a reason from a report, a review or a failing test, which its commit message and
the run record give.

.. list-table:: Frozen netlists
   :header-rows: 1

   * - figure
     - ``pdp_slice``
     - ``pdp_top`` (own logic, slices as blocks)
   * - cells at synthesis
     - 61,317
     - 23,084
   * - flops
     - 15,408
     - 3,348
   * - standard-cell area at synthesis
     - 8,835 um2
     - 2,630 um2
   * - macros
     - nine, 2,481 um2
     - eight slices
   * - cells after placement (scan, port and repair buffers)
     - 60,443 (run S9)
     - 28,137 (run T9)
   * - standard-cell area after placement
     - 10,085 um2 (run S9)
     - 3,665 um2 (run T9)
   * - die
     - 102.384 x 203.04 um
     - follows from the slice (see Top below)

The entry registers of the top came after the freeze. Their reason is the timing of run T17 with
the kit update's share (section Timing across the strip).

Floorplan
---------

Slice
~~~~~

The slice's core must hold the frozen netlist's 8,835 um2 of cells and 2,481 um2 of macros
(eight 8.36 x 33.6 um and one 8.36 x 28.0 um) at 56%, which needs 20,207 um2. At twice as
tall as wide this is a core of 100.5 x 201 um. We round it to 100.224 x 200.88 um (1,856
sites by 744 rows), with a 1.08 um margin, so the die is 102.384 x 203.04 um. The die width
is 237 x 0.432 um, a common multiple of the M3, M5 and site pitches, and its height is 94 x
2.16 um, a multiple of the rows and of the M4 tracks, so copies stepped across the top stay
on their tracks. The utilization is 56.2% at synthesis and 62.8% after placement (scan
flops, port and repair buffers, taps), and the repair after the tree and at global routing
and the hold buffers bring it to about 72% (run S8, on the earlier 101.52 x 200.88 um die).

A band 12.15 um tall along the south edge holds the ingress and deparser output
registers. The eight buffer macros stand in two columns of four above it, banks 0 to 3 in the
west column mirrored (MY) and banks 7 to 4 in the east column (R0), so every macro's pins
(all on its left edge, M4) face the centre. The descriptor macro sits on top of the west
column. Rows stop 0.54 um from every macro, and each macro's pin side gets a 2 um soft
blockage: a 128x64 macro has 80 signal inputs, and with about five hold buffers each (a
BUFx2 is 0.073 um2) plus the 64 write-mask ties, about 34 um2 of cells must sit along its
33.6 um pin edge, so 2 um leaves the strip half full.

.. list-table:: Slice pins
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - south
     - M3, M5
     - ``mac_*`` and ``tm_*`` (1,056 pins), interleaved by byte (MAC byte j beside TM byte j)
       so each byte lane runs straight north; the frame controls in a 4 um group at the
       centre
   * - north
     - M5
     - ``vec_tx_data`` across the edge, with ``vec_tx_tag``, ``vec_tx_valid``,
       ``vec_tx_ready`` and ``core_clk`` in the middle (the clock within 1 um of the centre)
   * - north
     - M3
     - ``vec_rx_*`` spread, table, statistics, reset and ``scan_en`` in the middle,
       ``scan_in`` at the west end and ``scan_out`` at the east end

The south edge carries 1,056 pins on 100 um, about 10.6 pins a micron, against 27.8 M3 and
20.8 M5 tracks a micron. The slice routes on M1 to M6 and exposes its supplies on M6.

Slice port budgets
~~~~~~~~~~~~~~~~~~~

The block's budgets count from the mean clock arrival with a BUFx4 LVT driver and 5 fF loads:
``mac*`` inputs 400 ps, ``tm*`` outputs 450 ps, ``pipe_tx*`` outputs 550 ps, ``pipe_rx*``
inputs 500 ps and AHB 1.0 ns each way. The slice's own budgets follow from the top's
structure. With 30 ps of uncertainty, the time left inside the slice is the period less the
budget and the uncertainty.

.. list-table::
   :header-rows: 1

   * - slice ports
     - budget
     - left inside
     - reason
   * - ``mac_*`` in
     - 405 ps
     - 565 ps
     - the block's 400 ps and the 3 um wire from the top pin straight below (under 1 ps,
       rounded up)
   * - ``tm_*`` out
     - 455 ps
     - 515 ps
     - the block's 450 ps and the same wire
   * - ``vec_tx_*`` out
     - 700 ps
     - 270 ps after the flop
     - set when the merge bus started at the slice pins; ``vec_tx_valid`` still crosses to the
       round robin in the middle within the cycle
   * - ``vec_rx_*``, ``vec_tx_ready``, ``tbl_*``, ``stat_*``, ``core_rst_n``
     - 600 ps
     - 370 ps
     - top registers beside the slice
   * - ``scan_in``, ``scan_out`` (functional mode)
     - 600 ps
     - 370 ps
     - the neighbouring slices' chains

Top
~~~

The top's outline follows from the slice abstract. Eight slices of 102.384 x 203.04 um stand
in a row 3 um above the south edge, stepped on a 0.144 um grid that keeps their pins on the
top's tracks, with channels of 9.936 um between them and 10 um at both ends. Above them,
after a 2 um halo, the strip holds the lane registers, the distributor, the AHB block, the
bridge and the counters. The die is 908.66 x 284.31 um. Runs T1 to T11 were made with the
slice's earlier 101.52 x 200.88 um outline, which gave a 901.75 x 282.15 um die. The bridge
stands near the AHB pins at the east end, but its table address and write-data registers,
which feed all eight slices, are placed in the middle of the strip, so that no slice is more
than half the strip away from them.

The strip is sized by horizontal routing, not by its logic. Because each lane is a merge bus
that runs past every slice, every vertical cut through the strip carries the same load: 2 x
522 forward wires, 2 x about 160 returned wires (151 fields, valid and tag), and about 150
others, some 1,500 in all. M4 (48 nm pitch) and M6 (64 nm) give 20.8 + 15.6 = 36.5
horizontal tracks a micron, or 25.5 at 70% use, so the strip needs about 60 um. It is planned
at 75 um (278 rows) to leave room for the lane registers' pin escape, and global routing
confirms it. Each half of the strip has its own copy of the distributor's held fields (see
below). Between a copy and the middle, the copy's feed from the ``pipe_rx`` pins runs beside
its own broadcast, so those cuts carry 2 x 161 wires more, some 1,820 in all, which need
about 71 um.

Each top ``mac<k>_*`` and ``tm<k>_*`` pin sits directly below its slice pin on the same layer,
the ``pipe_*`` pins and ``core_clk`` are at the middle of the north edge, and the AHB pins on
the east edge. Top signals cross the slices only on M7, and M8 and M9 carry power only.

Timing across the strip
~~~~~~~~~~~~~~~~~~~~~~~

Three structures of the top cross the strip within one cycle, and wire sets their delay.

* A lane's merge chain. The grant register of slice k selects the slice's 522 tag and data
  bits into the chain above it, and the chain runs from the end slice past three more slices
  to the lane register in the middle: a fan-out to 522 gates, then three hops of one slice pitch
  (112 um) and the final OR.
* The arbiter's loop. Every slice's ``vec_tx_valid`` goes to the arbiter in the middle, and
  its grants come back to the grant registers above every slice, about 800 um of wire in all.
  The slice's pacing keeps its credit for a take at most 4 edges after the due edge, and the
  round robin's wait for a lane uses all of it, so a register in the loop would slow a port
  whose P equals its line time below line rate.
* The distributor's broadcast, from the returned fields held in the middle to the field
  registers above every slice, up to 450 um away.

On the routed top of run T14, with no repair after the tree, these read at SS:

.. list-table:: Budgets on T14's routed wire (SS, setup)
   :header-rows: 1

   * - path
     - parts
     - slack
     - with the kit update
   * - lane: grant register of slice 6 to the lane register
     - select 74 ps; fan-out 337 ps over 341 um; hops of 148, 273 and 279 ps, each 112 um on
       M6 and 75 to 92 um on M7; OR 112 ps; launch clock 90 ps after the capture's
     - -380.8 ps
     - -437.9 ps
   * - arbiter loop: slice 6's ``vec_tx_valid`` to a grant register above slice 7
     - valid 383 ps after the slice's clock pin; 260 ps over 337 um to the arbiter; logic 412
       ps; 310 ps over 427 um back, mostly on M2 to M4
     - -190.1 ps
     - -236.5 ps
   * - distributor: held field to the field register above slice 0
     - two buffers driving 363 and 308 um of M6 and M7, an AOI21x1 driving 108 um
     - -287.1 ps
     - -361.4 ps

The kit update's column is T14's database extracted with the scaled rules. It takes 46 to 74 ps
from these paths, so each must close with at least that much left before the update.

Each hop is routed twice as long as it is placed. With all merge cells in one band at the
strip's bottom, the chain wires climb the strip on M7 to find free M6 tracks and come down
again. Per micron of placed distance a hop then has 0.40 fF and 29 ohm, where the platform's
average is 0.17 fF and 32 ohm, so the repairs before routing saw these nets at half their load
and left them unbuffered. The top now repairs at placement and after the tree with the strip's
RC per placed micron (``flow/pdp_top/wire_rc.tcl``) and a 60 um wire limit. Run T15 did so with
one band of 32 rows and came, after the tree, to -141 ps on the chain and -196 ps on the loop
with that RC, but its chain buffers filled the strip's bottom, and its global route did not
converge.

Two further changes follow from T15. The merge cells go into six bands a slice, spread up the
strip, each holding the cells of one sixth of the lane's bits, so each chain net runs straight
along the strip at its band's height. The arbiter's grant and pointer registers sit in the
middle of the strip with the table registers, and the grant registers above the slices get 90
ps of clock delay, which the loop needs more than the chain.

Run T17 has the bands, the middle band for the arbiter's registers and the grant registers'
clock delay. With its global route's parasitics it reads -45.0 ps on the chain, -10.6 ps on
the loop, +64.6 ps on the grant registers and -70.8 ps on the distributor (worst -74.1 ps, TNS
-2.4 ns), against T14's -197.2 ps and -109 ns at the same point. A hop now takes 140 to 160 ps.
The kit update then takes another 46 to 74 ps from each of the three paths, so none of them
would close with the update's share left, and the 90 ps of clock delay that keeps the loop
near zero is taken from the chain. The bands alone do not close the strip.

Entry registers
~~~~~~~~~~~~~~~

The top therefore registers each slice's vector where it enters the chain. A register at the
end of each half-lane would take only the final OR off the chain, since the chain reaches the
middle from the end slice in one cycle anyway. In the take cycle (``vec_tx_ready`` high) the
slice's tag and data, 518 bits, are loaded into the slice's entry register above the slice,
which is clock gated by ``vec_tx_ready``. One register a slice is enough, because a slice is
granted on at most one lane in a cycle. Beside it, four flops copy the two lanes' grant bits
for the slice, one pair with the slice's ``vec_tx_valid`` for the valid and port bits and one
pair without it for the tag and data bits. In the next cycle each lane's chain merges the entry
registers as it merged the slice outputs before, in the same order from the ends to the
middle, and the lane register loads. Every vector therefore leaves on ``pipe_tx`` one cycle
later than before, and the round trip is 120 + Q.

The round robin and its registers (the grant flops, ``vec_tx_ready`` and the pointer) are
unchanged, and the grant flops now stand beside the round robin in the middle. For the three
paths this means:

* The loop ends in the middle, so it is one trip from a slice's ``vec_tx_valid`` to the grant
  flops, and T14's 310 ps back over 427 um leave it. The grant flops' outputs still cross the
  strip, to the slices' ``vec_tx_ready``, the entry registers' clock gates and the grant
  copies, but each of these paths starts at a register and has a cycle of its own.
* The chain starts at flops above the slice with no clock delay, and its tag and data bits no
  longer wait for the slice's outputs. The grant copy still fans out to its slice's 522 merge
  gates, so the fan-out and the three hops stay in the cycle. Registering the selected bits
  for each lane instead (2 x 8 x 522 flops) would take the fan-out off as well, at twice the
  flops.
* The distributor's held fields have one copy for slices 0 to 3 and one for slices 4 to 7,
  equal and loaded in the same cycle. The feed from the ``pipe_rx`` pins to each copy moves
  into the input path, which has about 470 ps for it after the ``pipe_rx`` budget, so each
  copy stands one slice pitch out from the middle, over the channel beside the middle slice of
  its half. Its broadcast then runs at most about 280 um instead of 450 um, and its feed about
  110 um. Synthesis would merge the two copies as equal flops, so their processes carry
  ``keep``. The distributor's latency is unchanged.

The change costs one cycle on the lanes and 4,500 flops: 8 x 518 entry bits, 32 grant copies,
2 flops that enable the lane registers' clock gates and the 322 flops of the second distributor
copy. The entry registers hold the vector inverted, so that the merge gates take the flops'
inverted outputs straight. Held true, synthesis folded the flops' output inverters into gates
that merged three slices at once (OA222 from the entry bits of slices 0 to 2), and the kept
chain nets became unused copies, which would have run three buses where the chain runs one.

Run T21 placed the change with the copies midway in each half, on views from the slice's
tree stage, and compares with T19, the same flow and views without the change. With the
flow's resistance-aware global route both have no overflow. A global route of their tree
databases with two extra iterations gives at SS:

.. list-table:: Global-route parasitics, slice views from the tree stage (SS, setup)
   :header-rows: 1

   * - path group
     - T19, before the change
     - T21, with the change
   * - lane chain into ``lane_q``
     - -60.2 ps
     - -20.4 ps
   * - arbiter loop into the grant flops
     - +11.3 ps
     - +44.6 ps
   * - distributor field registers above the slices
     - -68.6 ps
     - -56.3 ps
   * - distributor copies (T19: the held fields in the middle)
     - +147.1 ps
     - -64.9 ps, of which 105 ps is the copy flops' early clock
   * - worst
     - -104.5 ps (table address into ``u_slice0``)
     - -64.9 ps (a distributor copy)

The flow's own global route, with up to thirty extra iterations, read -4.1 ps for T19 and
-16.4 ps for T21. The copies were then moved one slice pitch nearer the middle.

Clock trees
-----------

The slice's tree is built by the flow's tree builder from BUFx12f and BUFx8 buffers in LVT,
with the clock wires estimated on M5. Two things are added around it.

* The builder would put the nine SRAMs on a macro tree of their own, which arrives well before
  the flops around them, so their clock pins are taken off before the tree is built.
  Afterwards each SRAM gets a BUFx12f of its own beside its pins, fed from the net that also
  feeds the nearest leaf buffer of the ungated register tree. An SRAM is then clocked
  together with its neighbouring flops. Hanging the pins on the leaf net itself was tried
  first, and the macro's pin load and wire delayed that leaf's flops by up to 70 ps.
* The builder gives each clock gate's branch a tree of its own and balances it against the
  free register tree only roughly. The gated flops of the parser and the deparser's packer
  came out up to 50 ps ahead of the free ones, and scan links from such flops into free
  ones failed hold by up to 100 ps. A gate whose flops arrive more than 10 ps early gets BUFx4f buffers
  in front of its clock pin, about one for each 25 ps, which also gives its enable more
  setup time.

The port budgets count from the mean clock arrival at the registers, so they move once the
tree is built. The SDC is therefore read again after the tree, and only then is timing
repaired, at the slow and the fast corner together, with 10 ps of setup margin and 5 ps of
hold margin. The setup margin is kept for the kit update, which adds wire capacitance, and the
hold margin for flat timing at the top, where the slice's paths see the top's tree. Hold is
repaired with the platform's HB delay cells, which the flow otherwise keeps out with the other
small cells, because a scan link between neighbouring flops has almost no delay of its own
and some 6,000 of them need a few picoseconds more.

Closing on the routed database
------------------------------

The global route's estimate read 51 ps better than extraction on the slice, so the last setup,
hold and slew misses are repaired on the routed database (``flow/eco.mk``). An ECO round
reads the extracted parasitics, so that nets it leaves alone keep their real wires, repairs
slew and capacitance where asked, then setup with 10 ps of margin and hold with 5 ps, routes
only the nets it changed and extracts again. The slice took three rounds, and the third is the
database that passed sign-off. The top has no repair at global routing, because on its 46,000
nets both the flow's repair and ours read each net's global route again and would take hours.
It is repaired by the same rounds on its routed database.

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

The bump map places a column of 16 um bumps on M9 over every channel, one over the middle of
every slice and one at each end of the die. VDD and VSS alternate every 30 um along a column,
so each rail has a bump every 60 um, and neighbouring columns are staggered by half that.

Our own analysis of the bump map (``analyze_power_grid`` on T14's routed database, each slice
drawing the 100.8 mW of its own run, TT power at 0.70 V as sign-off reads it, the grid rebuilt
from ``pdn.tcl`` for each variant) shows that the pitch of the bumps is not what limits the top.
Of the 17.6 mV that VSS loses at ``u_slice3`` with the first grid, 2.6 mV are in M8, M9 and their
vias, 1.3 mV in M7, 0.6 mV in the vias into the slice's M6 pins, and 13.1 mV along those M6 pins,
because the analysis draws a slice's current at the middle of each pin and the nearest M7 strap
lay up to 5.4 um from that point. The drop follows that distance from slice to slice (6.2 mV for
u_slice4 at 0.13 um, 17.6 mV for u_slice3 at 4.45 um).

.. list-table:: Static drop of the top's grid, own analysis on T14's database, 0.70 V
   :header-rows: 1

   * - variant
     - VDD
     - VSS
   * - bump map as planned, M7 at 10.8 um pitch (153 bumps)
     - 2.48%
     - 2.51%
   * - bumps over the channels only (81 bumps)
     - 4.21%
     - 4.30%
   * - extra bump columns at the slices' quarter points (297 bumps)
     - 2.27%
     - 2.41%
   * - each rail every 30 um along every column (306 bumps)
     - 2.26%
     - 2.35%
   * - M7 straps twice as wide
     - 2.28%
     - 2.22%
   * - M7 at a tenth of the slice pitch (11.232 um), a pair of straps at each slice's middle
     - 1.01%
     - 1.23%

The bumps over the channels are needed (without the middle column the drop doubles), and more
bumps gain little. The grid now uses the last row's M7 pitch, which puts every slice on the
same straps and costs no M7 track. With the slice's current spread over its own M5 to M6 vias
instead of the pin middles, the same grid reads 0.80% and 1.09%. These figures rest on the
typical-only SRAM power figures given for IR analysis and are estimates.

Scan and test
-------------

Scan uses SDFH flops swapped in by the project's own odb script, because the stock scan
replacement fails on ASAP7. Chains are stitched by placement within each clock domain and
never end on a synchronizer's first stage. A slice has eight chains. In the top, chain i of
the eight slices is joined in series as top chain i, and the top's own flops form chains 8 to
10 (``core_clk``) and 11 (``hclk``). With the entry registers the top has 7,765 ``core_clk``
flops at synthesis, about 4,500 more than before, so chains 8 to 10 hold about 2,590 flops
each and chain 11 holds 83. Chains 0 to 7 pass eight slices of up to 1,926 flops each, some
15,400 flops, and set the shift time, so the top keeps its three core chains and its scan
ports. Wide register banks are clock gated through the ``clock_gate`` wrapper, whose test
enable is ``scan_en``.

Kit update
----------

The late kit update bans every flip-flop of drive x1 and every AOI or OAI cell of the smallest
size of its function, in R, L and SL, and raises wire capacitance per unit length by 12% on M1
to M4 and 6% on M5 to M7. It is taken by an ECO script on the closed routed databases, the
slice first: banned cells are swapped to the next size, timing is repaired with the new RC,
and the design is routed incrementally. No macro, pin or outline moves. Because the update
adds capacitance where slack is thinnest, the original design closes with setup margin on its
long wires.

The slice uses none of the banned cells that have no larger size with the same pins, but all
of its 15,402 scan flops are SDFHx1, and SDFHx2 is one site wider. The swap therefore needs
room in the rows beside most flops, and detailed placement must be allowed to move the
neighbouring cells, whose nets are then routed again.
