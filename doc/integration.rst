.. ============================================================================
.. integration.rst : notes for chip integration of Sanukite-PUSCH
.. ============================================================================

================================
Sanukite-PUSCH Integration Notes
================================

1 Block
=======

`pusch_top` is a hard block for the DU baseband SoC in ASAP7. It contains
eight copies of the hardened partition `pusch_carrier` and is delivered in
two revisions. The base revision is the layout that was signed off. The
narrowed revision has the same netlist in an outline 2% narrower, with the
east pins moved with the edge. Each revision is delivered at both levels as
a routed database with DEF and GDS, an abstract (LEF), Liberty timing views
at SS, TT and FF, the final netlist, parasitics (SPEF) and the SDC of each
mode, as listed in section 9.

2 Clocks, resets and modes
==========================

The following table gives the clocks and resets that the parent provides.

========  =========================  ============================================
Port      Requirement                Note
========  =========================  ============================================
clk       889 ps, 27 ps setup        Enters at the west edge at the spine
          and 8 ps hold uncertainty
pclk      10 ns                      Asynchronous to clk in mode `func`, in
                                     phase with it in mode `shift`
rst_n     low for at least 40 ns     Both clocks must run during the reset
presetn   low for at least 40 ns     Resets the APB bridge alone
========  =========================  ============================================

Mode `func` holds `scan_en` and `test_mode` at 0. Mode `shift` holds both at
1 and shifts the eight chains at 100 MHz. In mode `shift` the tester pulses
clk and pclk at the shift frequency from one source, in phase at the ports,
and the SDC of the mode times the scan paths between the two clocks for
setup and hold. The pclk flip-flops (the pclk side of the APB bridge and the
pclk reset synchronizers) lie in the middle of top chain 4, and a lock-up
latch (DLLx1) clocked by the launching clock stands at each of the two
changes of clock domain in that chain. A lock-up latch is transparent while
its clock is low, so it adds no shift stage, and the chain lengths count
flip-flops only.

3 Port timing
=============

The following table gives the budgets of the block's ports, counted from
the clock's mean arrival at the block's registers.

===================  ===========  ==============================================
Ports                Budget       Note
===================  ===========  ==============================================
re<k>_*              356 ps in    The front end is adjacent on the west edge
llr_tready           311 ps in    From the decoder on the east edge
llr_t* outputs       311 ps out   To the decoder
apb_*                4.5 ns       On pclk, south edge, west half
scan and test        4.5 ns       South edge, west half
===================  ===========  ==============================================

In the delivered SDC the mean arrival is represented by the clock pin of the
register nearest to it (``set_input_delay -reference_pin``). That pin exists
only in the block's own netlist, so the SDC serves timing of the block on its
netlist and SPEF, and the Liberty views serve the parent's timing.

4 Base revision
===============

The tables of this section and of section 5 are generated from the final
DEF and the Liberty views of the revision by ``scripts/integration_tables.py``
(``make integration-tables-base``), and must not be edited by hand.

4.1 Outline
-----------

.. generated base outline

The following table gives the die of each level in the base revision, from the
final DEF.

=================  ==========  ===========  ==========  =======
Level              Width (um)  Height (um)  Area (um2)  Aspect
=================  ==========  ===========  ==========  =======
``pusch_carrier``  189.378     118.800      22,498      1.594:1
``pusch_top``      801.360     267.552      214,405     2.995:1
=================  ==========  ===========  ==========  =======

.. end generated

4.2 Pins of the block
---------------------

.. generated base pins pusch_top

The following table gives the 1,225 signal pins of ``pusch_top`` in the base
revision by edge, from the final DEF. Positions are pin centres along the edge,
measured from the south-west corner of the die.

=====  ====================  =========  =====  =====  =========  =======
Edge   Pins                  Direction  Count  Layer  From (um)  To (um)
=====  ====================  =========  =====  =====  =========  =======
east   ``llr_tdata[63:0]``   output     64     M4 M6  118.380    156.588
east   ``llr_tid[2:0]``      output     3      M4 M6  135.056    136.620
east   ``llr_tlast``         output     1      M4     135.948    135.948
east   ``llr_tready``        input      1      M4     136.044    136.044
east   ``llr_tvalid``        output     1      M6     136.336    136.336
south  ``apb_paddr[15:0]``   input      16     M5 M7  9.996      208.144
south  ``scan_in[7:0]``      input      8      M5 M7  55.692     390.544
south  ``scan_out[7:0]``     output     8      M5 M7  56.592     390.672
south  ``pclk``              input      1      M5     197.772    197.772
south  ``apb_pwdata[31:0]``  input      32     M5 M7  197.868    200.940
south  ``presetn``           input      1      M5     200.652    200.652
south  ``apb_pwrite``        input      1      M7     202.000    202.000
south  ``apb_psel``          input      1      M7     202.640    202.640
south  ``apb_pready``        output     1      M5     202.764    202.764
south  ``apb_penable``       input      1      M7     202.768    202.768
south  ``apb_pslverr``       output     1      M5     203.340    203.340
south  ``apb_prdata[31:0]``  output     32     M5 M7  203.436    208.140
south  ``test_mode``         input      1      M5     308.076    308.076
south  ``scan_en``           input      1      M5     368.940    368.940
west   ``re7_valid``         input      1      M4     10.476     10.476
west   ``re7_sym``           input      1      M4     10.572     10.572
west   ``re7_slot``          input      1      M4     10.668     10.668
west   ``re7_data[127:0]``   input      128    M4     10.764     22.956
west   ``re6_valid``         input      1      M4     35.628     35.628
west   ``re6_sym``           input      1      M4     35.724     35.724
west   ``re6_slot``          input      1      M4     35.820     35.820
west   ``re6_data[127:0]``   input      128    M4     35.916     48.108
west   ``re5_valid``         input      1      M4     65.484     65.484
west   ``re5_sym``           input      1      M4     65.580     65.580
west   ``re5_slot``          input      1      M4     65.676     65.676
west   ``re5_data[127:0]``   input      128    M4     65.772     77.964
west   ``re4_valid``         input      1      M4     97.644     97.644
west   ``re4_sym``           input      1      M4     97.740     97.740
west   ``re4_slot``          input      1      M4     97.836     97.836
west   ``re4_data[127:0]``   input      128    M4     97.932     110.124
west   ``clk``               input      1      M4     128.844    128.844
west   ``rst_n``             input      1      M4     130.092    130.092
west   ``re3_valid``         input      1      M4     157.452    157.452
west   ``re3_sym``           input      1      M4     157.548    157.548
west   ``re3_slot``          input      1      M4     157.644    157.644
west   ``re3_data[127:0]``   input      128    M4     157.740    169.932
west   ``re2_valid``         input      1      M4     186.924    186.924
west   ``re2_sym``           input      1      M4     187.020    187.020
west   ``re2_slot``          input      1      M4     187.116    187.116
west   ``re2_data[127:0]``   input      128    M4     187.212    199.404
west   ``re1_valid``         input      1      M4     216.108    216.108
west   ``re1_sym``           input      1      M4     216.204    216.204
west   ``re1_slot``          input      1      M4     216.300    216.300
west   ``re1_data[127:0]``   input      128    M4     216.396    228.588
west   ``re0_valid``         input      1      M4     243.276    243.276
west   ``re0_sym``           input      1      M4     243.372    243.372
west   ``re0_slot``          input      1      M4     243.468    243.468
west   ``re0_data[127:0]``   input      128    M4     243.564    255.756
=====  ====================  =========  =====  =====  =========  =======

.. end generated

4.3 Pins of the partition
-------------------------

.. generated base pins pusch_carrier

The following table gives the 145 signal pins of ``pusch_carrier`` in the base
revision by edge, from the final DEF. Positions are pin centres along the edge,
measured from the south-west corner of the die.

