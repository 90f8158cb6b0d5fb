.. ============================================================================
.. 022_grade_signoff.rst : layouts and sign-off of the 1.2 GHz grade
.. ============================================================================

================================================
Runs 59 to 61: layouts and sign-off of the grade
================================================

1 Layouts
=========

The grade's patches of run record 021 were joined by the link repeater
(``grade/top_link.patch``), the spare cells designed into the flow
(``grade/spares.patch``), the region fix for the tops
(``grade/narrow_fix.patch``) and the narrowed flow copy's ECO timer
scripts (``grade/narrow_source.patch``). The figures are the flow's own, at
SS on extracted wires, from the working build.

- Partition (run 59): final +16.5 ps (flow). Spares: 266 cells in 28
  clusters, 14 flip-flops on 14 clock leaves, 0.54% of 49,266 own cells,
  the farthest own register 29.0 um from a cluster centre
  (``make grade-check-spares-pusch_carrier``).
- Base top (run 60): with the 1.0 pins and the new partition views, the
  links of columns 2 and 3 read -189.1 ps at global route after repair
  (``g_carrier[2].u_extractor.link_word[59]``: 14 buffers over some 600 um
  of channel, 625 ps from the launching register's clock pin to the
  partition pin, with the launching clock at 668 ps and the partition's
  clock pin at 366 ps). With one repeater register on every link, global
  route read +12.3 ps after repair and the final stage +1.7 ps (extractors
  +1.7, links +63.8). The per-group copies of the extractor's valid and
  live registers were held in the west-channel region by the pattern
  ``*u_extractor.re_word*``; naming the datapath registers instead let the
  placer set them by the grants they feed (final +32.0 ps without spares,
  +2.7 ps with them). Spares: 152 cells in 16 clusters, 8 flip-flops, 0.49%
  of 31,080 own cells; the farthest own register is 124.6 um from a cluster
  centre (``u_cfg_fabric.return_word[61]``), against 68.1 um in 1.2. Every
  signal pin has its 1.0 shape and every supply strap its 1.0 centre
  (``grade/pins_unmoved.py``).
- Narrowed top (run 61): without spares, the region fix took global route
  from -94.4 to +7.9 ps after repair and the final stage to +2.3 ps. With
  the spares, global route read -50.9 ps before repair and -101.5 ps after
  it (overflow 2,657 then 2,005), on the register-bus read
  (``u_grant_table.g_entry[2].shadow_prb1[2]`` to
  ``u_cfg_fabric.resp_rdata[2]``) and on grant-table paths into the link
  words of carrier 6, so the flow stopped at its gate. The flow is
  deterministic here: the new placement piled the register-bus read
  multiplexer and the grant-table logic into the spine just east of the
  first junction (x 214 to 222 um, y 128 to 138 um), at up to 133% of the
  routing capacity (550 cells after placement, 758 after repair), and one
  rerouted wire on the worst path cost 366 ps. Steering the spare clusters
  off the grant tables made it worse (-147.9 ps after repair), and a lower
  routing adjustment (0.10) only hid the hotspot (131%). The narrowed top
  now places at a density of 0.35 instead of the base's 0.40
  (``eco/pusch_top_narrow.tcl`` through ``grade/narrow_fix.patch``, so the
  base top is unchanged): global route -36.0 ps before repair and +10.6 ps
  after (hotspot 114%, 194 edges over capacity against 1,761), routed
  +36.5 ps with no router violation, final +36.5 ps setup and +14.7 ps
  hold (classes: whole level +31.5, merge and ``llr_tready`` +31.5,
  extractors +39.6, links +112.0, register bus +98.4). Densities of 0.34
  and 0.36 passed the gate too (+9.6 and +16.2 ps after repair).

2 Partition sign-off
====================

Run 59, ``signoff run signoff/pusch_carrier-1200.toml --record`` on the
working tree of commit ebbb285 (build/grade/out/pusch_carrier), gave
SIGNOFF PASS. Excerpt of its report:

::

    slack setup/func/SS   0.022014 ns (at least 0), u_llr_path.u_combiner.product_i_high[1]$_DFFE_PP_/QN to u_llr_path.u_combiner.x_i[15...
    slack hold/func/SS    0.034841 ns (at least 0), u_llr_path.u_readout.llr_valid$_SDFFE_PP0P_/QN to u_llr_path.u_readout.llr_last...
    ir drop/VDD           0.77314 % (at most 1), 5.41 mV at sram_clock_buffer_14925 (169.398, 44.01)
    ir drop/VSS           0.74257 % (at most 1), 5.2 mV at sram_clock_buffer_54929 (67.986, 85.86)
    power total           59.76 mW on the run test=workload,cases=cases, mode func, corner TT
    mutants all           93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent, 1 set aside)
    mutants control       90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    goals die_area_um2    22498 (at most 22500)
    SIGNOFF PASS pusch_carrier-1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold at FF is +13.7 ps. Cells 44,128 of 78,000 at most. The earlier run on
the same RTL without spares passed every check but the record (setup +27.3
ps, IR 0.69%).

3 Base top sign-off
===================

Run 60, ``signoff run signoff/pusch_top-1200.toml --record`` on the working
tree of commit 4e50cc0 (build/grade/out/pusch_top), gave SIGNOFF PASS. Its
levels check read run 59. Excerpt:

