.. ============================================================================
.. 026_release_call_2_0.rst : the release call of 2.0, alone
.. ============================================================================

=====================================================
Runs 74 to 76: the release call of 2.0, in one piece
=====================================================

1 The call
==========

``make signoff-2.0 SIGNOFF_RELEASE=--release SIGNOFF_JOBS=12`` ran from a
fresh clone of commit 2d08cd9 with an empty build folder, from 12:02 to
14:26 (144 minutes, ``signoff-2.0: 144 minutes``), and
ended with exit status 0. It built the 1.0 partition and tops that give the
grade its pins, then the grade's three layouts, and signed off each
configuration before the next was built. No other layout flow and no other
sign-off run shared the machine with it. Beside it ran bench simulations of
one to ten seconds each at two threads, light syntheses of the partition
at two threads, and four sign-off runs of the lock, design and bench
checks alone at two jobs.

==========================  =====  ========  ==========  =========  ================  ==========
Configuration               Run    Verdict   Setup (ps)  Hold (ps)  IR, VDD and VSS   Power (mW)
==========================  =====  ========  ==========  =========  ================  ==========
``pusch_carrier-1200``      74     PASS      +22.0       +13.7      0.77%, 0.74%      59.76
``pusch_top-1200``          75     PASS      +42.0       +13.3      1.93%, 1.84%      497.47
``pusch_top-narrow-1200``   76     PASS      +9.3        +15.8      1.93%, 1.85%      497.99
==========================  =====  ========  ==========  =========  ================  ==========

Every verdict above is SIGNOFF PASS with ``--release``, from the call itself;
each report's ``release`` flag is set. The figures are those of runs 70, 71
and 73 to the tenth of a picosecond and the hundredth of a percent, so the
clean rebuild gave the same layouts. The checks of both revisions
(``grade-checks-base``, ``grade-checks-narrow`` with the flat timing, the
clock arrival reports, the SLVT shares, scan shift and the latency bounds),
the feed points of both tops, the pin comparison and its bad cases, the
spare checks, the power figures and both hand-offs passed. The M7 share
gave the listed miss of design review H1 (M7 share of VDD 0.8754% at the base top and 0.8745% at the narrowed one, VSS 0.8018% and 0.7972%; record 025 gave the base 0.8751% and 0.8019% from its own ideal run), which the call reports
and does not fail on. The ``FAIL`` lines in the call's log are the bad
cases, each of which its target requires to fail.

2 The record
============

``--release`` refuses ``--record``, so the call did not write
runs/signoff.csv. Each run's own record check compared its figures with the
rows that runs/signoff.csv holds for its configuration (runs 70, 71 and 73)
and passed; those rows stay as they were recorded. No row was rewritten from
this call: that would take a second run of each configuration with
``--record``, which was not made.

3 The time of make signoff
==========================

``make signoff`` over the four releases 1.0 to 2.0 was not run as one call.
Its time was measured as the sum of the two calls that cover it, each from a
fresh clone with an empty build folder and alone on the machine: 177 minutes
for releases 1.0 to 1.2 on commit 215b263 (run record 024) and 144
minutes for 2.0 on commit 2d08cd9, 321 minutes in all. The 2.0
call rebuilds the 1.0 partition and tops for the pins, which the single call
would build once, so the sum counts them twice.
