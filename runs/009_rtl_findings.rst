.. ============================================================================
.. 009_rtl_findings.rst : two partition defects fixed after the RTL freeze
.. ============================================================================

===============================================
Run 13: Two Partition Defects Fixed in the RTL
===============================================

Two defects of the partition were reproduced with bench cases made for the
purpose, outside the repository, and fixed in the RTL (findings F1 and F2
of the design review). The bench and tests/cases are unchanged. The
directed bench runs for both are still to be written from the
specification.

1 Start positions after a copy (F1)
===================================

The exploratory case of runs 10 and 11 (grant table count 1 against the
partition's 2, one PRB, S = 11, L = 3) was rebuilt in several forms.
With DMRS in symbols 11 and 13, several hundred bundles with disagreeing
counts, random slot gaps of 0 to 30 cycles, missing commits and random
TREADY never fired an assertion. With the first hop holding data but no
DMRS symbol (DMRS in symbol 12, 13 or both), the assertion fired on the
first bundle whether or not the counts agreed:

::

    [1718000] %Error: llr_unit.sv:883: Assertion failed in pusch_tb.dut.g_carrier[0]
    .u_carrier.u_llr_path.u_llr_unit.a_params_settled: llr_unit: parameters changed
    less than 24 cycles before the repetition

The copy at the swap RE changes the active set, but only a repetition's last
RE or a drop marked the set's start positions stale. The background run
that computes them takes seven cycles a set, with the sets in turn, and the
estimate of the first hop normally hides it. A first hop without DMRS is
passed over, so the combiner issued the first RE 7 cycles after the copy,
on the old positions. With the assertion taken out, the rows then failed
("word change without its prefetched word").

A copy now marks the set stale like a drop, and the first RE waits for
fresh positions (12 cycles after the copy in the same case). The
assertion now checks that the positions were recomputed after the last
copy into the set. It fires at the same cycle on the old RTL.

The behaviour with disagreeing repetition counts was measured and is now
specified. A bundle whose grant table count is short keeps its set busy
until the next accepted swap, which drops it with no packet. With
min(Ncb, 4096) = 4096 the set was free between 450 and 500 cycles after the
swap RE. A bundle whose grant table count is long gives its packet after
the partition's count, and the later slots are discarded.

2 Interleaver rows too close (F2)
=================================

The stall of the specification's open item was reproduced with 16QAM, five
PRBs, 14 symbols, Zc = 12 and F = 6 (C = 600, Nv = 594, rows 6 positions
apart). Sets of C = 600 were then swept over the row distance, in both
directions, by the filler count (QPSK for one row pair, and 16QAM with
rows 0 and 2 at 4 and 8 positions). The following table gives the QPSK
outcome on the old RTL.

=====================  ===============  =================================================
Row ahead by           Row behind by    Outcome on the old RTL
=====================  ===============  =================================================
0, 2, 4, 6, 7          --               row assertion (word change without its prefetch)
8                      2, 4, 7, 8       no packet in 20,000 cycles (stall)
9 to 12, 14, 16, 20    9, 10, 12, 16    the model's packet
=====================  ===============  =================================================

With the filler start moved to 3 or 5, the rows 7 positions ahead stalled
instead of failing the row assertion.

The swap now checks the shadow set and refuses a set with rows closer than
12 positions, which keeps every supported grant (closest 12, one PRB with
one data symbol). The check runs over several cycles on the shadow
registers and adds one term to the swap's accept condition. Refused sets
of 11 positions and accepted sets of 12, in both directions, and the 16QAM
case above gave the outcome that the model predicts. In a stand-alone
simulation of the check, the RTL and the model's row_spacing_ok() agreed
on 5,407 parameter sets (random register fields, and five-PRB sets swept
over Zc 10 to 29 and F 0 to 59). The check took at most 18 cycles for an Nv
of 320 or more and 74 cycles in the worst set drawn.

3 Results
=========

The sign-off command's design and bench checks passed at both levels on the
changed RTL, and so did `python3 tests/test_model.py` (32 tests). The
following table gives synthesis of the partition before and after, from
build/pusch_carrier/synth/results.rpt.

==========================  ==============  ==============
Figure                      Before          After
==========================  ==============  ==============
Cells                       44,234          44,213
Cell area                   14,657.1 um2    14,697.7 um2
Registers                   7,088           7,165
==========================  ==============  ==============

The 77 new registers are the check's state and distances, the flag and
the counter. The floorplan stage of this branch was run on the new netlist
and sized the partition for 52.99% utilization (44,205 cells, 6,620.4 um2),
which widens the die from 189.378 to 190.134 um. On an outline held at the
old size the same cells give about 53.4%, inside the half point that the
utilization check allows. Nothing after the floorplan was run. The worst slack estimate of synthesis (ideal clocks, no
repair) is now the re_valid input with its fan-out of 66 (-198.2 ps),
whose logic did not change; the layout's repair buffers that net.

The coverage check of the partition passed with lines at 98.5% and
branches at 97.9% (98.7% and 98.0% in run 12). The bench never refuses a
set, so the refusal branch of the check and the read of register 20 are
among the points not reached, until the directed runs exist.

The partition's mutant check fails on this RTL with the present bench,
with 25 of 30 caught in the draw over all modules (26 needed) and the
control draw passing. Three of the eight survivors are in the new logic,
because no bench run refuses a set:

::

    survivor 5 (all): rtl/carrier_regs.sv:261: '!clear_set_refused' stuck at 0
    survivor 6 (all): rtl/row_spacing_check.sv:44: 'nprb == 3'd0' inverted
    survivor 98 (control): rtl/carrier_regs.sv:265: u_regs.set_refused_count[4] stuck at 0

The scratch case of section 2 (a refused 16QAM set, then STATUS and
REFUSED_SETS read before and after a W1C clear) fails with mutants 5 and 6
applied by hand. Mutant 98 needs 16 refusals to show. The check will pass
again only once the directed runs are in the bench, so CI fails on this
commit until then.

Not run for this change: layout after the floorplan and the rest of the
sign-off at either level, the top's coverage, gate simulation and the
equivalence proof. The flop count of section 9 of the specification (7,088) and the
scan chain lengths will change with the next layout.
