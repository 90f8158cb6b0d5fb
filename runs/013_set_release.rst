.. ============================================================================
.. 013_set_release.rst : set release after a repetition mismatch, in cycles
.. ============================================================================

==================================================
Run 19: Set Release After a Repetition Mismatch
==================================================

The specification frees the set of a bundle dropped after a repetition
mismatch within min(Ncb, 4096) / 8 + 100 cycles of the swap RE, when no
other readout is queued. The grants run of the bench checked this only by
STATUS reads over APB, which resolve it to one read (90 cycles). The bench
now counts it in clk cycles on commit 35c04b8 of branch tbrel, and the
figure is met with no margin on the sign-off's trajectory.

1 Measurement
=============

The probe (scripts/set_release/set_release_probe.svh) is included into the
bench when SET_RELEASE_PROBE is defined. It takes the edge at which the
marked slot marker reaches the partition's input with ``re_swap``, and the
edge at which the partition's ``u_sequencer.busy`` bit of the dropped set
falls (STATUS bits 9 and 10). The difference is checked against the bound
that the case file gives, and the run prints one line and fails when it is
over. The count from the top's RE port is printed beside it, two cycles
more. The STATUS read check is unchanged.

The probe reaches inside the design, which the sign-off bench may not do,
so it is built only by the project's own targets. The following table
gives them.

============================  ===============================================  =================
Target                        Run                                              Expected
============================  ===============================================  =================
check-set-release             grants on the RTL                                pass
check-set-release-netlist     grants with every partition from synth.v         pass
check-set-release-tight       grants on the RTL, ``+set_release_bound=512``    fail on the probe
============================  ===============================================  =================

The first two join ``make ci`` and ``make checks``, and the third is a
prerequisite of ``check-cases``. In the netlist the busy flops keep their
names and hold the value inverted on QN, which the probe follows under
SET_RELEASE_NETLIST. The sign-off bench and gate simulation build the bench
without the probe, and the grants run prints instead:

::

    note at 44523.300 ns: set release not timed in clk cycles, the set probe is not built into this bench

2 Results
=========

The dropped bundle has Zc = 96, so Ncb = 4800 and the bound is 612 cycles.
No other Ncb is exercised. The following table gives the figure on each
simulation, all on commit 35c04b8.

=============================  =========  ======  ==================  ======  ============
Simulation                     Ncb        Bound   Swap RE to free     Margin  From RE port
=============================  =========  ======  ==================  ======  ============
Verilator, RTL                 4800       612     612                 0       614
Project simulator, RTL         4800       612     576                 36      578
Project simulator, synth.v     4800       612     576                 36      578
=============================  =========  ======  ==================  ======  ============

The Verilator run takes the same path as the sign-off bench, whose STATUS
reads give the same window (cycles 573 to 663 after the mark). The lines
of the runs were:

::

    Verilator, RTL
    SET RELEASE carrier 0 set 0: free 612 cycles after the swap RE, bound 612, margin 0 (614 after the top's RE port)
    BENCH PASS

    make check-set-release check-set-release-netlist
    SET RELEASE carrier 0 set 0: free 576 cycles after the swap RE, bound 612, margin 36 (578 after the top's RE port)
    BENCH PASS
    set_release: pass, build/checks/set_release/rtl.log
    SET RELEASE carrier 0 set 0: free 576 cycles after the swap RE, bound 612, margin 36 (578 after the top's RE port)
    BENCH PASS
    set_release: pass, build/checks/set_release/netlist.log

The following table compares the check before and after, on the sign-off's
trajectory.

=========================  ==================================  ==================
Figure                     Before (STATUS reads)               After (probe)
=========================  ==================================  ==================
Resolution                 one APB read, 90 cycles             one clk cycle
Release seen               read from cycle 573 to 663          612 cycles
Margin                     not known                           0 cycles
=========================  ==================================  ==================

Seeds 2 to 5 gave each simulator its own count again.

3 Cause of the Spread
=====================

The silent readout starts 4 cycles after the swap RE and clears 512 words,
one for each cycle in which the LLR unit grants its bank request. While the
new bundle combines, some requests are refused, and each adds a cycle. A
trace of the readout in a scratch build counted 95 refused cycles on the
Verilator trajectory (4 + 512 + 95 + 1 = 612) and 59 on the other (576).

The two trajectories differ from the first APB write on. Under Verilator an
input that the bench drives by a nonblocking assignment after a clock edge
is taken by the design's flops at that same edge, and under the project's
simulator at the next one, which a small case of two flops reproduced.
Each APB write then takes 8 pclk cycles instead of 7, and the swap meets
the new bundle's combining at another point.

4 Bad Input
===========

With ``+set_release_bound=512``, the clear pass alone, the probe failed
while the STATUS reads passed, and ``check-set-release-tight`` reported the
catch. A bound of one cycle less than the count also failed, and the count
itself passed, on both simulators.

::

    SET RELEASE carrier 0 set 0: free 576 cycles after the swap RE, bound 512, margin -64 (578 after the top's RE port)
    BENCH FAIL at 43073.300 ns: set release: set 0 of carrier 0 free 576 cycles after the swap RE, over the bound of 512
    BENCH FAIL 1 errors in test grants
    set_release: the tightened bound was caught

    +set_release_bound=611, Verilator
    BENCH FAIL at 44523.300 ns: set release: set 0 of carrier 0 free 612 cycles after the swap RE, over the bound of 611

5 Sign-off Runs
===============

The sign-off command was run on commit 35c04b8 with
``signoff run signoff/pusch_top.toml --only lock,design,bench --out
build/so_top_bench`` and the same for ``signoff/pusch_carrier.toml`` into
``build/so_carrier_bench``. Lock, design and bench passed at both levels,
with 12 runs and no place where the bench reaches inside the design. The
grants run took about 1 s at each level.

6 Release Under Load
====================

The clear of the dropped bundle is refused its bank whenever a row of the
new bundle writes or prefetches in the same bank (``llr_unit.sv``, bank
access, lines 663 to 677). Each row writes its current word in every
frame slot after it has taken an LLR (``llr_row.sv`` lines 164 to 184),
and a 16QAM set turns on all four rows (``llr_unit.sv`` line 245), so at
one RE every two cycles a current word is written in every cycle. Row r
starts r C positions after row 0 and all rows step one position an RE, so
with C a multiple of 16 all four current words are in one bank. The clear
(``llr_readout.sv`` lines 192 to 194) then gets the other bank a few cycles
after each word change of the rows, once the finished writes and the four
prefetch reads are done, and waits out the next 16 cycles on its following
word. It clears one word for every 8 REs that the rows combine. The prefetch
check (``llr_unit.sv`` line 659) and the start check (lines 383 to 398) keep
the rows behind the clear and never bind here, because both move one word
for every 8 REs. The bound that follows is in the specification (section
4.1), replacing the figure of 100 cycles over the clear.

The new case ``release_load`` (target ``check-set-release-load``) takes the
same dropped bundle as the grants run and follows the swap with a 16QAM
bundle of MCS 12, 3 PRBs, 14 symbols, DMRS in symbols 0 and 7 and Zc 96
(C = 432) on a three-PRB grid at one RE every two cycles. The DMRS at the
start of each hop lets the combiner start 389 cycles after the clear, and
the rows then write one bank in 15 of every 16 cycles. The case is not in
the sign-off bench's run list, which keeps its 12 runs. A trace of the
readout in a scratch build counted 392 REs of the new bundle and 733 refused
cycles during the clear (4 + 512 + 733 + 1 = 1250), 440 for current writes,
94 for finished writes and 199 for prefetch reads.

::

    make check-set-release-load
    SET RELEASE carrier 0 set 0: free 1250 cycles after the swap RE, bound 612, margin -638 (1252 after the top's RE port)
    BENCH FAIL at 5049.076 ns: set release: set 0 of carrier 0 free 1250 cycles after the swap RE, over the bound of 612
    set_release: FAIL, build/checks/set_release/load.log

The target kept the specification's bound of 612 then and failed. The
specification now gives the corrected bounds (section 4.1, finding F3 of
the design review): W + 5 with no combining, W + 21 + 15 ceil(N/8) for a
burst of N REs at one every two cycles (1,268 here, margin 18), and
4 min(Ncb, 4096) + 13 whatever the other set combines (16,397 at Ncb of
4096 and above). The cases grants and release_load now check the general
bound, which both meet:

::

    make check-set-release check-set-release-load check-set-release-tight
    SET RELEASE carrier 0 set 0: free 576 cycles after the swap RE, bound 16397, margin 15821 (578 after the top's RE port)
    SET RELEASE carrier 0 set 0: free 1250 cycles after the swap RE, bound 16397, margin 15147 (1252 after the top's RE port)
    SET RELEASE carrier 0 set 0: free 576 cycles after the swap RE, bound 512, margin -64 (578 after the top's RE port)
    set_release: the tightened bound was caught The probe
now waits up to 32 times the bound for the flag to fall, so a late release
is counted and not only reported as still busy.

Lock, design and bench of the sign-off command passed again at both
levels on commit ee68c05 (``build/so_top_bench2`` and
``build/so_carrier_bench2``), with the run list unchanged at 12 runs and
the longest level's bench at 37 s. ``check-set-release``,
``check-set-release-netlist`` and ``check-set-release-tight`` gave the
figures of section 2 and section 4 again (576 and the caught bound of 512).

Shapes tried in a scratch build before the case was fixed gave the
following figures, all with the dropped bundle of Ncb 4800 and DMRS in
symbols 0 and 7.

==========================  =====  =============  ============  ===========
New bundle                  C      REs in clear   Refused       Release
==========================  =====  =============  ============  ===========
QPSK, 2 PRBs                288    167            180           697
16QAM, 1 PRB                144    144            279           796
16QAM, 2 PRBs               288    288            549           1,066
16QAM, 3 PRBs               432    408            763           1,280
16QAM, 4 PRBs               576    288            547           1,064
16QAM, 5 or 6 PRBs          --     0              0             517
16QAM, 3 PRBs, RE every 4   432    216            620           1,137
==========================  =====  =============  ============  ===========

From 5 PRBs on the estimate of the first hop ends after the clear. The 3
PRB figure of 1,280 came from another seed of the same shape, and the
case's own seed gives 1,250.

7 Open Items
============

- The checks hold the general bound, so a clear that slowed to some
  thousands of cycles without load would still pass them. The burst bound
  is not checked, because the probe does not count the REs combined during
  the clear.
- The bound for combining throughout the clear (16 W + 13 at one RE every
  two cycles, 32 W + 13 at one RE every four) is derived and not measured.
  No run keeps the other set combining for the whole clear, which needs
  several repetitions on a grid as wide as the grant, and the worst figure
  measured is 1,280 cycles.
- The new case's target runs the RTL only. A direct run of the same case
  with the synthesized partition (the netlist file list) also gave 1,250
  cycles. It was not run under Verilator.
- Counted from the top's RE port, the same release takes 614 cycles, 2
  over. The check counts from the swap RE at the partition's input, where
  the specification's swap RE exists.
- The sign-off bench and gate simulation do not time the release, and the
  project's targets run it on one simulator only. The Verilator figure comes
  from a direct run of the same file list.
- Only Ncb = 4800 is exercised, so the bound's Ncb term below 4096 is not.
- The final netlist of the partition was not run, because this branch built
  only synthesis. The scan swap keeps the flop names.
