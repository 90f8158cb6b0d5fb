.. ============================================================================
.. 027_set_release_hops.rst : set release with hopping loads and free sets
.. ============================================================================

==========================================================
Run 77: Set Release With Hopping Loads, and Free Sets
==========================================================

The specification's bound on the release of a dropped set assumed that the
other set's bursts are combined at one RE every two cycles. A combiner read
that meets an ingest write on its RE-buffer macro moves (specification,
section 4.2), so a burst read from the macro that the ingest is writing runs
at one RE every four cycles. With that rate none of the derived bounds holds
the window of 3,690 cycles from the dropping marker (specification, section
4.1), and the release within the window rests on measurement. This run
measures it with hop 1 of the load lower in the band, which the project's
checks did not run, and measures free sets for back-to-back bundles
(specification, section 6). It was made on the RTL of release 1.2 and on the
RTL of release 1.3 (the 1.2 tree with eco/eco3/rtl.patch of commit 5fa0349).

1 Method
========

The bench was built with the project's set-release probe
(scripts/set_release/set_release_probe.svh, ``SET_RELEASE_PROBE``), as
``make check-set-release-shapes`` builds it, one run at a time in the
simulator with ``--seed 1``. The cases were written by each tree's own
gen_cases.py: its ``release_next_swap`` with the load
``release_load_set(nprb, P1, first_sym=S, nsym=L, dmrs=...)``, then hop 1 at
P2 and hopping on, at the case seed of ``release_late`` (2039). The figure is
the probe's count from the edge at which the dropping marker's beat is at
the top's RE port to the fall of the dropped set's busy flag. Every run also
had to end in BENCH PASS, which holds the next swap accepted and both
packets right. ``make check-eco3-set-release-hops`` repeats the 22 shapes of
one PRB at S = 11 on the 1.3 RTL (eco/eco3/late_hop_cases.py) and gave the
same figures, worst 3,689 cycles; ``make check-eco3-set-release-hops-tight``
must fail on a bound of 3,687 and does. The scripts that wrote the sweep's
other shapes and the back-to-back cases were not committed, so ``make`` does
not repeat those.

2 Results
=========

The two RTLs gave the same figure, to the cycle, in all 814 shapes, and
every next swap was accepted. The following table gives the worst release
for each start symbol.

=========================================  ===========  =========  ====================================================
Shapes                                     From marker  From swap  Worst shape
=========================================  ===========  =========  ====================================================
S = 11, one PRB, P2 = 0 to 10 and sweep    3,689        543        P1 = 10, P2 = 4 to 8, DMRS 11 and 12
S = 11, P2 = 0 (``release_late``)          3,683        537        DMRS 11 and 13
S = 10                                     3,451        593        two PRBs, P1 = 9, P2 = 0, DMRS 10 and 13
S = 9                                      3,165        571        two PRBs, P1 = 9, P2 = 9, DMRS 9, 12 and 13
S = 8                                      3,001        695        three PRBs, P1 = 8, P2 = 8, DMRS 8 and 13
S = 8, L = 4, four PRBs, DMRS 8 and 10     2,930        662        P1 = 1 and 2 with P2 = 0 (from the swap RE)
=========================================  ===========  =========  ====================================================

The sweep covered S = 8 to 11 with L = 14 - S, one, two, three and six PRBs at
their last P1, P2 at 0, the middle and P1, and every DMRS mask of one or two
symbols a hop that leaves a data symbol (768 shapes), and the 22 shapes of
one PRB at S = 11 with P2 = 0 to 10. The worst, 3,689 cycles, is 1 inside
the window. Case seeds 2040 to 2045 and bench seeds 2 to 5 gave 3,689 as
the worst too. The shape of four PRBs at S = 8 freed the set 662 cycles
after the swap RE, within the burst row's 719 (512 + 21 + 31 x 6).

Back-to-back bundles of one repetition on all eight carriers of an 11-PRB
grid, in four slots, gave the following refusals.

======================  ===============================================  ===  =======
Case                    Grant                                            W    Refused
======================  ===============================================  ===  =======
W 450, S = 0            six PRBs, L = 14, DMRS 2, 6, 7 and 11, mixed     450  8
W 450, S = 4            six PRBs, L = 10, DMRS 4, 7, 9 and 11, mixed     450  0
QPSK, W 200             one PRB, S = 0, Zc 32                            200  0
QPSK, W 450             one PRB, S = 0, Zc 72                            450  0
======================  ===============================================  ===  =======

The mixed cases alternate QPSK on even carriers and 16QAM on odd ones.
In the first case every carrier's third swap was refused: the readouts
started 631 cycles after the slot's end and took 3,177 cycles (QPSK) and
4,265 (16QAM). The third case meets the sufficient condition of
specification section 6, and the fourth does not, which it need not.

3 Not run
=========

- No netlist run; the project's targets ``check-set-release-shapes`` and
  ``check-set-release-netlist`` were not run for this record, and their
  cases do not hold the hopping shapes.
- Four and five PRBs at S = 8 to 11, and streams slower than one RE every
  two cycles.
- The back-to-back cases are four slots long, the most that the bench's
  stream memory of 1.2 took for eight streams.
