.. ============================================================================
.. 017_hold_correlation.rst : hold at FF between the flow and sign-off
.. ============================================================================

============================================
Runs 30 and 31: Hold Correlation of the Tops
============================================

The LLR handshake input ``llr_tready`` reaches the merge's registers at the
east end of the spine. Its input delay counts from the top register nearest
the mean clock arrival, so its hold slack is the skew between that register
and the merge's capture flop, less the path itself. On the 1.0 narrowed top
the flow's final report read hold at FF +12.1 ps on ``llr_tready`` into
``u_llr_merge.after_last[3]``, and sign-off run 28 read +3.8 ps on the same
path. Runs 30 and 31 trace the difference on both 1.0 tops and hold a
corrected timer for the ECO of release 1.1 to sign-off. They were made on
commit 0c92e84 from a copy of the 1.0 build folder, which holds the final
databases of runs 27 and 28 and the sign-off runs themselves.

1 Cause
=======

The difference lies in the parasitics. The flow's finish extracts the top
with the layout tool's own extraction. Sign-off writes the DEF into a new
database, sets the platform's cut resistances and extracts it with OpenROAD
and the platform's rules file. The layout tool's SPEF gives the clock nets
less delay, and the difference grows along the tree, so that the late merge
flops gain more than the register near the mean. The following table gives
the narrowed top's path from the two 1.0 reports, in ps.

============================================  ===============  ===============  ==========
Point                                         Flow report      Sign-off run 28  Difference
============================================  ===============  ===============  ==========
Reference register's clock (input delay 0)    304.3            325.5            +21.2
Data at ``after_last[3]/D``                   378.3            398.1            +19.8
Capture clock at ``after_last[3]/CLK``        350.3            378.5            +28.2
Library hold time                             7.9              7.8              -0.1
Slack                                         +12.1            +3.8             -8.3
============================================  ===============  ===============  ==========

Each other reading was changed alone on the 1.0 databases, by the same
timer, and none moved this path by more than the choice of reference
register below:

- SPEF read once or for each corner gave +12.11 ps both ways.
- Sign-off's SPEF of SS, TT and FF is one file, because ASAP7 has a single
  set of extraction rules. The flow's two corners likewise share their RC,
  and no corner reads a minimum RC.
- The partition's views were written one corner a session, without the
  driving cell, and both timers read the same FF view. The path does not
  cross a partition.
- Sign-off reads the committed SDC. ``llr_tready`` has input delays of 0
  and 311 ps against the mean clock arrival, a BUFx2_ASAP7_75t_R driver and
  5 fF output loads, as the top's ``[[timing.port]]`` entries require.
- Clocks propagate in both, and the partition's insertion delay comes from
  its view in both.
- Sign-off holds ``scan_en`` and ``test_mode`` at 0 in the functional mode,
  where the flow leaves them free. This path did not move (+3.64 ps both
  ways).
- With SS and FF in one session the port budgets' reference register is
  the one nearest the mean at both corners. Sign-off loads one corner a
  session, which moved the path by +0.9 ps on the narrowed top and +1.1 ps
  on the base.

The following table gives hold at FF on ``llr_tready`` after each step,
in ps. For the base top the figure is the worst endpoint whose worst path
starts at ``llr_tready``, as sign-off lists it, which the flow's report does
not show. The flow's reading was repeated by the timer with the flow's SPEF,
and gave the report's worst figures exactly (setup at SS +37.4 and +49.2 ps,
hold at FF +14.5 and +12.1 ps).

================================================  ===========  ============
Reading                                           Base         Narrowed
================================================  ===========  ============
Flow's SPEF, SS and FF in one session, enables    +56.48       +12.11
free (the 1.0 final report)
Sign-off's SPEF, same session                     +51.10       +3.64
And the functional mode's case analysis           +51.10       +3.64
And one corner a session (corrected timer)        +52.18       +4.56
Sign-off, runs 27 and 28                          +52.16       +3.82
================================================  ===========  ============

The last 0.74 ps on the narrowed top come from the layout tool's timer,
which takes another register nearest the mean as reference
(``u_cfg_fabric.return_word[52]`` at 326.20 ps against
``g_carrier[7].u_extractor.re_word[106]`` at 325.46 ps). The SPEF itself
equals sign-off's on both tops, line for line apart from the date.

2 Corrected timer
=================

