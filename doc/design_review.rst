.. ============================================================================
.. design_review.rst : review findings on the plan and their fixes
.. ============================================================================

==============================
Sanukite-PUSCH Design Review
==============================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in
it, working concrete cases through the budgets, the floorplan and the
hazards. A second review of the plan added the cases S1 to S5. The
following table gives each finding, its severity, the fix and the test or
run that covers it. Bench runs are named by their `+test` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 16QAM at six PRBs puts all four interleaver row words on one edge,
       so a single-port bank lands the last LLR 15 cycles after its read;
       QPSK at MCS 4 lands at 13.
     - high
     - Demapping, descrambling and the saturating add share one stage; row
       r writes back in cycle r of a four-cycle frame, one write a cycle,
       with a prefetch register per row.
     - LLR latency and bank collision assertions in the LLR unit; bench
       run `reps16` (MCS 15 and MCS 4, six PRBs, RV 0, 2, 3, 1); the model
       sweep of every msg3 grant up to six PRBs (`make sweep`).
   * - R2
     - MCS 10, 16QAM, six PRBs gives Ncb = 6,000, so RV 2 writes beyond
       the 4,096-LLR store.
     - high
     - The store keeps positions 0 to 4,095, counts the rest in
       LLR_DROPPED, and the packet carries min(Ncb, 4,096) LLRs.
     - Bench run `reps16` (MCS 7 and MCS 15 at six PRBs: kept positions,
       packet length, LLR_DROPPED).
   * - R3
     - An RE buffer banked by symbol puts 288 words of a six-PRB slot into
       one 256-word macro.
     - high
     - Linear layout at word 72 l + s, macro from the top two address
       bits; ingest never delayed.
     - Bench run `grants` (six PRBs, 14 symbols) with the address assertion
       in the SRAM wrapper.
   * - R4
     - One active parameter set with two slots in flight demaps the end of
       bundle A with bundle B's parameters; the readout meets B's first
       repetition.
     - high
     - A shadow and two active sets with the set index carried to the
       readout; the first repetition waits for the readout word by word;
       beat-by-beat round robin in the merge.
     - Bench runs `swaps` (two bundles back to back), `backpressure`
       (TREADY low for 20,000 cycles across a bundle boundary) and
       `workload` (eight carriers of single-repetition bundles).
   * - R5
     - A clk-domain reset in mid-handshake returns a read as zero with
       OKAY, or leaves PREADY low for ever.
     - medium
     - The bridge's handshake registers on both sides are reset by
       presetn; the clk half answers PSLVERR while any clk-domain logic is
       in reset.
     - Bench run `apb_reset` (rst_n in each clk cycle of a read and a write
       handshake, presetn in each pclk cycle).
   * - R6
     - REs three cycles apart use the spare edge of the 6-cycle ingest
       bound.
     - medium
     - The extractor registers every pin bit with nothing in front,
       decides the grant in the next cycle and holds the RE for both link
       beats; the RE-buffer write is at edge 5, one spare edge left.
     - Bench run `spacing` (far-column stream at alternating 2- and 3-cycle
       spacing) with the ingest latency assertion; timing of the column-3
       link.
   * - R7
     - Six LLR links, a 32-bit register bus and reset and test overload
       the spine.
     - medium
     - The register bus carries 16 bits in two beats.
     - Global-route congestion report of the top, per channel.
   * - R8
     - Narrowing each partition by 3 um leaves 36 um2 below 56%.
     - medium
     - The split between partitions and channels is derived from the real
       cell area with half a point of margin.
     - Utilization script on both revisions' floorplan databases; pin
       comparison script.
   * - R9
     - Top supply straps on M8 break the top's M1 to M7 layers.
     - medium
     - M7 straps are the top's supply pins.
     - Sign-off routing check of the top (top_layer, top_supply_layer).
   * - S1
     - The MMSE scale 1 / (sum of \|H\|\ :sup:`2` + noise) on an
       accumulated bundle shrinks 16QAM by the repetition count, and sixteen
       additions overflow 16-bit estimates.
     - high
     - The scale is r / (sum of \|B\|\ :sup:`2` + r\ :sup:`2` sigma2) with
       the joined count r; estimates keep four guard bits (12-bit E in a
       16-bit bundle).
     - Model self-test (noise-free 16QAM bundles decide every bit);
       bench run `reps16`.
   * - S2
     - A full-slot hopped msg3 has two DMRS symbols a hop (2, 6, 7, 11),
       so data REs are 720, not 864.
     - high
     - DMRS symbols come from a programmed mask, up to two a hop; all are
       excluded from data and used in the estimate.
     - Model self-test of the DMRS positions; bench run `grants` with mask
       2, 6, 7, 11.
   * - S3
     - One word register per row loses an LLR or breaks the 12-cycle
       bound at a word change.
     - high
     - Each row keeps a finished and a current word register, written
       together in the row's cycle, one per bank; the next RE read is held
       where both would fall in one bank.
     - LLR latency assertion; the model sweep, which fails with one
       register per row.
   * - S4
     - After a refused swap the top sends a new grant's REs that the
       partition would add to another bundle.
     - high
     - The partition discards every RE until a later swap is accepted and
       flags SWAP_REFUSED.
     - Bench run `refused`.
   * - S5
     - An asynchronously asserted reset reaches running synchronous logic
       inside its setup window.
     - medium
     - Every reset passes a two-flop synchronizer as data in each domain
       that uses it; the minimum reset lengths include that delay.
     - Bench runs `resets` and `apb_reset`; the crossings check.

