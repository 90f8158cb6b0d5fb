.. ============================================================================
.. 001_first_synthesis.rst : first synthesis and the choice of LANES
.. ============================================================================

========================================
Run 1: First Synthesis and LANES
========================================

The first synthesis of the full RTL at SS (889 ps, LVT, RVT and SLVT,
registers kept one to one) gave the cell counts in the following table.

===============  =========  ===========  ==============  ===============
Level            Cells      Registers    Area (um2)      SLVT share
===============  =========  ===========  ==============  ===============
pusch_carrier    43,524     6,923        --              8%
pusch_carrier    44,436     7,088        14,673          9.2%
pusch_top own    13,736     3,475        --              0.4%
===============  =========  ===========  ==============  ===============

The second partition row is the synthesis of commit f9d44ea, which also
fed run 3. The area includes the eight macros (8,778 um2), so the standard
cells take about 5,900 um2 before scan, against 3,500 um2 in the plan's
first estimate.

The partition is about 70% above the 26,000 cells of the plan. The unit
syntheses break the count down as the estimation chain at about 11,800
cells, the combiner at 12,400 and the rest of the LLR path at 14,500.
The following table gives the combiner's size at each LANES value from its
own synthesis at 889 ps.

=====  ===============  =============================================================
LANES  Combiner cells   Consequence
=====  ===============  =============================================================
1      8,530            one RE every four cycles, and the 12-cycle bound becomes 14
2      12,357           one RE every two cycles, meets the required rate
4      18,786           misses 889 ps by 109 ps; the LLR unit still takes one RE in two
=====  ===============  =============================================================

LANES stays at 2. LANES = 1 would bring the partition closer to 26,000
cells (about 40,000) but cannot sustain one RE every two cycles, which the
requirements set. The locked cell bound of the partition (52,000, with
synthesis allowed 1.5 times that) holds at LANES = 2.

Not checked in this run: timing after placement (see run 3).