=====  ===================  =========  =====  =====  =========  =======
Edge   Pins                 Direction  Count  Layer  From (um)  To (um)
=====  ===================  =========  =====  =====  =========  =======
north  ``test_mode``        input      1      M5     2.220      2.220
north  ``scan_in[3:0]``     input      4      M5     47.052     47.820
north  ``scan_out[3:0]``    output     4      M5     47.244     48.012
north  ``rst_n``            input      1      M5     55.980     55.980
north  ``scan_en``          input      1      M5     63.084     63.084
north  ``cfg_addr[8:0]``    input      9      M5     63.180     63.948
north  ``cfg_rdata[15:0]``  output     16     M5     64.044     66.924
north  ``cfg_rvalid``       output     1      M5     64.620     64.620
north  ``cfg_wdata[15:0]``  input      16     M5     65.100     67.884
north  ``cfg_write``        input      1      M5     66.252     66.252
north  ``cfg_sel``          input      1      M5     67.116     67.116
north  ``cfg_valid``        input      1      M5     67.212     67.212
north  ``clk``              input      1      M5     95.628     95.628
north  ``llr_data[15:0]``   output     16     M5     150.156    151.596
north  ``llr_last``         output     1      M5     151.692    151.692
north  ``llr_ready``        input      1      M5     151.788    151.788
north  ``llr_valid``        output     1      M5     151.884    151.884
south  ``re_data[63:0]``    input      64     M5     19.212     25.356
south  ``re_valid``         input      1      M5     25.452     25.452
south  ``re_slot``          input      1      M5     41.580     41.580
south  ``re_sym``           input      1      M5     41.868     41.868
south  ``re_first``         input      1      M5     41.964     41.964
south  ``re_swap``          input      1      M5     42.252     42.252
=====  ===================  =========  =====  =====  =========  =======

.. end generated

4.4 Supply pins
---------------

.. generated base supplies

The following table gives the supply pins of both levels in the base revision,
from the final DEF. Pitch is the distance between neighbouring straps of one
net.

=================  ===  =====  ==========  ======  ==========  ==========
Level              Net  Layer  Direction   Straps  Width (um)  Pitch (um)
=================  ===  =====  ==========  ======  ==========  ==========
``pusch_carrier``  VDD  M6     horizontal  22      0.288       5.4
``pusch_carrier``  VSS  M6     horizontal  22      0.288       5.4
``pusch_top``      VDD  M7     vertical    148     0.544       5.4
``pusch_top``      VSS  M7     vertical    148     0.544       5.4
=================  ===  =====  ==========  ======  ==========  ==========

.. end generated

4.5 Clock insertion delay
-------------------------

.. generated base insertion

The following table gives the clock insertion delay that each Liberty view of
the base revision carries, for a rising edge at an input transition of 20 ps.
Every figure is an estimate, because the SRAM clock pins load the tree with
their typical view at every corner, and the figures of ``pusch_top`` also rest
on the partition's timing views.

=================  =====  ======  ========  ========
Level              Clock  Corner  Min (ps)  Max (ps)
=================  =====  ======  ========  ========
``pusch_carrier``  clk    SS      217.0     248.6
``pusch_carrier``  clk    TT      162.1     188.7
``pusch_carrier``  clk    FF      130.6     154.2
``pusch_top``      clk    SS      491.7     544.2
``pusch_top``      pclk   SS      152.6     161.5
``pusch_top``      clk    TT      377.2     422.0
``pusch_top``      pclk   TT      119.7     125.0
``pusch_top``      clk    FF      311.5     352.4
``pusch_top``      pclk   FF      99.4      104.0
=================  =====  ======  ========  ========

.. end generated

5 Narrowed revision
===================

The narrowed revision is the base top's netlist placed again in an outline
16.416 um narrower, with the east pins moved 16.416 um west in the same
order and at the same heights. The strip comes from the column channels
alone (Sanukite-PUSCH Specification, section 7.5), so the narrowed top holds
the base partition, and the partition's layout and views serve both
revisions. The partition tables of this section therefore repeat those of
section 4. The tables are written by ``make integration-tables-narrow``
from the narrowed layout and its views.

The partitions stand at 8.208, 206.064, 397.872 and 589.680 um from the
west edge, and the column channels are 8.208, 8.478, 2.430, 2.430 and
5.886 um wide from west to east. The two 2.430 um channels hold no rows
and no cells. The SoC feed assumed in section 6.2 is unchanged, and the
narrowed top's feed points are generated from its own layout.

5.1 Outline
-----------

.. generated narrow outline

The following table gives the die of each level in the narrowed revision, from
the final DEF.

=================  ==========  ===========  ==========  =======
Level              Width (um)  Height (um)  Area (um2)  Aspect
=================  ==========  ===========  ==========  =======
``pusch_carrier``  189.378     118.800      22,498      1.594:1
``pusch_top``      784.944     267.552      210,013     2.934:1
=================  ==========  ===========  ==========  =======

.. end generated

5.2 Pins of the block
---------------------

.. generated narrow pins pusch_top

The following table gives the 1,225 signal pins of ``pusch_top`` in the
narrowed revision by edge, from the final DEF. Positions are pin centres along
the edge, measured from the south-west corner of the die.

=====  ====================  =========  =====  =====  =========  =======
Edge   Pins                  Direction  Count  Layer  From (um)  To (um)
=====  ====================  =========  =====  =====  =========  =======
east   ``llr_tdata[63:0]``   output     64     M4 M6  118.380    156.588
east   ``llr_tid[2:0]``      output     3      M4 M6  135.056    136.620
east   ``llr_tlast``         output     1      M4     135.948    135.948
east   ``llr_tready``        input      1      M4     136.044    136.044
east   ``llr_tvalid``        output     1      M6     136.336    136.336
south  ``apb_paddr[15:0]``   input      16     M5 M7  9.996      208.144
south  ``scan_in[7:0]``      input      8      M5 M7  55.692     390.544
south  ``scan_out[7:0]``     output     8      M5 M7  56.592     390.672
south  ``pclk``              input      1      M5     197.772    197.772
south  ``apb_pwdata[31:0]``  input      32     M5 M7  197.868    200.940
south  ``presetn``           input      1      M5     200.652    200.652
south  ``apb_pwrite``        input      1      M7     202.000    202.000
south  ``apb_psel``          input      1      M7     202.640    202.640
south  ``apb_pready``        output     1      M5     202.764    202.764
south  ``apb_penable``       input      1      M7     202.768    202.768
south  ``apb_pslverr``       output     1      M5     203.340    203.340
south  ``apb_prdata[31:0]``  output     32     M5 M7  203.436    208.140
south  ``test_mode``         input      1      M5     308.076    308.076
south  ``scan_en``           input      1      M5     368.940    368.940
west   ``re7_valid``         input      1      M4     10.476     10.476
west   ``re7_sym``           input      1      M4     10.572     10.572
west   ``re7_slot``          input      1      M4     10.668     10.668
west   ``re7_data[127:0]``   input      128    M4     10.764     22.956
west   ``re6_valid``         input      1      M4     35.628     35.628
west   ``re6_sym``           input      1      M4     35.724     35.724
west   ``re6_slot``          input      1      M4     35.820     35.820
west   ``re6_data[127:0]``   input      128    M4     35.916     48.108
west   ``re5_valid``         input      1      M4     65.484     65.484
west   ``re5_sym``           input      1      M4     65.580     65.580
west   ``re5_slot``          input      1      M4     65.676     65.676
west   ``re5_data[127:0]``   input      128    M4     65.772     77.964
west   ``re4_valid``         input      1      M4     97.644     97.644
west   ``re4_sym``           input      1      M4     97.740     97.740
west   ``re4_slot``          input      1      M4     97.836     97.836
west   ``re4_data[127:0]``   input      128    M4     97.932     110.124
west   ``clk``               input      1      M4     128.844    128.844
west   ``rst_n``             input      1      M4     130.092    130.092
west   ``re3_valid``         input      1      M4     157.452    157.452
west   ``re3_sym``           input      1      M4     157.548    157.548
west   ``re3_slot``          input      1      M4     157.644    157.644
west   ``re3_data[127:0]``   input      128    M4     157.740    169.932
west   ``re2_valid``         input      1      M4     186.924    186.924
west   ``re2_sym``           input      1      M4     187.020    187.020
west   ``re2_slot``          input      1      M4     187.116    187.116
west   ``re2_data[127:0]``   input      128    M4     187.212    199.404
west   ``re1_valid``         input      1      M4     216.108    216.108
west   ``re1_sym``           input      1      M4     216.204    216.204
west   ``re1_slot``          input      1      M4     216.300    216.300
west   ``re1_data[127:0]``   input      128    M4     216.396    228.588
west   ``re0_valid``         input      1      M4     243.276    243.276
west   ``re0_sym``           input      1      M4     243.372    243.372
west   ``re0_slot``          input      1      M4     243.468    243.468
west   ``re0_data[127:0]``   input      128    M4     243.564    255.756
=====  ====================  =========  =====  =====  =========  =======

.. end generated

5.3 Pins of the partition
-------------------------

.. generated narrow pins pusch_carrier

The following table gives the 145 signal pins of ``pusch_carrier`` in the
narrowed revision by edge, from the final DEF. Positions are pin centres along
the edge, measured from the south-west corner of the die.

