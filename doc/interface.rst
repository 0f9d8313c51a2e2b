Bittern-PDP interface specification
===================================

Bittern-PDP parses and rebuilds the frames of one pipe of a 25.6 Tb/s switch. Eight slices
(``pdp_slice``), one for each 400G port, take frames from the MAC bus, send a header vector
to the match-action pipe, hold each frame until its vector returns, apply the returned
fields and send the frame on to the traffic manager. The top level (``pdp_top``) joins
the eight slices to two vector lanes, returns the vectors to their slices and holds the
AHB-Lite registers. This document gives what is seen at the ports and registers of both
levels, fully enough to verify from. The architecture, floorplan and clocking are in the
Bittern-PDP implementation plan.

Every time below is in cycles of ``core_clk`` unless it names ``hclk``. A cycle is named by
the rising edge that ends it. A signal is "sampled at edge e" when a flop captures it on
that edge.

Frame bus
---------

The MAC bus (``mac_*``) and the traffic-manager bus (``tm_*``) have one format. A bus word
is 512 bits in two regions of 32 bytes. Region r is ``data[256r+255:256r]`` and byte k of a
region is ``data[256r+8k+7:256r+8k]``. Byte 0 of region 0 is first on the wire. Frames exclude
the FCS, so a 64-byte Ethernet frame is 60 bytes on the bus.

.. list-table:: Frame bus signals
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``valid``
     - 1
     - the word carries data; all other signals are ignored while it is low
   * - ``sop``
     - 2
     - bit r: a frame starts at byte 0 of region r
   * - ``eop``
     - 2
     - bit r: the frame in region r ends in this region
   * - ``bytes``
     - 12
     - ``bytes[6r+5:6r]``: the frame's bytes in region r (1 to 32) when ``eop[r]`` is set
   * - ``data``
     - 512
     - the two regions

A frame starts at byte 0 of a region, and a region holds bytes of one frame at most. Once a
frame has started, its bytes fill every following region, skipping words whose ``valid`` is
low, until the region marked ``eop``. Regions that are not inside a frame are idle. Region 1
can start a frame while region 0 is idle or ends the previous frame. Neither bus has
backpressure. Supported frames on ``mac_*`` are 60 to 9,212 bytes long.

On ``tm_*`` the same rules hold, with these additions:

* A frame can be up to 9,220 bytes long, after VLAN tags are pushed.
* A frame that VLAN pops leave shorter than 60 bytes is padded with zero bytes to 60.
* An end with a byte count of 0 marks a frame that was cut off after it started and must be
  discarded by the receiver. The region holding that end carries no bytes of the frame.
* Every data byte outside a frame, and every byte past a frame's end in its last region, is
  zero. ``sop``, ``eop`` and ``bytes`` are zero wherever they do not mark a start or an end,
  and the whole word is zero while ``valid`` is low.
* The slice starts every frame in region 0, so region 1 of the word in which a frame ends in
  region 0 is idle.
* ``tm_valid`` can be low between words of a frame whose vector returned before its end
  arrived (cut-through).

Line rate counts the frame with its 4-byte FCS plus 20 bytes of preamble and gap. A 188-byte
bus frame (192 bytes with FCS) takes 4.24 cycles at 400 Gb/s.

Errors on the MAC bus
~~~~~~~~~~~~~~~~~~~~~

Each case below is counted once in the port's error counter (``stat_error``) and the frame it
names never appears on ``tm_*`` except as a discarded frame (an end with a count of 0, see
below).

.. list-table:: MAC bus errors
   :header-rows: 1

   * - case
     - outcome
   * - frame shorter than 60 bytes (runt)
     - discarded, one error
   * - end with a byte count of 0, or over 32
     - frame discarded, one error
   * - start in a region while a frame is open
     - the open frame is cut short and discarded, one error; the new frame starts normally
   * - end in a region with no open frame and no start
     - the region is ignored, one error
   * - frame longer than 9,212 bytes
     - cut short at its 9,213th byte and discarded, one error; its later words up to its end
       are ignored without a further error

A word with two starts carries a frame of 32 bytes or less in region 0, which is a runt. A
frame that already has an error gets no second one, so a runt that also ends with a count of 0
counts once. A start in region 0 that cuts an open frame and then ends in region 0 as a runt
counts twice, once for each frame.