::

    slack setup/func/SS   0.013888 ns (at least 0), llr_tready to u_llr_merge.llr_tdata[5]$_DFFE_PP_/D
    slack hold/func/SS    0.042999 ns (at least 0), u_llr_merge.g_gearbox[4].u_gearbox.count[0]$_SDFF_PP0_/QN to u_llr_merge.g...
    ir drop/VDD           1.93 % (at most 2), 13.5 mV at g_carrier[7].u_carrier (697.761, 69.741)
    ir drop/VSS           1.843 % (at most 2), 12.9 mV at g_carrier[4].u_carrier (103.329, 69.357)
    mutants all           93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
    mutants control       80 % (at least 70), 16 of 20 caught (2 others proved equivalent, 2 set aside)
    levels pusch_carrier  build/signoff/pusch_carrier-1200/report.json says PASS
    SIGNOFF PASS pusch_top-1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Hold at FF is +14.4 ps, the block's power 497.35 mW (the top's own cells
19.30 mW). An earlier run of the same top (before the cases fix below) was
stopped by hand.

The M7 share (``grade/m7_share.py``): a copy of the configuration without
its feed, so that every M7 strap is an ideal source, read 1.0549% (VDD) and
1.0411% (VSS) with ``--only ir``; the fed run read 1.9300% and 1.8430%, so
the grid's share is 0.8751% and 0.8019%, against the plan's 0.82%. On the
narrowed 1.0 top at 1.125 GHz the same measure gave 0.8920% and 0.8117%,
and with only the strap width of that layout's DEF changed from 0.544 to
0.608 um, 0.8229% and 0.7496%: about three quarters of the share follows
the width. 0.608 um is the widest strap that the rules allow at the 1.0
centres (M7.W.2: at most 0.640 um; M7.W.3: no even multiple of 0.032 um).

The copy's checks of the base revision (``make -k grade-checks-base``):
SLVT 12.1% (partition) and 22.7% (top's own cells), 12.9% of all cells;
utilization 53.05%; unit cells; own-cell drop 0.696% and 0.718%; channels;
scan shift (4 chains of 7,164 flops in the partition, 8 chains of 62,634
at the top, 14 and 22 spare flops off the chains); four-state reset on RTL
and netlist; latency 5 of 6 and 11 to 12 of 12; the set-release runs; and
every bad case passed. Flat timing passed at SS in mode shift (+225.7 ps),
at FF in both modes (hold +14.5 ps) and failed at SS in mode func:

::

    setup worst    -11.4 ps  inside partitions      9.0 ps  at the top    -11.4 ps  endpoints 132197  violating 11  total -55.1 ps
    Startpoint: llr_tready (input port clocked by clk)  Endpoint: u_llr_merge.llr_tid[2]$_SDFFE_PP0P_   -11.4   slack (VIOLATED)

The sign-off of the top reads +13.9 ps on the same kind of path. The flat
run takes the port's input delay against the clock's mean arrival over
every register, the partitions' included; the top's own analysis takes it
over the top's registers. That difference was not measured, and the item
is open.

While the top was being signed off, a stage of the grade rebuilt the
patched copy and left the 1.0 cases in it, because the cases were written
again only by ``make grade-source``; a check that ran the bench then read
the 1.0 partition ID. The copy now writes its cases before it is refreshed,
and the top's sign-off was run again from the start (run 60).

4 Narrowed top sign-off
=======================

Run 61, ``signoff run signoff/pusch_top-narrow-1200.toml --record`` on the
working tree of commit 8448dab (build/grade/out/narrow/pusch_top, placed at
a density of 0.35), gave SIGNOFF PASS:

::

    slack setup/func/SS   0.038224 ns (at least 0), llr_tready to u_llr_merge.llr_tdata[7]$_DFFE_PP_/D
    slack hold/func/SS    0.046432 ns (at least 0), u_llr_merge.g_gearbox[0].u_gearbox.count[1]$_SDFF_PP0_/QN to u_llr_merge.s...
    ir drop/VDD           1.9294 % (at most 2), 13.5 mV at g_carrier[6].u_carrier (492.561, 69.741)
    ir drop/VSS           1.8523 % (at most 2), 13 mV at g_carrier[4].u_carrier (102.897, 69.357)
    frozen logic          0 changes (ports and pin order: 0 changes, against the grade's base top)
    SIGNOFF PASS pusch_top-narrow-1200: 30 passed; not applicable: antenna, rebuilt, faults, record

Hold at FF is +14.2 ps, the block's power 497.99 mW. With every M7 strap
fed ideally it reads 1.0549% and 1.0557%, so the M7 share is 0.8745% (VDD)
and 0.7966% (VSS): VDD misses 0.82%, as on the base top. Its pins equal
those of the narrowed 1.0 top (``grade/pins_unmoved.py``), and its spare
check passes: 152 cells in 16 clusters, 8 flip-flops, 0.48% of 31,529
own cells, the farthest own register 100.5 um from a cluster centre.

5 Not run
=========

- The release call of the grade (``make signoff-2.0`` from a fresh clone);
  no run here used ``--release``.
- The copy's checks of the narrowed revision (``make grade-checks-narrow``),
  the feed point checks and the hand-off views of both revisions.
- A second and a third attempt at the M7 share.
