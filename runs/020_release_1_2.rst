.. ============================================================================
.. 020_release_1_2.rst : spare cells at the top, release 1.2
.. ============================================================================

===============================================
Runs 41 to 50: Release 1.2 and the release call
===============================================

1 Spare cells at the top
========================

The top's own logic had no spare cells, so a metal-only fix in the
extractors, grant tables, register bus, merge or the link pipelines would
have found none. Release 1.2 adds them to both 1.1 tops as a scripted
stage (``eco/eco2/top_spares.tcl``) on each top's 1.1 final database,
followed by the finish of the flow with the 1.1 partition's views.

The first placement put the clusters of each named unit at the unit's
registers farthest from one another. The extractors have a few registers
outside the west channel, so three of their four clusters landed on the
spine and the edge channels, and the remaining clusters, placed at the
cells farthest from any cluster, went to repair buffers along the edge
channels, with two spare flip-flops 131 and 151 um from the nearest clock
leaf. The farthest own register was then 140.7 um from a cluster. The
stage now spreads each unit's clusters inside the box of the middle 80% of
its registers, puts the remaining clusters at the registers farthest from
any cluster, and gives the flip-flops to the half of the clusters nearest
a clock leaf (every flip-flop within 10 um of its leaf). The farthest register came to
68.1 um (base) and 62.3 um (narrowed).

The first sign-off runs of both 1.2 tops failed two checks:

- grid: ``1449172 supply pins are on no net of their kind``. The 1.1 top's
  database was read from its DEF (release 1.1, run record 018) and holds
  no global connection rules, so the finish's ``global_connect`` left the
  new fill and the spares off the rails. The stage now adds the rules
  before it saves; the grid check then passed.
- frozen: ``6 frozen.except names that match no change``. New gates are
  no change of placement or clock tree; only the spare flip-flops, which
  add clock sinks, are. The except lists now name the eight flip-flops of
  each revision, grouped by the unit they serve.

With both fixes every check passed on both tops except ``record``, which
wants a run of record. Runs 41 and 42 are those runs, each in a run of its
own with ``--record``.

2 Verdicts of runs 41 and 42
============================

Both runs were made on the working tree of commit 1828510, whose design,
flow and configuration files they read; the tree differed only in
documents. Each passed every check with ``--record`` and added its rows to
runs/signoff.csv. IR figures are VDD and VSS with the SoC feed, against
2.0% for each top.

======================  ====  ============  ========  ========  ============  =======================
Configuration           Run   Verdict       Setup SS  Hold FF   IR drop       Mutants, coverage
======================  ====  ============  ========  ========  ============  =======================
pusch_top-eco2          41    SIGNOFF PASS  +42.9 ps  +14.2 ps  1.89%, 1.81%  29/30, 16/20; 99.1/98.2%
pusch_top-narrow-eco2   42    SIGNOFF PASS  +27.8 ps  +4.6 ps   1.89%, 1.81%  29/30, 16/20; 99.1/98.2%
======================  ====  ============  ========  ========  ============  =======================

Against the 1.1 tops (runs 39 and 40), setup moved from +43.3 to +42.9 ps
at the base and stayed +27.8 ps at the narrowed top; hold at FF stayed
+14.2 ps and rose from +3.8 to +4.6 ps. The frozen check counted 143 and
152 cells added, none removed, resized or moved, and 32 and 68 nets
rerouted, with the eight spare flip-flops of each top as the only clock
changes.

3 Project checks of release 1.2
===============================

``make checks-eco2`` on the working tree of the same commit:

- spare check: 143 cells in 15 clusters (0.50% of 28,444 own cells) and
  152 in 16 (0.53% of 28,577), each cluster the partition's mix, every
  input on its cluster's tie net, eight flip-flops each on a clock leaf;
  the farthest own register 68.1 um (``g_carrier[4].u_extractor.first_sym``)
  and 62.3 um (``g_carrier[0].u_extractor.g_two_beats.sending``), Manhattan,
  to a cluster's centre. Its bad cases, an untied spare input and a spare
  flip-flop moved onto the tie net, both failed with their own messages.
- scan shift: 8 chains, 61,961 flops, 22 spare flip-flops off the chains
  (the top's 8 and the partition's 14) in both revisions; chained top flops
  named as spares were caught (``check-eco2-scan-spare-fails``).
- four-state reset and latency bounds (4 and 12 cycles against 6 and 12):
  pass on both.
- flat timing: base setup +6.7 ps at SS, hold +12.8 ps at FF; narrowed
  +6.7 ps and +12.7 ps; both modes pass.
- pin comparison of the narrowed 1.2 top against the base: pass.
- own-cell drop: base 0.61% and 0.64%, narrowed 0.66% and 0.64%, against
  2.0%.

4 The bench items of release 1.1
================================