A discarded frame can still begin on ``tm_*`` up to 9 cycles after the edge that samples its
error. One that has begun (cut-through) ends with a byte count of 0 in the region after its
last sent bytes, and one that has not is removed without trace.

Slice ``pdp_slice``
-------------------

Ports
~~~~~

.. list-table:: pdp_slice ports
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``mac_valid``, ``mac_sop``, ``mac_eop``, ``mac_bytes``, ``mac_data``
     - in
     - 1, 2, 2, 12, 512
     - MAC bus
   * - ``tm_valid``, ``tm_sop``, ``tm_eop``, ``tm_bytes``, ``tm_data``
     - out
     - 1, 2, 2, 12, 512
     - traffic-manager bus
   * - ``vec_tx_valid``
     - out
     - 1
     - a header vector is offered
   * - ``vec_tx_ready``
     - in
     - 1
     - the top takes the vector offered in this cycle
   * - ``vec_tx_tag``
     - out
     - 6
     - the frame's tag
   * - ``vec_tx_data``
     - out
     - 512
     - the header vector
   * - ``vec_rx_valid``
     - in
     - 1
     - returned fields are present
   * - ``vec_rx_tag``
     - in
     - 6
     - tag of the returned vector
   * - ``vec_rx_data``
     - in
     - 151
     - returned fields
   * - ``tbl_wr``
     - in
     - 1
     - write match-table entry ``tbl_addr``
   * - ``tbl_addr``
     - in
     - 4
     - entry number
   * - ``tbl_wdata``
     - in
     - 25
     - entry to write
   * - ``tbl_rdata``
     - out
     - 25
     - entry ``tbl_addr`` as sampled at the previous edge
   * - ``stat_drop``
     - out
     - 2
     - number of drop events released in this cycle (0 to 3)
   * - ``stat_error``
     - out
     - 2
     - number of error events released in this cycle (0 to 3)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains; ``scan_out`` is held at 0 until the chains are stitched

Every output is driven by a flop, except ``vec_tx_data``, which a registered select takes
from one of two flop banks, and ``scan_out`` after stitching. ``vec_rx_tag`` and
``vec_rx_data`` are ignored while ``vec_rx_valid`` is low.

Parsing
~~~~~~~

Each frame gets a header vector. The slice parses three headers in fixed order, one in
each analyzer stage:

#. Ethernet at byte 0, with up to two VLAN tags. A tag is present when the two bytes where
   the EtherType would stand hold 0x8100 or 0x88A8, and at most two tags are taken. The
   header's fixed part is 14 bytes plus 4 for each tag, and the EtherType after the tags is
   the lookup key.
#. IPv4 or IPv6 at the offset after the Ethernet header. The IPv4 fixed part is 20 bytes and
   its key is the protocol byte. The IPv6 fixed part is 40 bytes and its key is the next
   header byte. Keys are zero-extended to 16 bits.
#. TCP or UDP at the offset after the IP header. The TCP fixed part is 20 bytes and the UDP
   fixed part is 8. Neither is looked up.

The next protocol after Ethernet and after IP comes from the match table. Each of its 16
entries is 25 bits:

.. list-table:: Match-table entry
   :header-rows: 1

   * - bits
     - field
   * - 24
     - valid
   * - 23:20
     - current protocol
   * - 19:4
     - key
   * - 3:0
     - next protocol

A lookup matches the valid entries whose current protocol and key equal the header's. The
lowest-numbered match wins. A miss ends the parse normally with an end protocol of 0.

.. list-table:: Protocol codes
   :header-rows: 1

   * - code
     - protocol
   * - 0
     - none
   * - 1
     - Ethernet
   * - 2
     - IPv4
   * - 3
     - IPv6
   * - 4
     - TCP
   * - 5
     - UDP
   * - 6 to 15
     - not parsed by this slice

Stage 2 parses only codes 2 and 3, and stage 3 only codes 4 and 5. When the next protocol is
one that the next stage does not parse, the parse ends normally with that code as the end
protocol. After TCP or UDP the end protocol is 0.

