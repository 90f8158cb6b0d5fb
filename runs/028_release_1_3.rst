.. ============================================================================
.. 028_release_1_3.rst : partition mends, scan lock-up latches, one layout
.. ============================================================================

==========================================================================
Runs 78 to 83: Releases 1.3 and 2.1, Partition Mends and Scan Lock-Up
==========================================================================

Five defects of the partition RTL, found at the ports against the
specification, and one of the top's shift-mode timing are mended in
release 1.3. The mends are patches (eco/eco3) that the grade's copy applies
ahead of its own, so one netlist and one layout of each level, closed at
833 ps, is signed off at 889 ps as release 1.3 and at 833 ps as release
2.1.

1 Causes and mends
==================

The following table gives each defect, its cause in the 1.2 RTL and the
mend.

======================  ==========================================  ==========================================
Defect                  Cause                                       Mend
======================  ==========================================  ==========================================
Last hop of DMRS only   The LLR unit ended a repetition at its      The sequencer ends a repetition once,
frees the set early     last data RE and released the set, while    when its record's last hop is passed, for
                        the sequencer's record still waited for     the LLR unit too; a set stays busy while
                        the empty hop's estimate                    a live record refers to it
Set without data        No RE is issued, so no readout was queued   A record with no RE ends when the LLR
(C = 0) never reads     and the set stayed busy                     unit is idle and queues its readout of
out                                                                 zeros with +127 at the fillers
Row starts beyond Nv    C mod Nv and each next start used one       Bit-serial division for the offset and C
                        conditional subtraction; k0 - F was not     (8 or 9 cycles a set for the grants of
                        reduced                                     section 2, 22 at most); the circular step
                                                                    wraps at Nv - 1
Slot numbers not        slot0 was taken as written and the next     A reduction of one bit a cycle (9 cycles)
reduced                 slot subtracted slots a frame at most once  after each marker; 0 is taken as 128
Half-old, half-new      Each 16-bit half went into the shadow set   The low half is held and both halves are
register copy           as it arrived                               written together with the high half
pclk flops in chain 4   Hold between pclk and clk was waived in     Hold waived in mode func only; a DLLx1
untimed for hold in     every mode, and no lock-up element stood    lock-up latch on the launching clock at
mode shift              at the domain changes                       each change of domain in a chain
======================  ==========================================  ==========================================

The sign-off takes twelve bench runs at most, so each mend's scenario is
appended to one of the twelve runs, after a reset: last hop of DMRS only to
``swaps``, slot numbers to ``tracker``, register halves around the copy to
``grants``, row starts to ``spacing`` and sets without data to
``store_limit``. ``make eco3-bench`` passes all twelve on the mended RTL;
``make check-eco3-bench-fails`` runs the five changed runs on the 1.2 RTL,
where each fails:

::

    +test=swaps         BENCH FAIL 10 errors in test swaps
    +test=tracker       BENCH FAIL 10 errors in test tracker
    +test=grants        BENCH FAIL 9 errors in test grants
    +test=spacing       BENCH FAIL 10 errors in test spacing
    +test=store_limit   BENCH FAIL 2 errors in test store_limit

The scan shift simulation follows the latches, fails a change of clock
without one, and pulses pclk a quarter period late and early as well as in
phase; the netlist case without latches (tests/cases/unlocked_scan) fails
it. In mode shift the SDC keeps the hold checks between the domains and
waives only the hold of the flip-flops' D pins, which carry nothing with
scan_en high.

2 Layouts
=========

The grade's flow laid out the mended RTL in its copy at four threads. The
partition closed with more margin than release 2.0's (+32.7 ps at SS after
the ECO step, against +22.0 ps), and the stitch put two latches in top
chain 4 (``scan_lockup_4_0`` on clk in front of the pclk segment,
``scan_lockup_4_1`` on pclk behind it).

The narrowed top's global placement left ``scan_lockup_4_0`` far from its
launching flip-flop, so the wire through six repair buffers reaches the
latch 27.4 ps into its open phase at SS by the flow's timer (18.5 ps in the
sign-off, of the 362.1 ps that the latch can lend). That path borrows
from the latch, which the timer reports as 0.0 ps; the next path of the
narrowed top has +35.5 ps in the sign-off. The path carries data only in
scan shift. A placement step that put each latch back beside its
launching flip-flop before repair was tried twice: applied to both tops it
changed the base netlist that the narrowed top is placed from, and that
narrowed layout stopped 97.5 ps short at global route; applied to the
narrowed top alone it closed 51.4 ps short on the register bus into
partition 7. The step was taken out, and both tops are the first layouts
again, which the flow rebuilt with the same figures at every stage.

The 1.125 GHz constraints first kept release 1.0's six clk cycles from the
chain ends to the scan ports in mode func, and the base top at 1.125 GHz
missed by 59.0 ps on the path to ``scan_out[6]``. Release 1.3 takes the
grade's seven cycles, which the parent applies in mode func (integration
notes, section 14).

3 Sign-off
==========

Each configuration was signed off with ``--record``, the partitions first,
two runs at a time in worktrees of the same commit sharing one build folder,
so that each wrote its own rows of runs/signoff.csv; the rows were merged
afterwards. The following table gives the results.

