# Sanukite-PUSCH

Sanukite-PUSCH is an eight-carrier NR msg3 PUSCH repetition receiver for a
5G DU baseband SoC, in ASAP7 at 1.125 GHz. Eight identical hardened
partitions (`pusch_carrier`, eight SRAM macros each) each serve one cell
carrier of four receive branches: DMRS estimation with per-PRB smoothing, a
phase tracker that derotates and restarts the bundle across up to 16
repetitions, MMSE combining, demapping, descrambling, de-interleaving and
soft combining in circular-buffer order. The top (`pusch_top`) extracts the
granted PRBs from eight RE streams, holds the grant tables behind APB3 and
merges the finished LLRs onto one 64-bit AXI4-Stream to the decoder. The
block is delivered in two revisions: the base, and a narrowed revision that
gives up 16.416 um along the east edge to a grown neighbour, and in a
faster grade at 1.2 GHz (clk 833 ps) of both revisions, which drops into
the same floorplans.

![pusch_top, narrowed revision, routed](runs/pusch_top_narrow.png)

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the review findings and their fixes in
doc/design_review.rst, and the notes for chip integration of both revisions
in doc/integration.rst.

## Status

Six releases stand side by side. Release 1.0 is the signed-off design of
both revisions. Release 1.1 is a functional ECO on the 1.0 layouts: the
partition reports slots that it discards after a repetition mismatch
(STATUS bit 3 and register 21, design review F5), carries spare cells for
later metal-only fixes, and the tops keep their 1.0 layouts. The
specification's set-release bound is corrected in 1.1 (section 4.1,
finding F4) without an RTL change. Release 1.2 adds spare cells to the
top's own logic of both revisions as a placement-kept ECO on the 1.1
tops, tests the three bench items that 1.1 left open, and states power by
source (finding F6). None of the new tests showed a fault, so the
partition of 1.2 is that of 1.1, unchanged.
Release 2.0 is the function of 1.2 at 1.2 GHz in both revisions, a new
netlist and layout of both levels in the 1.0 outlines and pins; its three
configurations have SIGNOFF PASS with `--record` on their second layouts
(runs 70, 71 and 73) and with `--release` from its release call on commit
2d08cd9 (runs 74 to 76). Release 1.3 mends five partition defects (a last
hop of DMRS only, sets without data, row starts, slot numbers, register
halves) and times the scan hops between pclk and clk in mode shift through
lock-up latches. Its changes are patches that the grade's copy applies too,
so that one new layout of each level serves release 1.3 at 1.125 GHz and
release 2.1 at 1.2 GHz. From the commit that added them on, `make` builds
2.1 in place of 2.0, and release 2.0 builds at commit 2d08cd9. The
layouts of 1.3 and 2.1 have SIGNOFF PASS with `--record` (runs 78 to 83)
but no release call yet.

| Release | Configurations | Figures from |
|---------|----------------|--------------|
| 1.0 | `pusch_carrier`, `pusch_top`, `pusch_top-narrow` | runs 26 to 28, one `make signoff SIGNOFF_RELEASE=--release` on commit 5028af0 (run record 015); the same figures from the release call on commit 215b263 (runs 62 to 64, run record 024) |
| 1.1 | `pusch_carrier-eco1`, `pusch_top-eco1`, `pusch_top-narrow-eco1` | runs 38 to 40, `make signoff-1.1 SIGNOFF_RELEASE=--release` on commit 73719da, in the build folder of the fresh clone whose call on 452bd59 made runs 35 to 37 of 1.0 (run record 019); the same figures from the release call on commit 215b263 (runs 65 to 67, run record 024) |
| 1.2 | `pusch_top-eco2`, `pusch_top-narrow-eco2`, with `pusch_carrier-eco1` | runs 41 and 42, each with `--record` on commit 1828510; the release call on commit f3138b8 repeated them (runs 49 and 50, run record 020), and so did the call on commit 215b263 (runs 68 and 69, run record 024) |
| 2.0 (1.2 GHz grade) | `pusch_carrier-1200`, `pusch_top-1200`, `pusch_top-narrow-1200` | runs 70, 71 and 73, each with `--record`, on the working trees of commits 5794797, dc9fe35 and 6569909 (run record 025); the same figures from the release call on commit 2d08cd9 (runs 74 to 76, run record 026) |
| 1.3 | `pusch_carrier-1125`, `pusch_top-1125`, `pusch_top-narrow-1125` | runs 79, 81 and 83, each with `--record` on the working trees of commits 9bfc6a9 and 5fd3589 (run record 028, runs table note 20); the layouts are those of 2.1, which commit 5fd3589 and later rebuild |
| 2.1 (1.2 GHz grade) | `pusch_carrier-1200`, `pusch_top-1200`, `pusch_top-narrow-1200` | runs 78, 80 and 82, each with `--record` on the working trees of commits 9bfc6a9, 43f0225 and 5fd3589 (run record 028, runs table note 20) |