=====  ===================  =========  =====  =====  =========  =======
Edge   Pins                 Direction  Count  Layer  From (um)  To (um)
=====  ===================  =========  =====  =====  =========  =======
north  ``test_mode``        input      1      M5     2.220      2.220
north  ``scan_in[3:0]``     input      4      M5     47.052     47.820
north  ``scan_out[3:0]``    output     4      M5     47.244     48.012
north  ``rst_n``            input      1      M5     55.980     55.980
north  ``scan_en``          input      1      M5     63.084     63.084
north  ``cfg_addr[8:0]``    input      9      M5     63.180     63.948
north  ``cfg_rdata[15:0]``  output     16     M5     64.044     66.924
north  ``cfg_rvalid``       output     1      M5     64.620     64.620
north  ``cfg_wdata[15:0]``  input      16     M5     65.100     67.884
north  ``cfg_write``        input      1      M5     66.252     66.252
north  ``cfg_sel``          input      1      M5     67.116     67.116
north  ``cfg_valid``        input      1      M5     67.212     67.212
north  ``clk``              input      1      M5     95.628     95.628
north  ``llr_data[15:0]``   output     16     M5     150.156    151.596
north  ``llr_last``         output     1      M5     151.692    151.692
north  ``llr_ready``        input      1      M5     151.788    151.788
north  ``llr_valid``        output     1      M5     151.884    151.884
south  ``re_data[63:0]``    input      64     M5     19.212     25.356
south  ``re_valid``         input      1      M5     25.452     25.452
south  ``re_slot``          input      1      M5     41.580     41.580
south  ``re_sym``           input      1      M5     41.868     41.868
south  ``re_first``         input      1      M5     41.964     41.964
south  ``re_swap``          input      1      M5     42.252     42.252
=====  ===================  =========  =====  =====  =========  =======

.. end generated

5.4 Supply pins
---------------

.. generated narrow supplies

The following table gives the supply pins of both levels in the narrowed
revision, from the final DEF. Pitch is the distance between neighbouring straps
of one net.

=================  ===  =====  ==========  ======  ==========  ==========
Level              Net  Layer  Direction   Straps  Width (um)  Pitch (um)
=================  ===  =====  ==========  ======  ==========  ==========
``pusch_carrier``  VDD  M6     horizontal  22      0.288       5.4
``pusch_carrier``  VSS  M6     horizontal  22      0.288       5.4
``pusch_top``      VDD  M7     vertical    145     0.544       5.4
``pusch_top``      VSS  M7     vertical    145     0.544       5.4
=================  ===  =====  ==========  ======  ==========  ==========

.. end generated

5.5 Clock insertion delay
-------------------------

.. generated narrow insertion

The following table gives the clock insertion delay that each Liberty view of
the narrowed revision carries, for a rising edge at an input transition of 20
ps. Every figure is an estimate, because the SRAM clock pins load the tree with
their typical view at every corner, and the figures of ``pusch_top`` also rest
on the partition's timing views.

=================  =====  ======  ========  ========
Level              Clock  Corner  Min (ps)  Max (ps)
=================  =====  ======  ========  ========
``pusch_carrier``  clk    SS      217.0     248.6
``pusch_carrier``  clk    TT      162.1     188.7
``pusch_carrier``  clk    FF      130.6     154.2
``pusch_top``      clk    SS      487.3     548.4
``pusch_top``      pclk   SS      158.7     167.4
``pusch_top``      clk    TT      375.2     422.8
``pusch_top``      pclk   TT      122.0     132.9
``pusch_top``      clk    FF      311.4     350.9
``pusch_top``      pclk   FF      101.0     112.8
=================  =====  ======  ========  ========

.. end generated

6 Power
=======

6.1 Supply pins and drop budget
-------------------------------

The block's supply pins are its M7 straps, VDD and VSS pairs at a 5.4 um
pitch over the whole die, 0.544 um wide. The block uses no metal above M7.
The static IR-drop limit of 3% a rail is split between the two levels of
the block. The top's share of 2.0% counts from the SoC's M8 straps to the
partitions' M6 supply pins, and a partition's share of 1.0% counts from the
points where the top's M7 straps cross those pins. The top's analysis draws
each partition's current on the partition's M6 pins, so its figure also
holds a stretch of those pins, which the partition's analysis counts again.
That stretch read 1.00% with every M7 strap fed ideally (run 16). The sum
of the two shares bounds the drop from the SoC's M8 straps to any cell. The
drop in the SoC's own grid down to its M8 straps is not part of this
budget.

6.2 Assumed SoC grid
--------------------

The block is analysed as fed only where the SoC's M8 straps cross its M7
straps of the same net. The following table gives the M8 straps assumed
for that analysis.

==================  ====================================================
Parameter           Assumed value
==================  ====================================================
Direction           horizontal, across the whole block
Width               1.6 um
Pitch of one net    21.6 um
Net order           VDD and VSS alternating, 10.8 um apart
First VDD strap     5.4 um above the block's south edge
Joint to M7         a via array at every crossing of the same net
==================  ====================================================

In the workload of run 36 the sign-off report gives the block 468.2 mW,
which is 669 mA a rail at 0.7 V over 0.214 mm2. This is the total with both
SRAM terms (section 6.3), so the estimate below is conservative. Each of
the 148 M7 straps of a net then carries about 4.5 mA along its 265 um, or
17 uA/um. At 0.40 ohm a square a strap of 0.544 um has 0.74 ohm/um, and
fed at points P apart it drops j r P^2 / 8 midway between them. The following table gives that added drop
for three pitches.

=====================  ==============================
M8 pitch of one net    Added drop along an M7 strap
=====================  ==============================
10.8 um                0.18 mV (0.03%)
21.6 um                0.73 mV (0.10%)
43.2 um                2.9 mV (0.42%)
=====================  ==============================

Fed along the whole length of every M7 strap, the top read 1.00% (7.0 mV)
in run 11, which leaves 3.5 mV of its 10.5 mV. A pitch of 43.2 um would
use most of that, so 21.6 um is assumed. Straps of 1.6 um at that pitch
cover 15% of M8, close to the 20% of M7 that the block's own straps cover.
The analysis leaves out the vias at the crossings and the drop along the
M8 straps, which belong to the SoC.

This estimate spreads the current evenly over the straps. The sign-off
analysis draws each partition's current at the middle of its supply pins
instead, so the straps near that point carry far more. The following table
gives the drop of each level with this feed, against its share.

=======================  ===========  ===========  ======  ===============
Layout                   VDD          VSS          Share   Run
=======================  ===========  ===========  ======  ===============
pusch_carrier            0.594%       0.635%       1.0%    15
pusch_top, base          1.894%       1.805%       2.0%    16
pusch_top, narrowed      1.898%       1.818%       2.0%    25
=======================  ===========  ===========  ======  ===============

Every drop in this section was computed at the power of the sign-off
report of its run, with both SRAM terms of section 6.3.

In the narrowed top the partitions stand at other phases of the M7 strap
pattern. The feed of its worst copy leaves a shorter unfed stretch of pin
(4.408 um) than the base copy that the partition's sign-off uses
(4.826 um), and read 0.626% and 0.644% in a run for power and IR alone
(run record 014).

The feed points of both levels are generated from the built layout by
`make feed-points`, and those of the narrowed top by
`make feed-points-narrow`. If the SoC's straps have another pitch or fall at
another offset on the block, the top's analysis must be repeated with
their real positions (SOC_STRAP_PITCH and SOC_STRAP_OFFSET in
scripts/power_feed.mk).

6.3 Power of each level
-----------------------

Sign-off computes power from the workload on the final netlist at TT,
with the extracted parasitics. It charges each SRAM its own Liberty power
and adds the figure that the Sanukite-PUSCH Specification assumes for it
(section 8, 19.80 mW for
the eight SRAMs of a partition), so an SRAM counts about twice. At the top
each partition is an instance of its abstract, whose Liberty view holds no
power, and the top's analysis charges every copy the total of the
partition's own sign-off run. The following table gives three figures of
each level, from the release runs of 1.0 and 1.1 and the runs of record
of 1.2. The sign-off total is the sum of the
standard cells, the SRAMs' Liberty power and the specified SRAM power. The
other two figures leave out one of the SRAM terms.

============================  ========  ===  =========  ============  ============
Level                         Release   Run  Sign-off   Cells and     Cells and
                                             total      SRAM          specified
                                                        Liberty       SRAM
