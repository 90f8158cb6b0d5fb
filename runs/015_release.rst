.. ============================================================================
.. 015_release.rst : release 1.0 of both revisions
.. ============================================================================

==================================
Runs 26 to 28: Release 1.0
==================================

Release 1.0 was made by one call of

::

    make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=12

on commit 5028af0, in a fresh clone with an empty build folder. The call
synthesized and laid out both levels of the base revision to GDS, wrote
the partition's views one corner a session, placed the narrowed top again
from the base top's final netlist (`make narrow`), ran the sign-off command
with `--release` on `pusch_carrier`, `pusch_top` and `pusch_top-narrow`,
every project check of both revisions, and `make handoff`. It took
74 minutes and ended with exit 0. signoff/pending was empty, there is
no tb/pending, and the lock check compared the locked limits in every run.

1 Verdicts
==========

The following table gives each configuration's verdict and main figures.

=====================  =============  ========  ========  =============  ==========
Configuration          Verdict        Setup SS  Hold FF   IR drop        Die um2
=====================  =============  ========  ========  =============  ==========
pusch_carrier          SIGNOFF PASS   +8.2 ps   +14.0 ps  0.63%, 0.64%   22,498
pusch_top              SIGNOFF PASS   +43.3 ps  +14.2 ps  1.90%, 1.81%   214,405
pusch_top-narrow       SIGNOFF PASS   +27.4 ps  +3.8 ps   1.90%, 1.82%   210,013
=====================  =============  ========  ========  =============  ==========

The IR figures are VDD and VSS with the SoC feed, against 1.0% for the
partition and 2.0% for each top. The record check found every main figure
of each run equal to runs/signoff.csv, which holds runs 17 and 18 for the
base levels and run 25 for the narrowed top, so that file holds the figures
of this release. The layouts are the same as in those runs, because every
stage repeats exactly at its thread count.

The following lines are from the runs.

::

    SIGNOFF PASS pusch_carrier: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pusch_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pusch_top-narrow: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: 74 minutes

2 Project checks
================

Every project check passed in the same call. The following table gives
their figures.

===================================  =============================  ==============================
Check                                Base                           Narrowed
===================================  =============================  ==============================
Flat timing, setup SS, hold FF       +6.7 ps, +13.2 ps              +6.7 ps, +14.1 ps
Scan shift                           4 chains of the partition,     8 chains, 61,889 flops
                                     8 of the top, 61,889 flops
Four-state reset                     pass at both levels            pass
Latency bounds on the netlists       pass                           pass
Partition utilization                53.36%                         53.36% (same partition)
Channels                             pass                           pass, at most 8.478 um
Pins against the base                --                             pass (west, north, south kept)
Top's own cells, IR drop             0.61%, 0.62%                   0.67%, 0.64%
Feed points against the layout       match                          match
Set release, bench probe             576 and 1,250 cycles against   --
                                     16,397
===================================  =============================  ==============================

Every bad case of the project's checks was caught, and `make handoff`
wrote and checked the views of both revisions under build/handoff/.

3 Not checked
=============

- The narrowed partition of the earlier trial was not carried on, because
  the narrowed top holds the base partition (run record 014).
- The fakeram macros have a typical view only, so paths through them and
  the IR figures are estimates (Integration Notes, section 7).
- The surviving mutants of runs 17 and 18 survive again. Their analysis is
  in run record 010.