============================  =====  ========  ==========  =========  ================  ==========
Configuration                 Run    Verdict   Setup (ps)  Hold (ps)  IR, VDD and VSS   Power (mW)
============================  =====  ========  ==========  =========  ================  ==========
``pusch_carrier-1200``        78     PASS      +32.6       +14.5      0.70%, 0.84%      59.85
``pusch_carrier-1125``        79     PASS      +60.4       +14.5      0.66%, 0.77%      56.10
``pusch_top-1200``            80     PASS      +22.6       +13.0      1.93%, 1.85%      498.45
``pusch_top-1125``            81     PASS      +78.6       +13.0      1.93%, 1.85%      497.28
``pusch_top-narrow-1200``     82     PASS      +0.0        +13.1      1.93%, 1.86%      498.10
``pusch_top-narrow-1125``     83     PASS      +9.5        +13.1      1.93%, 1.86%      496.94
============================  =====  ========  ==========  =========  ================  ==========

The narrowed top's setup is the lock-up latch's path of section 2 at both
clocks (+9.5 ps at 889 ps, where the next path has +91.5 ps). The
base top's worst path is an RE input (``re6_data[16]``); the partition's is
inside it. Each 1.3 top's level check took the partition run of 2.1
(``pusch_carrier-1200``), which holds the same layout and RTL, so its power
counts every partition at 59.85 mW and is high by up to 30 mW. Mutants
caught 28 of 30 (control 18 of 20) at the partition and 27 of 30 (control 15
of 20, 14 of 20 at 1.125 GHz) at the tops; release 2.0 had 28 of 30 and 16
of 20 at the tops.

4 Checks
========

The grade's checks ran on the new layouts (``make grade-checks-base
grade-checks-narrow grade-check-pins grade-check-pins-fails
grade-check-feed-points grade-check-feed-points-narrow grade-checks-spares``),
and the 1.3 bench checks on the mended RTL.

==========================================  ==========================  ==========================
Check                                       Base top                    Narrowed top
==========================================  ==========================  ==========================
Flat timing at SS, func and shift           +23.0 ps, +128.7 ps         -0.0 ps (latch), +162.4 ps
Flat timing at FF, setup func and shift     +236.1 ps, +393.2 ps        +174.9 ps, +415.0 ps
Flat timing at FF, hold                     +13.0 ps                    +13.1 ps
Port registers against the block mean, SS   inputs +0.3, outputs +5.3   inputs -16.1, outputs -3.8
SLVT share, own and all                     24.4%, 14.4%                21.7%, 14.2%
Scan shift (three clock phasings)           63,138 flops, 2 latches     63,138 flops, 2 latches
Latency bounds on the netlist               5 / 11 to 12 cycles         5 / 11 to 12 cycles
Pins against the 1.0 top                    1,225 unmoved               1,225 unmoved
Farthest own register from a spare cluster  141.0 um, bound 68.1: FAIL  64.4 um, bound 62.3: FAIL
==========================================  ==========================  ==========================

The partition's SLVT share is 13.6%, its utilization 53.57% and its
farthest register from a spare cluster 29.1 um; its scan shift passes with
4 chains and 7,227 flops. The dropped set in the grants run was free 581
cycles after the marker on the RTL, and the set-release shapes passed on
the 2.1 netlist (``release_late`` 3,684 cycles, against 3,683 on the RTL).
Every bad case of these targets failed as it must, the lock-up case of the
scan shift simulation among them.

The spare check fails on both tops. The clusters are placed at global
placement, where the base top's farthest register stood 69.6 um from a
cluster; a link repeater register of partition 2 (``part_valid``) then
moved during repair, to 141.0 um. Release 2.0's flow gave 62.7 um at global
placement and 62.5 um at the end on its layout. Placing the base top's
clusters again on the placed registers, as the narrowed top does, needs new
layouts of both tops and was not run.

5 Not run, and weaknesses
=========================

- No release call of 1.3 or 2.1 (``--release``) was made.
- The hand-off SDC at 1.125 GHz is not generated: the hand-off of the
  layouts is the grade's, at 833 ps, and release 1.3 takes the constraints
  of build/eco3/source.
- Slots a frame of 0 is taken as 128 by the RTL; the reference model
  divides by zero there and no bench case covers it.
- The row-start scenario checks no LLR value for the two shapes whose coded
  bits exceed the circular buffer, which section 2 leaves undefined; the
  mended RTL matched the model at every position in the engineering runs.
- The register-halves scenario sweeps EQ, SCRAMBLE, PRB and SLOT; GRANT,
  DMRS, LDPC and FILLER restart the row check, so a copy between their
  halves is refused rather than mixed, and is not swept.
- Under Verilator the twelve runs took 32 to 36 s together against the
  sign-off's 40 s.
- While the mends were written, one engineering note held that the
  sign-off's timer disables a clock gate's clock arc with test_mode at 1,
  which would leave the partition's gated registers untimed in mode shift.
  It was not checked here; the sign-off's own notes state that it times
  such registers.