============================  ========  ===  =========  ============  ============
Partition                     1.0       35   56.46 mW   36.66 mW      31.04 mW
Top's own cells, base         1.0       36   16.54 mW   16.54 mW      16.54 mW
Block, base                   1.0       36   468.21 mW  309.81 mW     264.82 mW
Top's own cells, narrowed     1.0       37   16.66 mW   16.66 mW      16.66 mW
Block, narrowed               1.0       37   468.33 mW  309.93 mW     264.94 mW
Partition                     1.1       38   56.34 mW   36.54 mW      30.92 mW
Top's own cells, base         1.1       39   16.29 mW   16.29 mW      16.29 mW
Block, base                   1.1       39   466.98 mW  308.58 mW     263.63 mW
Top's own cells, narrowed     1.1       40   16.40 mW   16.40 mW      16.40 mW
Block, narrowed               1.1       40   467.09 mW  308.69 mW     263.75 mW
Top's own cells, base         1.2       41   16.30 mW   16.30 mW      16.30 mW
Block, base                   1.2       41   466.99 mW  308.59 mW     263.65 mW
Top's own cells, narrowed     1.2       42   16.42 mW   16.42 mW      16.42 mW
Block, narrowed               1.2       42   467.11 mW  308.71 mW     263.76 mW
============================  ========  ===  =========  ============  ============

The block is the top's own cells and eight partitions. The top holds no
SRAM of its own, so its own cells count the same in all three figures.
The partition's standard cells draw 11.24 mW in release 1.0 and 11.12 mW
in releases 1.1 and 1.2, and its SRAMs' Liberty power is 25.42 mW in
all three. The top's spare cells of release 1.2, whose flip-flops are
clocked, add 0.01 and 0.02 mW to the top's own cells (runs 39 to 42).

Every IR-drop figure of both levels (sections 6.2 and 11.1) was computed at
the sign-off total, with both SRAM terms. Each SRAM draws at least its
specified power, so the drops are conservative and stand. The figure with
the specified SRAM power is the one that the specification intends, and
the figure with the SRAMs' Liberty power is the one that the memories'
typical views give. ``make power-figures`` writes the figures of this
table from the sign-off runs.

7 Estimates
===========

The SRAM macros (fakeram) have a typical view only. The SS and FF analyses
read that view at every corner and double the derate on the macros (10%
early and late), and the macros have no layout. Figures that rest on them,
or on a partition's abstract in place of its layout, are estimates. The
following table gives what rests on each.

===========================================  =====================================================
Figure or view                               Rests on
===========================================  =====================================================
Setup and hold slack of paths through an     the SRAMs' typical timing, derated by 10%
SRAM, at both levels
Clock insertion delay of every view          the SRAMs' typical clock pin load, at every corner
(sections 4.5 and 5.5)
Liberty views and insertion delay of         the partition's LEF and Liberty views, with the
``pusch_top``                                flat timing across the hierarchy as the check
Power of both levels                         the SRAMs' typical Liberty power and the
                                             SRAM power that the Sanukite-PUSCH
                                             Specification assumes (section 8), both
                                             charged to every SRAM (section 6.3)
Static IR drop of both levels                the sign-off power, with both SRAM terms,
                                             which is above the specified SRAM power,
                                             so the drop is conservative
GDS of both levels                           no SRAM layout, so the parent must merge the
                                             memories' own layouts into the SRAM cells
===========================================  =====================================================

The partition's own Liberty arcs do not pass through an SRAM, because every
partition port meets a register.

8 Timing views
==============

Each Liberty view is written from the routed database and its parasitics,
one corner a session, with the constraints of the functional mode as the
layout flow applies them. The views differ from the delivered SDC in three
ways:

- No input has a driving cell, because the model would count the driver
  into every arc.
- `scan_en` and `test_mode` carry hold checks only. Their setup matters in
  mode `shift` alone, which the SDC of that mode times at 10 ns.
- Exceptions with ``-to`` or ``-through`` are left out of the model. In
  `pusch_top` this concerns the multicycle path to `scan_out`, so the
  parent must apply the six clk cycles of mode `func` itself.

One set of extraction rules covers ASAP7, so each level has one SPEF, which
serves SS, TT and FF alike.

9 Hand-off views
================

``make handoff`` writes the views of both revisions under
``build/handoff/<revision>/<level>/`` and fails when a view of either is
missing. It needs the narrowed layouts under ``build/narrow/``, and
``make handoff-base`` writes the base revision alone. The runs table and
the sign-off figures are copied beside the revisions. The following table
gives the views of one level and how each is made.

=========================  ==============================================================
File                       Made by
=========================  ==============================================================
<level>.odb, <level>.def   The finish step, after fill, before extraction
<level>.gds                The finish step, the DEF merged with the cells' layouts (and,
                           for ``pusch_top``, the partition's GDS) by KLayout
<level>.lef                ``write_abstract_lef -bloat_occupied_layers`` on the routed
                           database
<level>_SS.lib, _TT, _FF   ``write_timing_model``, one corner a session (section 8)
<level>.v                  ``write_verilog`` in the finish step, with the fill and tap
                           cells, the SRAMs and, in ``pusch_top``, the partitions as
                           instances of their own modules
<level>.spef               ``extract_parasitics`` in the finish step, one set of rules
<level>_func.sdc,          ``write_sdc`` after the committed constraints are read with the
<level>_shift.sdc          mode set as sign-off sets it, clocks propagated, on the routed
                           database and its parasitics
=========================  ==============================================================

The driving cell in the SDC names no library, so that it is found at every
corner.

10 Software
===========

A grant is programmed in two places: the carrier's shadow grant entry at the
top (GRANT_PRB, GRANT_ALC) and the shadow parameter set of the carrier's
partition (registers 1 to 10). A write of the carrier's bit to COMMIT then
starts the bundle at the carrier's next slot marker. The LDPC parameters
(Zc, the filler range) and the DMRS symbol mask are computed by software
from the grant.

COMMIT's pending bit clears at the slot marker, and the partition copies its
set only with the swap RE, up to most of a slot later. Registers 1 to 10 of
the next grant must therefore be written only after the current grant's
copy, which shows as a newly busy set in STATUS (bit 9 or 10) or as
SWAP_REFUSED or SET_REFUSED.

The LLR store holds circular-buffer positions 0 to 4,095. For base graph 2
the circular buffer is 50 Zc, so every grant with Zc above 80 (TBS above 768
bits, MCS 7 and up at six PRBs) has positions beyond the store. Those LLRs
are counted in LLR_DROPPED and not stored, and the packet carries
min(Ncb, 4,096) LLRs, so the decoder must treat the rest as punctured.
Redundancy version 0 of every msg3 grant up to six PRBs lies inside the
store.

The decoder receives one packet a bundle and carrier, interleaved beat by
beat with the other carriers' packets, with TID on every beat and TLAST on
the packet's last beat. Filler positions carry +127.

The repetition count is programmed twice, in GRANT_ALC at the top and in
the partition's GRANT register, and the two must agree. A grant entry with
more repetitions than the partition's set leaves discarded slots, and one
with fewer has its bundle dropped at the next swap (Sanukite-PUSCH Ports and
Registers, section 4.1).

From release 1.1, software that polls STATUS after each bundle sees a
discard as SLOT_DISCARDED (bit 3) and clears it by writing 0x8 to STATUS,
which leaves the other flags set. DISCARDED_SLOTS (register 21) is not
cleared by software. The slots discarded between two reads are the
difference of the two values modulo 256, so the register must be read
before 256 more slots can be discarded.

Software tells the releases apart by the partition ID (register 0 of each
partition window, Sanukite-PUSCH Ports and Registers, section 4.2). Because
a release 1.0 partition reads 0 at both new places, a driver for both
releases reads the ID first and takes a discard count only from a release
1.1 partition.

11 Release 1.1
==============

Release 1.1 is a functional ECO on the release 1.0 layouts of both
revisions (design review, finding F5). The partition gains the flag
SLOT_DISCARDED (STATUS bit 3) and the count DISCARDED_SLOTS (register 21),
and its ID reads 0x5043_0002 (Sanukite-PUSCH Ports and Registers, sections
4.1 and 4.2). Nothing else at the ports or registers changes, and the top's
RTL is that of release 1.0. The specification's set-release bound is
corrected in the same release (section 11.5).

The release is made of three sign-off configurations, each held to the
locked limits of its level:

- ``pusch_carrier-eco1``: the 1.0 partition's final layout with the ECO's
  cells in free sites and only the nets that they touch routed again, and
  257 spare cells (section 11.4).
- ``pusch_top-eco1`` and ``pusch_top-narrow-eco1``: the 1.0 layouts of the
  base and the narrowed top, unchanged, with the 1.1 partition's abstract,
  Liberty views and GDS in place of the 1.0 partition's.

