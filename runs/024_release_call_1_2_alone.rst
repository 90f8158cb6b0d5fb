.. ============================================================================
.. 024_release_call_1_2_alone.rst : the release call over 1.0 to 1.2, alone
.. ============================================================================

=====================================================================
Runs 62 to 69: the release call over 1.0, 1.1 and 1.2, in one piece
=====================================================================

1 The call
==========

``make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=12 GRADE_CONFIGS=``
ran from a fresh clone of commit 215b263 with an empty build folder, from
20:17 to 23:14 (177 minutes, ``signoff: 177 minutes``), and ended with exit
status 0. ``GRADE_CONFIGS=`` leaves the grade out, so the call covers
releases 1.0 to 1.2 alone. No layout flow and no other sign-off run shared
the machine with it. Beside it ran, niced: timing sessions of the grade's
flat block of about 30 s and at most 4.2 GB each, two extractions of the
grade's final layouts of under 20 s, and clock tree steps of the grade's top
on its saved placed database of about 15 s and 1.2 GB each (run record
025). The call's largest process held 11.7 GB.

==========================  =====  ========  ==========  =========  ================  ==========
Configuration               Run    Verdict   Setup (ps)  Hold (ps)  IR, VDD and VSS   Power (mW)
==========================  =====  ========  ==========  =========  ================  ==========
``pusch_carrier``           62     PASS      +8.2        +14.0      0.63%, 0.64%      56.46
``pusch_top``               63     PASS      +43.3       +14.2      1.90%, 1.81%      468.21
``pusch_top-narrow``        64     PASS      +27.4       +3.8       1.90%, 1.82%      468.33
``pusch_carrier-eco1``      65     PASS      +8.4        +14.0      0.63%, 0.64%      56.34
``pusch_top-eco1``          66     PASS      +43.3       +14.2      1.89%, 1.81%      466.98
``pusch_top-narrow-eco1``   67     PASS      +27.8       +3.8       1.89%, 1.81%      467.09
``pusch_top-eco2``          68     PASS      +42.9       +14.2      1.89%, 1.81%      466.99
``pusch_top-narrow-eco2``   69     PASS      +27.8       +4.6       1.89%, 1.81%      467.11
==========================  =====  ========  ==========  =========  ================  ==========

Every verdict above is SIGNOFF PASS with ``--release``, from the call
itself; each report's ``release`` flag is set and its list of checks not
run is empty. The checks of 1.0 (``make checks``, ``checks-narrow``, the
feed points), ``make handoff``, the checks of 1.1 with the ECO timer's
agreement, ``make handoff-1.1``, the checks of 1.2 of both revisions with
the drop at the top's own cells, the power figures and ``make handoff-1.2``
passed (``signoff-1.1: 63 minutes``, ``signoff-1.2: 50 minutes``). The
``FAIL`` lines in the call's log are the bad cases, each of which its
target requires to fail.

2 The record
============

``--release`` refuses ``--record``, so the call did not write
runs/signoff.csv. Each run's own record check compared its main figures
with the rows that runs/signoff.csv holds for its configuration and passed
within the 2% that the check allows; those rows stay as they were
recorded before. The runs are listed in the runs table (Sanukite-PUSCH Runs, note 16). No
row of runs/signoff.csv was rewritten from this call: that would take a
second run of each configuration with ``--record``, which was not made.
