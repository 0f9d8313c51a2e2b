Design review
=============

Before any design work the plan was reviewed against the requirements by reviewers who had
no part in writing it. They worked concrete cases through the plan (area and pin counts
against the floorplan, budgets across boundaries and corners, clock and power plans, and the
design's own hazards) and reported only faults that they could show with a failing case. The
plan was then fixed. The table keeps each finding, the change it caused, and the test or run
that covers it. Runs named ``slice:NAME`` are runs of the slice testbench, ``top:NAME`` runs
of the top testbench (both listed in the testbench notes).

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The descriptor macro has one write port and two writers. With 188-byte frames at line
       rate the builder writes frame 0's header part while ingress writes frame 1's length, and
       two vectors completing in one word need two builder writes.
     - serious
     - One descriptor write per frame, as its vector is taken on ``vec_tx``. Length, end,
       cut-short and error marks go to a 64-entry flop array (frame status).
     - ``slice:back_to_back_188``, with pairs of short frames completing in one word; every
       output frame compared with the model
   * - DR-2
     - A full vector queue has no drop path. With 64-byte frames on all ports each slice builds
       0.595 vectors a cycle against 0.25 grants, so about 37 vectors would wait, the queue
       overflows and the deparser waits forever on the lost vector's descriptor.
     - serious
     - Ingress admits a frame only while fewer than 8 admitted frames wait to leave on
       ``vec_tx``, and drops it whole otherwise.
     - ``slice:short_64`` with ``vec_tx_ready`` high one cycle in four: drops counted, no
       stall, every forwarded frame correct, then 188-byte traffic lossless
   * - DR-3
     - Returned vectors have no storage and ``vec_rx`` has no ready. A pipe whose latency varies
       within 100 cycles can return 24 vectors of one port in 24 cycles while the deparser
       needs 3 cycles a frame.
     - serious
     - The pipe is required to be a fixed-latency pipeline (at most 100 cycles, per-port order,
       one vector per port per cycle). Only the written-back fields (151 bits) are returned to
       the slice, which keeps them in an 8-entry return queue.
     - ``slice:bursts``, with the pipe at 100 cycles and vectors taken and returned in bursts;
       ``top:workload`` with the pipe model at 100 cycles
   * - DR-4
     - Long IPv4 and TCP headers start before the 80-byte window. Untagged IPv4 with IHL 15
       from region 0 ends at byte 73, whose window starts at byte 16, so bytes 14 and 15 are
       missed and DSCP is written back wrongly.
     - serious
     - Extract only the fixed part (40 bytes at most) in the region that holds its last byte.
       Options only move the next offset. A header past the frame's end, an IHL below 5 or a
       TCP data offset below 5 stops the parse with an error mark.
     - ``slice:ipv4_options``: IHL 5 to 15 from both regions, TCP data offset 5 to 15, headers
       cut by the frame's end, IHL and data offset below 5
   * - DR-5
     - Vectors from before a core reset match new frames' tags. A port with about 25 vectors in
       the pipe is reset, the new frame 0 gets tag 0 and an old tag-0 vector arrives while it
       is at the head.
     - serious
     - The pipe shares ``core_rst_n`` and returns nothing taken before a reset. A vector whose
       tag does not match the head frame is discarded and counted, and a head frame that waits
       256 cycles for its vector is dropped and counted.
     - ``top:core_reset``: core reset alone in mid-traffic, traffic resumed at once, every
       frame after the reset checked; ``slice:vector_faults``: wrong-tag, missing and
       duplicated vectors each counted and recovered
   * - DR-6
     - A cut-through frame cannot be dropped after it has started on ``tm_*``. A 9,212-byte
       frame starts out at about cycle 120 and a new start arrives inside it at cycle 150.
     - serious
     - An end with a byte count of 0 on ``tm_*`` marks a frame to discard. The specification
       lists the faults that a cut-through frame can still show.
     - ``slice:jumbo``: a 9,212-byte frame interrupted by a start ends with the discard mark,
       and the next frame is correct
   * - DR-7
     - An AHB transfer in the first cycle after ``hresetn`` rises is lost behind a two-flop
       reset synchronizer.
     - serious
     - ``hresetn`` is synchronous to ``hclk`` and resets the AHB front end directly. There are
       no reset synchronizers. ``core_rst_n`` reaches the slices through K = 3 stated stages.
     - ``top:hreset``: write and read in the first cycle after ``hresetn`` rises;
       ``top:core_reset``: a frame at the first accepted edge after ``core_rst_n`` rises
   * - DR-8
     - The top strip was sized at the wrong cut. With a pre-select near each half's centre, the
       cut just past it carries 3,126 wires, which need 123 um against 92.
     - serious
     - Each lane is an AND-OR merge bus that runs past every slice, and only the written-back
       fields are broadcast, so every cut carries about 1,600 wires (about 65 um). The strip is
       planned at 75 um. The RTL merges each half of a lane as a chain that takes one slice's
       term above that slice. The first RTL merged each half as a balanced tree, which ran two
       buses past some slices and left 566 overflow in the strip's global route.
     - Global route of the top floorplan with no overflow in the strip (``make top-route``),
       congestion map kept in the run records. Run T4 routed the strip without overflow with
       an earlier version of the merge guides in ``flow/pdp_top/place_guides.tcl``
   * - DR-9
     - VLAN edits put frames outside the bus's size range. Popping the tag of a 64-byte frame
       leaves 56 bytes, and pushing two tags onto a 9,212-byte frame gives 9,220.
     - moderate
     - Popped frames are padded with zeros to 60 bytes, and ``tm_*`` carries up to 9,220
       bytes.
     - ``slice:vlan_edits``
   * - DR-10
     - Cell counts at both levels exceed the estimates: about 42,000 cells a slice before the
       return queue, and 23,000 to 25,000 in the top.
     - moderate
     - Counted at the first synthesis and the planned sizes corrected. Nothing is padded or
       cut.
     - First synthesis of both levels; counts in the plan and the run records
   * - DR-11
     - Facing macro columns make hot stripes over the channels. Two 3 mW macros on each side of
       a channel make a 26.7 um stripe at about 6.7 W/mm2, four times the block average.
     - moderate
     - Bumps over every channel, with the pitch set by the stripes.
     - Top IR analysis with the planned bump map, and the slice's own IR analysis at its macro
       columns. The slice's passes in sign-off (0.76% on VDD, run S12 eco3). The top's (run
       T14) reads 2.55% on VSS inside a slice and is not yet judged on VDD, where one strip
       row without straps reads 809%

The reviewers also found that the pipe's properties (fixed latency, order, one vector per port
per cycle) were assumed and not stated. They are now requirements on the pipe in the
interface specification, and the design counts and survives their violation (DR-3, DR-5).