The outlines, pins, supply pins and feed points of sections 4 to 6 hold
for release 1.1 unchanged, since neither level's outline, pins or grid
moves. ``make handoff-1.1`` writes the views of both 1.1 revisions under
``build/handoff/base-1.1/`` and ``build/handoff/narrow-1.1/`` in the form of
section 9.

11.1 Partition figures
----------------------

The following table gives the partition's figures that the change moves,
from its sign-off runs: release 1.0 from the run of record of
``pusch_carrier``, release 1.1 from the run of record of
``pusch_carrier-eco1`` (runs/signoff.csv). Their power equals that of
runs 35 and 38, split as in section 6.3, and the static drop was computed
at the sign-off total.

=================================  ==============  ==============
Figure                             Release 1.0     Release 1.1
=================================  ==============  ==============
Setup slack at SS                  +8.2 ps         +8.4 ps
Hold slack at FF                   +14.0 ps        +14.0 ps
Timed end points                   30,422          30,458
Power, sign-off total              56.46 mW        56.34 mW
Power, cells and SRAM Liberty      36.66 mW        36.54 mW
Power, cells and specified SRAM    31.04 mW        30.92 mW
Cell area                          7,153.6 um2     7,187.7 um2
Cells after synthesis              44,205          44,455
Static drop, VDD / VSS             0.63% / 0.64%   0.63% / 0.64%
=================================  ==============  ==============

The partition's port timing is unchanged: the read data leave from the
same registers, and the new registers feed only those registers' inputs.

11.2 Clock insertion delay of the 1.1 views
-------------------------------------------

.. generated base-1.1 insertion

The following table gives the clock insertion delay that each Liberty view of
the release 1.1 base revision carries, for a rising edge at an input transition
of 20 ps. Every figure is an estimate, because the SRAM clock pins load the
tree with their typical view at every corner, and the figures of ``pusch_top``
also rest on the partition's timing views.

=================  =====  ======  ========  ========
Level              Clock  Corner  Min (ps)  Max (ps)
=================  =====  ======  ========  ========
``pusch_carrier``  clk    SS      217.1     249.9
``pusch_carrier``  clk    TT      162.1     190.1
``pusch_carrier``  clk    FF      130.7     155.9
``pusch_top``      clk    SS      491.7     544.6
``pusch_top``      pclk   SS      152.6     161.5
``pusch_top``      clk    TT      377.3     422.0
``pusch_top``      pclk   TT      119.7     125.0
``pusch_top``      clk    FF      311.5     352.4
``pusch_top``      pclk   FF      99.4      104.0
=================  =====  ======  ========  ========

.. end generated

.. generated narrow-1.1 insertion

The following table gives the clock insertion delay that each Liberty view of
the release 1.1 narrowed revision carries, for a rising edge at an input
transition of 20 ps. Every figure is an estimate, because the SRAM clock pins
load the tree with their typical view at every corner, and the figures of
``pusch_top`` also rest on the partition's timing views.

=================  =====  ======  ========  ========
Level              Clock  Corner  Min (ps)  Max (ps)
=================  =====  ======  ========  ========
``pusch_carrier``  clk    SS      217.1     249.9
``pusch_carrier``  clk    TT      162.1     190.1
``pusch_carrier``  clk    FF      130.7     155.9
``pusch_top``      clk    SS      487.3     549.7
``pusch_top``      pclk   SS      158.7     167.4
``pusch_top``      clk    TT      375.2     424.3
``pusch_top``      pclk   TT      122.0     132.9
``pusch_top``      clk    FF      311.4     352.6
``pusch_top``      pclk   FF      101.0     112.8
=================  =====  ======  ========  ========

.. end generated

11.3 The ECO in the partition
-----------------------------

The logic of the patched RTL was synthesised again in full, and the fan-in
cones of the end points that the patch changes were copied from that
netlist into the 1.0 database: the low 8 bits of the read data register
and the 9 new registers. Register names match between the two netlists,
so each cone is joined to the registers that it reads by name; the
synthesis buffers were not copied. The old read-data logic that then drove
nothing was removed. The new registers take the nearest leaf of the free
running clock tree and are stitched into the scan chain link nearest to
them. The following table gives the sign-off command's figures of the
change against the 1.0 final DEF.

==============  =====  ===============================================
Figure          Count  What
==============  =====  ===============================================
cells_added     447    181 cone cells, 9 registers, 257 spare cells
cells_removed   92     the old read-data cells
cells_resized   0
cells_moved     0
nets_rerouted   612
==============  =====  ===============================================

11.4 Spare cells
----------------

The partition carries spare cells for later metal-only fixes, about 0.5%
of its cells, in clusters on a regular grid over the free core, two thirds
of them over the combiner, the LLR unit and the sequencer. A later ECO
reaches a cluster's cells by name: ``spare_NN_nand2_0`` and ``_1``,
``_nor2_0`` and ``_1``, ``_inv_0`` and ``_1``, ``_buf_0``, ``_ao22_0`` (a
multiplexer with one of the inverters) and, in every second cluster,
``_sdfh_0``. Their cells are RVT. The inputs are tied low through the
cluster's tie cell and carry no other load, and the outputs are open.

.. generated 1.1 spares

