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

Both levels were signed off on the frozen RTL. One call of `make signoff`
on commit 58c81a5 rebuilt both from the committed files, and the sign-off
command gave SIGNOFF PASS on `pusch_carrier` (run 10) and on `pusch_top`
(run 11); the project's own checks passed in the same call, and
runs/signoff.csv holds both runs' figures. The RTL was frozen at commit
f264c8d, and has changed since only for findings F1 and F2 of the design
review (run 13). The layouts and the figures below predate that change. The
following table gives the targets against the measured results of runs 10
and 11; runs/ has the records.

| Target                               | Limit              | pusch_carrier         | pusch_top             |
|--------------------------------------|--------------------|-----------------------|-----------------------|
| clk at SS with 5% OCV, setup (1)     | 889 ps             | +18.3 ps              | +44.2 ps              |
| Hold at FF (1)                       | 0                  | +13.2 ps              | +14.1 ps              |
| Flat timing, setup SS and hold FF    | 0                  |                       | +8.8 ps, +13.8 ps     |
| Static IR drop (3)                   | at most 1.5% each  | 0.64%                 | 1.89%, over           |
| Routing, DRC, LVS                    | clean              | clean                 | clean                 |
| Sustained rate, bench_cycles_per_re  | at most 2.0        | 2.0                   | 2.0                   |
| West pin to RE-buffer write          | at most 6 cycles   | 4 on the netlists     |                       |
| RE-buffer read to LLR written back   | at most 12 cycles  | 12 on the netlists    |                       |
| Utilization at floorplan             | 53%                | 52.99%                |                       |
| Outline, channels                    | 3:1, at most 10 um |                       | 2.995:1, 8.48 to 9.98 um |
| SLVT share of cells                  | at most 32%        | 17.4%                 | 24.9%, 17.9% in all   |
| Scan shift, every chain              | no wrong bit       | 4 chains of 1,772     | 8 of 7,659 or 7,660   |
| Mutants, all and control (2)         | 85% and 70%        | 27/30, 18/20          | 29/30, 17/20          |
| Coverage, lines and branches (2)     | 90%                | 98.7%, 98.0%          | 98.9%, 98.1%          |

(1) Paths through the fakeram macros rest on their typical-only views and
are estimates.
(2) From run 12, the function checks repeated on commit 2437a0b after the
bench gained a sweep for a surviving mutant.
(3) From runs 15 and 16, with each level fed only where the level above
crosses its supply pins. Runs 10 and 11 fed every supply pin whole and read
0.63% and 1.00%.

Open:

- Findings F1 and F2 (a first hop without DMRS, and interleaver rows too
  close together) are fixed in the RTL, but the directed bench runs for
  them are not written yet. Until they are, the partition's mutant check
  fails (25 of 30 caught, 26 needed), and neither level has been laid out
  or signed off again since.
- Fed only where the assumed SoC M8 straps cross its M7 straps, the top
  reads 1.89% of IR drop against its 1.5% (runs 15 and 16, record 011).
  Wider M7 straps did not lower it, and the cause is not yet found.
- Nine mutants survive at the two levels, within the bars. Run record 008
  gives each one's analysis. Eight show no output difference in any bench
  run: seven are taken as equivalent by reading the RTL, not by proof, and
  partition 96 only delays an internal step by a cycle. Top 98 changes APB
  read data only while PSEL is low, where APB defines no value. Partition
  mutant 110 is caught since commit 2437a0b, with a thin timing margin that
  the record describes.
- The project writes no clock-pin slew check, because the constraints set
  no slew limit; the sign-off command's electrical check holds every pin to
  0.32 ns.
- The narrowed revision has not been started.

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
