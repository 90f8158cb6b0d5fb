.. ============================================================================
.. 014_narrow_top.rst : narrowed top, strip split and setup at global route
.. ============================================================================

=================================================
Runs 20 to 25: Narrowed Top on the Base Partition
=================================================

The narrowed revision gives up 16.416 um at the east edge. A trial on an
earlier work branch took 1.026 um from each partition and the rest from two
middle channels, and its narrowed partition was a new hard block. These
runs take the whole strip from the channels and keep the signed-off
partition (Specification, section 7.5). Each run places the base top's
final netlist of run 18 again with `make narrow`, whose stages take two to
four minutes in all, and runs 20 to 23 were made on the working tree
before commit c72ac61.

1 Strip split
=============

scripts/channel_use.py reads the upright track use beside the partitions
and the cells placed there from a routed DEF. On the base top of run 18,
the two middle channels east of column 1 used 1.6% and 0.5% of their
tracks and held 41 and 14 cells, and the east channel 2.6% with 1,364
cells. The west channel and the first middle channel, which hold the
extractors and the grant tables, used 31.8% and 31.0%.

Runs 20 and 21 cut the two quiet channels to 2.430 um and the east channel
to 5.022 um. The grid generator then added an M7 VSS strap at x 782.480 um,
off the top's strap pattern, over the east channel's rows, because neither
strap of the pattern there cleared column 3's halo on both nets. The feed
point generator stopped on it:

::

    FAIL feed: VSS M7 strap at x 782.480 lies on no slot of the settings

Three floorplans alone showed that the added strap follows the last halo's
edge. Moving columns 1 to 3 west by 0.432 um, with the west channel and the
first middle channel giving 0.432 um each, leaves a VDD and a VSS strap of
the pattern in the east channel (5.886 um), and the grid then has its 290
straps on the pattern. The busy channels' use rose from 31.8% to 36.1% and
from 31.0% to 32.7% (run 24), and the east channel's from 2.6% to 3.3%.

2 Setup at global route
=======================

The route stage starts detailed routing only at -20 ps or better at SS.
The base top reached +3.7 ps there in run 18. Its repair rebuilt 82 cones
of logic and swapped pins on 16 cells on the way:

::

    [INFO RSZ-0043] Swapped pins on 16 instances.
    [INFO RSZ-9903] Rebuilt 82 cones of logic; ...

The narrowed flow may not do either, because the netlist is frozen, so its
repairs run with -skip_pin_swap. Run 20 stopped at -37.0 ps on the link
from g_carrier[3]'s extractor (link_word[54]) to partition 3's re_data[54].
After the tree the same link had 17 cells of slack in hand at +25 ps or
more. The first repair on global routes ended short:

::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-9962] The miss is over 4 % of the period, so it was not closed
    at higher prices or in the clock tree.

so the stage's second round ran, and its design repair buffered the long
links again, every 38 um with BUFx6f. The link then held 17 repeaters and
a 654 ps data path, against 12 repeaters (BUFx12f every 50 to 62 um) and
576 ps in the base. Its placement in the north row channel was monotone
in both layouts, and the link register sits in the west channel in both.

Run 21 let the repair swap pins and rebuild logic. It reached +5.3 ps at
global route and +55.1 ps routed, but that netlist differs in logic from
the base, and the run was not kept. Runs 22 and 23, on the final column
positions, reached -31.8 ps (grant table to the extractors of carrier 7)
and, with a setup margin of 30 ps in place of 10 ps after the tree,
-76.2 ps (register bus to partitions 3 and 7). A wider margin after the
tree did not carry to global route.

Run 24 keeps -skip_pin_swap and lets the repair on global routes pay more
area for a percent of period (the router's price setting, in the tool
hooks), since the frozen netlist leaves it sizing and buffering alone and
the top's core has about 16,700 um2 free. It needed no second round.

=====  ========================  ==========  =========  =======  ========
Run    Change                    Placement   Tree       Global   Routed
                                                        route
=====  ========================  ==========  =========  =======  ========
18     base top                  +77.2       +20.9      +3.7     +37.4
20     channels 8.640, 8.910,    +38.5       +13.0      -37.0    not run
       2.430, 2.430, 5.022
21     as 20, pin swaps and      +53.7       +12.4      +5.3     +55.1
       rebuilt logic
22     channels 8.208, 8.478,    n/r         +10.7      -31.8    not run
       2.430, 2.430, 5.886,
       pin swaps
23     as 22, margin 30 ps       n/r         +5.3       -76.2    not run
       after the tree
24     as 22, no pin swaps,      +40.4       +24.9      -18.4    +49.2
       repair price 10
=====  ========================  ==========  =========  =======  ========

Slacks are setup WNS at SS in ps, with ideal clocks at placement. n/r: not
recorded. Hold at FF after routing was +12.1 ps in run 24.

3 Sign-off (run 25)
==================

``signoff run signoff/pusch_top-narrow.toml --record`` on the layout of
run 24 gave SIGNOFF PASS with 30 checks (commit 631e7ac for the
configuration, recorded in fb8f741). The frozen table found no change of
logic, ports or pin order against the base top's final DEF, and every goal
of the narrowed revision held. The main lines follow.

::

    setup/func/SS 0.027388 ns (at least 0), g_carrier[2].u_extractor.link_word[35]$_DFFE_PP_/QN to g_carrier[2].u_carrier/re_data[35]
    hold/func/FF 0.003819 ns (at least 0), llr_tready to u_llr_merge.after_last[3]$_SDFFE_PP0P_/D
    drop/VDD 1.8977 % (at most 2), 13.3 mV at g_carrier[6].u_carrier (492.561, 69.741)
    drop/VSS 1.8181 % (at most 2), 12.7 mV at g_carrier[4].u_carrier (102.897, 69.357)
    pass logic: 0 changes
    pass ports: 0 changes
    pass pin_order: 0 changes

The following table compares the trial of the earlier work branch with
this revision.

==========================  ========================  ========================
Figure                      Trial, narrowed           Run 25, base partition
                            partitions
==========================  ========================  ========================
Setup at SS                 +1.4 ps                   +27.4 ps
Hold at FF                  +12.6 ps (partition)      +3.8 ps
Top IR drop, VDD            not run with chip feed    1.90% (share 2.0%)
Partition                   new block, 1.09% IR       base, signed off
Die                         784.944 x 267.552 um      784.944 x 267.552 um
==========================  ========================  ========================

The worst hold is the input ``llr_tready`` into the merge, whose cells
moved from the east channel into the spine. The flow's own report after
the ECO read +12.1 ps at FF. The 8 ps between the two on this input path
were not traced.

4 Not checked
=============

- Runs 20 to 23 were stopped at global route or not kept, so no sign-off
  ran on them.
- The partition's feed in the narrowed top differs from the base's for
  each column, because the columns moved against the M7 strap pattern.
  The feed generator gives a longest unfed stretch of pin of 4.408 um in
  the narrowed top (g_carrier[0] and [4]), against 4.826 um in the base
  copy whose feed the partition's own sign-off uses. A copy of the
  partition's configuration with that feed, run for power and ir alone on
  the partition's layout of run 17 (commit 4c662ad), read 0.626% on VDD
  and 0.644% on VSS, against the partition's share of 1.0%:

  ::

      drop/VDD 0.62557 % (at most 1), 4.38 mV at sram_clock_buffer_37389 (19.98, 86.13)
      drop/VSS 0.64386 % (at most 1), 4.51 mV at sram_clock_buffer_57391 (67.932, 85.86)

  That copy is not committed, and the partition's own sign-off keeps the
  base feed.
