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

The block's supply pins are the M7 straps over the whole die, which the
parent grid joins from above. The block uses no metal above M7. The static
IR-drop budget inside the block is 1.5% a rail, so the parent must keep its
own share of the 3% limit below 1.5%.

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
