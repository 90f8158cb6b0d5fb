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

6 Open Items
============

- The bound is met with no margin on the sign-off's trajectory. A new
  bundle with more combining traffic during the clear would take the
  release past it, and no run tries that.
- Counted from the top's RE port, the same release takes 614 cycles, 2
  over. The check counts from the swap RE at the partition's input, where
  the specification's swap RE exists.
- The sign-off bench and gate simulation do not time the release, and the
  project's targets run it on one simulator only. The Verilator figure comes
  from a direct run of the same file list.
- Only Ncb = 4800 is exercised, so the bound's Ncb term below 4096 is not.
- The final netlist of the partition was not run, because this branch built
  only synthesis. The scan swap keeps the flop names.