The following table gives the 257 spare cells of the release 1.1
partition in 27 clusters, 14 of them scan flip-flops, as the final
layout places them (origin at the partition's lower left corner). Each
cluster's inputs are held low by its own tie cell, ``spare_NN_tielo``; the
flip-flops hang on the nearest leaf of the clock tree and are in no scan
chain. Generated by eco/eco1/spare_table.py from the final DEF.

==============  ============  ========================  ====================================================================
Cluster         Centre (um)   Extent x, y (um)          Cells
==============  ============  ========================  ====================================================================
``spare_00_*``  123.4, 10.2   122.0-124.8, 8.1-11.3     1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 SDFHx1, 1 TIELOx1
``spare_01_*``  155.5, 10.4   154.9-156.3, 9.2-11.1     1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
``spare_02_*``  156.2, 26.6   155.5-158.1, 25.6-27.3    1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 SDFHx1, 1 TIELOx1
``spare_03_*``  26.5, 42.5    25.9-27.2, 41.9-43.2      1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
``spare_04_*``  123.4, 42.7   122.9-124.0, 42.1-43.2    1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 SDFHx1, 1 TIELOx1
``spare_05_*``  156.0, 42.4   154.7-157.3, 41.6-43.2    1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
``spare_06_*``  75.5, 58.8    74.8-76.1, 58.0-59.7      1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 SDFHx1, 1 TIELOx1
``spare_07_*``  139.9, 59.0   139.4-140.5, 58.3-59.4    1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
``spare_08_*``  156.3, 58.7   155.6-157.5, 58.3-59.1    1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 SDFHx1, 1 TIELOx1
``spare_09_*``  74.9, 75.0    74.5-75.4, 74.5-75.3      1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
``spare_10_*``  123.9, 75.0   123.4-124.3, 74.2-76.4    1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 SDFHx1, 1 TIELOx1
``spare_11_*``  155.5, 75.1   154.8-156.1, 74.2-76.1    1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
``spare_12_*``  43.2, 90.9    41.9-44.4, 88.8-92.1      1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 SDFHx1, 1 TIELOx1
``spare_13_*``  59.0, 91.4    58.2-59.4, 90.7-92.1      1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
``spare_14_*``  91.0, 91.4    90.0-92.1, 90.7-92.1      1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 SDFHx1, 1 TIELOx1
``spare_15_*``  107.4, 91.1   106.8-108.0, 90.7-91.5    1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
``spare_16_*``  139.8, 91.1   139.1-140.3, 90.7-91.5    1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 SDFHx1, 1 TIELOx1
``spare_17_*``  155.8, 91.6   155.1-156.4, 91.0-91.8    1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
``spare_18_*``  26.4, 107.2   24.8-27.3, 106.9-107.5    1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 SDFHx1, 1 TIELOx1
``spare_19_*``  58.8, 107.4   58.3-59.4, 106.7-108.5    1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
``spare_20_*``  75.1, 107.6   73.9-75.7, 106.4-108.5    1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 SDFHx1, 1 TIELOx1
``spare_21_*``  107.3, 107.3  106.9-107.9, 106.9-108.0  1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
``spare_22_*``  123.5, 107.5  122.1-124.0, 105.8-108.3  1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 SDFHx1, 1 TIELOx1
``spare_23_*``  155.9, 107.3  154.9-157.2, 106.4-107.7  1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
``spare_24_*``  26.3, 9.9     24.8-26.8, 9.4-11.1       1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 SDFHx1, 1 TIELOx1
``spare_25_*``  74.9, 26.5    74.1-75.5, 25.9-27.0      1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
``spare_26_*``  10.4, 91.2    8.3-11.3, 90.7-91.5       1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 SDFHx1, 1 TIELOx1
==============  ============  ========================  ====================================================================

.. end generated

11.5 Set release
----------------

A set dropped after a repetition mismatch must be free again before the
next swap on the carrier needs it, within 3,690 cycles of the dropping
slot's marker at the top's RE pins. The derivation of the specification
(section 4.1) does not hold that window, because the other set's combiner
can run at one RE every four cycles where it meets the ingest. It bounds
the release at 4,179 cycles for a load bundle that starts with the slot
and at 3,741 for the latest swap RE of a slot (S = 11, one PRB at P1 = 10),
so the window rests on measurement. A load that starts with the slot freed
the set within 999 cycles (run 29). The latest swap RE freed it within
3,683 cycles in the shape of the project's checks, on the 1.0 netlist
(run 29) and on the 1.1 ECO netlist (run record 018), and within 3,689
cycles, 1 inside the window, with hop 1 lower in the band (run 77, on the
RTL of releases 1.2 and 1.3 alike).

12 Release 1.2
==============

Release 1.2 adds spare cells to the top's own logic in both revisions, as a
placement-kept ECO on the release 1.1 tops. The 1.1 partition, its views and
its GDS are unchanged, and so are the ports, registers and software
interface of release 1.1. The bench of release 1.2 tests three items that
release 1.1 left open (section 12.4); none of them showed a fault, so the
partition stays that of release 1.1.

The release is made of two sign-off configurations, each held to the locked
limits of the top:

- ``pusch_top-eco2``: the 1.1 base top with 15 spare clusters.
- ``pusch_top-narrow-eco2``: the 1.1 narrowed top with 16 spare clusters.

The outlines, pins, supply pins and feed points of sections 4 to 6 hold for
release 1.2 unchanged: the sign-off command's frozen check keeps placement,
pins, outline and clock tree against the 1.1 layouts, with the spare
flip-flops as the only new clock sinks. ``make handoff-1.2`` writes the views
of both 1.2 revisions under ``build/handoff/base-1.2/`` and
``build/handoff/narrow-1.2/`` in the form of section 9. The partition's views
in them are those of release 1.1.

12.1 The spare cells at the top
-------------------------------

The top's own logic is the extractors and grant tables in the west channel
and the first column channel, the register bus along the spine, the LLR
merge at the east end of the spine and in the east channel, and the link
pipelines and repair buffers along the channels. Each 1.2 top carries
spare clusters of the partition's mix (section 11.4) in free sites, about
0.5% of the top's own placed cells. About 70% of the clusters stand over
the extractors, the grant tables, the register bus and the merge, at
least one each and the rest by their register counts, spread inside the
box that holds the middle 80% of each unit's registers. The remaining
clusters stand at the top's registers farthest from any cluster, which are
along the spine and the edge channels that carry the long links.

A later ECO reaches a cluster's cells by name at the top level, as in the
partition: ``spare_NN_nand2_0`` and ``_1``, ``_nor2_0`` and ``_1``,
``_inv_0`` and ``_1``, ``_buf_0``, ``_ao22_0`` and ``spare_NN_tielo``, all
RVT. Half of the clusters, those nearest a leaf of the free-running clk
tree, also hold ``spare_NN_sdfh_0``, which hangs on that leaf and is on no
scan chain. Every input is tied low through the cluster's tie cell and the
outputs are open. The top's names share the partition's scheme; they are
told apart by the hierarchy (a partition's spares sit under
``g_carrier[k].u_carrier``).

In the narrowed revision the two middle column channels have no rows and
hold no cell, so the clusters stand in the channels that have rows: the
west channel, the channel between columns 0 and 1, the spine, and the north
and south edge channels. The narrowed east channel keeps its rows, but the
merge's registers sit in the spine's part of the merge region, and so do
its clusters.

.. generated 1.2 spares base

Generated by eco/eco2/spare_check.py from
build/eco2/base_spares/pusch_top/final/final.def. 143 spare cells in 15
clusters (8 flops), 0.50% of 28444 own cells; farthest own register from a
cluster centre 68.1 um (Manhattan),
g_carrier[4].u_extractor.first_sym$_SDFF_PP0_.

==============  =============  ===============================  ============  ====================================================================
Cluster         Over           Place                            Centre (um)   Cells
==============  =============  ===============================  ============  ====================================================================
``spare_00_*``  extractors     west channel                     4.5, 131.8    1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 SDFHx1, 1 TIELOx1
``spare_01_*``  extractors     spine                            167.9, 137.0  1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
``spare_02_*``  extractors     west channel                     6.0, 237.2    1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 SDFHx1, 1 TIELOx1
``spare_03_*``  extractors     west channel                     6.0, 32.0     1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 SDFHx1, 1 TIELOx1
``spare_04_*``  grant tables   channel between columns 0 and 1  200.5, 116.7  1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
``spare_05_*``  grant tables   channel between columns 0 and 1  204.7, 190.9  1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 SDFHx1, 1 TIELOx1
``spare_06_*``  register bus   south edge channel               225.1, 6.8    1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
``spare_07_*``  register bus   spine                            300.6, 136.1  1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
``spare_08_*``  merge          spine                            757.2, 133.0  1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 SDFHx1, 1 TIELOx1
``spare_09_*``  merge          spine                            712.1, 136.5  1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 SDFHx1, 1 TIELOx1
``spare_10_*``  merge          east channel                     796.9, 142.5  1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 SDFHx1, 1 TIELOx1
``spare_11_*``  link channels  spine                            491.9, 137.1  1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
``spare_12_*``  link channels  north edge channel               116.2, 261.5  1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
``spare_13_*``  link channels  spine                            586.7, 134.8  1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
``spare_14_*``  link channels  channel between columns 0 and 1  200.2, 51.3   1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 SDFHx1, 1 TIELOx1
==============  =============  ===============================  ============  ====================================================================

.. end generated

.. generated 1.2 spares narrow

Generated by eco/eco2/spare_check.py from
build/eco2/narrow_spares/pusch_top/final/final.def. 152 spare cells in 16
clusters (8 flops), 0.53% of 28577 own cells; farthest own register from a
cluster centre 62.3 um (Manhattan),
g_carrier[0].u_extractor.g_two_beats.sending$_SDFF_PP0_.

==============  =============  ===============================  ============  ====================================================================
Cluster         Over           Place                            Centre (um)   Cells
==============  =============  ===============================  ============  ====================================================================
``spare_00_*``  extractors     west channel                     4.2, 132.9    1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
``spare_01_*``  extractors     spine                            167.0, 137.0  1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 SDFHx1, 1 TIELOx1
``spare_02_*``  extractors     west channel                     5.7, 235.6    1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
``spare_03_*``  extractors     west channel                     7.3, 16.5     1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 SDFHx1, 1 TIELOx1
``spare_04_*``  grant tables   channel between columns 0 and 1  200.9, 116.7  1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
``spare_05_*``  grant tables   channel between columns 0 and 1  203.9, 195.3  1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
``spare_06_*``  register bus   south edge channel               232.5, 6.2    1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 SDFHx1, 1 TIELOx1
``spare_07_*``  register bus   spine                            295.8, 134.1  1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 SDFHx1, 1 TIELOx1
``spare_08_*``  merge          spine                            738.4, 133.3  1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 SDFHx1, 1 TIELOx1
``spare_09_*``  merge          spine                            778.3, 136.9  1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 SDFHx1, 1 TIELOx1
``spare_10_*``  merge          spine                            695.0, 136.5  1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 SDFHx1, 1 TIELOx1
``spare_11_*``  link channels  spine                            460.7, 137.0  1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
``spare_12_*``  link channels  north edge channel               124.6, 261.4  1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
``spare_13_*``  link channels  channel between columns 0 and 1  199.4, 46.7   1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 SDFHx1, 1 TIELOx1
``spare_14_*``  link channels  spine                            632.8, 136.1  1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
``spare_15_*``  link channels  south edge channel               47.6, 7.6     1 AO22x1, 1 BUFx2, 2 INVx1, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
==============  =============  ===============================  ============  ====================================================================

.. end generated

12.2 The ECO at the top
-----------------------

The spare stage (``eco/eco2/top_spares.tcl``) opens the 1.1 top's final
database, places the clusters with every other cell locked, joins the
spare flip-flops' clocks to their leaves and routes only the nets that
changed: each cluster's tie net and each leaf net that gained a sink. The
finish of the flow then fills, extracts and merges the GDS with the 1.1
partition's layout. The following table gives the sign-off command's
figures of the change against the 1.1 final DEF (runs 41 and 42). The
stage itself counts 23 and 24 nets whose pins changed (its
reports/spares_figures.rpt); the sign-off command counts more rerouted
nets, which were not broken down further.

==============  ==============  ==================
Figure          Base            Narrowed
==============  ==============  ==================
cells_added     143             152
cells_removed   0               0
cells_resized   0               0
cells_moved     0               0
nets_rerouted   32              68
==============  ==============  ==================

Power and IR drop of the 1.2 tops are in sections 6.3 and 7 beside
those of 1.0 and 1.1: 466.99 mW at sign-off for the base block, 263.65 mW
with the specified SRAM power (run 41), and static drops of 1.89% and
1.81% with the SoC feed, computed at the sign-off total.

12.3 Clock insertion delay of the 1.2 views
-------------------------------------------

.. generated base-1.2 insertion

The following table gives the clock insertion delay that each Liberty view of
the release 1.2 base revision carries, for a rising edge at an input transition
of 20 ps. Every figure is an estimate, because the SRAM clock pins load the
tree with their typical view at every corner, and the figures of ``pusch_top``
also rest on the partition's timing views.

=================  =====  ======  ========  ========
Level              Clock  Corner  Min (ps)  Max (ps)
=================  =====  ======  ========  ========
``pusch_carrier``  clk    SS      217.1     249.9
``pusch_carrier``  clk    TT      162.1     190.1
``pusch_carrier``  clk    FF      130.7     155.9
``pusch_top``      clk    SS      491.7     544.6
``pusch_top``      pclk   SS      152.6     161.5
``pusch_top``      clk    TT      377.3     422.0
``pusch_top``      pclk   TT      119.7     125.0
``pusch_top``      clk    FF      311.5     352.4
``pusch_top``      pclk   FF      99.4      104.0
=================  =====  ======  ========  ========

.. end generated

.. generated narrow-1.2 insertion

The following table gives the clock insertion delay that each Liberty view of
the release 1.2 narrowed revision carries, for a rising edge at an input
transition of 20 ps. Every figure is an estimate, because the SRAM clock pins
load the tree with their typical view at every corner, and the figures of
``pusch_top`` also rest on the partition's timing views.

=================  =====  ======  ========  ========
Level              Clock  Corner  Min (ps)  Max (ps)
=================  =====  ======  ========  ========
``pusch_carrier``  clk    SS      217.1     249.9
``pusch_carrier``  clk    TT      162.1     190.1
``pusch_carrier``  clk    FF      130.7     155.9
``pusch_top``      clk    SS      487.3     549.7
``pusch_top``      pclk   SS      158.7     167.4
``pusch_top``      clk    TT      375.2     424.3
``pusch_top``      pclk   TT      122.0     132.9
``pusch_top``      clk    FF      311.4     352.6
``pusch_top``      pclk   FF      101.0     112.8
=================  =====  ======  ========  ========

.. end generated

12.4 Tests added in release 1.2
-------------------------------

The bench of release 1.2 (the patch ``eco/eco2/cases.patch`` on top of
those of release 1.1) keeps its 12 runs:

- The ``refused`` run takes its expected DISCARDED_SLOTS and SLOT_DISCARDED
  values from the reference model, which is fed the refused bundle's
  slots, rather than from the case generator.
- The same run drives 11 refused sets on carrier 3 under long grant
  entries, 257 discarded slots in all, and reads DISCARDED_SLOTS at 255, 0
  and 1 with SLOT_DISCARDED set throughout.
- An event meeting a W1C clear of its STATUS flag in the same clk cycle
  cannot be placed from the bench, because the APB write crosses from pclk.
  ``make check-eco2-flag-collision`` drives the ports of the synthesized 1.1
  partition in clk and puts the clear one edge before, on and one edge
  after the event, for each of SWAP_REFUSED, BUNDLE_DROPPED, SET_REFUSED and
  SLOT_DISCARDED. The event wins in each case, as Sanukite-PUSCH Ports and
  Registers, section 4, says.

Each of these fails on a bad copy: a model that also counts the swap slot,
an RTL count that saturates at 255, and an RTL in which the clear wins
(``make checks-eco2-bench``).

13 The 1.2 GHz grade
====================

The grade (release 2.1) is the block of release 1.3 closed at clk 833 ps
(1.2 GHz), in both revisions, as a new netlist and a new layout of both
levels (Specification, section 10). A chip team takes it in place of
release 1.3 with the same floorplan. What stays the same:

- The outline of each top, its signal pins and their order on every edge
  are those of the 1.0 top of the same revision (``make grade-check-pins``
  compares every pin shape).
- The supply pins keep their 1.0 centres and pitch (section 4.4), but each
  M7 strap is 0.608 um wide instead of 0.544 um, so the gap between a VDD
  and a VSS strap is 0.288 um. The feed points of section 6.2 are those of
  the 1.0 tops (``make grade-check-feed-points``).
- The partition keeps its outline. The ports, registers and software
  interface are those of release 1.3.
- pclk, the scan shift clock, the chains and the test time are unchanged:
  a partition's scan chains and the eight top chains keep their ports. The
  chains are longer by the grade's new registers (the link repeaters, the
  extractor copies and the output stage's skid register).

What changes for a chip team:

- Timing. The views are written as in section 8, at 833 ps, from final
  parasitics extracted as the sign-off extracts them (the hand-off's SPEF
  files are those parasitics). The top's own registers are clocked at the
  partitions' mean register arrival, so that port budgets counted from the
  mean over every register of the block, as a flat SoC run counts them,
  hold too (section 13.2). The multicycle path to `scan_out` that the
  parent applies in mode `func` is seven clk cycles instead of six. The top's port budgets stay in ps (RE 356 ps,
  `llr_tready` and the LLR stream 311 ps, APB 4.5 ns), so the neighbours'
  constraints do not change.
