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
