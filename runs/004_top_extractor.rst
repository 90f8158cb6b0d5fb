.. ============================================================================
.. 004_top_extractor.rst : top placement after the extractor fix
.. ============================================================================

========================================
Run 5: Top Placement After the Fix
========================================

Run 2 missed by 119.6 ps on the extractors' RE word enables, which came
from the stream pins through the grant decision after the 356 ps input
budget. Every pin bit now lands in a plain register, the grant is decided
in the next cycle, and the RE-buffer write moves from edge 4 to edge 5 of
the 6-cycle bound. The grant table delays writes and commits by one cycle
so that they keep their order against the slot marker.

=====================  ============  ============
Figure                 Run 2         Run 5
=====================  ============  ============
Synthesized cells      13,757        14,899
Registers              3,475         4,569
Setup WNS              -119.6 ps     +53.3 ps
TNS                    -32,602.8 ps  0
Hold WNS               +40.3 ps      +28.5 ps
=====================  ============  ============

The worst path after the fix is the extractor's own symbol counter
(`grant_next_sym`, +53.3 ps), and the link to carrier 7 has +61.7 ps.
Placement moved these figures by tens of ps between nearly equal netlists
while the placement regions were ignored (one run read -8.1 ps, from an
input register placed 200 um from its pin); the regions were made to hold
in the flow afterwards.
