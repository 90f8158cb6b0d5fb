.. ============================================================================
.. 012_closure_signoff.rst : both levels rebuilt after F1 and F2
.. ============================================================================

=============================================
Runs 17 and 18: Both Levels After F1 and F2
=============================================

One call of ``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=10`` on
commit b120455 rebuilt both levels from a clean build folder (synthesis,
layout to GDS, partition views one corner a session), ran the sign-off
command on each level, every project check and the base hand-off views. It
took 46 minutes. The RTL holds the fixes of findings F1 and F2, the bench
their directed runs, the outlines are fixed settings, and both levels are
analysed with the chip's feed points.

``pusch_carrier`` gave SIGNOFF PASS (28 checks). ``pusch_top`` gave SIGNOFF
OPEN: 28 checks passed, and ir is open on the two 'tool:' rows of
signoff/pending. The make target passed, so every project check passed.

Results
=======

The following table gives the figures before (runs 10 and 11, frozen RTL,
outline derived, every supply pin fed whole) and after.

=============================  ===================  ===================
Figure                         Runs 10 / 11         Runs 17 / 18
=============================  ===================  ===================
Partition setup SS, hold FF    +18.3 ps, +13.2 ps   +8.2 ps, +14.0 ps
Top setup SS, hold FF          +44.2 ps, +14.1 ps   +43.3 ps, +14.2 ps
Flat timing, SS setup, FF hold +8.8 ps, +13.8 ps    +6.7 ps, +13.2 ps
Partition IR drop              0.63%                0.64% (chip feed)
Top IR drop                    1.00%                1.90% (chip feed, open)
Top's own cells, IR drop       not measured         0.61%, 0.62%
Die area                       22,498 / 214,405     22,498 / 214,405 um2
Utilization at floorplan       52.99%               53.36%
Synthesized cells              44,226 / 14,906      44,205 / 14,906
Mutants, all and control       27/30, 18/20 (12)    27/30, 18/20 /
                                                    29/30, 16/20
Coverage, lines and branches   98.7%, 98.0%         98.8%, 98.1% /
                                                    99.0%, 98.2%
Scan shift                     4 x 1,772            4 chains, 7,165 flops
=============================  ===================  ===================

Worst paths
===========

The five worst setup paths of the partition at SS (func) all start at an
input port and end at an input register, so they are set by the port
budget of the specification (section 7.3), not by logic depth. No SRAM lies
on them.

===========  ==================================  =====  ========
Start        End                                 Depth  Slack ps
===========  ==================================  =====  ========
re_valid     u_ingest.link_data[39]              7      +8.2
cfg_sel      u_regs.request_index[6]             8      +8.5
re_valid     u_ingest.link_data[31]              7      +8.9
re_valid     u_ingest.link_data[38]              7      +9.7
re_valid     u_ingest.link_data[26]              7      +9.9
===========  ==================================  =====  ========

The worst hold path at FF is a combiner shift between two registers with no
logic (u_combiner.partial[0][1][16] to [15], +14.0 ps), held by hold
buffers.

At the top the five worst setup paths at SS start at ``llr_tready`` and end
in the LLR merge (u_llr_merge gearbox ready, after_last, llr_tid, llr_tdata,
11 to 15 levels, +43.3 to +48.1 ps). They are limited by the ready fan-out
across the eight gearboxes within the output port budget. The worst hold
path at FF is an extractor shift (g_carrier[6].u_extractor.re_word[81] to
[76], +14.2 ps). Figures come from scripts/worst_paths.py on the sign-off
timing reports.

Open
====

The top's ir check fails only at the partitions' centre nodes, where the
drop analysis draws each partition's current (1.90%). This stands as a
'tool:' item with the top's own cells held to 1.5% by make check-ir-own
(run record 011). The top is therefore SIGNOFF OPEN, not PASS.