The release call over releases 1.0 to 1.2 ran in one piece, alone on the
machine (run record 024): `make signoff SIGNOFF_RELEASE=--release
SIGNOFF_JOBS=12 GRADE_CONFIGS=` from a fresh clone of commit 215b263 with an
empty build folder, 177 minutes. All eight configurations gave SIGNOFF PASS
with `--release` (runs 62 to 69), and every check and hand-off of 1.0, 1.1
and 1.2 passed. The release call of 2.0, `make signoff-2.0
SIGNOFF_RELEASE=--release SIGNOFF_JOBS=12` from a fresh clone of commit
2d08cd9 with an empty build folder, alone on the machine, took 144 minutes
and gave SIGNOFF PASS with `--release` for its three configurations (runs 74
to 76) with every grade check and both hand-offs (run record 026). `make
signoff` over the four releases 1.0 to 2.0 therefore takes 321 minutes,
measured as the sum of those two calls and not as one call; the sum counts
twice the 1.0 layouts that the 2.0 call rebuilds for its pins. Neither call
wrote runs/signoff.csv, since `--release` refuses `--record`; each run's
record check passed against the rows already there. From the commit that
added release 1.3 on, `make signoff` covers 1.0 to 1.2, 2.1 and 1.3, and
its time there has not been measured.

### Releases 1.3 and 2.1: partition mends and scan lock-up latches

Release 1.3 mends five partition defects: a repetition whose last hop
holds DMRS only freed its set while the sequencer still used it, a set
without data symbols never read out, row starts and slot numbers were not
fully reduced, and a copy could take half of a register write. It also
puts a lock-up latch at each change of clock domain in the top's scan
chains, and times the scan hops between pclk and clk for hold in mode
shift. Each mend has a scenario in one of the bench's twelve runs, which
fails on the 1.2 RTL (`make check-eco3-bench-fails`). The mends are
patches in eco/eco3 that the grade's copy applies too, so one netlist and
layout of each level, closed at 833 ps, serves release 2.1 at 1.2 GHz and
release 1.3 at 1.125 GHz (integration notes, section 14). The following
table gives the targets against runs 78 to 83 (run record 028), 2.1 first
and 1.3 second where they differ.

| Target                               | Limit (2.1 / 1.3)      | pusch_carrier             | pusch_top                   | pusch_top-narrow            |
|--------------------------------------|------------------------|---------------------------|-----------------------------|-----------------------------|
| Sign-off verdict                     | SIGNOFF PASS           | SIGNOFF PASS (runs 78, 79) | SIGNOFF PASS (runs 80, 81) | SIGNOFF PASS (runs 82, 83)  |
| clk at SS with 5% OCV, setup         | 833 / 889 ps           | +32.6 / +60.4 ps          | +22.6 / +78.6 ps            | +0.0 (2) / +9.5 ps          |
| Hold at FF                           | 0                      | +14.5 / +14.5 ps          | +13.0 / +13.0 ps            | +13.1 / +13.1 ps            |
| Flat timing at 833 ps, setup at SS (func, shift) | 0          | (flat run of both levels) | +23.0 ps, +128.7 ps         | +0.0 ps (2), +162.4 ps      |
| Flat timing at 833 ps, setup and hold at FF (func, shift) | 0 | (flat run of both levels) | +236.1 ps, +393.2 ps; hold +13.0 ps | +174.9 ps, +415.0 ps; hold +13.1 ps |
| Top's port registers against the block's mean clock arrival, SS | (at the mean) | -- | inputs +0.3 ps, outputs +5.3 ps | inputs -16.1 ps, outputs -3.8 ps |
| Static IR drop, SoC feed, VDD and VSS | 1.0% / 2.0%           | 0.70%, 0.84% / 0.66%, 0.77% | 1.93%, 1.85% / 1.93%, 1.85% | 1.93%, 1.86% / 1.93%, 1.86% |
| Power at TT, sign-off total (1)      |                        | 59.85 / 56.10 mW          | 498.45 / 497.28 mW          | 498.10 / 496.94 mW          |
| SLVT share of cells                  | 32%                    | 13.6%                     | 24.4% own, 14.4% all        | 21.7% own, 14.2% all        |
| Partition utilization                | 56%                    | 53.57%                    | --                          | --                          |
| Farthest own register from a spare cluster | 68.1 / 62.3 um (1.2) | 29.1 um             | 141.0 um: missed            | 64.4 um: missed             |
| Scan shift, in phase and pclk 2.5 ns late and early | no wrong bit | 4 chains, 7,227 flops | 8 chains, 63,138 flops, 2 lock-up latches | 8 chains, 63,138 flops, 2 lock-up latches |
| Four-state reset, latency bounds on the netlist | pass        | pass                      | pass, 5 / 11 to 12 cycles   | pass, 5 / 11 to 12 cycles   |
| Mutants, all and control             | 85% and 70%            | 28/30, 18/20              | 27/30, 15/20 / 27/30, 14/20 | 27/30, 15/20 / 27/30, 14/20 |
| Coverage, lines and branches         | 90%                    | 98.9%, 98.3%              | 99.1%, 98.3%                | 99.1%, 98.3%                |
| Pins against the 1.0 top             | unmoved                | --                        | 1,225 signal pins, straps on their centres | 1,225 signal pins, straps on their centres |
| Frozen against the base top          | 0 changes              | --                        | --                          | 0 changes                   |
| Bench, twelve runs; the five changed runs on the 1.2 RTL | pass; fail | pass; fail        | pass; fail                  | pass; fail                  |

(1) The sign-off total, which charges each SRAM its Liberty power and the
specification's analysis power at the release's clock. The tops' figures
are the block's; the sign-off of each 1.3 top counts every partition with
the 59.85 mW of the 2.1 partition run, which it takes as the run of the
same layout and RTL, so the 1.3 tops' power is high by up to 30 mW.