Option lengths only move the next offset. The IPv4 header is 4 x IHL bytes long and the TCP
header is 4 x data offset bytes long. The parse stops with an error mark when:

* a header's fixed part passes the frame's end (the frame's bytes are known when its end has
  arrived, and an analyzer never reads bytes of another frame), or
* an IPv4 IHL is below 5, or a TCP data offset is below 5.

The header that fails keeps its valid bit at 0 and its fields at 0, the end protocol is its
code and the end offset is its offset.

A parsed IPv4 header whose fragment offset (the low 13 bits of its flags and fragment-offset
field) is not zero belongs to a later fragment, which carries no transport header. The parse
then ends after IPv4 as on a table miss, with end protocol 0 and the end offset after the IPv4
header and its options. It gets no error mark, even when the frame ends before a TCP or UDP
fixed part would, and the IPv4 fields are written back as for any other IPv4 frame. A first
fragment (offset 0, more-fragments flag set) is parsed normally.

The table is cleared by ``core_rst_n`` (every entry invalid). A write with ``tbl_wr`` sampled
at edge e changes the entry from edge e on, and each lookup uses the table as it stands in
its own cycle. A frame whose parse spans a write can therefore see the old table in one
stage and the new one in a later stage. ``tbl_rdata`` shows the entry at the ``tbl_addr``
sampled at the previous edge, including a write at that edge.

Header vector
~~~~~~~~~~~~~

``vec_tx_data`` holds the fields below. A field of several bytes holds them as a big-endian
number, so the first byte on the wire is its most significant byte. Offsets are byte offsets
from the frame's first byte. Every field of a header that was not parsed, and every unused
bit, is 0.

.. list-table:: Header vector
   :header-rows: 1

   * - bits
     - field
   * - 0
     - Ethernet parsed
   * - 2:1
     - number of VLAN tags (0 to 2)
   * - 3
     - IPv4 parsed
   * - 4
     - IPv6 parsed
   * - 5
     - TCP parsed
   * - 6
     - UDP parsed
   * - 7
     - parse error
   * - 11:8
     - end protocol
   * - 13:12
     - bit 12 outer tag, bit 13 inner tag: 1 where its TPID is 0x88A8
   * - 14
     - IPv4 later fragment: the fragment offset is not zero
   * - 23:16
     - IP header offset (0 when no IP header was parsed)
   * - 31:24
     - TCP or UDP header offset (0 when neither was parsed)
   * - 39:32
     - end offset: the first byte after the last parsed header, options included
   * - 87:40
     - destination MAC address
   * - 135:88
     - source MAC address
   * - 151:136
     - EtherType after the tags
   * - 167:152
     - outer VLAN TCI
   * - 183:168
     - inner VLAN TCI
   * - 199:184
     - TCP or UDP source port
   * - 215:200
     - TCP or UDP destination port
   * - 231:216
     - TCP: bits 231:228 data offset, 227:216 the flags (the low 4 bits of byte 12 and byte 13);
       UDP: length
   * - 239:232
     - IPv4 DSCP and ECN byte, or IPv6 traffic class
   * - 247:240
     - IPv4 TTL, or IPv6 hop limit
   * - 255:248
     - IPv4 protocol, or IPv6 next header
   * - 259:256
     - IPv4 IHL
   * - 275:260
     - IPv4 total length
   * - 291:276
     - IPv4 flags and fragment offset
   * - 323:292
     - IPv4 source address
   * - 355:324
     - IPv4 destination address
   * - 383:256
     - IPv6 source address (in place of the IPv4 fields)
   * - 511:384
     - IPv6 destination address

With one tag, bits 183:168 and 13 are 0. The IPv6 flow label and payload length are not
carried.

Parse latency and the vector queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame's vector is offered on ``vec_tx`` at most 2 + 2N + W cycles after the edge at which
its start is sampled on ``mac_*``. N is the number of analyzer stages (3) and W is the number
of cycles from the start word to the word that holds the last byte of the last parsed
header's fixed part, or of the frame when the frame ends first. Cycles with ``mac_valid`` low
inside the frame count in W. The bound holds for every vector that is first offered after
the pacing's due edge D (see Vector pacing below) and more than one edge after the take of
the vector before it. A vector offered earlier may have been held back by the vector queue or
by the pacing.

