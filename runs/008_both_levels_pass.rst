.. ============================================================================
.. 008_both_levels_pass.rst : both levels signed off from make signoff
.. ============================================================================

==================================================
Runs 10 and 11: Both Levels Pass From make signoff
==================================================

`make signoff SIGNOFF_RECORD=--record` was run on commit 58c81a5. It
removed both levels' builds, synthesized and laid out both from the
committed files, ran the whole sign-off command on the partition and then
on the top, and then ran the project's own checks. Both runs gave SIGNOFF
PASS and every check passed; runs/signoff.csv holds the figures of both.

Three changes since run 9 led there.

- The top's equivalence and RTL checks failed on 8 of 848 macro inputs
  (each partition's `scan_in[0]`), because the stitch step put the top's own
  scan flops ahead of the partitions' chains. `[[inserted]]` takes only the
  top's own ports; a retry with a partition pin pattern in it gave
  "matches no port of the final netlist". The stitch step now splices the
  top's segment in front of `scan_out[k]` where `scan_in[k]` already feeds
  the partitions, so their scan inputs keep the drivers that the RTL gives
  them. Both checks then passed (6 of 6 items), and the two 'tool:' rows
  left signoff/pending.
- The first version of that splice moved the `scan_out` port onto a new
  net. The netlist writer then renamed the old net, and the parasitics no
  longer matched it ("net scan_out[0] has no pin output1214:Y"); the new
  flat timing check counted 31 such nets. The old driver now moves to a net
  of its own and the port keeps its net, and no loaded driver is left
  without parasitics.
- The clock tree's skew bound is a layout tool option that OpenROAD lacks,
  so it now comes from a hook in tools/. The partition's figures moved by
  less than the record's 2% (setup +25.9 to +18.3 ps, hold +12.9 to
  +13.2 ps at the last recorded run).

The following table gives the figures of both runs, from
build/signoff/NAME/report.json of this run.

==========================  =================  =================
Figure                      pusch_carrier      pusch_top
==========================  =================  =================
Verdict                     PASS, 28 checks    PASS, 29 checks
Setup slack, SS             +18.3 ps           +44.2 ps
Hold slack, FF              +13.2 ps           +14.1 ps
Shift mode setup, hold      +5,163, +13.2 ps   +257.3, +14.1 ps
Clock latency, skew         220, 14.6 ps       525, 30.0 ps
Static IR drop              0.63%              1.00%
Router violations, DRC      0, 0               0, 0
Power, workload             56.3 mW            467.2 mW
Cells placed                49,611             28,762 own
Mutants, all and control    27/30, 17/20       29/30, 17/20
Coverage, lines, branches   98.6%, 97.9%       98.8%, 98.0%
==========================  =================  =================

Some lines of the two runs' output follow, partition first.

::

    PASS  slack        36 of 36 items passed, 229 s
    PASS  drc          3 of 3 items passed, 792 s
    PASS  rtl          7 of 7 items passed, 976 s
    PASS  mutants      2 of 2 items passed, 1006 s
    SIGNOFF PASS pusch_carrier: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  rtl          6 of 6 items passed, 99 s
    PASS  equiv        6 of 6 items passed, 136 s
    PASS  slack        36 of 36 items passed, 356 s
    PASS  drc          3 of 3 items passed, 1975 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS pusch_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable in a run made with --record, whose
figures it writes.

The project's checks from the same make call passed. The following table
gives their results.

=======================================  ======================================
Check                                    Result
=======================================  ======================================
Flat timing, SS func                     setup +8.8 ps, hold +34.8 ps
Flat timing, FF func                     setup +277.3 ps, hold +13.8 ps
Flat timing, SS and FF shift             setup +282.4 ps, hold +13.8 ps
Scan shift, partition                    4 chains of 1,772, 0 wrong
Scan shift, top                          8 chains of 7,659 or 7,660, 0 wrong
Reset, four-state                        no unknown control output, both levels
Latency bounds                           4 of 6 cycles, 12 of 12 cycles
SLVT share                               17.4%, 24.9% and 17.9% in all
Utilization at the floorplan             52.99% (final density 57.69%)
Channels                                 8.48 to 9.98 um
=======================================  ======================================

Flat setup at SS inside the partitions (+8.8 ps) is 9.5 ps below the
partition's own figure, and flat hold at FF (+13.8 ps) 0.6 ps above it.
The flat check reads the layout flow's parasitics, the sign-off command its
own extraction. 1,489 drivers with no load (unused adder carries, mostly)
have no parasitics and are left out of its annotation count.

