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

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the review findings and their fixes in
doc/design_review.rst, and the notes for chip integration in
doc/integration.rst.

## Status

STATUS_TABLE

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