2 Findings after the RTL freeze
===============================

Two defects were found by bench cases after the RTL freeze, and the RTL was
changed for them (F1 and F2). Run record 9 gives the cases and the figures.
Findings F3 and F4 corrected the specification's set-release bound and left
the RTL unchanged. Finding F5 is the functional change of release 1.1, made
as an ECO on the 1.0 layouts. Finding F6 corrects the power figures of the
documents for release 1.2 and changes neither RTL nor layout. The following
table gives each finding in the
form of section 1.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - One PRB, S = 11, L = 3 with the first hop holding data but no DMRS
       symbol: the combiner issues the first RE 7 cycles after the copy,
       on the previous parameters' row start positions. The LLR unit's
       settling assertion fires (found with the grant table's repetition
       count below the partition's, but the counts play no part).
     - high
     - A copy into a set marks its start positions stale, so the first RE
       waits until they are recomputed. The assertion now checks that the
       positions postdate the last copy. The behaviour with disagreeing
       repetition counts is specified (section 4.1 of the specification).
     - Assertion a_positions_current in the LLR unit; bench run `grants`
       (the repetition mismatch with a first hop of data and no DMRS).
   * - F2
     - 16QAM, five PRBs, 14 symbols, Zc = 12, F = 6: two interleaver rows
       run 6 positions apart and a row changes words without its prefetch.
       At 8 positions apart the partition stalls until a clk-domain reset.
     - high
     - The shadow set's row spacing is checked before the swap, and a
       failing set is refused with SET_REFUSED and the REFUSED_SETS count
       (section 4.5 of the specification).
     - Model self-tests test_row_spacing_*; bench run `refused` (a 16QAM
       set with rows 6 positions apart, an empty set, then a good one).
   * - F3
     - A bundle dropped after a repetition mismatch (Ncb 4,800) while the
       other set combines a 16QAM bundle of three PRBs with C = 432: the
       clear pass is refused its bank in 733 cycles and the set is free
       1,250 cycles after the swap RE, against the stated 612.
     - low
     - The RTL is kept and the specification's bound is corrected from the
       LLR bank priority (section 4.1): W + 5 without combining, and
       4 min(Ncb, 4096) + 13 in general. A swap that finds the set still
       clearing is refused as any swap without a free set.
     - Targets check-set-release, check-set-release-netlist and
       check-set-release-load with the probe in the bench (run 19).
   * - F4
     - The general set-release bound (16,397 cycles at Ncb of 4,096 and
       above) is longer than the shortest slot (3,696 cycles), so by the
       specification a swap in the slot after a drop could find no free
       set.
     - low
     - The specification is corrected (section 4.1) and the RTL is not
       changed. The release counts from the dropping slot's marker at the
       top's west pins against a window of 3,690 cycles to the next swap
       RE. With bursts combined at one RE every four cycles, which the RE
       buffer's write priority allows, no derived bound holds that window
       (4,179 cycles for a load that starts with the slot, 3,741 for the
       latest swap RE), so the release within it rests on measurement: 874
       cycles for a load that starts with the slot (999 in a sweep), and
       3,689 for the latest swap RE (S = 11, one PRB at P1 = 10) with hop 1
       lower in the band, 1 inside the window. The combining-throughout
       bound is kept for traffic outside section 6 of the specification.
     - ``make check-set-release-shapes check-set-release-shapes-netlist``
       (cases release_qam2, release_qam4, release_bursts and release_late,
       each with a swap in the next slot), with
       check-set-release-shapes-tight as the bad case (run 29); ``make
       check-eco3-set-release-hops`` with its tight bad case (run 77).
   * - F5
     - The grant table's repetition count above the partition's set (five
       against three, say): the slots after the set's last repetition are
       discarded with no flag and no count, so software cannot tell a lost
       repetition from a late one.
     - medium
     - Release 1.1 adds SLOT_DISCARDED (STATUS bit 3, W1C) and
       DISCARDED_SLOTS (register 21, a wrapping count), and moves the
       partition ID to 0x5043_0002 (Sanukite-PUSCH Ports and Registers,
       sections 4.1 and 4.2). The top's RTL is unchanged. The change is a
       patch to a copy of the RTL, bench and model, and an ECO on the 1.0
       partition layout.
     - Bench run `grants` of release 1.1, with both directions of
       mismatch, the clear and the count read over APB;
       ``make check-eco1-bench-fails`` as the bad case (the 1.1 bench on
       the 1.0 RTL).
   * - F6
     - The partition's sign-off report gives 56.46 mW (run 35), of which
       45.22 mW is SRAM power: the eight SRAMs' own Liberty power
       (25.42 mW, 3.16 to 3.26 mW each) plus the specification's 19.80 mW,
       which sign-off adds to each instance rather than using in place of
       its Liberty power. Each SRAM is charged about twice its specified
       power, and the IR-drop analyses of both levels ran at that current.
     - low
     - The documents give three figures for each level: the sign-off
       total, the standard cells with the SRAMs' Liberty power, and the
       standard cells with the specified SRAM power (31.04 mW for a
       partition, 264.82 mW for the block, runs 35 and 36). Every drop is
       stated as computed at the sign-off total. Since each SRAM was
       charged at least its specified power, the drops are conservative
       and stand, and the locked limits are unchanged.
     - ``make power-figures``, which rebuilds each sign-off total from the
       runs' power/instances.tsv and fails where they differ;
       ``make check-power-figures-fails`` as the bad case (a run without
       power/instances.tsv, an SRAM master outside power.macro_mw).

3 Review of the 1.2 GHz grade
=============================

The grade changes the microarchitecture, so its plan (Specification,
section 10, with the gap table of the plan's section on the grade) went to
reviewers who had no part in it and got only the requirements and the
plan. H1 and H2 are the findings of the plan's own review; G1 to G14 are
those of the grade's review. The "Covered by" column names the check or
run; where the grade's sign-off runs are still to come, it says so.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The top's drop of 1.89% scales with current to 2.02% at 1.2 GHz,
       over its 2.0%; 1.07% stays with every M7 strap fed ideally, so only
       the M7 grid can give the rest.
     - high
     - M7 straps widened at the 1.0 centres to 0.608 um, the widest legal
       width (G4), with the M7 share measured on the narrowed top first.
     - ``make grade-m7-share`` (fed sign-off run less a run with every M7
       strap an ideal source, at most 0.82%) and its bad case
       ``make grade-check-m7-share-fails``; the ir check of both grade tops.
       Base top (runs 60 and 71): 1.93% and 1.84% fed, 1.05% and 1.04%
       ideal, so 0.88% and 0.80%; narrowed top (runs 61 and 73): 1.93% and
       1.85% fed, so 0.87% and 0.80%. VDD misses the plan's 0.82% on both,
       so the margin under the sign-off's 2.0% is 0.07% where the plan
       hoped for 0.11%. The straps are the widest the rules allow at the
       1.0 centres, and more straps would add supply pins that the SoC
       sees, so no further attempt is made: the share check stays as a
       listed miss of the plan's estimate (run record 025).
   * - H2
     - The combiner has no stage to borrow from at 833 ps, and the SRAM
       access is timed at 240 ps.
     - high
     - SLVT and upsizing were found spent in the trial; the group selection
       moves into the SRAM read stage and the branch sum becomes one adder
       tree (Specification, section 10.4). The LLR path keeps 12 cycles.
     - The path class report (``grade/path_classes.tcl``) of the grade
       partition: branch sum -12.3 ps in the trial, +46.7 ps with the
       change, both at the flow's final stage; the latency check on the
       final netlist (11 to 12 of 12); the partition's sign-off.
   * - G1
     - The top's side of the longest link took 530 ps at 889 ps and does
       not shrink, so 60% of 833 ps (500 ps) does not cover it, and the
       trial read -90 ps on the links at global route.
     - high
     - Taken: every RE link takes one repeater register between the
       extractor and the partition (Specification, section 10.4), which
       uses the spare edge 6; the split stays. Without it, the grade top
       with the 1.0 pins read -189.1 ps on the links of columns 2 and 3 at
       global route; with it, +63.8 ps at the flow's final stage.
     - Flat timing at SS and FF across the hierarchy
       (``make grade-checks``, check-flat-timing of the copy) and the
       grade tops' sign-off.
   * - G2
     - The register-bus read closed at +3.7 ps at 889 ps, so about -52 ps
       at 833 ps even without detours.
     - high
     - A registered one-hot read select and no reset on the read data
       (Specification, section 10.4); no cycle is added.
     - Register-bus class +98.7 ps at global route and +92.6 ps at the
       final stage; the bench's APB reads; the grade top's sign-off.
   * - G3
     - Duplicating a partition input's register adds a load on the pin
       and shortens nothing.
     - high
     - Taken: no register is duplicated; the link data and register-bus
       address and data registers load every cycle, so each port reaches 2
       to 5 registers instead of 27 to 69.
     - Partition input class -6.2 ps in the trial, +20.6 ps with the
       change (flow's final stage); the partition's port budgets in its
       sign-off.
   * - G4
     - A 0.704 um M7 strap breaks M7.W.2 (at most 0.640 um) and M7.W.3
       (no even multiple of 0.032 um); the widest legal width at the 1.0
       centres is 0.608 um, which gives about 0.85% if the share is wholly
       the straps' resistance.
     - high
     - 0.608 um straps. Where the share stays above 0.82%, the item stays
       open with its figure.
     - The drc check of both grade tops; ``make grade-m7-share``.
   * - G5
     - The M7 share also holds spreading through the partitions' M6
       between fed straps, the narrowed top had no 1.0 figure, and wider
       straps take M7 tracks.
     - medium
     - The narrowed 1.0 top's share was measured: 0.89% on VDD and 0.81%
       on VSS at 1.125 GHz (its sign-off run less a run with every strap
       ideal). Global-route overflow of the grade tops is read in their
       run records.
     - ``make grade-m7-share``; the routing check of both grade tops.
   * - G6
     - If `llr_tready` only went into a register, a beat would move twice
       when TREADY stays high.
     - medium
     - `llr_tready` drives the output and skid registers' load enables in
       the same cycle; only the merge's own ready is registered.
     - The locked bench's backpressure run on the grade top; the
       interface specification, section 1.3.
   * - G7
     - 56% leaves 374 um2 over the 1.0 netlist, and spare cells added
       after the floorplan escape the measure.
     - medium
     - The utilization is reported for the grade partition, and the spare
       cells' area is stated beside it.
     - ``make grade-checks`` (check-utilization at 56%, with its bad case
       over_utilization at 58.5%); 53.05% at the floorplan in the grade's
       trial with the partition changes.
   * - G8
     - The trial gave no SLVT share.
     - medium
     - Shares reported: 6.1% of cells at synthesis and 14.9% of the final
       cells of the grade partition.
     - check-slvt of ``make grade-checks`` (at most 32%, with its bad case).
   * - G9
     - The worst combiner path lost 46 ps to clock skew, and the cost of
       adding products in pairs was not given.
     - low
     - The products are not added in pairs; the single adder tree alone
       took the class to +46.7 ps.
     - Path class report of the grade partition.
   * - G10
     - Selection in the read stage must follow the read's own phase, since
       a read can slip a cycle.
     - low
     - The words shift from the macro load that each issue starts, not
       from cycle parity.
     - The locked bench (a build without the shift fails two runs).
   * - G11
     - A setup multiplier of seven without a hold multiplier would move
       the hold check by six cycles.
     - low
     - Hold multiplier of six with it, on the same ports and pins, in the
       functional mode only.
     - The grade's constraints; hold at FF in the grade's sign-off runs.
   * - G12
     - The ingest path already uses 5 of its 6 edges (4 cycles of 6 from
       the input register), so only one register can be added.
     - low
     - The link repeater (G1) is the one register added on the west path,
       which then takes 5 cycles of its 6.
     - The bench's West-pin-to-write assertion and the copy's latency check
       on the RTL and the final netlist.
   * - G13
     - Duplicated registers may be merged, and spare flops have no load.
     - low
     - Synthesis keeps every register by name; the spare cells are
       checked by name and kept off the chains.
     - Scan shift of the copy's checks with the spare flops named; the
       spare check of the grade layouts.
   * - G14
     - Timing views, power, IR, test time and flat hold at FF of the grade
       are not stated for a chip team.
     - medium
     - The integration notes get a section for the grade.
     - Sanukite-PUSCH Integration Notes, section on the grade;
       ``make grade-handoff``.

4 Not taken up
==============

LANES = 4 cannot meet the edge-channel budget (about 399 wires against 345
tracks) or the LLR-bank rate (2.5 accesses a cycle against 2) under the
12-cycle bound. The RTL accepts it, and the plan records the limit, because
the required rate needs only LANES = 2.