The slice works with any number of idle cycles inside a frame, and each one adds a cycle to
the bound. The 11-cycle latency target assumes a MAC that forwards a frame as it arrives. At
400 Gb/s such a MAC delivers 50 bytes a cycle on average and a bus word carries 64, so inside
a frame ``mac_valid`` is low in at most one cycle of any four consecutive cycles. The worst
supported case is then a start in region 1 with two VLAN tags, an IPv4 header with IHL 15 and
TCP. Its TCP fixed part ends at bus byte 133 counted from the start word, in the third word,
so with one idle cycle before that word W is 3 and the latency is 11 cycles.

Vectors leave in the order of their frames' starts, tagged 0, 1, 2 and so on modulo 64 over
the admitted frames. The queue holds 8 vectors and can take two in one cycle (a frame in each
region). ``vec_tx_valid`` stays asserted with the same tag and data until a cycle in which
``vec_tx_ready`` is high, which takes the vector. ``vec_tx_ready`` may be high in any cycle.
``vec_tx_data`` can change while ``vec_tx_valid`` is low.

Vector pacing
~~~~~~~~~~~~~

The slice spaces its vectors so that the deparser keeps up with them when the pipe returns
them. It keeps a due edge D and offers no vector before it, so ``vec_tx_valid`` is first
sampled high with a vector at edge D or later. When the vector of an admitted frame F is taken
at edge e, D moves on to

.. math::

   D \leftarrow \max(e - 4,\ D) + P(F), \qquad
   P(F) = \max\left(2,\ \left\lceil \frac{L + 8 + 24 s}{64} \right\rceil\right)

L is the length of F in bytes on ``mac_*`` (for a frame that was cut short or oversized, the
bytes that were stored). s is 1 when F started in region 1 and 0 when it started in region 0.
s is also 0 when F started in region 1 of the word in which the admitted frame before it ended
in region 0, stored to its end and with no bus error, because F then shares that word with it.
P(F) is the number of cycles that the deparser may need for F, that is its own words in the
hold buffer and its words on ``tm_*`` after two pushed tags. After reset, D holds back no
vector until the first take.

A vector that is complete and waits only for the pacing is offered from edge D on. A take up
to 4 edges after D still moves D on from D itself, so a top that takes every offered vector
within 4 edges takes a waiting port's vectors P apart on average. A later take moves D on from
e - 4. Every run of consecutive takes spans at least the sum of the P of its frames less 4
cycles.

.. list-table:: Pacing examples
   :header-rows: 1

   * - frame
     - P
   * - 56 bytes or less, either region
     - 2
   * - 60 bytes, either region
     - 2
   * - 188 bytes, either region
     - 4
   * - 225 bytes from region 0, or from region 1 in the word where the frame before ended
     - 4
   * - 225 bytes from region 1, any other case
     - 5
   * - 1,500 bytes, either region
     - 24
   * - 9,212 bytes, either region
     - 145

For frames of 188 bytes and longer, P is no larger than the frame's own words on the bus or its
time at line rate, whichever is larger, so the takes keep up with such frames at line rate
whatever their start regions. For example, 225-byte frames that all start in region 1 at line
rate arrive 4.98 cycles apart, and one in 50 starts in the word where the one before ends. That
frame has P = 4 and the others P = 5.

A vector that the pacing or a late take holds stays in the vector queue, and a lasting backlog
drops frames at admission (see Holding and ordering), counted. With a top that takes every
offered vector within 4 edges, as ``pdp_top`` does, no frame that is already stored is cut
short for a backlog. With a pipe that meets its requirements, the vectors come back with the
same spacing and the return queue never overflows. The derivation is in the Bittern-PDP
implementation plan, section Vector pacing.

Returned fields
~~~~~~~~~~~~~~~

The pipe returns, for each vector, the fields that the slice writes back and an edit field.
At the slice they arrive on ``vec_rx_data``:

