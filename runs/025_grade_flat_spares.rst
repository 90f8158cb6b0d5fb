.. ============================================================================
.. 025_grade_flat_spares.rst : the grade's flat timing, clock balance and spares
.. ============================================================================

======================================================================
Runs 70 to 73: the grade's flat timing, clock balance and spare spread
======================================================================

1 The flat miss measured
========================

The first grade layouts (runs 59 to 61) left the base revision's flat run
at SS in mode func at -11.4 ps: ``llr_tready`` into the merge's output
registers (``u_llr_merge.llr_tid[2]``, 11 endpoints, -55.1 ps in all),
where the top's sign-off read +13.9 ps on the same path. The clock arrival
report (``scripts/clock_arrivals.tcl``, ``make report-clock-arrivals`` in the
grade copy) was run on those layouts at SS, mode func, midway between the
early and the late arrival, once with the flow's final parasitics and once
with the sign-off's parasitics of the same two layouts (the SPEF files of
runs 59 and 60).

==========================================  ======  ==============  ==============
Registers                                   Count   Flow's (ps)     Sign-off's (ps)
==========================================  ======  ==============  ==============
Every register of the block                 62,665  501.9           520.1
The partitions' registers                   57,424  502.9           520.9
The top's own registers                     5,241   490.2           510.8
The top's registers behind its inputs       1,150   490.7           507.8
The top's registers ahead of its outputs    77      487.0           513.6
Merge output registers                      69      486.6           514.0
Merge skid registers                        69      486.6           514.0
Extractors' first registers (``re_word``)   1,120   490.9           507.4
RE link repeaters                           552     491.3           513.4
==========================================  ======  ==============  ==============

The partitions' clock pins stood at 297.0 to 331.6 ps (sign-off's
parasitics). At FF with the flow's parasitics the block's mean was 313.1 ps
and the top's own 308.1 ps.

The same flat run reads +2.7 ps at SS in mode func with the sign-off's
parasitics in place of the flow's (hold +34.8 ps), and -11.4 ps with the
flow's. Reading the parasitics before the constraints, so that the port
reference is chosen on a tree with wires (``scripts/flat_design.tcl``),
left -11.4 ps unchanged on this layout. The difference of 25.3 ps between
the flat run and the top's sign-off splits so:

- 14.1 ps from the parasitics. The flow's final extraction gave the top's
  clock nets other capacitances than the sign-off's extraction of the same
  DEF (the clock root net 13.35 against 14.46 fF, a leaf net 5.80 against
  4.86 fF), so the top's own registers were clocked 20.6 ps earlier at SS.
  The partitions' registers moved by 18.0 ps only. The same extraction
  script (``eco/eco1/extract.tcl``) under the open extractor gave, for both
  levels, the sign-off's SPEF apart from its header (Sanukite-PUSCH Tools,
  section 2).
- 11.2 ps from the reference. The top's sign-off counts the port budgets
  from the mean over the top's own registers (510.8 ps), the flat run from
  the mean over every register of the block (520.1 ps), which the
  partitions' registers make up. The top's tree had balanced each
  partition's clock pin by the earliest register inside it (the view's
  minimum clock tree path), so the partitions' registers were clocked
  10.1 ps after the top's own on average, and the port registers behind the
  inputs 12.3 ps before the block's mean.

2 The fixes
===========

- Parasitics (``grade/extraction.patch``): the copy's ``flow/finish.tcl``
  extracts ``final.spef`` from the final DEF with the open extractor and
  the RC script's cut resistances, so that the views, the flat run and the
  hand-off read what the sign-off reads.
