.. ============================================================================
.. 021_grade_trial.rst : the 1.2 GHz grade's trial netlist and RTL changes
.. ============================================================================

==============================================
The 1.2 GHz grade: trial at 833 ps and the RTL
==============================================

1 Trial
=======

The 1.2 source with the grade's constraints (clk at 833 ps, the same
uncertainty, OCV and SRAM derate, the top's port budgets in ps) went
through synthesis at 833 ps and the layout flow on the 1.0 floorplans,
with scan flops, clock gates, OCV and uncertainty, on commit 0ffbc20 in the
working build. The path classes come from ``grade/path_classes.tcl``, at
SS, in ps.

Partition, at the flow's final stage on extracted wires:

==================================  =========
Class                               Slack
==================================  =========
Partition input ports               -6.2
``re_valid``                        -2.0
``cfg_sel``                         -5.4
Combiner branch sum                 -12.3
Combiner products                   +42.7
Combiner scale                      +21.4
Repetition start                    +46.6
Partition outputs                   +64.0
Whole level (placed, ideal clock)   -7.8
Whole level (final)                 -12.3
==================================  =========

The worst path, ``partial[0][3][3]`` to ``z_i[34]``, ran on SLVT from end
to end, about 780 ps of logic from the launching register's clock pin,
and its capture clock arrived 46 ps before the launching one. The
partition's input ports lost their margin to the 22 ps that the 40% link
share gives up, and to the hold buffers that FF puts on them.

Top, with those partition views: placed -16.3 ps on the extractors
(``g_carrier[5].u_extractor``: ``sending``, ``first_*`` and ``link_word``
behind ``re_word_live``). After the clock tree the scan ports failed in the
functional mode (-67.8 ps, ``scan_out[5]``), because six cycles of 833 ps
leave 498 ps beyond the 4.5 ns port budget; the grade takes seven (section
10.2 of the specification). The global route then stopped at the flow's
-20 ps gate: after repair, -267.4 ps from ``u_main_reset.stage2`` and
-177.8 ps from ``u_apb_bridge.req_addr[5]`` into
``u_cfg_fabric.resp_rdata``, through an OA332x1 that drove a detoured
39.6 fF wire at 638 ps of slew, and -90.1 ps on the links of column 3
into the partition. First-route overflow was 2,081 against 1,422 for the
1.0 top at 889 ps, which closed at +3.7 ps there. ``llr_tready`` into the
merge read +7.5 ps after the clock tree.

The grade top's pins came out of the flow's pin placer differently from
the 1.0 top's (818 differences), so the grade top takes every signal pin
from the 1.0 top's final layout (``grade/pins.patch``,
``grade/pins_file.py``); ``grade/pins_unmoved.py`` then found none at the
floorplan.

2 Partition RTL
===============

Two changes, each followed by the locked bench on the grade partition
(every item passed, 53 and 60 s) and the flow to its final stage:

1. The register-bus address and data registers and the RE link data
   register load in every cycle (commit f5087cc). ``cfg_valid`` and
   ``cfg_sel`` reach 2 registers instead of 27, ``re_valid`` 5 instead of
   69. Placed, the input ports went from +30.0 to +47.2 ps; global route
   then stopped on the combiner at -28.4 ps, within the ±10 ps that small
   netlist changes move the placement.
2. The combiner's words shift down one group a cycle after the macro load,
   so the group selection moves into the SRAM read stage, and the branch
   sum is one sum of z and every partial product (commit b36a74c). A
   placed-only trial of the sum alone gave the branch sum +62.0 ps and the
   products +46.3 ps; the shift gains about 15 ps on the products. A build
   without the shift failed two bench runs.

==================================  ========  ========  ========  ========
Class                               Trial     Trial     Both      Both
                                    placed    final     placed    final
==================================  ========  ========  ========  ========
Partition input ports               +30.0     -6.2      +59.5     +20.6
Combiner branch sum                 -7.8      -12.3     +51.7     +46.7
Combiner products                   +14.0     +42.7     +61.6     +27.7
Combiner scale                      +30.3     +21.4     +68.5     +26.5
Repetition start                    +21.7     +46.6     +60.5     +42.0
Partition outputs                   +58.7     +64.0     +75.7     +64.7
Whole level                         -7.8      -12.3     +49.0     +20.6
==================================  ========  ========  ========  ========

The worst class is then ``llr_ready`` into ``u_readout.llr_data``, a
partition input. SLVT is 6.1% of the cells at synthesis and 14.9% of the
final cells, and the utilization by the specification's measure 53.05%.

3 Top RTL
=========

Three changes, each followed by the locked bench on the grade top (every
item passed, 46 to 63 s). The figures are whole-level slack at SS from runs
with the partition views built at the start of this work, before the
partition changes:

==============================  =======  ===========  =============  =======
Run                             Placed   Clock tree   Global route   Final
==============================  =======  ===========  =============  =======
1.2 RTL                         +11.5    +8.9         -34.3 (stops)  --
Skid register at the output     +36.7    +12.5        -49.7 (stops)  --
Extractor copies                +38.4    -25.8        -135.5 (stops) --
Registered read select          +16.8    -42.1        +2.1           +73.5
==============================  =======  ===========  =============  =======

1. ``llr_tready`` reaches only the output register and a skid register
   behind it (commit 83cea5a); its class went from +52.5 to +127.3 ps
   placed and from +5.8 to +27.9 ps at global route.
2. Each group of extractor link bits gets its own copy of the sampled valid
   and live registers (commit ccee8a7): extractors +40.6 to +45.0 ps
   placed. The cause is placement: the grant logic sits by the grant table
   at the column-1 junction, about 200 um from the input and link
   registers, because it reads the grant table in the same cycle.
3. A registered one-hot read select and no reset on the read data of the
   register fabric (commit beacec4). The read multiplexer had taken its
   select from ``req_addr`` and its reset from ``resp_rdata``'s synchronous
   reset, merged by synthesis in front of some 560 grant-word bits in the
   column-1 junction. Register bus -34.3 to +98.7 ps at global route;
   fabric cells in the junction 548 to 366; first-route overflow about
   112,000 to 74,000 tracks.

Classes of the last run (placed, clock tree, global route, final):
``llr_tready`` to the merge +109.4, +8.4, +83.7, +95.1; extractors +66.8,
+27.5, +68.1, +73.5; links into the partitions +16.8, -42.1, +2.1, +83.9;
register bus +63.2, +51.4, +98.7, +92.6; merge +54.0, +8.4, +56.3, +95.1.
The links are a matter of placement and detours, not RTL: every link pin is
driven straight from a register, and on one placement the worst link read
+8.6 ps with placement estimates and -54.4 ps on global-route wiring.

West pin to RE-buffer write stays at 4 cycles of 6 and RE-buffer read to
LLR written back at 11 to 12 of 12, on the RTL and on the final netlist
(the latency checks of the copy); the four-state reset check of the top
passes on the RTL and the final netlist.

4 Open after this record
========================

- The top's global route passed its gate by a small margin: partial sets
  of the changes moved it between -135 and +2 ps.
- Hold repair sometimes puts delay cells on the now short ``llr_tready``
  paths (up to about 270 ps in one run).
- Mutants, equivalence and the RTL-to-netlist check had not run on the
  grade's RTL in these runs; the sign-off runs of run record 022 run them.
