.. ============================================================================
.. 007_signoff_pass.rst : partition sign-off pass and the top's last run
.. ============================================================================

==============================================
Runs 8 and 9: Partition Pass, Top Nearly Clean
==============================================

The partition was rebuilt with the [[retimed]] list of run 6 in place and
the whole sign-off command gave `SIGNOFF PASS pusch_carrier` (29 checks
passed). The top was rebuilt after four flow fixes and its whole run failed
only on the items that now stand in signoff/pending.

The four fixes at the top were:

- the scan swap kept each flop's placement group, so the west-channel
  region holds the 2,080 datapath registers (the floorplan check's
  west_region item confirms it)
- the SDC is read again after the tree's wires are estimated, so the port
  budgets count from a reference pin with wire delay (hold at the RE inputs
  went from -116 ps to +15 ps, with about 2,100 hold cells instead of 6,200)
- rows within 8 um of each junction of the spine with a column channel are
  cut, which took the tightest global-route spot from 139% to 120% and the
  router's markers there from 59 to 0 (detailed route 71 s instead of 713 s)
- M7 straps at a 5.4 um pitch, which took the top's static drop from 1.91%
  to 1.00%

The following table gives the figures of both runs.

==========================  =================  =================
Figure                      pusch_carrier      pusch_top
==========================  =================  =================
Verdict                     PASS               FAIL (pending only)
Setup slack, SS             +29.5 ps           +65.3 ps
Hold slack, FF              +14.3 ps           +13.9 ps
Clock skew                  15.4 ps            24.2 ps
Static IR drop              0.64%              1.00%
Router violations           0                  0
DRC, judged markers         0                  0
Power, workload             56.4 mW            467.7 mW
Synthesized cells           44,226             14,906 own
==========================  =================  =================

Slack and power through the fakeram macros are estimates (typical-only
views). The top's open items are the two tool items of the equivalence and
RTL checks (partition scan_in pins rewired by the stitched chains) and its
record row. `make signoff` was not run end to end on the final scripts, and
flat timing across the hierarchy was not run.
