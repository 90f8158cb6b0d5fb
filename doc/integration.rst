.. ============================================================================
.. integration.rst : notes for chip integration of Sanukite-PUSCH
.. ============================================================================

================================
Sanukite-PUSCH Integration Notes
================================

1 Block
=======

`pusch_top` is a hard block for the DU baseband SoC in ASAP7. It contains
eight copies of the hardened partition `pusch_carrier` and is delivered as
a routed database with GDS, an abstract (LEF), Liberty timing views at SS,
TT and FF, the final netlist, parasitics (SPEF) and the SDC of each mode.
The narrowed revision has the same netlist in an outline 2% narrower, with
the east pins moved with the edge.

2 Clocks, resets and modes
==========================

The following table gives the clocks and resets that the parent provides.

========  =========================  ============================================
Port      Requirement                Note
========  =========================  ============================================
clk       889 ps, 27 ps setup        Enters at the west edge at the spine
          and 8 ps hold uncertainty
pclk      10 ns                      Asynchronous to clk
rst_n     low for at least 40 ns     Both clocks must run during the reset
presetn   low for at least 40 ns     Resets the APB bridge alone
========  =========================  ============================================

Mode `func` holds `scan_en` and `test_mode` at 0. Mode `shift` holds both
at 1 and shifts the eight chains at 100 MHz.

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

4 Power
=======

4.1 Supply pins and drop budget
-------------------------------

The block's supply pins are its M7 straps, VDD and VSS pairs at a 5.4 um
pitch over the whole die, 0.544 um wide. The block uses no metal above M7.
The static IR-drop limit of 3% a rail is split between the two levels of
the block. The top's share of 1.5% counts from the SoC's M8 straps to the
partitions' M6 supply pins, and a partition's share of 1.5% counts from the
points where the top's M7 straps cross those pins. The drop in the SoC's
own grid down to its M8 straps is not part of this budget.

4.2 Assumed SoC grid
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

In the workload of run 11 the block draws 467.2 mW, which is 667 mA a rail
at 0.7 V over 0.214 mm2. Each of the 148 M7 straps of a net then carries
about 4.5 mA along its 265 um, or 17 uA/um. At 0.40 ohm a square a strap
of 0.544 um has 0.74 ohm/um, and fed at points P apart it drops
j r P^2 / 8 midway between them. The following table gives that added drop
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
instead, so the straps near that point carry far more, and the top is over
its share with this feed (run 14 in the runs table). Until that is closed,
the SoC grid above is an open integration item.

The feed points of both levels are generated from the built layout by
`make feed-points`. If the SoC's straps have another pitch or fall at
another offset on the block, the top's analysis must be repeated with
their real positions (SOC_STRAP_PITCH and SOC_STRAP_OFFSET in
scripts/power_feed.mk).

5 Software
==========

A grant is programmed in two places: the carrier's shadow grant entry at the
top (GRANT_PRB, GRANT_ALC) and the shadow parameter set of the carrier's
partition (registers 1 to 10). A write of the carrier's bit to COMMIT then
starts the bundle at the carrier's next slot marker. The LDPC parameters
(Zc, the filler range) and the DMRS symbol mask are computed by software
from the grant.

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