(2) The wire into the lock-up latch `scan_lockup_4_0` reaches it 18.5 ps
into its open phase at SS, which the latch lends (of 362.1 ps that it can
lend), and the timer reports such a path at 0.0 ps. The narrowed top's
next path has +35.5 ps at 833 ps; at 889 ps the latch's path has +9.5 ps
and the next +91.5 ps.

![pusch_carrier-1200 of release 2.1, routed](runs/pusch_carrier_1200.png)
![pusch_top-1200 of release 2.1, routed](runs/pusch_top_1200.png)

What is closed in 1.3 and 2.1: the five mends with their bench scenarios
and bad cases; the lock-up latches with the shift-mode hold checks and the
scan shift simulation that fails without them; the three layouts; SIGNOFF
PASS with `--record` for all six configurations; flat timing at SS and FF
in both modes on both revisions at 833 ps; the scan shift, four-state
reset, latency, SLVT, utilization, feed point and pin checks of both
revisions with their bad cases; and the set-release timing of the hopping
shapes (run 77, `make check-eco3-set-release-hops`). What is open:

- The spare clusters no longer keep every own register of the tops within
  release 1.2's figures: the farthest is 141.0 um from a cluster at the
  base top (bound 68.1 um) and 64.4 um at the narrowed top (bound 62.3 um),
  so `make grade-checks-spares` fails. The clusters are placed at global
  placement, where the base top's farthest register stood 69.6 um away,
  and a link repeater register of partition 2 (`part_valid`) moved from
  there during repair. Placing the base top's clusters again on the placed
  registers, as the narrowed top does, needs new layouts of both tops
  (the narrowed top is placed from the base netlist) and was not run.
- The narrowed top's worst setup path is the wire into the lock-up latch
  `scan_lockup_4_0`, which borrows 18.5 ps of the latch's open phase at SS
  in the sign-off (note 2); the path carries data only in scan shift. Two
  layouts that put the latch beside its launching flip-flop closed worse
  (run record 028).
- The narrowed top's own registers are clocked 9.2 ps before the block's
  mean register arrival at SS, its input registers 16.1 ps before it
  (release 2.0: 4.3 ps); its flat run passes in both modes at SS and FF.
- No release call of 1.3 or 2.1 (`--release`) has been made, and the
  hand-off SDC files at 1.125 GHz are not generated; release 1.3 takes the
  constraints of build/eco3/source.
- The M7 share stays a listed miss of the plan's estimate (design review
  H1), as in release 2.0: 0.88% of VDD's 1.93% at both tops (runs 80 and
  82 less the same layouts with every M7 strap an ideal source), against
  0.82%.
- The release within the window after a dropped set rests on measurement
  (specification, section 4.1): 3,689 cycles against 3,690 (run 77).

### Release 2.0: the 1.2 GHz grade

Release 2.0 is release 1.2's function closed at clk 833 ps in both
revisions, as a new netlist and a new layout of both levels (specification,
section 10; integration notes, section 13). Its RTL, constraint and flow
changes are patches in grade/ applied to a copy of the 1.2 source, so
releases 1.0 to 1.2 build unchanged. Release 2.1 replaces it in the build,
and release 2.0 builds at commit 2d08cd9, where its figures below come
from. The following table gives the targets against
runs 70 to 73 (run record 025), the layouts that followed the first ones of
runs 59 to 61 (run record 022).

| Target                               | Limit                  | pusch_carrier-1200        | pusch_top-1200              | pusch_top-narrow-1200       |
|--------------------------------------|------------------------|---------------------------|-----------------------------|-----------------------------|
| Sign-off verdict                     | SIGNOFF PASS           | SIGNOFF PASS (run 70)     | SIGNOFF PASS (run 71)       | SIGNOFF PASS (run 73)       |
| clk at SS with 5% OCV, setup         | 833 ps                 | +22.0 ps                  | +42.0 ps                    | +9.3 ps             |
| Hold at FF                           | 0                      | +13.7 ps                  | +13.3 ps                    | +15.8 ps              |
| Flat timing, setup at SS (func, shift) | 0                    | (flat run of both levels) | +14.2 ps, +177.4 ps         | +5.3 ps, +185.5 ps              |
| Flat timing, setup at FF and hold at FF (func, shift) | 0     | (flat run of both levels) | +249.7 ps, +418.2 ps; hold +13.3 ps | +237.6 ps, +437.7 ps; hold +13.7 ps      |
| Top's port registers against the block's mean clock arrival, SS | (at the mean) | -- | inputs -1.6 ps, outputs 0.0 ps | inputs -4.3 ps, outputs -4.9 ps |
| Static IR drop, SoC feed             | 1.0% / 2.0%            | 0.77%, 0.74%              | 1.93%, 1.84%                | 1.93%, 1.85%                   |
| M7 share (fed less every strap ideal)| 0.82% (plan)           | --                        | 0.88%, 0.80%: VDD missed    | 0.87%, 0.80%: VDD missed    |
| Power at TT, three figures (1)       |                        | 59.76 / 38.64 / 32.69 mW  | 497.47 / 328.51 / 280.96 mW | 497.99 / 329.03 / 281.48 mW                |
| SLVT share of cells                  | 32%                    | 12.1%                     | 24.8% own, 13.0% all        | 25.7% own, 13.1% all                 |
| Partition utilization                | 56%                    | 53.05%                    | --                          | --                          |
| Die area                             | 22,500 / 214,500 / 210,100 um2 | 22,498 um2        | 214,405 um2                 | 210,013 um2                 |
| Spare cells                          | about 0.5%             | 266 in 28 clusters, 0.54% | 152 in 16 clusters, 0.49%   | 152 in 16 clusters, 0.46%   |
| Farthest own register from a spare cluster | 68.1 / 62.3 um (1.2) | 29.0 um             | 62.5 um                     | 61.6 um                     |
| Scan shift, spares off the chains    | no wrong bit           | 4 chains, 7,164 flops, 14 spares off | 8 chains, 62,634 flops, 22 spares off | 8 chains, 62,634 flops, 22 spares off |
| Four-state reset, latency bounds on the netlist | pass        | pass                      | pass, 5 / 11 to 12 cycles   | pass, 5 / 11 to 12 cycles                  |
| Mutants, all and control             | 85% and 70%            | 28/30, 18/20              | 28/30, 16/20                | 28/30, 16/20                |
| Coverage, lines and branches         | 90%                    | 98.8%, 98.2%              | 99.1%, 98.2%                | 99.1%, 98.2%                |
| Pins against the 1.0 top             | unmoved                | --                        | 1,225 signal pins, straps on their centres | 1,225 signal pins, straps on their centres |
| Frozen against the grade base top    | 0 changes              | --                        | --                          | 0 changes                   |