- Clock balance (``grade/tree_balance.patch``): ``flow/abstract.tcl``
  writes each view's mean register arrival for a clock transition of 0, 10,
  20, 40 and 80 ps (partition at SS: 199.62, 202.57, 205.33, 209.98,
  216.52 ps on the first grade layout with the sign-off's parasitics), and
  the top's clock tree step (``flow/balance_partitions.tcl``) measures the
  partitions' registers as their clock pin's arrival plus that mean at the
  pin's transition, against the top's own registers' mean, and keeps the
  least difference of: the tree as built, SLVT or wider buffers on the
  buffers that serve only partitions, or one buffer ahead of each branch
  that leaves the way to a partition. Trials on the first layouts' placed
  databases, clock tree step only: base top 7.5 ps before, 1.7 ps with the
  four partition leaf buffers in SLVT; narrowed top 9.2 ps before, 0.7 ps
  with an SLVT buffer ahead of each of five branches.
- Spares (``grade/spares.patch``): the tops' clusters go to the k-centre
  points of the top's registers. On the first layouts' final register
  positions the search gives 59.9 um (base) and 57.7 um (narrowed) as the
  farthest register, against 124.6 and 100.5 um. ``make grade-check-spares``
  now fails a top whose farthest register exceeds release 1.2's figure
  (68.1 um base, 62.3 um narrowed), with a bad case.

3 Second layouts
================

The copy was built again with these patches (``make grade-source``, then
the copy's ``finish-pusch_carrier``, ``abstract-pusch_carrier``,
``finish-pusch_top`` and ``narrow``, four threads).

- Partition. Global placement, the clock tree step and the finish reran;
  the placed, routed and final databases came out the same, and the final
  DEF equals that of run 59 byte for byte (sha256 929e4af1...). Only the
  final parasitics (now the sign-off's) and with them the views changed.
  The views' mean register arrival at SS: 199.6 ps at a transition of 0 ps,
  216.5 ps at 80 ps.
- Base top. The clock tree step read the partitions' registers 7.9 ps after
  the top's own at SS and kept the four partition leaf buffers in SLVT
  (difference 1.1 ps). Spares: 16 points, the farthest register 62.7 um at
  global placement. Flow's final stage: setup +42.8 ps, hold at FF
  +13.3 ps.
- Narrowed top. At the density of 0.35 its placement read -269.7 ps: carrier
  3's extractor control, placed in the first column channel's north end,
  reached its registers at the west edge round the spine and bottom
  channel east of the first junction, which global route left over capacity
  (x 211 to 223 um). The same flow with the unit spread of the spares read
  -280.6 ps, so the spares were not the cause; at 0.30 placement read
  -25.7 ps and the clock tree step +4.5 ps (``grade/narrow_fix.patch``). The
  spare points found at global placement then left the farthest register
  63.7 um from a cluster in the final layout, over 62.3 um, so the narrowed
  top places its clusters again on the placed registers
  (``grade/spares_again.patch``): 61.6 um. Its first sign-off run on that
  layout, not numbered since it was stopped once its slack check had
  failed, missed setup by 4.3 ps at SS on ``re0_data[126]`` into
  ``g_carrier[0].u_extractor.re_word[126]``, an input path padded for hold
  with four delay cells (366 ps at SS) and 81.7 ps of hold to spare at FF.
  The ECO stage now makes the slowest delay cell of such a path one size
  smaller where the end keeps its hold margin at FF
  (``grade/timing_eco.patch``): at a target of 0 ps it changed two cells,
  and run 72 passed at +2.2 ps, but the narrowed flat run then read -4.6 ps
  on eight RE input ends, so the target is 10 ps: 15 cells, the flow's final
  stage +9.3 ps, hold at FF +15.8 ps (run 73). The clock tree step
  read -3.3 ps before the tolerance was made to hold either way, and 11.7 ps
  on the last layout, where it kept the partition leaf buffers in SLVT
  (2.6 ps).

4 Sign-off
==========

Each run is ``signoff run signoff/NAME.toml -j 10 --record`` (12 for the
narrowed top), alone or beside the copy's checks and layout runs of four
threads.

==========================  ====  =======  ==========  =========  ================  ==============================
Configuration               Run   Verdict  Setup (ps)  Hold (ps)  IR, VDD and VSS   Power (mW), three figures
==========================  ====  =======  ==========  =========  ================  ==============================
``pusch_carrier-1200``      70    PASS     +22.0       +13.7      0.77%, 0.74%      59.76 / 38.64 / 32.69
``pusch_top-1200``          71    PASS     +42.0       +13.3      1.93%, 1.84%      497.47 / 328.51 / 280.96
``pusch_top-narrow-1200``   72    PASS     +2.2        +15.8      (superseded)      497.99
``pusch_top-narrow-1200``   73    PASS     +9.3        +15.8      1.93%, 1.85%      497.99 / 329.03 / 281.48
==========================  ====  =======  ==========  =========  ================  ==============================

The base top's worst setup path is still ``llr_tready`` into the merge's
output registers, at +42.0 ps against +13.9 ps in run 60; the cause of the
gain was not traced. The narrowed top's
frozen check reads 0 changes of logic, ports and pin order against the
grade base top. Mutants and coverage are those of runs 59 to 61.

5 Checks
========

``make -k grade-checks-base`` (after run 71) and ``make -k
grade-checks-narrow`` (after run 73) passed, each with its bad cases:

=========================================  =================================  =================================
Check                                      Base revision                      Narrowed revision
=========================================  =================================  =================================
Flat timing, setup SS func / shift         +14.2 / +177.4 ps                  +5.3 / +185.5 ps
Flat timing, setup FF func / shift         +249.7 / +418.2 ps                 +237.6 / +437.7 ps
Flat timing, hold SS / FF                  +34.8 / +13.3 ps                   +34.8 / +13.7 ps
Block mean less top's own mean, SS / FF    -1.2 / -0.2 ps                     +3.6 / +2.2 ps
Port registers against the block mean, SS  inputs -1.6, outputs 0.0 ps       inputs -4.3, outputs -4.9 ps
SLVT share, own cells / all                24.8% / 13.0%                      25.7% / 13.1%
Scan shift, spares off the chains          8 chains, 62,634 flops, pass      8 chains, 62,634 flops, pass
Four-state reset (netlist)                 pass                               pass
Latency bounds on the netlist              5 of 6, 11 to 12 of 12             5 of 6, 11 to 12 of 12
Drop at the top's own cells                0.85%, 0.84% (limit 2.0%)          0.65%, 0.66% (limit 2.0%)
Utilization, channels, unit cells          pass                               pass
=========================================  =================================  =================================

The base revision's checks also passed the partition's (scan 4 chains,
7,164 flops, 14 spares off; utilization 53.05%). Further, with their bad
cases: ``make grade-check-feed-points grade-check-feed-points-narrow``,
``make grade-check-pins grade-check-pins-fails`` (1,225 signal pins and the
supply straps unmoved on both tops; a moved pin and an off-centre strap
caught), ``make grade-checks-spares`` (mix, tie nets, clock leaves, share,
farthest register; an untied input, a flop off the tree and a bound of
10 um caught; scan spares caught), ``make grade-power-figures`` and ``make
grade-handoff`` of both revisions. ``make grade-handoff`` first stopped for
want of runs/runs.rst and runs/signoff.csv in the copy; the copy now takes
runs/ as well, and the second call passed. The narrowed revision's checks
had no SLVT check; ``check-narrow-slvt`` is now part of them.

6 M7 share (design review H1)
=============================

``make grade-m7-share grade-check-m7-share-fails`` on runs 71 and 73 (a copy
of each configuration without its feed, ``--only ir``, every M7 strap an
ideal source):

==========================  ===========  ===========  ================
Top                         Fed (run)    Ideal        M7 share
==========================  ===========  ===========  ================
``pusch_top-1200``, VDD      1.9300 (71)  1.0549       0.8751: miss
``pusch_top-1200``, VSS      1.8430 (71)  1.0411       0.8019
``pusch_top-narrow``, VDD    1.9294 (73)  1.0549       0.8745: miss
``pusch_top-narrow``, VSS    1.8529 (73)  1.0557       0.7972
==========================  ===========  ===========  ================

All figures are in percent. VDD misses the plan's 0.82% on both tops, as in
runs 60 and 61; the bad case (a fed run at the ideal drop plus 0.9%) was
caught. ``make grade-m7-share`` passed its exit status through a pipe and
so ended with 0 on a miss; it now fails on one, and the release call of 2.0
reports the miss as listed and fails only where the share cannot be
measured. The share stays a
listed miss of the plan's estimate; the sign-off's limit of 2.0% holds with
0.07% to spare. The second layouts did not move the drop by more than
0.01%.

7 Open
======

- The release call of 2.0 and the time of ``make signoff`` over all four
  releases (README).
- The M7 share above (design review H1).
- The narrowed top's own registers stand 3.6 ps before the block's mean at
  SS: the clock tree step's estimate (2.6 ps after its choice) and the
  routed layout differ by about 1 ps, and the step's finest knob, the
  partition leaf buffers in SLVT, moves some 5 ps.
