.. ============================================================================
.. 010_mutants.rst : surviving mutants of both levels, proofs and analysis
.. ============================================================================

=====================================
Run 14: Surviving Mutants, One Proved
=====================================

The mutant checks of both levels were run on commit e9d5552 with
`signoff run ... --only design,bench,mutants -j 4`, each into its own
folder, and again after the proof target was added (commit 0886170). All
four runs passed, with the same nine survivors as in run 12. Partition
mutant 2 is now proved equivalent by the equivalence checker on its
estimator unit. The other eight stay listed, and the analysis of each is
given in section 2. None of them was found to change anything that a test
may check under the specification, so the testbench and the sign-off
figures are unchanged.

1 Proof of partition mutant 2
=============================

Mutant 2 drops `!pending_valid` from the scale unit's `idle` output, so
`idle` can rise one cycle early, in the cycle in which a new PRB energy is
taken while the normalizer, the multiplier and the scale writes are all
idle. The tracker reads `idle` only to leave JOIN_WAIT after its last PRB,
and the proof below shows that this early cycle never falls there.

`make mutant-proof-p002` (commit 0886170) makes the mutated copy of the RTL in
build/checks/mutants, synthesizes `hop_estimator` from it and proves that
netlist equal to the unchanged RTL of `hop_estimator`, from four reset
cycles with the registers free. Every input of the unit is free in the
proof, the RE-buffer grants and read data and the store slots from the
sequencer included, so the claim holds for any partition around it. The proof took 90 s on 4 threads.
`make mutant-proof-p029` runs the same steps on partition mutant 29 (the
scale unit's hand-off inverted), which the testbench catches, and must end
unequal. It did, on `scale_wdata[0]`. The following lines are from the two
targets.

::

    folder                 build/checks/mutants/p002
    exit                   0 (equivalent)
    equivalence: pass
    folder                 build/checks/mutants/p029
    exit                   1 (not equivalent)
    equivalence: the changed netlist was caught (exit 1)

Note that the reference of `hop_estimator` has unknown values at two
out-of-range reads (a constant and an index), which the proof takes as
free to match, as the CI proof of the partition does. The sign-off
command still lists mutant 2 as a survivor, because its own proof does not
decide it within its time limit.

2 Survivors
===========

The following table gives every survivor of the last runs with its
outcome. "Listed" means that the mutant was neither killed nor proved.

=====  ======  ===================  ==================================  ========  ==============================================
Level  No.     Module               Change                              Outcome   How
=====  ======  ===================  ==================================  ========  ==============================================
part.  2       scale_unit           idle ignores a pending energy       proved    equivalence proof on hop_estimator (section 1)
part.  8       circular_step        bit 13 of v + 1 stuck at 0          listed    outside the supported grants (note 1)
part.  18      llr_unit             LLR unit clock gate always on       listed    unit proof finds a difference (note 2)
part.  96      carrier_sequencer    dropped record skips hop 0 later    listed    timing only (note 3)
part.  98      llr_readout          queue head set sees pop inverted    listed    unit proof finds a difference (note 2)
top    3       carrier_sequencer    store re-read while held            listed    store reads change (note 4)
top    95      llr_unit             switch rule also outside PHASE_RUN  listed    unit proof finds a difference (note 2)
top    98      apb_bridge           PRDATA cleared outside a transfer   listed    not defined by the interface (note 5)
top    111     mmse_combiner        r_held loaded on the other cycles   listed    no proof within 600 s (note 2)
=====  ======  ===================  ==================================  ========  ==============================================

Note 1. The add tracker of row 3 runs only in 16QAM. The mutant turns its
step from position 8191 to 8192 into a step to 0, and the position then
matters only at the wrap (v_last) or at the filler start. The grants of
the specification's table were enumerated with the reference model (MCS 10
to 15, 1 to 6 PRBs, 2 to 14 symbols, 1 to 4 DMRS symbols, RV index 0 to 3,
6,624 cases). Row 3 passes 8191 in 9 of them, and in none does it reach
its wrap afterwards. After the step it ends at most at position 727, below
the smallest filler start of those cases (1,432). A grant that shows the
mutant needs a lifting size that does not follow from its TBS, for which
the specification leaves the LLRs undefined.

Note 2. A proof on `llr_path` leaves free the issues and readout pushes
that the sequencer makes, and it found differences: for mutant 18 at a
bank write enable in frame 20, for top mutant 95 at `re_ready` in frame 49,
and for mutant 98 at the set release in frame 2,042. On the whole
partition, proofs of mutants 18, 95 (as a partition mutant), 98 and 111
ended with no answer after 300 to 600 s, while an unchanged copy of the
partition was proved by the same job in 25 s. These runs were made from a
scratch script in the build folder and are not committed, and the lines of
their logs are kept with the tool files.

Note 3. With the mutant, a dropped record at hop 0 goes through hop 1
before the next record, one cycle later, with the same state afterwards.
The specification fixes no cycle for this step, so a test cannot require
it. The estimator's next RE-buffer reads can move by that cycle, and a
proof that compares the macros at their pins would then fail.

Note 4. The mutant reads the bundle and scale stores again in every even
cycle in which an RE is held. By the RTL, the estimator interlock
(`hop_free`) keeps estimator writes off the hop that the combiner reads, so
the words read again are the same and the specification gives a test
nothing to see. The extra reads change the stores' pins, so a proof fails
for the same reason as in note 3.

Note 5. The mutant clears PRDATA at the first pclk edge of the ready state
even when PSEL and PENABLE are not both high. A master that follows APB3
holds both high until PREADY, so PRDATA can differ only after the master
has dropped PSEL without a handshake. The bench does that when presetn
cuts a transfer, and the bridge stays in the ready state until its
synchronized reset follows two pclk cycles later. The Ports and Registers
document defines PRDATA only as 0 with PSLVERR and says nothing of it while
PSEL is low, and the APB3 protocol leaves it undefined there, so no test may
check it.

3 Figures
=========

The following table gives the figures of these runs against run 12, first
run before last. The mutant figures come from each run's
mutants/mutants.csv, and the two bench times are the whole bench check and
the simulation of the twelve runs alone.

==============================  ======================  ======================
Figure                          pusch_carrier           pusch_top
==============================  ======================  ======================
Mutants, all                    27/30, unchanged        29/30, unchanged
Mutants, control                18/20, unchanged        17/20, unchanged
Survivors in mutants.csv        2, 8, 18, 96, 98        3, 95, 98, 111
Proved outside sign-off         2                       none
Bench check                     28.5 s, 30.7 s          21.8 s, 20.6 s
Bench simulation alone          8.4 s, 8.9 s            8.9 s, 8.5 s
Mutant check                    235 s, 245 s            850 s, 824 s
==============================  ======================  ======================

Not checked in this run: whether the scratch proofs of note 2 would close
with a longer budget, and any grant outside the specification's table.
