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

Neither level is signed off: no whole run of the sign-off command has
given SIGNOFF PASS yet. The following table gives the targets against the
measured results. Partition figures come from run 6 (commit 1246a5c, the
whole sign-off run recorded in runs/signoff.csv), top figures from the run
named, bench figures from the bench on commit 41407c0.

| Target                                   | Limit             | Measured                                  | Source                  |
|------------------------------------------|-------------------|-------------------------------------------|-------------------------|
| clk at SS with 5% OCV, partition         | 889 ps            | setup +25.9 ps, hold +12.9 ps at FF (1)   | run 6, sign-off         |
| clk at SS with 5% OCV, top               | 889 ps            | setup +44.7 ps, hold +13.9 ps (1)         | run 7, sign-off         |
| Top routing, DRC, LVS                    | clean             | 76 router markers at the spine crossing   | run 7                   |
| Static IR drop, top                      | at most 1.5%      | passes in run 7                           | run 7                   |
| Sustained rate, bench_cycles_per_re      | at most 2.0       | 2.0, nothing dropped                      | bench run workload      |
| West pin to RE-buffer write              | at most 6 cycles  | 5 by construction, asserted               | RTL assertions          |
| RE-buffer read to LLR written back       | at most 12 cycles | 12, asserted on every LLR                 | RTL assertions, sweep   |
| Partition utilization at floorplan       | 53%               | 52.98%                                    | run 3, check script     |
| Top outline and channels                 | 3:1, at most 10 um| 2.997:1, 8.64 and 9.98 um                 | run 5, check script     |
| SLVT share                               | at most 32%       | 18.9% partition, 8.7% top, 18.3% in all   | check script, run 5     |
| Static IR drop, partition                | at most 1.5%      | 0.64%                                     | run 6                   |
| Partition DRC, LVS, routing              | clean             | clean (18,526 markers of stock rules)     | run 6                   |
| Mutants, partition                       | 26 of 30, 14 of 20| 27 of 30, 17 of 20                        | run 6                   |
| Mutants, top                             | 26 of 30, 14 of 20| 28 of 30, 17 of 20                        | bench on 41407c0        |
| Coverage, lines and branches             | 90%               | 98.8% and 98.1%                           | bench on 41407c0        |

(1) Paths and power through the fakeram macros rest on their typical-only
views and are estimates.

What is open is listed in signoff/pending with its figure, and in section 2
of the specification (the row-sharing stall of inconsistent LDPC
parameters). The RTL is not frozen yet.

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