``make checks-eco2-bench``: the 12 runs of the 1.2 bench on the 1.1 RTL
pass, the longest (``refused``) in 2.8 s and 158,024 cycles; the flag
collision check passes on the synthesized 1.1 partition for all four
flags; its bad case (the clear wins) fails on each flag on the shared edge
alone with ``COLLISION FAIL 8 errors``; a model that also counts the swap
slot fails the ``refused`` run at the count reads alone; an RTL count that
saturates at 255 fails it at ``APB read of 1c54 gave 000000ff, expected
00000000``. No test showed an RTL fault, so the partition stays that of
release 1.1.

5 Power
=======

``make power-figures`` over runs 35 to 40 and 41 and 42 gives, for the
whole block, 466.99 mW at sign-off, 308.59 mW with the SRAMs' Liberty power
and 263.65 mW with the specified SRAM power (base 1.2), and 467.11,
308.71 and 263.76 mW (narrowed 1.2). The top's own cells draw 16.30 and
16.42 mW; each partition is charged the 56.34 mW of its 1.1 run.

6 The release call
==================

The release call,

::

    make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=12

started on commit f3138b8 in a fresh clone with an empty build folder at
09:05. It rebuilt both revisions of release 1.0 and signed off
``pusch_carrier``, ``pusch_top`` and ``pusch_top-narrow`` with
``--release`` (runs 43 to 45), ran every 1.0 check and ``make handoff``,
then built release 1.1 and signed off ``pusch_carrier-eco1`` and
``pusch_top-eco1`` (runs 46 and 47). ``pusch_top-narrow-eco1`` failed on
its mutants and DRC checks alone, each with ``No space left on device``
(``Write error on file: .../drc//window274.gds (errno=28)``): the
machine's disk, which also held two earlier release build folders, the
working build and copies of sign-off runs, was full. The call then
stopped during the 1.1 checks, at the narrowed top's timer check, about
2 hours 5 minutes in.

After the old folders were removed, the call's remaining steps ran in the
same clone and build folder on the same commit, without rebuilding
anything:

- ``signoff run signoff/pusch_top-narrow-eco1.toml --release -j 6``:
  SIGNOFF PASS (run 48), beside the next step.
- ``make signoff-1.2 SIGNOFF_RELEASE=--release SIGNOFF_JOBS=12``: the
  spare stage on both 1.1 tops, SIGNOFF PASS on ``pusch_top-eco2`` and
  ``pusch_top-narrow-eco2`` (runs 49 and 50), ``make checks-eco2``, the
  power figures with their bad cases and ``make handoff-1.2``, all passed,
  exit 0 after 68 minutes.
- ``make checks-eco1 handoff-1.1``: the 1.1 checks that the stop had cut
  short, and the 1.1 views: scan shift with the spares off the chains,
  four-state reset, latency and flat timing on both 1.1 revisions, own-cell
  drop, set release on the ECO netlist (874, 759, 639 and 3,683 cycles),
  the bad cases, and the timer's agreement with sign-off (+0.02 and
  +0.74 ps); exit 0.

So every configuration of the three releases passed with ``--release``
from one fresh clone on one commit, but not from one uninterrupted call:
the single call stands as three pieces after a disk-full stop.

======================  ====  ============  ========  ========  ============  ===========================
Configuration           Run   Verdict       Setup SS  Hold FF   IR drop       Power, three figures (mW)
======================  ====  ============  ========  ========  ============  ===========================
pusch_carrier           43    SIGNOFF PASS  +8.2 ps   +14.0 ps  0.63%, 0.64%  56.46 / 36.66 / 31.04
pusch_top               44    SIGNOFF PASS  +43.3 ps  +14.2 ps  1.90%, 1.81%  468.21 / 309.81 / 264.82
pusch_top-narrow        45    SIGNOFF PASS  +27.4 ps  +3.8 ps   1.90%, 1.82%  468.33 / 309.93 / 264.94
pusch_carrier-eco1      46    SIGNOFF PASS  +8.4 ps   +14.0 ps  0.63%, 0.64%  56.34 / 36.54 / 30.92
pusch_top-eco1          47    SIGNOFF PASS  +43.3 ps  +14.2 ps  1.89%, 1.81%  466.98 / 308.58 / 263.63
pusch_top-narrow-eco1   48    SIGNOFF PASS  +27.8 ps  +3.8 ps   1.89%, 1.81%  467.09 / 308.69 / 263.75
pusch_top-eco2          49    SIGNOFF PASS  +42.9 ps  +14.2 ps  1.89%, 1.81%  466.99 / 308.59 / 263.65
pusch_top-narrow-eco2   50    SIGNOFF PASS  +27.8 ps  +4.6 ps   1.89%, 1.81%  467.11 / 308.71 / 263.76
======================  ====  ============  ========  ========  ============  ===========================

Each figure equals that of the runs of record (runs 26 to 28, 32 to 34,
41 and 42) or of the release calls of 1.0 and 1.1 (runs 35 to 40). The
power figures are the sign-off total, the cells with the SRAMs' Liberty
power, and the cells with the specified SRAM power (``make
power-figures``). The spare checks in the call gave the same 143 and 152
cells, 68.1 and 62.3 um, and the frozen check the same 143 and 152 cells
added and 32 and 68 nets rerouted, as runs 41 and 42. signoff/pending is
empty.

