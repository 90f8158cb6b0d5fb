.. ============================================================================
.. 023_release_call_1_2.rst : the release call over releases 1.0 to 1.2
.. ============================================================================

=====================================================
Runs 51 to 58: the release call over 1.0, 1.1 and 1.2
=====================================================

1 The call
==========

``make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=10`` ran from a fresh
clone of commit cf364c0, the lock of the grade on top of release 1.2's
commits, with an empty build folder, from 14:01 to 18:25 (264 minutes), in
one piece. Old build folders had been removed first, and the disk did not
fill. The grade's layout and sign-off runs and a CI run shared the machine with
the call.

==========================  =====  ===========  ============  =========  ===============
Configuration               Run    Verdict      Setup (ps)    Hold (ps)  IR, VDD and VSS
==========================  =====  ===========  ============  =========  ===============
``pusch_carrier``           51     PASS         +8.2          +14.0      0.63%, 0.64%
``pusch_top``               52     PASS         +43.3         +14.2      1.90%, 1.81%
``pusch_top-narrow``        53     PASS         +27.4         +3.8       1.90%, 1.82%
``pusch_carrier-eco1``      54     PASS         +8.4          +14.0      0.63%, 0.64%
``pusch_top-eco1``          55     PASS         +43.3         +14.2      1.89%, 1.81%
``pusch_top-narrow-eco1``   56     PASS         +27.8         +3.8       1.89%, 1.81%
``pusch_top-eco2``          57     PASS         +42.9         +14.2      1.89%, 1.81%
``pusch_top-narrow-eco2``   58     PASS (2)     +27.8         +4.6       1.89%, 1.81%
==========================  =====  ===========  ============  =========  ===============

Every verdict above is with ``--release``; (2) is the repeat of run 58 of
section 2. The checks of 1.0 (``make checks``,
``checks-narrow``, the feed points), ``make handoff``, the checks of 1.1
with the ECO timer's agreement and its bad case, ``make handoff-1.1``, the
checks of 1.2 on the base revision and ``make handoff-1.2`` passed. The bad
cases that the log shows failing (the 1.1 bench on the 1.0 RTL, the ECO
timer's reading of the 1.0 flow) are those that must fail, and their targets
passed.

Run 58 did not end. After 328 s, with 20 of its checks passed, the kernel's
out-of-memory killer stopped it (``Out of memory: Killed process 32146
(python3) ... anon-rss:8757204kB``): the grade's sign-off runs of the top,
each near 9 GB, were running beside it on the 47 GB machine. The 1.2 steps
that read run 58 then failed for want of its files
(``ir_own_cells: FAIL, build/signoff/pusch_top-narrow-eco2/ir/VSS.voltage.csv
is missing``, ``power_figures: FAIL, build/signoff/pusch_top-narrow-eco2/report.json
is missing``), and the call ended with ``signoff: a build, a sign-off run
or a check failed``.

2 Run 58 repeated
=================

``signoff run signoff/pusch_top-narrow-eco2.toml --release -j 4`` was
started again in the same clone and build folder at 18:50, once the grade's
top run had freed its memory, and gave SIGNOFF PASS with ``--release`` (setup +27.8 ps, hold +4.6 ps, IR 1.8936%, 1.8143%). The 1.2 steps that failed for want of run 58
(``check-eco2-ir-own`` on the narrowed top, ``power-figures``) were not
repeated.

An uninterrupted release call in which every configuration of 1.0 to 1.2
passes is therefore still to be run, on a machine that runs nothing else
beside it: the call needs some 9 GB for each top's sign-off run.