Second review
-------------

A second reading of the plan against the requirements found five more cases. Four of them
held for the design as it then stood and were shown by a failing test before the fix. The
fifth was already handled and now has a directed test.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - One lost return vector stops a port. With 188-byte frames at line rate and the vector
       of frame 10 lost, every later vector meets an older head frame and is discarded, and
       each head frame then times out in turn.
     - serious
     - Returns come in order, so a vector whose tag belongs to a later frame whose vector has
       left makes the slice drop the frames ahead of it (one drop each) and then use the
       vector. Only a vector whose tag is not outstanding is discarded.
     - ``slice:back_to_back_188`` (case ``lost_188``: four vectors lost in line-rate traffic,
       one drop each and every other frame forwarded; the old RTL ended with 121 drops and 40
       errors); ``slice:vector_faults``
   * - R2-2
     - The 8-entry return queue overflows with a correct pipe. A 1,500-byte frame's vector
       waits about 32 cycles for a lane while 64-byte frames follow it at line rate, so about
       11 vectors return while the long frame is still being sent.
     - serious
     - The slice paces its vectors on ``vec_tx`` by the cycles that the deparser may need
       for the frame before (a due edge per slice), so the returns never outrun the deparser
       and at most 6 vectors wait. A backlog is dropped at admission, never after the frame is
       stored.
     - ``slice:bursts`` (case ``paced_1500``; the old RTL lost vectors and counted errors),
       and the due-edge check in every slice run
   * - R2-3
     - Later IPv4 fragments are parsed as if they carried a TCP or UDP header, so a UDP
       fragment gets a valid UDP header made of payload bytes, and a short last TCP fragment
       gets an error mark.
     - serious
     - A nonzero fragment offset ends the parse after IPv4 without an error mark, and vector
       bit 14 marks a later fragment. The reference model follows the same rule.
     - ``slice:ipv4_options`` (later UDP, TCP, GRE and ICMP fragments, first fragments), and
       random IPv4 headers in every case
   * - R2-4
     - Idle cycles inside a frame's headers raise the parse latency of the worst frame
       (region-1 start, two tags, IHL 15, TCP) from 11 to 12 cycles.
     - serious
     - ``mac_valid`` may fall inside a frame, and W counts cycles. One cycle is saved by
       loading the ``vec_tx`` register straight from the last stage when the queue is empty,
       so the bound is 2 + 2N + W and the worst frame with one idle cycle gives 11.
     - ``slice:ipv4_options`` (case ``idle_headers``), with the bound checked for every
       measured vector
   * - R2-5
     - The edit field might not say which TPID a pushed tag gets, so a customer port and a
       provider port would get the same tag type.
     - moderate
     - Already handled: returned bits 150:149 carry each pushed tag's TPID, and the order of
       two pushed tags is specified.
     - ``slice:vlan_edits``: one push of each TPID, mixed pairs in both orders, push after
       pop, and pushes in front of kept tags