- The LLR stream. `llr_tready` reaches only the output stage, which holds
  up to two beats; while `llr_tready` is low the merge can take one word
  more from the partitions than release 1.2 does (Sanukite-PUSCH Interface
  Specification, section 1.3). The handshake rules, the order, the rate
  and the latency with `llr_tready` high are those of release 1.2.
- Latency. Each RE reaches its partition one cycle later, through a
  repeater register on every link: West pin to RE-buffer write is 5 cycles
  of the 6 that the specification allows (section 4.4 of the
  specification). RE-buffer read to LLR written back stays at 11 to 12 of
  12.
- Power and IR drop, below.

13.1 Power and IR drop
----------------------

The following table gives the sign-off figures of the grade at TT in the
workload, with each SRAM charged at the specification's analysis power for
1.2 GHz (3.2, 1.92 and 1.28 mW) on top of its Liberty power, as in section
6.3. The drops are at that power, with the SoC feed of section 6.2.

==========================  ============  ============================  ============
Level                       Power         Static drop, VDD and VSS      Limit
==========================  ============  ============================  ============
``pusch_carrier-1200``      59.85 mW      0.70%, 0.84% (run 78)         1.0%
``pusch_top-1200``          498.45 mW     1.93%, 1.85% (run 80)         2.0%
``pusch_top-narrow-1200``   498.10 mW     1.93%, 1.86% (run 82)         2.0%
==========================  ============  ============================  ============

The top's power is the block's: its own cells and eight partitions, each
counted at the partition's 59.85 mW. Release 1.2's block drew 466.99 mW
(run 41). The top's drop is the figure that H1 of the design review
expected (2.02% if the 1.0 grid had stayed); the wider M7 straps hold it
under 2.0%. With every M7 strap fed ideally the base top reads 1.06% on
VDD and 1.04% on VSS, so the M7 grid's own share is 0.88% and 0.80%
(``make grade-m7-share``), against the 0.82% that would keep the margin of
1.125 GHz on both rails: VDD misses it (section 13.4). The narrowed top reads
1.06% and 1.06% with every strap ideal, so 0.88% and 0.80%.

13.2 Clock insertion delay and arrival of the grade
---------------------------------------------------

.. generated grade-base insertion

The following table gives the clock insertion delay that each Liberty view of
the 1.2 GHz base revision carries, for a rising edge at an input transition of
20 ps. Every figure is an estimate, because the SRAM clock pins load the tree
with their typical view at every corner, and the figures of ``pusch_top`` also
rest on the partition's timing views.