.. list-table:: Returned fields
   :header-rows: 1

   * - bits
     - field
   * - 47:0
     - destination MAC address
   * - 95:48
     - source MAC address
   * - 111:96
     - outer VLAN TCI after the edit
   * - 127:112
     - inner VLAN TCI after the edit
   * - 135:128
     - IPv4 DSCP and ECN byte, or IPv6 traffic class
   * - 143:136
     - IPv4 TTL, or IPv6 hop limit
   * - 144
     - drop the frame
   * - 146:145
     - number of tags to pop from the outside (0 to 2)
   * - 148:147
     - number of tags to push on the outside (0 to 2)
   * - 150:149
     - TPID of each pushed tag, bit 149 for the outermost: 1 for 0x88A8, 0 for 0x8100

Requirements on the pipe
~~~~~~~~~~~~~~~~~~~~~~~~~

The match-action pipe must be a fixed-latency pipeline of at most 100 cycles from
``pipe_tx`` to ``pipe_rx``. It returns each port's vectors in order, at most one per port in
a cycle, with the spacing in which it took them. It is reset with ``core_rst_n`` and returns
no vector that it took before a reset. The slice survives a pipe that breaks these rules, as
described below, at the cost of the frames concerned.

Write-back and edits
~~~~~~~~~~~~~~~~~~~~~

An admitted frame is outstanding from the edge at which its vector is taken on ``vec_tx``
until the deparser uses a returned vector for it or drops it. The outstanding frames hold
consecutive tags, and the oldest of them is the head frame. The slice matches each returned
vector by its tag against the head frame (other tags are covered under Vector faults below).
When the tags are equal, the frame is rebuilt as follows, with n the frame's tags, p the pops
and q the pushes:

#. If the drop bit is set, the frame is dropped (one drop event).
#. If p > n or n - p + q > 2, the edit is invalid and the frame is discarded (one error
   event). A frame discarded for a MAC error or a full-buffer cut counts no event for its
   vector's drop bit or invalid edit, even when the vector returns first.
#. Otherwise the frame keeps n' = n - p + q tags. The output is the returned destination and
   source MAC addresses, then the n' tags, then the original frame from byte 12 + 4n on. The
   tags are the n - p inner original tags, with the q pushed tags outside them. A pushed tag's
   TPID comes from bits 150:149, a kept tag keeps its TPID, and the TCIs of the output tags,
   outermost first, are the returned outer and inner TCI.
#. For an IPv4 frame (IPv4 parsed), the DSCP and ECN byte and the TTL are replaced by the
   returned values, and the header checksum is updated incrementally (RFC 1624, eqn. 3). With
   HC the old checksum, m0 and m4 the old 16-bit words 0 and 4 of the header and m0', m4'
   the new ones, the sum ~HC + ~m0 + m0' + ~m4 + m4' is folded with end-around carries
   into 16 bits, and the new checksum is its ones' complement.
#. For an IPv6 frame, the traffic class and hop limit are replaced.
#. A frame shorter than 60 bytes after the edit is padded with zero bytes to 60.

Every other byte is sent as received. For example, a 60-byte frame with one tag, returned
with p = 1 and q = 0, loses bytes 12 to 15, and 4 zero bytes are added at its end.

Holding and ordering
~~~~~~~~~~~~~~~~~~~~

Frames leave on ``tm_*`` in the order in which they started on ``mac_*``. A frame is admitted
at its start when all of these hold, and is otherwise dropped whole (one drop event):

* fewer than 8 admitted frames have not yet had their vector taken on ``vec_tx`` (a second
  start in the same word counts the first, and a vector taken at the edge that samples the
  start counts as taken),
* fewer than 64 admitted frames are still held (their tags are in use),
* the hold buffer (128 words) has a free word, and
* the backlog is short. With t the edge that samples the start, B + max(0, D - t) must be
  less than 15. B is the number of stored words sampled up to edge t - 2, counted from the
  start word of the oldest admitted frame whose vector was not taken by edge t - 1 (0 when
  there is none). D is the due edge after the takes up to edge t - 1 (see Vector pacing), with
  the frame last taken counted by its bytes sampled up to edge t - 3.

A word is stored in the hold buffer when it carries bytes of an admitted frame. When a word
arrives while the buffer is full, the open frame is cut short (one drop event), its
remaining words are not stored, and it is discarded. A frame that starts in that word is not
admitted.