Third review: the routed top
----------------------------

A reading of the first routed top's records (run T14) against the requirements found seven
more cases. Each row names the run or test that shows it and the one that answers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - The lane chains, the arbiter's loop and the distributor's broadcast are wire-bound. Placed
       at +2.3 ps (run T9), the top routes at -380.8 ps on a lane chain, -190.1 ps on the loop
       and -287.1 ps on the distributor, and the kit update takes another 46 to 74 ps from them,
       because the repairs before routing saw the platform's average RC, the chain wires are
       routed twice their placed length, and nothing repaired the routed top.
     - serious
     - Budgets of the three paths on the routed wire are in the plan (section "Timing across
       the strip"). Repairs at placement and after the tree use the strip's RC per placed
       micron and a 60 um wire limit; the merge cells go into six bands by bit; the arbiter's
       registers sit in the middle. The bands left all three paths short of the kit update's
       share in run T17, so the RTL now registers each slice's vector above the slice in its
       take cycle (the entry register), the grant flops stay beside the round robin in the
       middle, and each half of the strip reads its own copy of the distributor's held
       fields. Each vector leaves on ``pipe_tx`` one cycle later, and the round trip is
       120 + Q.
     - ``flow/scripts/path_budget.tcl`` on T14 (and with the kit update's rules); run T17 at
       global routing: chain -45.0 ps, loop -10.6 ps, distributor -70.8 ps, worst -74.1 ps
       against T14's -197.2 ps, each short of the update's 46 to 74 ps. The top's functional
       checks pass on the changed RTL (``top:reset_backlog`` with the later lane). Runs T19
       and T21 on the slice's tree-stage views, global route with two extra iterations: chain
       -60.2 ps before the change and -20.4 ps after it, loop +11.3 and +44.6 ps. Run T20
       with the change on the signed-off slice's views: +64.2 ps at global routing, no
       overflow, and +49.2 ps at SS on its routed and extracted wires
   * - R3-2
     - The top's repair has no run-time plan. An ECO round with two full resistance-aware global
       routes (70 minutes each on T14) and a capped detailed route of two hours cannot be
       repeated.
     - serious
     - The repair moves before routing (R3-1). The ECO round on the routed top routes its
       changed nets with five extra iterations and lets the detailed router clear the rest,
       because every untouched net keeps its extracted parasitics and its own wires. Stage times
       are in the run records.
     - Stage times of runs T15, T17, T19 and T20 in the run records. On T19 the tree took 9.5
       minutes, the flow's global route 11 and the detailed route 1 h 23 min at 6 threads; the
       ECO round's repair took 15 minutes and its reroute left 9,574 violations after its first
       pass (40 minutes at 4 threads) when it was stopped. On T20 the ECO round ran to its end
       in 78 to 85 minutes at 8 threads (repair 9, detailed route 50 to 55, GDS merge 21), with
       0 route violations, so the top goes from its tree (2 h 24 min from synthesis to GDS) to a
       repaired GDS in under four hours of machine time
   * - R3-3
     - The MAC feed-throughs fail hold at the top (-42.3 ps at SS, -34.9 ps at FF) on the 17
       control bits of each slice, although the slice's own run passes them by 24.7 to 69.3 ps.
       The top's budget counts from its registers' mean arrival with the early derate, the
       slice pin takes the late one, and the view carries no common-path credit, so the top
       sees up to 85 ps less.
     - serious
     - A fourth slice ECO round repairs hold on the 17 control inputs against a -100 ps
       minimum input delay, with delay cells in the slice's input band, where the top has no
       rows.
     - T14's database with the round's views: worst MAC hold +32.5 ps at SS, +6.0 ps at FF;
       the slice signed off again on its rebuilt database (run S15, SIGNOFF PASS). On T20 the
       data bits then read -4.0 ps at FF on 236 of 4,096 slice pins, since the trunk reaches
       the slices' clock pins up to 11 ps apart. A fifth slice round asks the 512 data bits for
       a -20 ps minimum input delay (225 delay cells, run S15 eco5, SIGNOFF PASS with hold +5.0
       ps), and the top's round on its views has no miss at a slice pin. Those views timed no
       wires (fixed in commit 4719f53). On the top built on the fixed views (run T23), timed
       at its global route with placement parasitics, no slice pin misses hold at SS or FF;
       the ECO round and sign-off of T23 have not confirmed it yet
   * - R3-4
     - The top's static IR drop misses: VDD 809% on the strip's lowest row, which lay inside the
       slices' grid halo and met no M5 strap, and VSS 2.55% at ``u_slice3`` against 2.0%.
     - serious
     - The slices' grid halo stops 0.1 um short of the strip (the lowest VDD rail now meets the
       straps from y = 208.15 um). Our own analysis of the bump map puts 13 of VSS's 17.6 mV
       along the slice's M6 pins, set by where the nearest M7 strap lands. M7 now has a tenth of
       the slice pitch, which gives every slice a strap pair at its middle: 1.01% and 1.23%.
     - Run T15's floorplan (straps); own IR analysis of seven variants (plan, section "Power and
       IR drop"); the top's next sign-off run
   * - R3-5
     - The top's detailed route ends with 4,419 violations after two iterations, most of them
       end-of-line keep-outs on M2 and M4 in the strip's lowest 15 um, where one band of rows
       held 1,044 merge cells a slice, and LVS and DRC fail with it.
     - serious
     - The detailed route runs to the router's end. The merge cells move into six bands by bit,
       spread up the strip, which lowers the pin density at the bottom and takes the chain
       wires off the strip's lowest tracks. T15's single band of 32 rows with its chain buffers
       did not route globally (44,244 overflow at the fifth extra iteration).
     - Run T17 at global routing: 2,852 overflow against T15's 44,244, all of it on the eight
       ``tm<k>_sop[1]`` tie nets, which crossed the slices from the strip. These ports now
       come from the slice pin above them, and T19's global route has no overflow. T19's
       detailed route ran to the router's end with 0 violations after six iterations; its LVS
       and DRC have not been judged by sign-off
   * - R3-6
     - Three distributor field registers see 61.6 ps of clock slew at TT against 60.
     - moderate
     - Leaf clusters of at most 25 um.
     - The top's next sign-off run
   * - R3-7
     - Flat timing at FF in the shift mode had never finished, so the flat check had no result
       there.
     - moderate
     - It was stopped by the close of a working pass, not by the check. Run on its own it takes
       23 minutes at 4 threads (hold -28.7 ps, the MAC feed-throughs of R3-3).
     - ``make checks-flat-shift-fast`` on T14

Faults found after the layout
-----------------------------

Three faults of the slice's RTL were found after both levels had been laid out. Each has a
failing test. The RTL was changed after the freeze for the first two, and the third is mended
by a functional ECO (``eco/deparser_share.patch`` on a copy of the RTL, and its gate change on
the slice's kit database).

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F-1
     - Every port at line rate with 225-byte frames, all started in region 1. The pacing
       counted the word that such a frame shares with the frame before for both frames, and a
       take that waited for a lane moved every later due edge on, so the vector queue fell one
       cycle behind every 50 frames and the hold buffer cut stored frames (122 of 20,800; at
       227 and 231 bytes 94 of 18,000), although the specification allows drops only at
       admission.
     - serious
     - A shared first word is paced as a region-0 start, a take up to 4 edges after the due
       edge keeps its credit, and ingress refuses a frame while the untaken backlog's stored
       words and the cycles to the due edge reach 15 (specification, Vector pacing and Holding
       and ordering; plan, Vector pacing).
     - ``top:line_rate_region1`` (225 bytes on every port, then 200 to 263 bytes, one size a
       port); the due-edge and admission checks of both benches
   * - F-2
     - A frame B that turns out bad (cut by a start in region 1 of its word, a runt, or cut
       after two regions) while the deparser is still sending older frames, with the vectors
       returned close together. The stream dropped from its read-ahead count the words it had
       already read for the next frame, so C, D and every later frame of the port left
       corrupted until reset.
     - serious
     - The stream counts the words read from each frame in its ring, and a bad frame takes only
       its own words out of the read-ahead count.
     - ``slice:vector_faults`` (phase ``late_discard``, twelve sequences after the failing
       case)
   * - F-3
     - A run of frames that the deparser skips without reading (drop bit, invalid edit or a
       bus error), then a frame Q that starts in region 1, where the stored words after the
       last word read, up to Q's first word, are a multiple of 256. The stream marks a region-1
       start as sharing its first word when the start pointer equals the last word read, and
       the 8-bit pointers come round after 256 words, so Q took an old word as its first and
       left with bytes 12 to 31 from an earlier frame.
     - serious
     - The last word read counts for a shared start only while it belongs to the frame that
       the reader left last: entering a ring entry clears it, and a read sets it again.
     - ``slice:unread_wrap`` (255, 256 and 511 words; drop bit, invalid edit and a count of
       0), in the ECO's configuration