(1) The sign-off total, which charges each SRAM its Liberty power and the
specification's analysis power; the standard cells with the SRAMs'
Liberty power; the standard cells with the specified SRAM power (integration
notes, section 13.1). The top's figures are the block's.


What is closed in the grade: the RTL changes of both levels with the
locked 1.2 bench passing on them; the three layouts with the 1.0 outlines
and pins; SIGNOFF PASS with `--record` for all three configurations on the
second layouts (runs 70, 71 and 73); flat timing at SS and FF in both modes
on both revisions, with the top's own registers clocked at the partitions'
mean register arrival and the final parasitics extracted as the sign-off
extracts them (specification, section 10.5; the first layouts' flat miss
of -11.4 ps is measured and explained in run record 025); the spare
clusters of both tops within release 1.2's farthest-register figures; and
every copy check, bad case, feed point check, pin comparison and hand-off of
both revisions (run record 025). What is open:

- The M7 share is a listed miss of the plan's estimate (design review H1):
  the base top's M7 grid takes 0.88% of its 1.93% on VDD and the narrowed
  top's 0.87% (runs 71 and 73 less the same layouts with every M7 strap an
  ideal source), above the plan's 0.82%. The sign-off's limit of 2.0% holds on both tops (1.93%), so
  the margin is 0.07% where the plan hoped for 0.11%. The straps are the
  widest the rules allow at the 1.0 centres (0.608 um: M7 is at most
  0.640 um wide and never an even multiple of 0.032 um), and more straps
  would add supply pins that the SoC sees; no further attempt is made.