A frame is sent once its vector has returned and every older frame has left. It is sent
before its end has arrived (cut-through) when its vector returns first. Sending never passes
the words received. A frame that is cut short, oversized or ends with a count of 0 after it
has started on ``tm_*`` ends with a count of 0.

Returned vectors wait in an 8-entry return queue until their frame is the head frame. These
cases keep a faulty pipe from stopping the port, and each costs only the frames and vectors
concerned:

.. list-table:: Vector faults
   :header-rows: 1

   * - case
     - outcome
   * - the vector at the return queue's head has the tag of an outstanding frame other than
       the head frame
     - the head frame is dropped, one drop event, and the vector stays at the queue's head.
       This repeats, one frame a cycle at most, until the vector's tag is the head frame's,
       and the vector is then used for that frame
   * - the vector at the return queue's head has a tag that no outstanding frame holds
     - the vector is discarded, one error
   * - a vector arrives while the return queue is full
     - the vector is discarded, one error
   * - no vector for the head frame has been sampled on ``vec_rx`` by edge s + 255, where s
       is the later of the edge at which its vector was taken on ``vec_tx`` and the edge four
       cycles before the last ``tm_*`` word of the frames ahead of it
     - the frame is dropped, one drop event

A frame dropped in front of a later vector counts as one whose vector never came, so its own
vector, if it arrives afterwards, is discarded as one that no outstanding frame holds. The
time-out still drops a frame whose vector is lost at the end of a burst, with no later vector
behind it.

Statistics
~~~~~~~~~~

Drop and error events are counted as they occur and released on ``stat_drop`` and
``stat_error``, at most 3 of each in a cycle. Events beyond 3 in a cycle wait and are
released in the next cycles, in which the slice counts at most 255 events waiting for each
output. With legal traffic a slice never has more than 3 events in one cycle.

Reset
~~~~~

While ``core_rst_n`` is low, every frame, vector, descriptor, return-queue entry, waiting
event and table entry is cleared, and every output is 0 except ``scan_out``. The slice
registers ``core_rst_n`` once, so when ``core_rst_n`` is first sampled high at edge e, the
first ``mac_*`` word taken is the one sampled at edge e + 1. ``vec_rx`` and ``tbl_wr``
likewise act from edge e + 1. A frame that is open on ``mac_*`` across the end of reset is
not taken, because the slice waits for the next start. Until the first start after the reset,
an end is ignored without an error.

Top ``pdp_top``
---------------

Ports
~~~~~

.. list-table:: pdp_top ports
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - core clock and its reset
   * - ``hclk``, ``hresetn``
     - in
     - 1, 1
     - AHB-Lite clock (400 MHz) and its reset
   * - ``mac<k>_valid``, ``_sop``, ``_eop``, ``_bytes``, ``_data``, k = 0 to 7
     - in
     - 1, 2, 2, 12, 512
     - MAC bus of port k
   * - ``tm<k>_valid``, ``_sop``, ``_eop``, ``_bytes``, ``_data``
     - out
     - 1, 2, 2, 12, 512
     - traffic-manager bus of port k
   * - ``pipe_tx<l>_valid``, ``_port``, ``_tag``, ``_data``, l = 0, 1
     - out
     - 1, 3, 6, 512
     - vector lanes to the pipe
   * - ``pipe_rx<l>_valid``, ``_port``, ``_tag``, ``_data``
     - in
     - 1, 3, 6, 512
     - returned vectors
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - in
     - 1, 16, 2, 1, 3, 32, 1
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - out
     - 1, 1, 32
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12, 12
     - chains 0 to 7 run through chain i of the eight slices in series, chains 8 to 10 hold the
       top's ``core_clk`` flops and chain 11 its ``hclk`` flops

Vector lanes
~~~~~~~~~~~~

The arbiter grants up to two slices in a cycle, in round-robin order, and a slice that was
granted in one cycle is not granted in the next. A grant decided in cycle t is ``vec_tx_ready``
in cycle t + 1, and the vector taken then leaves on a lane in cycle t + 3 with the slice's
port number on ``pipe_tx<l>_port``. A vector taken at edge e is thus on its lane in cycle
e + 2. The first grant of a cycle uses lane 0 and the second lane 1. A lane whose ``valid`` is
low carries zeros.