The global route of the top still ends with 0.2% of the die above
capacity at the spine junctions (tightest 119%); detailed routing cleared
it with no marker, as in run 9.

Not checked in these runs: clock-pin slew by a project script, because the
constraints set no slew limit. The sign-off command's electrical check
holds every pin to 0.32 ns, clock pins included, and the clock slew
figures are 26.6 and 25.0 ps.

1 Surviving mutants
===================

Both levels pass their mutant bars, and ten mutants survive, the same ten
as in runs 8 and 9 since neither RTL nor bench changed. Each was run
through all twelve bench runs with an output monitor that records every
port of the partition, or every AXI and APB output of the top, on every
cycle, and compared with the unmutated design. The monitor and those
builds were made outside the repository and are not committed. Nine
mutants gave identical outputs in every run, and the top's mutant 98
differed only in APB read data while PSEL is low. The following table
gives the conclusion for each. An "equivalent" entry rests on reading the
RTL, not on a proof.

=====  =====  =================================  ==============================================
Level  No.    Mutation                           Conclusion
=====  =====  =================================  ==============================================
part.  2      scale unit idle ignores pending    equivalent: the pending energy with the
                                                 normalizer idle lasts one cycle, while the
                                                 tracker still writes its bundle words
part.  8      filler step, bit 13 of v + 1       equivalent: the filler field has 13 bits
part.  18     LLR unit clock gate enable at 1    no output can differ (gated registers only
                                                 capture unread inputs or hold)
part.  96     dropped record at hop 0            one cycle later, same state: the
                                                 specification fixes no such timing
part.  98     readout queue pop inverted         equivalent: a set is never pushed while queued
part.  110    word ready ignores a drop          caught since commit 2437a0b (section 2)
top    3      store re-read held at 0            equivalent: the re-read gets the same words
top    95     switch rule outside PHASE_RUN      equivalent: the rule is redundant with the
                                                 prefetch wait (40 filler positions tried)
top    98     APB read data outside transfers    differs only while PSEL is low, where APB
                                                 defines no value
top    111    combiner r_held load inverted      equivalent: issues are 2 or more cycles apart
=====  =====  =================================  ==============================================

In one exploratory case with the grant table's repetition count (1) below
the partition's (2), the unmutated design fired the LLR unit's assertion
that its parameters changed less than 24 cycles before a repetition. The
store_limit run programs the same mismatch on purpose, to force a dropped
bundle, and passes. The exploratory case (one PRB, S = 11, L = 3) was not
analysed further and is not in the bench.

2 Mutant 110
============

Partition mutant 110 issues one RE of a dropped record in the cycle after
the drop. It shows only when the drop falls within about a cycle of the
combiner opening hop 1 of a repetition, with hop 0 holding DMRS alone. A
swap cannot cut a bundle at the top with consistent programming, because
the grant table holds a commit until the repetitions are used up. The drop
comes instead from section 4 of the specification: the next slot's ingest
reaches RE-buffer words that the slot before has not released, so that
slot's bundle is dropped.

The bench's twelve runs are the most that the design check allows, so the
sweep was added to the swaps run (commit 2437a0b). On carrier 0 it sends 40
pairs of single-slot bundles (one PRB, MCS 1, S = 11, L = 3, DMRS in
symbols 11 and 13), with the second marker 6 to 25 cycles after the first,
each delay in both cycle phases. After each pair the bench reads the
dropped count, which may rise by at most one. A dropped bundle must not
have started its packet, every other bundle must give its exact packet,
and both outcomes must occur (25 dropped and 15 kept). The swaps run grew
from 28,901 to 79,171 cycles.

With the mutant the bench fails ("counts 18 dropped bundles, expected 16 or
17"), and later packets differ. The function checks were run again on
commit 2437a0b at both levels (run 12, `--only
design,bench,coverage,mutants,gatesim`), and all passed. The following
table gives their figures against runs 10 and 11.

==========================  ====================  ====================
Figure                      pusch_carrier         pusch_top
==========================  ====================  ====================
Mutants, all                27/30, unchanged      29/30, unchanged
Mutants, control            17/20 to 18/20        17/20, unchanged
Coverage, lines             98.6% to 98.7%        98.8% to 98.9%
Coverage, branches          97.9% to 98.0%        98.0% to 98.1%
Bench, gatesim              pass                  pass
==========================  ====================  ====================
 The margin is thin: about four of the 40
pairs fall in the window that shows the mutant, so a later change of the
bench's timing could lose the catch without a check failing.