7 Nets rerouted beyond the changed ones
=======================================

The spare stage reports 23 (base) and 24 (narrowed) changed nets, which
are one tie net for each cluster and the eight clock leaves that took a
spare flip-flop. The frozen check counted 32 and 68 nets rerouted. These
figures were read from ``build/signoff/pusch_top-eco2/report.json`` and
``build/signoff/pusch_top-narrow-eco2/report.json`` of the working build,
which hold runs 41 and 42. Runs 49 and 50 gave the same counts, but their
layouts were not compared here.

``make eco2-rerouted-nets`` compares the NETS section of each 1.1 top's
final DEF with that of its 1.2 top (``eco/eco2/rerouted_nets.py``) and
lists every net whose routing differs. It gives exactly 32 and 68, so the
check, like the stage, counts each new tie net as rerouted. In
``make eco2-rerouted-nets-cases`` two wires of an untouched net are swapped
in one copy of the base DEF and one of them is lengthened in another. Each
copy lists that net, as wire order and as other wires, and raises the
count to 33.

The nets of each top fall into these causes:

==========================================================  ====  ========
Cause                                                       Base  Narrowed
==========================================================  ====  ========
Tie net of a new cluster                                    15    16
Clock leaf that took a spare flip-flop                      8     8
Wire over the M2 pins or blockage of a spare flip-flop      7     20
Moved to make way for a new tie or leaf wire                2     24
Other clock nets, wire order alone, fill or vias            0     0
Total                                                       32    68
==========================================================  ====  ========

The first two rows are the stage's own figure. It counts only the nets
whose wires it removed, so it cannot include the rest. Every other net is a
signal net within 2 um of a spare cell. The DEF that the stage writes
before the finish already holds every difference, and the special nets of
both tops are unchanged.

Of the spare mix, only the flip-flop has shapes on M2, which are its D, SE
and SI pins (on the tie net) and a blockage. The stage places spares in
free sites, so a flip-flop can land under the top's M2 wiring. A scratch
copy of the stage checked the routing right after placement, with the
changed nets' wires removed, and named exactly these nets against a spare
flip-flop, listed by its cluster:

- base, ``spare_00``: ``_01558_`` and ``net18546``
- base, ``spare_03``: ``net2080``
- base, ``spare_08``: ``net3664``, ``net12702`` and ``net12871``
- base, ``spare_09``: ``net7909``
- narrowed, ``spare_01``: ``_04374_``
- narrowed, ``spare_03``: ``net14339``, ``net14392``, ``net14767``,
  ``net15150``, ``net15449``, ``net17942`` and ``net17946``
- narrowed, ``spare_06``: ``_02227_``, ``net5452`` and ``net18005``
- narrowed, ``spare_07``: ``net6099`` and ``net12550``
- narrowed, ``spare_08``: ``_03516_``, ``_10155_`` and ``net16204``
- narrowed, ``spare_09``: ``_12946_``, ``net16209`` and ``net16596``
- narrowed, ``spare_13``: ``net8401``

The other nets were moved by the router to make room for the new tie and
leaf wires. In the base top these are ``_14373_`` at ``spare_06`` and
``_11501_`` at ``spare_08``, on M2 to M4. In the narrowed top 14 of the 24
lie at ``spare_03`` in the west channel near the south-west corner. The
legalizer spread that cluster over 28 um and moved its flip-flop 25.6 um,
so its tie net climbs to M7 and its leaf net (``clknet_leaf_5_clk``)
reaches a flip-flop 9.6 um from the leaf's buffer. All but one of the 14 nets had wires moved on M5 to M7. They are
``net2547``, ``net2909``, ``net3052``, ``net3059``, ``net3270``,
``net3459``, ``net3807``, ``net7021``, ``net8105``, ``net8356``,
``net14384``, ``net15240``, ``net18181`` and ``net19764``. The other ten
are four at ``spare_15`` in the south edge channel (``net9332``,
``net14355``, ``net19873`` and ``net20622``), three at ``spare_04``
(``net5373``, ``net13659`` and ``net15442``), two at ``spare_08``
(``_10648_`` and ``_15109_``) and ``net1314`` at ``spare_12``.

A scratch copy of the stage whose route ends after its first pass lists
the violations left then. At the base it names ``_14373_`` against
``spare_06_low``, and in the narrowed top 11 of the 24 nets against a tie
net or, for ``net3059``, against ``clknet_leaf_5_clk``. The other 13 nets,
and ``_11501_``, moved in later passes, whose violations are not kept.
Their partner is therefore not known, only that they lie beside the new
wires of their cluster. Whole reruns of the stage in a scratch folder, on
two threads, wrote eco DEFs identical to the build's, so the copies start
from the same layout.
