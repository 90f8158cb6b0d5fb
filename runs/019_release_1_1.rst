.. ============================================================================
.. 019_release_1_1.rst : the release calls of both releases
.. ============================================================================

=========================================
Runs 35 to 40: Releases 1.0 and 1.1
=========================================

1 The calls
===========

The release was started as one call of

::

    make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=12

on commit 452bd59, in a fresh clone with an empty build folder. Its
release 1.0 part ran as in run record 015: both levels of both revisions
rebuilt to GDS, SIGNOFF PASS with ``--release`` on ``pusch_carrier``,
``pusch_top`` and ``pusch_top-narrow`` (runs 35 to 37), every project check
of both revisions and ``make handoff``, in about 95 minutes.

Its release 1.1 part failed at the first sign-off run. In the clean build
nothing in the ECO partition's build asked for the cases that the patched
generator writes into the copy (``cases.done``), so the 1.1 bench read the
copied 1.0 cases and every run expected the 1.0 partition ID
(``APB read of 2c00 gave 50430002, expected 50430001``): bench, gate
simulation, coverage, mutants and power of ``pusch_carrier-eco1`` failed,
while its equivalence, frozen, timing, routing, DRC and LVS checks passed.
The working tree had the cases from an earlier make call, which hid the
missing prerequisite. The call was stopped.

Commit 73719da makes the partition's build depend on the cases and turns
the 1.1 part into ``make signoff-1.1``, which ``make signoff`` calls and
which also runs alone on a build folder that holds release 1.0. The second
call,

::

    make signoff-1.1 SIGNOFF_RELEASE=--release SIGNOFF_JOBS=12

ran on commit 73719da in the same clone and build folder, after the first
call's 1.0 results (runs 38 to 40). The 1.1 layouts were not rebuilt, since
their inputs' content was unchanged; the copy's cases were written again.
A single call over all six configurations from an empty build folder, as
the release asks for, was not repeated in this session (it takes about
2.6 hours).

2 Verdicts
==========

The following table gives each configuration's verdict with
``--release`` and its main figures. The IR figures are VDD and VSS with
the SoC feed, against 1.0% for the partition and 2.0% for each top.

=======================  ====  ============  ========  ========  =============
Configuration            Run   Verdict       Setup SS  Hold FF   IR drop
=======================  ====  ============  ========  ========  =============
pusch_carrier            35    SIGNOFF PASS  +8.2 ps   +14.0 ps  0.63%, 0.64%
pusch_top                36    SIGNOFF PASS  +43.3 ps  +14.2 ps  1.90%, 1.81%
pusch_top-narrow         37    SIGNOFF PASS  +27.4 ps  +3.8 ps   1.90%, 1.82%
pusch_carrier-eco1       38    SIGNOFF PASS  +8.4 ps   +14.0 ps  0.63%, 0.64%
pusch_top-eco1           39    SIGNOFF PASS  +43.3 ps  +14.2 ps  1.89%, 1.81%
pusch_top-narrow-eco1    40    SIGNOFF PASS  +27.8 ps  +3.8 ps   1.89%, 1.81%
=======================  ====  ============  ========  ========  =============

signoff/pending was empty and the lock was compared in every run. The
record check held each run to runs/signoff.csv (runs 17, 18 and 25 for
1.0, runs 32 to 34 for 1.1). Coverage of the 1.1 bench: 98.8% of lines and
98.2% of branches in the partition, 99.1% and 98.2% at the tops; mutants
27 of 30 and 18 of 20 in the partition, 29 of 30 and 16 of 20 at each top.
The goal bench_discarded_slots read 2 in each 1.1 run.

Project checks in the 1.1 call, all passed (exit 0, 79 minutes): on each
1.1 revision, scan shift of 8 chains and 61,961 flops at the top and 4
chains and 7,174 flops in the partition with the 14 spare flip-flops off
the chains, four-state reset, latency bounds, and flat timing (base +6.7 ps
setup at SS and +12.8 ps hold at FF, narrowed +6.7 ps and +12.6 ps); the
own-cell drop of both tops; the set-release shapes on the ECO netlist (874,
759, 639 and 3,683 cycles from the marker); the bad cases of the 1.1 bench
on the 1.0 RTL and of the spare-flop scan rule; the ECO timer against the
1.0 tops' sign-off runs 36 and 37, hold from ``llr_tready`` at FF within
+0.02 ps (base) and +0.74 ps (narrowed), with the flow's own reading
caught at 8.29 ps apart; ``make handoff-1.1`` wrote and checked every view
of both 1.1 revisions.

3 Figures of the ECO
====================

The frozen check of run 38 against the 1.0 partition's final DEF:
cells_added 447 (181 cone cells, 9 registers, 257 spare cells),
cells_removed 92, cells_resized 0, cells_moved 0, nets_rerouted 612, with
placement, pins, outline and clock tree kept but for the listed cells.
The 257 spare cells are 0.51% of the 1.0 partition's 50,084 placed cells,
in 27 clusters of which 14 hold a spare flip-flop. Runs 39 and 40 found
the 1.1 tops' netlist, placement, pins and outline unchanged from the 1.0
DEFs (0 cells added, removed, resized or moved, 0 nets rerouted).
