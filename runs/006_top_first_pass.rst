.. ============================================================================
.. 006_top_first_pass.rst : first routed pass of the top
.. ============================================================================

========================================
Run 7: Top Through Routing
========================================

The top was taken through the clock tree, routing, ECO and fill on the
routed partition's views, and the whole sign-off command was run on it
twice. The first run (database of the routing pass, 00:53) gave setup
slack +44.7 ps and hold slack +13.9 ps, with 16 checks passing. The second
(commit 24319ea, database after a later ECO pass) gave the verdicts in the
following table.

===========  =========  ===============================================================
Check        Verdict    Note
===========  =========  ===============================================================
slack        PASS       36 of 36 items, every mode and corner
clocks       PASS       in the first run, 16 of 16 items
ir           PASS       was 1.91% on VDD before the grid change, limit 1.5%
crossings    PASS       8 of 8 items
gatesim      PASS       24 of 24 items
bench        PASS       16 of 16 items
routing      FAIL       76 markers in one spot, (206.3, 128.8) to (208.4, 138.8) um
lvs          FAIL       the GDS predates the last ECO pass of the database
equiv, rtl   ERROR      [[inserted]] cannot name the partitions' scan_in pins
===========  =========  ===============================================================

The routing markers sit where the spine crosses the vertical channel
between columns 0 and 1. The router's congestion report shows horizontal
demand of 33 to 34 tracks against a capacity of 26 to 27 in each gcell of
that crossing (x 206.3 to 207.5 um, y 128.8 to 138.5 um), and global
routing ended with an overflow of about 1,100 tracks there after the
repair passes. The spine carries the register bus, six LLR links and the
reset and test nets west of column 1 (finding R7 of the review), and the
channel between columns is 8.64 um, below the planned 10 um, so the
crossing has fewer tracks than the plan assumed. The next run must widen
that channel to the full 10 um (the outline has room for it at 2.997:1)
or register the LLR links of columns 0 and 1 before the crossing, and be
judged at global route before detailed routing.

Not run: drc of the top on a GDS that matches the database, and a whole
run of the partition with SIGNOFF PASS on the GDS that the top reads.
