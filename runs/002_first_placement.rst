.. ============================================================================
.. 002_first_placement.rst : first placement of both levels
.. ============================================================================

=====================================
Runs 2 and 3: First Placement
=====================================

Both levels were taken through floorplan, scan swap, global placement,
scan stitch, repair and detailed placement, and timed at SS with scan
flops, clock gates, 5% OCV and the 27 ps uncertainty, with ideal clocks.

===============  ==================  ========  ===========  ======  ========================
Level            Outline (um)        WNS (ps)  TNS (ps)     Hold    Utilization
===============  ==================  ========  ===========  ======  ========================
pusch_carrier    189.65 x 118.80     -36.6     -1,389.2     +28.2   52.98% by the plan's rule
pusch_top        801.8 x 267.6       -119.6    -32,602.8    +40.3   2.997:1 outline
===============  ==================  ========  ===========  ======  ========================

The partition is within the -45 ps goal. Its worst path runs from the
combiner's tag pipeline into the demapper's LLR register, through the
16QAM threshold subtraction and the LLR gain product:

    u_llr_path.u_combiner.tag_pipe[6][0]   launch          0.0
    FAx1 carry chain (six adders)                        430.8
    u_llr_path.u_llr_unit.u_demap.llr[8]   arrival       857.3
    required                                             820.7   slack -36.6

The top misses by 119.6 ps. 192 of its failing endpoints are the
extractors' RE word registers, whose enable comes from the RE stream pins
(re<k>_valid, re<k>_sym, re<k>_slot) through the grant decision after the
356 ps input budget (arrival 950 ps, required 830 ps). The grant tables'
repetition counters see the same pins through a long wire (-96 to -112
ps). The fix is to register every pin bit with nothing in front and decide
the grant one cycle later, which the spare edges 5 and 6 of the 6-cycle
bound allow.

Not checked in these runs: the clock tree, routing and the partition's
timing views after the tree (the top used views of the ideal-clock
partition).
