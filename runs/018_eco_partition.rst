.. ============================================================================
.. 018_eco_partition.rst : the release 1.1 ECO on the 1.0 layouts
.. ============================================================================

===========================================
Runs 32 to 34: The ECO of Release 1.1
===========================================

Release 1.1 adds the discarded-slot flag and count to the partition
(design review, finding F5) as a functional ECO on the release 1.0
layouts. The 1.0 sources stay as they are: eco/eco1.mk copies rtl/, tb/,
model/, tests/, constraints/, designs/ and flow/ into build/eco1/source and
applies the patches of eco/eco1/ (RTL, bench, model, case generator and the
timing stage's parasitics). Runs 32 to 34 are the sign-off runs of the
three ECO configurations, each in a run of its own with ``--record``: run
32 on commit 5f4f9c2, run 33 on 51354e5 and run 34 on 90fc88f. The bench's
discarded-slot figure came after runs 32 and 33 and was recorded for them
with ``--record --only bench``; a coverage and mutant run of the partition
on the new bench passed again (98.8% and 98.2%, 27 of 30 and 18 of 20).

1 Partition
===========

The patched partition was synthesised again in full with the 1.0 script
(44,463 cells against 44,205). A synthesis of the whole partition is not
stable against a local change: a structural comparison of the fan-in cones
of both netlists, with buffers taken as wires, found 6,654 of 14,420 end
points different, nearly all from restructured logic that the RTL did not
change. The end points of the ECO were therefore taken from the RTL
change (eco/eco1/ends.txt: the low 8 bits of the read-data register) and
the registers that only the new netlist has (the flag and the 8-bit count).
eco/eco1/splice.py writes their cones as a list, and eco/eco1/splice.tcl
applies it to the 1.0 final database:

- 26 end points, 181 cone cells without the synthesis buffers, 207 leaves,
  all register outputs and one port, joined by register name.
- 9 new registers, as scan flip-flops of the RVT flavour, each on the
  leaf of the free-running clock tree nearest to it, and stitched into the
  chain link nearest to them (after ``u_regs.shadow[91]``).
- 92 cells of the old read-data logic, which drove nothing once the new
  cones were joined, removed.
- 257 spare cells in 27 clusters of ten (two NAND2, two NOR2, two
  inverters, a buffer, an AO22, a tie cell and, in every second cluster, a
  scan flip-flop), 0.51% of the partition's 50,084 placed cells, on a
  16.2 um grid: 24 clusters over the combiner, the LLR unit and the
  sequencer, 3 elsewhere. The spare flip-flops hang on the nearest clock
  leaf and are in no chain.
- Every other cell locked during legalisation; the nets whose pins changed
  lost their wires and were routed again. The router left no violation.

The first build stacked three spare clusters on one grid point each,
because the points outside the named units were fewer than the clusters
asked of them; the grid now shrinks until every cluster has a point of its
own. The timing ECO of the 1.0 flow then ran on the result with the
parasitics that sign-off extracts (runs 30 and 31) and found nothing to
repair: setup +7.6 ps at SS and hold +14.0 ps at FF.

Sign-off of ``pusch_carrier-eco1`` (run 32): SIGNOFF PASS, setup +8.4 ps,
hold +14.0 ps, 56.34 mW, drop 0.63% and 0.64%, equivalence with the
patched RTL proved, frozen placement, pins, outline and clock tree kept
except for the listed cells (92 removed, 23 clock-tree sinks added), and
the figures cells_added 447, cells_removed 92, cells_resized 0, cells_moved
0, nets_rerouted 612. Coverage 98.8% of lines and 98.2% of branches;
mutants 27 of 30 and 18 of 20.

2 Tops
======

The tops keep their 1.0 layouts. Each 1.1 top's folder holds the 1.0 DEF,
netlist and parasitics, a GDS merged again with the 1.1 partition's layout,
and a database that reads the 1.0 DEF with the 1.1 partition's abstract.
The DEF is byte for byte the 1.0 file, and the frozen check takes no final
layout that equals its start ("frozen.start is the final layout itself"),
so the sign-off configurations give the database, which binds the new
abstract, as the layout. The sign-off command reads only OpenROAD's
database schema, so that copy is written by OpenROAD
(eco/eco1/top_db.tcl). Against the 1.0 DEF it keeps the netlist, the
placement, the pins and the outline.

No top ECO stage was needed. With the 1.1 views the base top reads setup
+43.3 ps and hold +14.2 ps (run 33) and the narrowed top +27.8 ps and
+3.8 ps (run 34), against +43.3 and +14.2, +27.4 and +3.8 in 1.0; the
drop is 1.89% and 1.81% at the base top, as in 1.0.

3 Checks of the release
=======================

``make checks-eco1`` runs, on each 1.1 revision folder, the narrowed
revision's checks (scan shift, four-state reset, latency bounds, flat
timing at SS and FF in both modes), the own-cell drop of each top, the
set-release shapes on the ECO netlist, the 1.1 bench's bad case on the 1.0
RTL, the spare-flop scan bad case and the timer's agreement with sign-off
on the 1.0 tops. The scan check now takes spare flip-flops, which must be
on no chain (``--spare``); the bad case names the chained new registers as
spares and is caught.

On the base 1.1 revision: 8 chains of 61,961 flops at the top and 4 of
7,174 in the partition shift clean with 14 spares off the chains; latency
bounds pass; flat timing +6.7 ps setup at SS and +12.8 ps hold at FF. The
set-release shapes on the ECO netlist give the 1.0 figures to the cycle
(874, 759, 639 and 3,683 cycles from the marker).

4 Integration notes
===================

Regenerating the tables for release 1.1 showed that the base revision's
generated tables of the integration notes (pins of both levels and the
clock insertion delay) came from an earlier layout than release 1.0's.
They were written again from the 1.0 release layouts, which the build
folder holds byte for byte (``make integration-tables-base``); the
narrowed revision's tables were already current.