=================  =====  ======  ========  ========
Level              Clock  Corner  Min (ps)  Max (ps)
=================  =====  ======  ========  ========
``pusch_carrier``  clk    SS      230.6     263.5
``pusch_carrier``  clk    TT      173.9     199.9
``pusch_carrier``  clk    FF      141.2     163.3
``pusch_top``      clk    SS      532.8     597.0
``pusch_top``      pclk   SS      180.9     197.7
``pusch_top``      clk    TT      413.7     466.9
``pusch_top``      pclk   TT      141.0     153.7
``pusch_top``      clk    FF      346.4     392.1
``pusch_top``      pclk   FF      117.7     128.4
=================  =====  ======  ========  ========

.. end generated

.. generated grade-narrow insertion

The following table gives the clock insertion delay that each Liberty view of
the 1.2 GHz narrowed revision carries, for a rising edge at an input transition
of 20 ps. Every figure is an estimate, because the SRAM clock pins load the
tree with their typical view at every corner, and the figures of ``pusch_top``
also rest on the partition's timing views.

=================  =====  ======  ========  ========
Level              Clock  Corner  Min (ps)  Max (ps)
=================  =====  ======  ========  ========
``pusch_carrier``  clk    SS      230.6     263.5
``pusch_carrier``  clk    TT      173.9     199.9
``pusch_carrier``  clk    FF      141.2     163.3
``pusch_top``      clk    SS      518.8     586.8
``pusch_top``      pclk   SS      186.5     201.6
``pusch_top``      clk    TT      399.7     459.1
``pusch_top``      pclk   TT      143.1     154.3
``pusch_top``      clk    FF      332.1     385.7
``pusch_top``      pclk   FF      118.1     130.1
=================  =====  ======  ========  ========

.. end generated

.. generated grade-base arrival

The following table gives the arrival of clk's rising edge at the registers of
the 1.2 GHz base block in its flat run, midway between the early and the late
arrival, as the port budgets count it: the block's mean over every register,
partitions included, and the top's port registers against it
(scripts/clock_arrivals.tcl, mode func, the final parasitics).

======  ===================================  ======  =========  ==========  =========  =====================
Corner  Registers                            Count   Mean (ps)  Least (ps)  Most (ps)  Against the mean (ps)
======  ===================================  ======  =========  ==========  =========  =====================
SS      Every register of the block          63,169  591.7      573.5       611.0      +0.0
SS      The partitions' registers            57,928  591.4      573.5       611.0      -0.3
SS      The top's own registers              5,241   594.2      582.6       600.1      +2.5
SS      Port registers behind the inputs     1,150   592.0      588.0       598.4      +0.3
SS      Port registers ahead of the outputs  77      597.0      588.3       598.4      +5.3
FF      Every register of the block          63,169  377.5      363.0       395.1      +0.0
FF      The partitions' registers            57,928  377.7      363.0       395.1      +0.2
FF      The top's own registers              5,241   376.0      369.3       382.4      -1.5
FF      Port registers behind the inputs     1,150   373.4      369.7       381.7      -4.1
FF      Port registers ahead of the outputs  77      380.2      370.3       381.7      +2.7
======  ===================================  ======  =========  ==========  =========  =====================

.. end generated

.. generated grade-narrow arrival

The following table gives the arrival of clk's rising edge at the registers of
the 1.2 GHz narrowed block in its flat run, midway between the early and the
late arrival, as the port budgets count it: the block's mean over every
register, partitions included, and the top's port registers against it
(scripts/clock_arrivals.tcl, mode func, the final parasitics).

======  ===================================  ======  =========  ==========  =========  =====================
Corner  Registers                            Count   Mean (ps)  Least (ps)  Most (ps)  Against the mean (ps)
======  ===================================  ======  =========  ==========  =========  =====================
SS      Every register of the block          63,169  559.4      536.5       580.7      +0.0
SS      The partitions' registers            57,928  560.2      539.5       580.7      +0.8
SS      The top's own registers              5,241   550.2      536.5       566.0      -9.2
SS      Port registers behind the inputs     1,150   543.3      536.6       556.9      -16.1
SS      Port registers ahead of the outputs  77      555.6      540.5       564.3      -3.8
FF      Every register of the block          63,169  358.3      340.9       381.1      +0.0
FF      The partitions' registers            57,928  358.8      340.9       381.1      +0.5
FF      The top's own registers              5,241   352.6      342.6       363.4      -5.7
FF      Port registers behind the inputs     1,150   348.6      342.6       362.8      -9.7
FF      Port registers ahead of the outputs  77      360.9      346.4       362.8      +2.6
======  ===================================  ======  =========  ==========  =========  =====================

.. end generated

13.3 Spare cells
----------------

The grade's spare cells are placed by the layout flow after global
placement and scan stitching, at the mix of releases 1.1 and 1.2: in each
cluster two NAND2x1, two NOR2x1, two INVx1, a BUFx2, an AO22x1 and a TIELOx1
that holds every input low, and an SDFHx1 in the clusters nearest a clock
leaf. The flip-flops hang on leaves of the free-running clock and are on no
scan chain.

==========================  ======  ========  =====  ===============  ===================
Layout                      Cells   Clusters  Flops  Share            Farthest register
==========================  ======  ========  =====  ===============  ===================
``pusch_carrier-1200``      266     28        14     0.53% of 50,179  29.1 um
``pusch_top-1200``          152     16        8      0.51% finished   141.0 um
``pusch_top-narrow-1200``   152     16        8      0.51% finished   64.4 um
==========================  ======  ========  =====  ===============  ===================

The partition's clusters stand over its units. The tops' clusters are spread
over the top's registers alone, at the points that keep the farthest
register nearest to a cluster (specification, section 10.5); the narrowed
top places them again once its registers are placed. The narrowed top moves
the base top's clusters to points of its own floorplan and adds none. ``make
grade-check-spares`` checks the mix, the tie nets, the clock leaves and the
share of each layout, and holds the tops' farthest register to release
1.2's 68.1 um (base) and 62.3 um (narrowed), which both tops of 2.1 miss
(section 13.4). Figures from runs 78 to 82 (run record 028).

13.4 Open in the grade
----------------------

- The spare clusters leave the base top's farthest own register 141.0 um
  from a cluster and the narrowed top's 64.4 um, over release 1.2's
  68.1 um and 62.3 um (run record 028). Spare cells stand in every
  cluster, so a metal-only fix far from a cluster needs longer wires.
- The narrowed top's own registers are clocked 9.2 ps before the block's
  mean register arrival at SS, its input registers 16.1 ps before it; the
  flat run passes.
- The M7 grid's own share of the tops' drop is 0.88% on VDD (base and
  narrowed), above the 0.82% that the plan estimated would keep the margin
  of 1.125 GHz; the total drop, 1.93%, is within the top's 2.0%, so the
  margin is 0.07% (design review H1).

14 Release 1.3
==============

Release 1.3 mends five defects of the partition and times the scan hops
between pclk and clk in mode shift. Its layouts are those of the grade
(release 2.1): one netlist and one layout of each level, closed at 833 ps,
signed off at 889 ps as release 1.3 and at 833 ps as release 2.1. A chip
team at 1.125 GHz takes the 1.3 layouts with the constraints of 889 ps and
every figure of section 13 that does not depend on the clock: outline, pins,
supply straps, feed points and the timing views of each corner. The
multicycle path to `scan_out` that the parent applies in mode `func` is
seven clk cycles, as in the grade, instead of release 1.2's six.

The following table gives what software and test see differently from
release 1.2. Ports, registers and the partition ID are unchanged.

================================  =============================================================
Change                            Effect
================================  =============================================================
Last hop of DMRS only             The set stays busy until its last hop is estimated, so a
                                  bundle swapped in right after it is unaffected
Set without data symbols (C = 0)  Reads out its packet of zeros with +127 at the fillers
                                  after its last repetition, and the set is released
Row starts                        Reduced into 0 to Nv - 1 for every grant field value, so
                                  the carrier never stalls on a set outside section 2
DMRS slot numbers                 (n_s0 + rep x step) mod slots a frame for every value, with
                                  slots a frame of 0 taken as 128
Registers 1 to 10                 A write takes effect whole with its high half, so a swap
                                  copies the old or the new value
Scan shift                        A lock-up latch at each change of clock domain in top chain
                                  4; clk and pclk in phase at the ports (section 2)
================================  =============================================================

The specification (sections 4.1, 4.3 and 4.5) and the interface
specification (sections 2.2 and 4) state the rules. Software that writes
the next grant only after the current grant's copy (section 10) sees no
change from the register rule.