``eco/eco1/signoff_timing.tcl`` holds two procs for any ECO session that has
read the corners' views and a database. ``read_signoff_parasitics FOLDER``
writes the session's layout as DEF, extracts it with OpenROAD as sign-off
does (``eco/eco1/extract.tcl``) and reads the SPEF for every corner.
``read_signoff_constraints MODE`` sets the sign-off mode, reads the SDC and
reads the SPEF again, because the port budgets fix each net's reduced model
while they measure the clock arrivals.

``eco/eco1/final_timing.tcl`` times one corner a session with these procs.
``make eco1-timer-1.0`` (``eco/eco1/timing.mk``) runs it at FF and SS on
each 1.0 top and fails unless hold at FF on ``llr_tready`` is within 2 ps of
the sign-off run. ``ECO1_TIMER_FROM`` names the build folder that holds the
1.0 databases and sign-off runs (``build`` by default). The target took
34 s with ``-j2`` and 62 s without, of which each top's extraction is
about 15 s.

3 Figures
=========

The following table gives the three readings of each 1.0 top, in ps, from
runs 30 (base) and 31 (narrowed) and the sign-off runs of release 1.0. The
flow's reading is the timer's with the flow's SPEF, both corners in one
session and the enables free. Its worst figures equal the 1.0 final reports.

===========================  ===========  ==========  ===========  ============
Top and reading              Hold FF,     Hold FF     Setup SS     Setup SS on
                             llr_tready   worst       worst        llr_tready
===========================  ===========  ==========  ===========  ============
Base, flow 1.0 reading       +56.48       +14.54      +37.44       +37.44
Base, corrected timer        +52.18       +14.17      +40.30       +40.30
Base, sign-off run 27        +52.16       +14.17      +43.31       +43.31
Narrowed, flow 1.0 reading   +12.11       +12.11      +49.17       +105.73
Narrowed, corrected timer    +4.56        +4.56       +27.47       +109.67
Narrowed, sign-off run 28    +3.82        +3.82       +27.39       +112.67
===========================  ===========  ==========  ===========  ============

The timer reads setup at SS up to 3 ps worse than sign-off, because the
layout tool's timer computed one AO332x1 arc on the base top's
``llr_tready`` path 4.1 ps slower. The flow's own reading was 21.8 ps
optimistic on the narrowed top's setup at SS.

::

    pusch_top          FF     hold_llr_tready         +52.18       +52.16       +0.02  judged
    timer_agrees: pass, pusch_top hold from llr_tready at FF within 2.0 ps of sign-off (+0.02 ps)
    pusch_top-narrow   FF     hold_llr_tready          +4.56        +3.82       +0.74  judged
    timer_agrees: pass, pusch_top-narrow hold from llr_tready at FF within 2.0 ps of sign-off (+0.74 ps)

4 Bad case
==========

``make eco1-timer-1.0-case`` reads the narrowed top as the 1.0 flow's
final report does, with the flow's SPEF, both corners in one session and
the scan enables free. It passes only when the comparison fails, which it
did in 7 s:

::

    pusch_top-narrow   FF     hold_llr_tready         +12.11        +3.82       +8.29  judged
    timer_agrees: FAIL, pusch_top-narrow: hold from llr_tready at FF is +12.11 ps against sign-off's +3.82 ps, +8.29 ps apart (limit 2.0 ps)
    eco1-timer-1.0-case: the flow's parasitic reading was caught

5 The 1.0 flow
==============

The offset of the 1.0 flow's final report is known and is left as it is.
``flow/`` is unchanged, so that make rebuilds the signed-off 1.0 databases,
whose stages repeat exactly at their thread count. The ECO's repairs and
reports read parasitics and constraints through the procs of section 2.
No constraint was changed.

6 Not checked
=============

- The timer ran on the 1.0 databases only, not yet on an ECO database, and
  ``eco/eco1/timing.mk`` is not yet included by ``eco/eco1.mk``. The runs
  named it on make's command line.
- The shift mode and the TT corner were not timed. Sign-off's shift figures
  equal its functional ones on both tops.
- Only hold at FF on ``llr_tready`` is held to 2 ps. The other figures are
  printed beside sign-off's.
- The partition was not compared.
- An ECO session with SS and FF loaded together chooses the port budgets'
  reference over both corners, which read +3.64 ps on the narrowed top.