- The narrowed top's clock balance ended 3.6 ps early against the block's
  mean at SS (the clock tree step's estimate was 2.6 ps); its flat run
  passes with +5.3 ps at SS in mode func.

### Release 1.2

The following table gives the targets against runs 41 and 42. The
partition is that of release 1.1 (run 38).

| Target                               | Limit                | pusch_top-eco2          | pusch_top-narrow-eco2    |
|--------------------------------------|----------------------|-------------------------|--------------------------|
| Sign-off verdict                     | SIGNOFF PASS         | SIGNOFF PASS (run 41)   | SIGNOFF PASS (run 42)    |
| clk at SS with 5% OCV, setup (1)     | 889 ps               | +42.9 ps                | +27.8 ps                 |
| Hold at FF (1)                       | 0                    | +14.2 ps                | +4.6 ps                  |
| Flat timing, setup SS and hold FF    | 0                    | +6.7 ps, +12.8 ps       | +6.7 ps, +12.7 ps        |
| Static IR drop, chip feed            | 2.0% (2)             | 1.89%, 1.81%            | 1.89%, 1.81%             |
| Own-cell drop, VDD and VSS           | 2.0%                 | 0.61%, 0.64%            | 0.66%, 0.64%             |
| Power at TT, three figures (3)       |                      | 466.99 / 308.59 / 263.65 mW | 467.11 / 308.71 / 263.76 mW |
| Routing, DRC, LVS                    | clean                | clean                   | clean                    |
| Frozen against the 1.1 final DEF     | listed changes only  | placement, pins, outline, clock tree: 8 sinks added (listed) | placement, pins, outline, clock tree: 8 sinks added (listed) |
| ECO figures                          |                      | 143 added, 0 removed, 0 resized, 0 moved, 32 nets rerouted | 152 added, 0 removed, 0 resized, 0 moved, 68 nets rerouted |
| Spare cells at the top               | about 0.5%           | 143 in 15 clusters, 8 flip-flops (0.50%) | 152 in 16 clusters, 8 flip-flops (0.53%) |
| Farthest own register from a cluster |                      | 68.1 um                 | 62.3 um                  |
| Scan shift, every chain              | no wrong bit, spares off | 8 chains, 61,961 flops, 22 spares off | 8 chains, 61,961 flops, 22 spares off |
| Four-state reset, latency bounds     | pass                 | pass                    | pass                     |
| Kept pins (west, north, south)       | unmoved              |                         | pass                     |
| Mutants, all and control             | 85% and 70%          | 29/30, 16/20            | 29/30, 16/20             |
| Coverage, lines and branches         | 90%                  | 99.1%, 98.2%            | 99.1%, 98.2%             |

The spare clusters stand over the extractors in the west channel, the
grant tables in the first column channel, the register bus and the merge
along the spine and in the east channel, and at the registers farthest
from any cluster along the spine and the edge channels. In the narrowed
revision the two middle column channels have no rows, so its clusters use
the west channel, the first column channel, the spine and the edge
channels (Integration Notes, section 12.1, with the table of every
cluster). The distance is Manhattan, from a register's centre to the
centre of its nearest cluster (`make check-eco2-spares-base_spares`).

![pusch_top, release 1.2: spare clusters blue, partitions green](runs/pusch_top_eco2.png)

The bench of release 1.2 keeps its 12 runs (the longest, `refused`, 2.8 s
on the RTL). The `refused` run takes its expected discard count from the
reference model and drives the count through 255 to 0 and 1; an event
meeting a W1C clear on the same clk edge is tested for all four STATUS
flags on the synthesized 1.1 partition by `make
check-eco2-flag-collision`, since the bench cannot put an APB write on a
given clk edge. `make checks-eco2-bench` runs them with their bad cases.

### Release 1.1

A single call of `make signoff SIGNOFF_RELEASE=--release` from a fresh
clone on commit 452bd59 passed release 1.0 again (runs 35 to 37, the
figures of the table above), and its 1.1 part failed on a missing make
prerequisite: the 1.1 bench read the 1.0 cases (run record 019). After the
fix, `make signoff-1.1 SIGNOFF_RELEASE=--release` on commit 73719da signed
off the three 1.1 configurations in the same build folder. The single call
over every configuration from an empty build folder is the release call of
1.2, which passed every configuration but was cut into three pieces by a
full disk (run record 020).
The following table gives the targets against runs 38 to 40.

| Target                               | Limit                | pusch_carrier-eco1   | pusch_top-eco1          | pusch_top-narrow-eco1    |
|--------------------------------------|----------------------|----------------------|-------------------------|--------------------------|
| Sign-off verdict                     | SIGNOFF PASS         | SIGNOFF PASS (run 38) | SIGNOFF PASS (run 39) | SIGNOFF PASS (run 40) |
| clk at SS with 5% OCV, setup (1)     | 889 ps               | +8.4 ps | +43.3 ps | +27.8 ps |
| Hold at FF (1)                       | 0                    | +14.0 ps | +14.2 ps | +3.8 ps |
| Flat timing, setup SS and hold FF    | 0                    |                      | +6.7 ps, +12.8 ps | +6.7 ps, +12.6 ps |
| Static IR drop, chip feed            | 1.0% / 2.0% (2)      | 0.63%, 0.64% | 1.89%, 1.81% | 1.89%, 1.81% |
| Power at TT, three figures (3)       |                      | 56.34 / 36.54 / 30.92 mW | 466.98 / 308.58 / 263.63 mW | 467.09 / 308.69 / 263.75 mW |
| Routing, DRC, LVS                    | clean                | clean                | clean                   | clean                    |
| Die area                             |                      | 22,498 um2           | 214,405 um2             | 210,013 um2              |
| Frozen against the 1.0 final DEF     | listed changes only  | placement, pins, outline, clock tree: 92 removed, 23 sinks added (listed) | netlist, placement, pins, outline: 0 changes | netlist, placement, pins, outline: 0 changes |
| ECO figures                          |                      | 447 added (181 cone cells, 9 registers, 257 spares), 92 removed, 0 resized, 0 moved, 612 nets rerouted |                         |                          |
| Spare cells                          | about 0.5%           | 257 in 27 clusters, 14 flip-flops |               |                          |
| Discarded-slot count in the bench    | 2 (goal)             | 2                    | 2                       | 2                        |
| Scan shift, every chain              | no wrong bit, spares off | 4 chains, 7,174 flops, 14 spares off | 8 chains, 61,961 flops | 8 chains, 61,961 flops |
| West pin to RE-buffer write, RE-buffer read to LLR written back | 6 and 12 cycles | | on the netlists, pass | on the netlists, pass |
| Set release from the dropping marker | 3,690 cycles         | 3,683 worst, on the ECO netlist |            |                          |
| Mutants, all and control             | 85% and 70%          | 27/30, 18/20 | 29/30, 16/20 | 29/30, 16/20 |
| Coverage, lines and branches         | 90%                  | 98.8%, 98.2% | 99.1%, 98.2% | 99.1%, 98.2% |

![pusch_carrier, release 1.1: ECO cells red, spare cells blue](runs/pusch_carrier_eco1.png)

### Release 1.0

The narrowed revision gives up 16.416 um (2.05%) from the column channels
alone and places the signed-off partition unchanged, so `pusch_carrier`
serves both revisions. The following table gives the targets against runs
26 to 28; runs/ has the records.

| Target                               | Limit                | pusch_carrier        | pusch_top (base)        | pusch_top (narrowed)     |
|--------------------------------------|----------------------|----------------------|-------------------------|--------------------------|
| Sign-off verdict                     | SIGNOFF PASS         | SIGNOFF PASS            | SIGNOFF PASS               | SIGNOFF PASS                |
| clk at SS with 5% OCV, setup (1)     | 889 ps               | +8.2 ps              | +43.3 ps                 | +27.4 ps                  |
| Hold at FF (1)                       | 0                    | +14.0 ps               | +14.2 ps                  | +3.8 ps                   |
| Flat timing, setup SS and hold FF    | 0                    |                      | +6.7 ps, +13.2 ps                  | +6.7 ps, +14.1 ps                   |
| Static IR drop, chip feed            | 1.0% / 2.0% (2)      | 0.63%, 0.64%                 | 1.90%, 1.81%                    | 1.90%, 1.82%                     |
| Power at TT, three figures (3)       |                      | 56.46 / 36.66 / 31.04 mW | 468.21 / 309.81 / 264.82 mW | 468.33 / 309.93 / 264.94 mW |
| Routing, DRC, LVS                    | clean                | clean                | clean                   | clean                    |
| Die                                  | 22,500 / 214,500 um2 | 189.378 x 118.800 um | 801.360 x 267.552 um    | 784.944 x 267.552 um     |
| Die area                             |                      | 22,498 um2           | 214,405 um2             | 210,013 um2              |
| Partition utilization at floorplan   | 53%, narrowed 56%    | 53.36%               |                         | 53.36% (base partition)  |
| Column channels, west to east        | at most 10 um        |                      | 8.640, 8.910, 8.478, 8.910, 8.910 um | 8.208, 8.478, 2.430, 2.430, 5.886 um |
| Kept pins (west, north, south)       | unmoved              |                      |                         | pass (make checks-narrow)                   |
| Frozen logic and ports               | no change            |                      |                         | 0 changes                 |
| Sustained rate, bench_cycles_per_re  | at most 2.0          | 2.0                  | 2.0                     | 2.0                      |
| West pin to RE-buffer write          | at most 6 cycles     | on the netlists, pass |                        | on the netlists, pass    |
| RE-buffer read to LLR written back   | at most 12 cycles    | on the netlists, pass |                        | on the netlists, pass    |
| Scan shift, every chain              | no wrong bit         | 4 chains, 7,165 flops | 8 chains, 61,889 flops | 8 chains, 61,889 flops   |
| Mutants, all and control             | 85% and 70%          | 27/30, 18/20                | 29/30, 16/20                   | 29/30, 16/20                    |
| Coverage, lines and branches         | 90%                  | 98.8%, 98.1%                | 99.0%, 98.2%                   | 99.0%, 98.2%                    |

(1) Paths through the fakeram macros rest on their typical-only views and
are estimates.
(2) The 3% per rail is split into 1.0% inside a partition and 2.0% in the
top, because the top's analysis draws each partition's current on the
partition's own supply pins and so also holds a stretch of those pins
(specification section 8, run record 011).
(3) The sign-off total, the standard cells with the SRAMs' Liberty power,
and the standard cells with the specified SRAM power, for a partition and
for the whole block (runs 35 to 37 and 38 to 40). The sign-off total
charges each SRAM its Liberty power plus the specification's figure, about
twice what the specification assumes. Every IR figure was computed at that
total, so the drops are conservative (design review F6, Integration Notes,
section 6.3).

![pusch_top narrowed, east channel with the LLR merge](runs/pusch_top_narrow_east.png)

Closed in release 1.2: spare cells at the top of both revisions; the
three bench items that release 1.1 left open (the `refused` run's discard
count from the model, the count's wrap at 256, and an event against a W1C
clear on one edge for all four STATUS flags), none of which showed a
fault; power stated by source, with every IR figure computed at the
sign-off total, which charges each SRAM its Liberty power plus the
specified figure (finding F6).

Closed in release 1.1: the silent discard of slots beyond the partition's
set (finding F5, SLOT_DISCARDED and DISCARDED_SLOTS); the set-release bound
under load (finding F4, specification section 4.1, no RTL change); the hold
correlation of the tops, traced to the flow's own extraction, which read
the narrowed top's hold from `llr_tready` 8.3 ps better than sign-off
(runs 30 and 31). The 1.0 flow keeps that offset, so that make rebuilds the
signed-off 1.0 databases; the ECO's timing stage reads the parasitics as
sign-off extracts them and agrees within 2 ps on that path
(`make eco1-timer-1.0`).

Open:

- The release of a dropped set within the window of 3,690 cycles from the
  dropping marker rests on measurement alone. With the other set's
  combiner at one RE every four cycles where it meets the ingest, the
  derivation gives 4,179 cycles for a load that starts with the slot and
  3,741 for the latest swap RE of a slot (specification section 4.1). The
  latest swap RE with hop 1 lower in the band measured 3,689 cycles, 1
  inside the window (run 77). Streams slower than one RE every two cycles
  are covered only by the sweep of run 29.
- The narrowed top's hold at FF stays +3.8 ps in both releases, on
  `llr_tready` into the merge; it meets the limit and was not widened.
- The 1.1 tops' DEF is the 1.0 file byte for byte, which the sign-off
  command's frozen check cannot take as a final layout. Their
  configurations give the 1.1 database (the 1.0 DEF read with the 1.1
  partition's abstract, written by OpenROAD, whose schema the command
  reads) as the layout; see run record 018.
- The release call over all eight configurations ran in three pieces
  after a disk-full stop (run record 020); one uninterrupted call is
  still to be run.
- An event meeting a W1C clear on the same clk edge is tested on the
  synthesized partition's ports (`make check-eco2-flag-collision`), not in
  the bench and not on the routed netlist, because the bench cannot place
  an APB write on a given clk edge.
- The top's spare clusters follow the partition's mix, with a flip-flop in
  half of them (those nearest a clock leaf); the farthest own register is
  68.1 um (base) and 62.3 um (narrowed) from a cluster. The narrowed
  revision's two middle column channels hold no rows and so no spares.
- The spare stage's own count of changed nets (23 and 24) is smaller than
  the sign-off command's nets_rerouted (32 and 68); the difference was not
  broken down.
- Mutants surviving within the bars: 3 of 30 and 2 of 20 control mutants
  in the partition (both releases), 1 of 30 and 2 of 20 at each top, with
  others proved equivalent or set aside by the sign-off command (run
  record 010); partition mutant 2 is proved equivalent by
  `make mutant-proofs`.
- The top's IR figure includes a stretch of the partitions' supply pins
  that the partition's analysis counts again, which the 1.0% and 2.0%
  split allows for; the added drop with the SoC feed was not located
  further than run record 011 says.
- Figures through the SRAM macros rest on their typical-only views and are
  estimates (Integration Notes, section 7).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design and bench checks at both
levels, the reference model's self-test and the LLR write-back sweep, the
flow of `pusch_carrier` through global placement with its constraint,
macro and supply checks, the equivalence proof of that netlist against the
RTL, the early constraint checks of both levels, the floorplan check, the
set-release timing of the bench on the RTL and the synthesized partition
(the grants, load and worst-shape cases) with its bad cases, the bad cases
of the pin comparison, for release 1.1 the patched copy's bench, the
ECO's cone list and the 1.1 bench's bad case on the 1.0 RTL, and for
release 1.2 the bench runs, the flag collision check and their bad cases.

The project needs the installed sign-off command `signoff` (its checks are
the project's sign-off; only SIGNOFF PASS is signed off), Verilator, Yosys,
OpenROAD, KLayout and Python 3 with NumPy. The team's own synthesis, layout,
simulation and equivalence tools, their versions and the step each one runs
are listed in tools/README.rst; everything that names them is in tools/.

`make signoff` rebuilds both revisions from a clean checkout: both levels of
the base to GDS, the partition's views one corner a session, then the
narrowed top (`make narrow`, the eco/ flow on the base top's final netlist).
It runs the sign-off command on `pusch_carrier`, `pusch_top` and
`pusch_top-narrow`, every project check of both revisions (`make checks`,
`make checks-narrow`, the feed points) and `make handoff`. It runs outside
CI. `SIGNOFF_RELEASE=--release` holds every configuration to the release
bars, and a run of its own with `--record` renews runs/signoff.csv.

Release 1.1 follows in the same call: `make eco1-carrier` applies the
patches of eco/eco1/ to a copy of the sources in build/eco1/source,
synthesizes the patched partition, copies the changed cones into the 1.0
partition's final database with the spare cells (eco/eco1/splice.tcl),
routes the changed nets and writes the views; `make eco1-tops` binds both
1.0 tops to the new partition and merges their GDS again. The call then
signs off `pusch_carrier-eco1`, `pusch_top-eco1` and
`pusch_top-narrow-eco1`, runs `make checks-eco1` and writes the 1.1 views
with `make handoff-1.1`. To build one release alone:

- Release 1.0: `make signoff ECO1_CONFIGS=` leaves release 1.1 out.
- Release 1.1: its ECO starts from the 1.0 databases, so it cannot be
  built without them, and its timer check reads the 1.0 tops' sign-off
  runs. `make eco1-carrier eco1-tops` builds the 1.0 databases where they
  are missing and then the 1.1 layouts alone; each 1.1 configuration is
  then signed off with `signoff run signoff/NAME.toml`, the partition
  first, and `make checks-eco1 handoff-1.1` follows.

`make checks-eco1` runs the checks of release 1.1: on each 1.1 revision
(build/eco1/base_top, build/eco1/narrow_top) the scan shift with the spare
flip-flops off the chains, four-state reset, latency bounds and flat
timing; each top's own-cell drop; the set-release shapes on the ECO
netlist; the bad cases of the 1.1 bench (on the 1.0 RTL it must fail) and
of the spare-flop scan rule; and the ECO timer's agreement with sign-off,
within 2 ps, on the 1.0 tops' hold from `llr_tready` (`make eco1-timer-1.0`,
with the 1.0 flow's own reading as its bad case).

Release 1.2 follows in the same call (`make signoff-1.2`, which also
runs alone on a build folder that holds 1.1): `make eco2-tops` adds the
spare clusters to each 1.1 top's final database (eco/eco2/top_spares.tcl),
routes the changed nets and finishes each top with the 1.1 partition's
views; the call then signs off `pusch_top-eco2` and
`pusch_top-narrow-eco2` with the bench of release 1.2 (the patches of
eco/eco2/ over those of 1.1, in build/eco2/source), runs `make
checks-eco2`, the power figures of all three releases and `make
handoff-1.2`. `make signoff ECO2_CONFIGS=` leaves release 1.2 out.

`make checks-eco2` runs the checks of release 1.2: on each 1.2 revision
(build/eco2/base_spares, build/eco2/narrow_spares) the spare check
(mix, tie nets, clock leaves, share and the farthest register), scan shift
with the spare flip-flops off the chains, four-state reset, latency bounds
and flat timing at SS and FF; the narrowed top's pin comparison against
the base; each top's own-cell drop; the bad cases of the spare check (an
untied input, a flop off the tree) and of the top's spare-flop scan rule;
and `make checks-eco2-bench`, the 12 bench runs on the 1.1 RTL with their
times, the flag collision check and the bad cases of all three bench
items. `make integration-tables-1.2` writes the insertion delay and spare
tables of the integration notes' section 12.

`make checks-narrow` runs the project's checks on the narrowed revision in
build/narrow/: the pin comparison against the base, partition utilization
(56% at most), channel widths, scan shift, four-state reset, latency bounds,
flat timing and the top's own-cell IR drop. Where build/narrow/pusch_carrier
is absent, the base partition is used, as in this release. It builds
nothing, and a missing narrowed file fails its check.
`make report-channel-use` prints the column channels' track use in both
revisions, from which the strip was split (specification section 7.5).

`make handoff` writes the hand-off views of both revisions under
build/handoff/, from the routed layouts: database, DEF, GDS, LEF, Liberty
at SS, TT and FF, netlist, SPEF and the SDC of each mode, with the runs
table beside them. It fails if any view is missing. `make
integration-tables-base` (or `-narrow`) writes the outline, pin, supply and
clock tables of the integration notes from the same files.

`make power-figures` writes the three power figures of each level to
build/checks/power_figures.rst from the sign-off runs in build/signoff
(POWER_RUNS_DIR points elsewhere, POWER_CONFIGS names the
configurations). It rebuilds each sign-off total from the runs'
power/instances.tsv and fails on a missing file, an instance it cannot
classify, an SRAM master outside power.macro_mw or a total that differs
from the report. `make check-power-figures-fails` runs its two bad cases.

`make mutant-proofs` proves surviving mutants of the partition equivalent
to the RTL on the unit that holds them, and checks that a mutant the
testbench catches fails the same proof. It takes about two minutes and
runs outside CI.

Release 2.1, the 1.2 GHz grade, follows in the same call (`make
signoff-2.1`, which also runs alone from a clean checkout and then builds
the 1.0 tops it needs for their pins): `make grade-source` copies the
project into build/grade/source and applies the patches of 1.1, 1.2, 1.3
and grade/ (with the cases written again by the patched generator), and
`make grade-TARGET` runs TARGET of that copy's own make, whose build folder
is build/grade/out. The call builds the grade partition, its views, the
base top and the narrowed top, signs off `pusch_carrier-1200`,
`pusch_top-1200` and `pusch_top-narrow-1200`, and runs the copy's checks
of both revisions (`make grade-checks-base`, `grade-checks-narrow`, the
feed points), the pin comparison against the 1.0 tops with its bad cases
(`make grade-check-pins grade-check-pins-fails`), the M7 share from a run
with every M7 strap fed ideally with its bad case (`make grade-m7-share
grade-check-m7-share-fails`), the power figures (`make
grade-power-figures`) and the hand-off views (`make grade-handoff`). `make
grade-check-spares` and `grade-check-spares-fails` check the spare cells of
the three layouts, and `make grade-integration-tables` writes the insertion
delay tables of the integration notes' section 13. `make signoff
GRADE_CONFIGS=` leaves the grade and release 1.3 out. Release 2.0 is built
by `make signoff-2.0` at commit 2d08cd9.

Release 1.3 ends the call (`make signoff-1.3`, on the grade's layouts):
`make eco3-source` copies the project into build/eco3/source with the
patches of 1.1, 1.2 and eco/eco3, which give the 1.125 GHz constraints and
design descriptions, `make eco3-bench` runs the twelve bench runs on the
mended RTL, `make check-eco3-bench-fails` runs the five runs whose cases
1.3 changes on the 1.2 RTL, where each must fail, and `make
check-eco3-set-release-hops` with its tight bad case times the set release
of the latest swap RE with hopping loads. The call then signs off
`pusch_carrier-1125`, `pusch_top-1125` and `pusch_top-narrow-1125`. CI runs
the 1.3 bench on the grade's RTL at both levels (`make ci-grade`) and the
1.3 bench checks (`make ci-eco3`).

## Layout

| Folder       | Contents                                                  |
|--------------|-----------------------------------------------------------|
| rtl/         | SystemVerilog, one module per file                         |
| tb/          | self-checking top-level testbench                          |
| model/       | bit-accurate Python reference model and stimulus generator |
| tests/       | model self-test, LLR schedule sweep, generated cases       |
| constraints/ | SDC by clock and interface, modes func and shift           |
| flow/        | layout scripts by stage, in OpenROAD Tcl                   |
| eco/         | the narrowed top: patches to a copy of flow/, settings;    |
|              | eco/eco1/: release 1.1, patches, splice, checks            |
|              | eco/eco2/: release 1.2, top spares, bench patch, checks    |
|              | eco/eco3/: release 1.3, partition mends, bench and scan    |
|              | patches, release 1.3 scripts                               |
| grade/       | releases 2.0 and 2.1, the 1.2 GHz grade: patches, make     |
|              | includes, pin, M7-share and table scripts                  |
| scripts/     | the project's own check scripts                            |
| signoff/     | sign-off configurations, locked limits, pending items      |
| runs/        | runs table, run records, layout pictures                   |
| tools/       | synthesis script, tool make include, tool notes            |