``pipe_rx<l>_port``, ``_tag`` and ``_data`` are ignored while ``pipe_rx<l>_valid`` is low.
A returned vector on ``pipe_rx<l>`` is passed to the slice that ``pipe_rx<l>_port`` names
two cycles later, as ``vec_rx_valid``, ``vec_rx_tag`` and the returned fields taken from the
vector layout: the MAC addresses, the two TCIs, bits 239:232 and 247:240, and the edit field
in bits 38:32 (bit 32 drop, 34:33 pops, 36:35 pushes, 38:37 pushed TPIDs). When both lanes
name one port in the same cycle, lane 0 is passed and lane 1 is discarded, one error for that
port.

AHB-Lite registers
~~~~~~~~~~~~~~~~~~

The slave takes word accesses only. Registers that live in the ``core_clk`` domain are reached
through a handshake, so those accesses add wait states. Addresses are byte addresses.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - function
   * - 0x0000
     - ``ID``
     - read
     - 0x50445031
   * - 0x0004
     - ``STATUS``
     - read
     - bit 0: the core domain is out of reset, as seen in the ``hclk`` domain; bits 31:1
       read 0
   * - 0x0100 + 8k
     - ``DROP<k>``
     - read, write
     - drop counter of port k; a write clears it, whatever the data
   * - 0x0104 + 8k
     - ``ERROR<k>``
     - read, write
     - error counter of port k; a write clears it
   * - 0x0400 + 0x40k + 4e
     - ``TABLE<k>_<e>``
     - read, write
     - match-table entry e of port k, in bits 24:0; bits 31:25 read 0 and are ignored

The counters are 32 bits and wrap. Each cycle a counter adds the slice's ``stat_drop`` or
``stat_error`` and, for errors, a discarded second vector. A clear and an increment in the
same cycle leave the counter at that cycle's increment.

The slave answers ERROR (two cycles, ``hresp`` high, ``hreadyout`` low in the first) to:

* a transfer whose ``hsize`` is not 2 (word) or whose address is not word-aligned,
* an address that is not in the map, or a write to ``ID`` or ``STATUS``,
* an access to a counter or a table entry while ``STATUS`` bit 0 is 0, and
* such an access that is waiting when ``STATUS`` bit 0 falls.

The ERROR response starts in the first data-phase cycle, except for an access that was already
waiting when ``STATUS`` bit 0 fell. Other transfers end with OKAY. ``hrdata`` changes only in
the data phase of a read to this slave, and in the last cycle of a read that ends with OKAY it
holds the register's value. An IDLE or BUSY transfer, or one with ``hsel`` low, gets a
zero-wait OKAY. A table write reaches the slice as one ``tbl_wr`` and takes effect as given
above for the slice.

Resets and crossings
~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` and ``hresetn`` are synchronous to their own clocks and are asserted for at
least 16 cycles of both clocks. A reset of one domain leaves the other domain working.

* ``core_rst_n`` clears the slices (as above), the arbiter, the distributor, the counters
  and the core side of the bridge. It reaches the slices through two register stages in the
  top and one in the slice (K = 3): when ``core_rst_n`` is first sampled high at edge e,
  the first word taken on ``mac<k>_*`` is the one sampled at edge e + 3, and returned vectors
  on ``pipe_rx`` are taken from edge e + 2. The pipe lanes carry nothing before then. The
  same two stages delay the start of a reset. When ``core_rst_n`` is first sampled low at
  edge e, a vector granted before the arbiter clears can still be taken at edge e + 2 and
  leave in cycle e + 4, and no lane carries a vector from cycle e + 5 on.
* ``hresetn`` clears the AHB front end and the ``hclk`` side of the bridge directly, so a
  transfer whose address phase is sampled at the first ``hclk`` edge with ``hresetn`` high is
  taken. A core-domain write in flight when ``hresetn`` is asserted is carried out in full or
  not at all.
* While the core domain is in reset, and until ``STATUS`` bit 0 rises afterwards, counter and
  table accesses end with ERROR instead of waiting. A table write or counter clear that was
  waiting when ``core_rst_n`` was asserted may or may not take effect.
