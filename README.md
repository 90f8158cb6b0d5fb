# Sanukite-PUSCH

Sanukite-PUSCH is an eight-carrier NR msg3 PUSCH repetition receiver for a
5G DU baseband SoC, in ASAP7 at 1.125 GHz. Eight identical hardened
partitions (`pusch_carrier`, eight SRAM macros each) each serve one cell
carrier of four receive branches: DMRS estimation with per-PRB smoothing, a
phase tracker that derotates and restarts the bundle across up to 16
repetitions, MMSE combining, demapping, descrambling, de-interleaving and
soft combining in circular-buffer order. The top (`pusch_top`) extracts the
granted PRBs from eight RE streams, holds the grant tables behind APB3 and
merges the finished LLRs onto one 64-bit AXI4-Stream to the decoder.

![pusch_carrier, routed](runs/pusch_carrier.png)

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the review findings and their fixes in
doc/design_review.rst, and the notes for chip integration in
doc/integration.rst.

## Status

One call of `make signoff` on commit b120455 rebuilt both levels from the
committed files, after the RTL fixes of findings F1 and F2 (doc/design_review.rst)
and with each level fed only where the level above crosses its supply pins.
The sign-off command gave SIGNOFF PASS on `pusch_carrier` (run 17) and
SIGNOFF OPEN on `pusch_top` (run 18): the top passed 28 checks and is open
only on ir, which stands as a 'tool:' item in signoff/pending. The project's
own checks all passed in the same call, and runs/signoff.csv holds both
runs. The top is therefore not signed off. The following table gives the
targets against runs 17 and 18; runs/ has the records (012 for this run).

| Target                               | Limit              | pusch_carrier         | pusch_top             |
|--------------------------------------|--------------------|-----------------------|-----------------------|
| clk at SS with 5% OCV, setup (1)     | 889 ps             | +8.2 ps               | +43.3 ps              |
| Hold at FF (1)                       | 0                  | +14.0 ps              | +14.2 ps              |
| Flat timing, setup SS and hold FF    | 0                  |                       | +6.7 ps, +13.2 ps     |
| Static IR drop, chip feed            | at most 1.5% each  | 0.64%                 | 1.90% (2), own cells 0.62% |
| Routing, DRC, LVS                    | clean              | clean                 | clean                 |
| Die area                             | 22,500 / 214,500 um2 | 22,498 um2          | 214,405 um2           |
| Sustained rate, bench_cycles_per_re  | at most 2.0        | 2.0                   | 2.0                   |
| West pin to RE-buffer write          | at most 6 cycles   | on the netlists, pass |                       |
| RE-buffer read to LLR written back   | at most 12 cycles  | on the netlists, pass |                       |
| Utilization at floorplan             | 53%                | 53.36%                |                       |
| Outline, channels                    | 3:1, at most 10 um |                       | 2.995:1, pass         |
| Scan shift, every chain              | no wrong bit       | 4 chains, 7,165 flops | 8 chains, 61,889 flops |
| Mutants, all and control             | 85% and 70%        | 27/30, 18/20          | 29/30, 16/20          |
| Coverage, lines and branches         | 90%                | 98.8%, 98.1%          | 99.0%, 98.2%          |

(1) Paths through the fakeram macros rest on their typical-only views and
are estimates.
(2) The worst node is a partition's centre, where the drop analysis draws
the partition's whole current; see signoff/pending and run record 011.

![pusch_top, west channel and spine junction](runs/pusch_top_west.png)

Open:

- The top's IR drop with the chip feed (1.90% against 1.5%) stands as a
  'tool:' item, with the top's own cells checked by `make check-ir-own`.
  The cause was read from the analysis' current file, not proved by an
  independent analysis.
- Eight mutants survive within the bars (run record 010); partition mutant 2
  is proved equivalent by `make mutant-proofs`. Each survivor's analysis is
  in that record.
- The specification's set-release bound after a repetition mismatch is met
  with a thin margin in the bench, which resolves it only to one APB read.
- The narrowed revision (eco/ scripts, its sign-off configurations and its
  runs) is in progress and not in this commit; `make checks-narrow` and the
  hand-off rules for it exist, and the narrowed revision is not signed off.
- No release has been made.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design and bench checks at both
levels, the reference model's self-test and the LLR write-back sweep, the
flow of `pusch_carrier` through global placement with its constraint,
macro and supply checks, the equivalence proof of that netlist against the
RTL, the early constraint checks of both levels, the floorplan check and
the bad cases of the pin comparison.

The project needs the installed sign-off command `signoff` (its checks are
the project's sign-off; only SIGNOFF PASS is signed off), Verilator, Yosys,
OpenROAD, KLayout and Python 3 with NumPy. The team's own synthesis, layout,
simulation and equivalence tools, their versions and the step each one runs
are listed in tools/README.rst; everything that names them is in tools/.

`make signoff` rebuilds both levels from a clean checkout and runs the
sign-off command and the project's own check scripts. It runs outside CI.

`make checks-narrow` runs the project's checks on the narrowed revision in
build/narrow/: the pin comparison against the base, partition utilization
(56% at most), channel widths, scan shift, four-state reset, latency bounds
and flat timing. Where build/narrow/pusch_carrier is absent, the base
partition is used. It builds nothing, and a missing narrowed file fails its
check.

`make handoff` writes the hand-off views of both revisions under
build/handoff/, from the routed layouts: database, DEF, GDS, LEF, Liberty
at SS, TT and FF, netlist, SPEF and the SDC of each mode, with the runs
table beside them. It fails if any view is missing, and it needs the
narrowed layouts under build/narrow/, so `make handoff-base` writes the base
revision alone. `make integration-tables-base` (or `-narrow`) writes the
outline, pin, supply and clock tables of the integration notes from the
same files.

`make mutant-proofs` proves surviving mutants of the partition equivalent
to the RTL on the unit that holds them, and checks that a mutant the
testbench catches fails the same proof. It takes about two minutes and
runs outside CI.

## Layout

| Folder       | Contents                                                  |
|--------------|-----------------------------------------------------------|
| rtl/         | SystemVerilog, one module per file                         |
| tb/          | self-checking top-level testbench, known misses in pending |
| model/       | bit-accurate Python reference model and stimulus generator |
| tests/       | model self-test, LLR schedule sweep, generated cases       |
| constraints/ | SDC by clock and interface, modes func and shift           |
| flow/        | layout scripts by stage, in OpenROAD Tcl                   |
| scripts/     | the project's own check scripts                            |
| signoff/     | sign-off configurations, locked limits, pending items      |
| runs/        | runs table, run records, layout pictures                   |
| tools/       | synthesis script, tool make include, tool notes            |
