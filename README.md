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

`pusch_carrier` is signed off: its last whole run gave SIGNOFF PASS (run 8).
`pusch_top` is not: its last whole run (run 9, flow of commit 545b17c)
fails only on the items in signoff/pending, two of them faults of the
sign-off command. The following table gives the targets against the
measured results, from runs 8 and 9 unless named; runs/ has the records.

| Target                               | Limit              | pusch_carrier         | pusch_top             |
|--------------------------------------|--------------------|-----------------------|-----------------------|
| clk at SS with 5% OCV, setup (1)     | 889 ps             | +29.5 ps              | +65.3 ps              |
| Hold at FF (1)                       | 0                  | +14.3 ps              | +13.9 ps              |
| Static IR drop                       | at most 1.5% each  | 0.64%                 | 1.00%                 |
| Routing, DRC, LVS                    | clean              | clean                 | clean                 |
| Sustained rate, bench_cycles_per_re  | at most 2.0        | 2.0                   | 2.0                   |
| West pin to RE-buffer write          | at most 6 cycles   | 5, asserted           |                       |
| RE-buffer read to LLR written back   | at most 12 cycles  | 12, asserted          |                       |
| Utilization at floorplan             | 53%                | 52.99%                |                       |
| Outline, channels                    | 3:1, at most 10 um |                       | 2.997:1, 8.64/9.98 um |
| SLVT share                           | at most 32%        | 20.0%                 | 24.3%                 |
| Mutants (bench on 41407c0)           | 26/30, 14/20       | 27/30, 17/20          | 28/30, 17/20          |
| Coverage, lines and branches         | 90%                | 98.8%, 98.1%          | 98.8%, 98.1%          |

(1) Paths through the fakeram macros rest on their typical-only views and
are estimates.

Also open: `make signoff` has not run end to end on the final scripts, flat
timing across the hierarchy has not been run, the RTL is not frozen, and
section 2 of the specification lists a stall with inconsistent LDPC
parameters.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design and bench checks at both
levels, the reference model's self-test and the LLR write-back sweep, the
flow of `pusch_carrier` through global placement with its constraint,
macro and supply checks, the equivalence proof of that netlist against the
RTL, the early constraint checks of both levels and the floorplan check.

The project needs the installed sign-off command `signoff` (its checks are
the project's sign-off; only SIGNOFF PASS is signed off), Verilator, Yosys,
OpenROAD, KLayout and Python 3 with NumPy. The team's own synthesis, layout,
simulation and equivalence tools, their versions and the step each one runs
are listed in tools/README.rst; everything that names them is in tools/.

`make signoff` rebuilds both levels from a clean checkout and runs the
sign-off command and the project's own check scripts. It runs outside CI.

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
