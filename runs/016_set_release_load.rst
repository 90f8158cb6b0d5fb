.. ============================================================================
.. 016_set_release_load.rst : set release under the sustained rate
.. ============================================================================

==================================================
Run 29: Set Release Under the Sustained Rate
==================================================

The specification frees a set dropped after a repetition mismatch within
4 min(Ncb, 4096) + 13 cycles of the swap RE, 16,397 at Ncb of 4096 and
above, which is longer than the shortest slot. The next swap needs that
set, so the release was timed on the traffic that the sustained rate
allows, on commit ac7b311 with the 1.0 RTL and the 1.0 synthesized
partition.

1 Window and Bound
==================

The shortest slot is 11 PRBs at one beat every two cycles, 1,848 REs or
3,696 cycles. The swap RE of a slot is its first granted RE, at
2 (132 S + 12 P1) cycles after the marker. A next bundle at P1 = 0 and
S = 0 puts its swap RE on the next marker. The following table gives the
time from the dropping slot's swap RE to that next swap RE.

=====================  ==============  =====================
Dropping slot          Swap RE offset  To the next swap RE
=====================  ==============  =====================
S = 0, P1 = 5          120             3,576
S = 1, P1 = 5          384             3,312
S = 11, P1 = 10        3,144           552
=====================  ==============  =====================

A grid symbol holds 132 REs, so each symbol of S moves the swap RE by 264
cycles. Counted from the marker at the top's RE port, the window is 3,696
cycles whatever S and P1 are, and the probe now counts from there. The 6
cycles of the ingest bound are taken off, which leaves 3,690.

A load bundle that starts with the slot holds at most 864 data REs in 12
bursts of at most 72, because two symbols carry DMRS and the grid is wider
than the grant. Each burst costs the clear 16 cycles of prefetch reads and
write-backs and 15 cycles for each of its 9 word changes at one RE every two
cycles, 151 in all. With W = 512 this gives 517 + 12 x 151 = 2,329 cycles
from the swap RE and 2,451 from the marker at P1 = 5 (120 cycles to the swap
RE, 2 to the partition). The combining-throughout rows need the other set to
combine for the whole clear, which one slot of such a bundle cannot do.

The bound does not cover a late allocation. With S = 11, L = 3 and one PRB
at P1 = 10 the swap RE comes 3,144 cycles after the marker, and the clear
alone ends 3,146 + 517 = 3,663 cycles after it. The burst term would add
16 + 15 x 2 and give 3,709, over the window. That shape is checked against
the window of 3,690. S = 12 leaves L = 2 and no data RE, which the model
does not take as a grant.

2 Cases
=======

Each case drops the grants run's bundle (Ncb 4800) at the swap of a load
bundle of one slot on the 11-PRB grid, and the next slot opens with a swap
of the same set at P1 = 0. The case then reads BUNDLE_DROPPED, no refused
swap and both packets, so a refused next swap fails it. The following table
gives the cases.

================  ===============================================  ===========  =======
Case              Load bundle                                      Beats        Bound
================  ===============================================  ===========  =======
release_qam2      16QAM, 4 PRBs at P1 = 5, DMRS 0 and 7, C = 576   every 2      2,451
release_qam4      the same                                         every 4      2,451
release_bursts    16QAM, 6 PRBs at P1 = 5, C = 864, 72-RE bursts   every 2      2,451
release_late      16QAM, 1 PRB at P1 = 10, S = 11, L = 3           every 2      3,690
================  ===============================================  ===========  =======

3 Results
=========

The following table gives the release on both simulations from
``make check-set-release-shapes check-set-release-shapes-netlist``. The two
agree to the cycle.

================  ===========  ==============  =======  ======  =========
Case              From marker  From swap RE    Bound    Margin  Netlist
================  ===========  ==============  =======  ======  =========
release_qam2      874          752             2,451    1,577   874
release_qam4      759          517             2,451    1,692   759
release_bursts    639          517             2,451    1,812   639
release_late      3,683        537             3,690    7       3,683
grants            578          576             16,397   15,819  578
release_load      1,252        1,250           16,397   15,145  --
================  ===========  ==============  =======  ======  =========

::

    SET RELEASE carrier 0 set 0: free 874 cycles after the slot marker, bound 2451, margin 1577 (752 after the swap RE)
    SET RELEASE carrier 0 set 0: free 3683 cycles after the slot marker, bound 3690, margin 7 (537 after the swap RE)
    BENCH PASS

Bench seeds 2 to 5 gave the same counts for release_qam2 and release_late.
The hop estimate ended after the clear at six PRBs (release_bursts) and at
one beat every four cycles (release_qam4), so neither took load, and the
most load came at four PRBs and one RE every two cycles. A sweep in a
scratch build of 1 to 6 PRBs, beats every 2, every 4 and granted REs every
4, and DMRS pairs (0, 7), (0, 13) and (2, 9) gave at most 752 cycles from
the swap RE and 999 from the marker, every next swap accepted. Late shapes
from S = 8 to 11 gave at most 3,684 from the marker (DMRS 11 and 13 on
another channel seed), every next swap accepted.

4 Bad Input
===========

``check-set-release-shapes-tight`` runs release_qam2 with the unloaded
figure from the marker (122 + 517 + 2 = 641) as its bound, and the probe
failed it while the STATUS reads passed:

::

    SET RELEASE carrier 0 set 0: free 874 cycles after the slot marker, bound 641, margin -233 (752 after the swap RE)
    BENCH FAIL at 7773.300 ns: set release: set 0 of carrier 0 free 874 cycles after the slot marker, over the bound of 641
    set_release: the unloaded bound was caught under load

``check-set-release-tight`` still caught a bound of 512 on the grants run
(578 from the marker).

5 Targets and Run Time
======================

The following table gives the new targets and their time on this machine.

=================================  ==============================  ======
Target                             In                              Time
=================================  ==============================  ======
check-set-release-shapes           make ci, make checks            6.5 s
check-set-release-shapes-netlist   make ci, make checks            17.5 s
check-set-release-shapes-tight     check-cases                     3.1 s
=================================  ==============================  ======

The latency bounds and the sustained rate are checked as before, by the
sign-off bench and ``check-latency``. The cases are not in the sign-off
bench's run list.

6 Open Items
============

- The release_late shape meets the window by 7 cycles, measured only. The
  bound of section 1 does not reach it, so the specification's section 4.1
  is not changed in this run.
- The new targets run on the project's simulator only, and the final
  netlist of the partition was not run.
