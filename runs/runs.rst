.. ============================================================================
.. runs.rst : table of the layout and synthesis runs
.. ============================================================================

=====================
Sanukite-PUSCH Runs
=====================

The following table gives every run that decided something, newest last.
Slacks are at SS with 5% OCV and the clock uncertainty, in ps, with ideal
clocks before the clock tree. Figures that rest on the fakeram macros'
typical-only view are estimates. Each run has a record of its own in this
folder.

====  =============  ================  =========  =======  =========  ======  ========  =====  ============  =========================
Run   Level          Stage reached     Commit     WNS      TNS        Hold    Overflow  DRC    Area (um2)    Record
====  =============  ================  =========  =======  =========  ======  ========  =====  ============  =========================
1     pusch_carrier  synthesis         (note 1)   --       --         --      --        --     14,673        001_first_synthesis.rst
2     pusch_top      placement         (note 1)   -119.6   -32,602.8  +40.3   --        --     214,569 die   002_first_placement.rst
3     pusch_carrier  placement         f9d44ea    -36.6    -1,389.2   +28.2   --        --     22,530 die    002_first_placement.rst
4     pusch_top      mutation reading  (note 2)   --       --         --      --        --     --            003_rtl_reading.rst
5     pusch_top      placement         975d09d    +53.3    0          +28.5   --        --     214,569 die   004_top_extractor.rst
6     pusch_carrier  sign-off          1246a5c    +25.9    0          +12.9   0         0      22,498 die    005_partition_signoff.rst
7     pusch_top      routing, ECO      24319ea    +44.7    0          +13.9   ~1,100    76     214,410 die   006_top_first_pass.rst
8     pusch_carrier  sign-off PASS     24319ea    +29.5    0          +14.3   0         0      22,498 die    007_signoff_pass.rst
9     pusch_top      sign-off          545b17c    +65.3    0          +13.9   0.2%      0      214,405 die   007_signoff_pass.rst
10    pusch_carrier  sign-off PASS     58c81a5    +18.3    0          +13.2   0         0      22,498 die    008_both_levels_pass.rst
11    pusch_top      sign-off PASS     58c81a5    +44.2    0          +14.1   0.2%      0      214,405 die   008_both_levels_pass.rst
12    both           function checks   2437a0b    --       --         --      --        --     --            008_both_levels_pass.rst
13    pusch_carrier  floorplan         (note 5)   --       --         --      --        --     22,588 die    009_rtl_findings.rst
14    both           mutant checks     e9d5552    --       --         --      --        --     --            010_mutants.rst
15    pusch_carrier  IR, chip feed     87bc82d    --       --         --      --        --     22,498 die    011_chip_feed.rst
16    pusch_top      IR, chip feed     87bc82d    --       --         --      --        --     214,405 die   011_chip_feed.rst
17    pusch_carrier  sign-off PASS     b120455    +8.2     0          +14.0   --        0      22,498 die    012_closure_signoff.rst
18    pusch_top      sign-off OPEN     b120455    +43.3    0          +14.2   --        0      214,405 die   012_closure_signoff.rst
19    both           set release       35c04b8    --       --         --      --        --     --            013_set_release.rst
20    narrowed top   global route      (note 8)   -37.0    --         +10.4   --        --     210,013 die   014_narrow_top.rst
21    narrowed top   routing           (note 8)   +55.1    0          +14.5   0         --     210,013 die   014_narrow_top.rst
22    narrowed top   global route      (note 8)   -31.8    --         +7.9    --        --     210,013 die   014_narrow_top.rst
23    narrowed top   global route      (note 8)   -76.2    --         +5.1    --        --     210,013 die   014_narrow_top.rst
24    narrowed top   routing, ECO      c72ac61    +49.2    0          +12.1   0         --     210,013 die   014_narrow_top.rst
25    narrowed top   sign-off PASS     631e7ac    +27.4    0          +3.8    --        0      210,013 die   014_narrow_top.rst
26    pusch_carrier  release PASS      5028af0    +8.2     0          +14.0   --        0      22,498 die    015_release.rst
27    pusch_top      release PASS      5028af0    +43.3    0          +14.2   --        0      214,405 die   015_release.rst
28    narrowed top   release PASS      5028af0    +27.4    0          +3.8    --        0      210,013 die   015_release.rst
29    both           set release       ac7b311    --       --         --      --        --     --            016_set_release_load.rst
30    pusch_top      ECO timer, 1.0    0c92e84    +40.3    0          +14.2   --        --     214,405 die   017_hold_correlation.rst
31    narrowed top   ECO timer, 1.0    0c92e84    +27.5    0          +4.6    --        --     210,013 die   017_hold_correlation.rst
32    carrier 1.1    sign-off PASS     5f4f9c2    +8.4     0          +14.0   --        0      22,498 die    018_eco_partition.rst
33    top 1.1        sign-off PASS     51354e5    +43.3    0          +14.2   --        0      214,405 die   018_eco_partition.rst
34    narrowed 1.1   sign-off PASS     90fc88f    +27.8    0          +3.8    --        0      210,013 die   018_eco_partition.rst
35    pusch_carrier  release PASS      452bd59    +8.2     0          +14.0   --        0      22,498 die    019_release_1_1.rst
36    pusch_top      release PASS      452bd59    +43.3    0          +14.2   --        0      214,405 die   019_release_1_1.rst
37    narrowed top   release PASS      452bd59    +27.4    0          +3.8    --        0      210,013 die   019_release_1_1.rst
38    carrier 1.1    release PASS      73719da    +8.4     0          +14.0   --        0      22,498 die    019_release_1_1.rst
39    top 1.1        release PASS      73719da    +43.3    0          +14.2   --        0      214,405 die   019_release_1_1.rst
40    narrowed 1.1   release PASS      73719da    +27.8    0          +3.8    --        0      210,013 die   019_release_1_1.rst
41    top 1.2        PASS              1828510    +42.9    0          +14.2   --        0      214,405 die   020_release_1_2.rst
42    narrowed 1.2   PASS              1828510    +27.8    0          +4.6    --        0      210,013 die   020_release_1_2.rst
43    pusch_carrier  release PASS      f3138b8    +8.2     0          +14.0   --        0      22,498 die    020_release_1_2.rst
44    pusch_top      release PASS      f3138b8    +43.3    0          +14.2   --        0      214,405 die   020_release_1_2.rst
45    narrowed top   release PASS      f3138b8    +27.4    0          +3.8    --        0      210,013 die   020_release_1_2.rst
46    carrier 1.1    release PASS      f3138b8    +8.4     0          +14.0   --        0      22,498 die    020_release_1_2.rst
47    top 1.1        release PASS      f3138b8    +43.3    0          +14.2   --        0      214,405 die   020_release_1_2.rst
48    narrowed 1.1   release PASS      f3138b8    +27.8    0          +3.8    --        0      210,013 die   020_release_1_2.rst
49    top 1.2        release PASS      f3138b8    +42.9    0          +14.2   --        0      214,405 die   020_release_1_2.rst
50    narrowed 1.2   release PASS      f3138b8    +27.8    0          +4.6    --        0      210,013 die   020_release_1_2.rst
51    pusch_carrier  release PASS      cf364c0    +8.2     0          +14.0   --        0      22,498 die    023_release_call_1_2.rst
52    pusch_top      release PASS      cf364c0    +43.3    0          +14.2   --        0      214,405 die   023_release_call_1_2.rst
53    narrowed top   release PASS      cf364c0    +27.4    0          +3.8    --        0      210,013 die   023_release_call_1_2.rst
54    carrier 1.1    release PASS      cf364c0    +8.4     0          +14.0   --        0      22,498 die    023_release_call_1_2.rst
55    top 1.1        release PASS      cf364c0    +43.3    0          +14.2   --        0      214,405 die   023_release_call_1_2.rst
56    narrowed 1.1   release PASS      cf364c0    +27.8    0          +3.8    --        0      210,013 die   023_release_call_1_2.rst
57    top 1.2        release PASS      cf364c0    +42.9    0          +14.2   --        0      214,405 die   023_release_call_1_2.rst
58    narrowed 1.2   release PASS      cf364c0    +27.8    0          +4.6    --        0      210,013 die   023_release_call_1_2.rst
59    carrier 1200   PASS              ebbb285    +22.0    0          +13.7   --        0      22,498 die    022_grade_signoff.rst
60    top 1200       PASS              4e50cc0    +13.9    0          +14.4   --        0      214,405 die   022_grade_signoff.rst
61    narrowed 1200  PASS              8448dab    +38.2    0          +14.2   --        0      210,013 die   022_grade_signoff.rst
62    pusch_carrier  release PASS      215b263    +8.2     0          +14.0   --        0      22,498 die    024_release_call_1_2_alone.rst
63    pusch_top      release PASS      215b263    +43.3    0          +14.2   --        0      214,405 die   024_release_call_1_2_alone.rst
64    narrowed top   release PASS      215b263    +27.4    0          +3.8    --        0      210,013 die   024_release_call_1_2_alone.rst
65    carrier 1.1    release PASS      215b263    +8.4     0          +14.0   --        0      22,498 die    024_release_call_1_2_alone.rst
66    top 1.1        release PASS      215b263    +43.3    0          +14.2   --        0      214,405 die   024_release_call_1_2_alone.rst
67    narrowed 1.1   release PASS      215b263    +27.8    0          +3.8    --        0      210,013 die   024_release_call_1_2_alone.rst
68    top 1.2        release PASS      215b263    +42.9    0          +14.2   --        0      214,405 die   024_release_call_1_2_alone.rst
69    narrowed 1.2   release PASS      215b263    +27.8    0          +4.6    --        0      210,013 die   024_release_call_1_2_alone.rst
70    carrier 1200   PASS              5794797    +22.0    0          +13.7   --        0      22,498 die    025_grade_flat_spares.rst
71    top 1200       PASS              dc9fe35    +42.0    0          +13.3   --        0      214,405 die   025_grade_flat_spares.rst
72    narrowed 1200  PASS              cd2e53c    +2.2     0          +15.8   --        0      210,013 die   025_grade_flat_spares.rst
73    narrowed 1200  PASS              6569909    +9.3     0          +15.8   --        0      210,013 die   025_grade_flat_spares.rst
74    carrier 1200   release PASS      2d08cd9    +22.0    0          +13.7   --        0      22,498 die    026_release_call_2_0.rst
75    top 1200       release PASS      2d08cd9    +42.0    0          +13.3   --        0      214,405 die   026_release_call_2_0.rst
76    narrowed 1200  release PASS      2d08cd9    +9.3     0          +15.8   --        0      210,013 die   026_release_call_2_0.rst
77    both           set release       10031b0    --       --         --      --        --     --            027_set_release_hops.rst
78    carrier 1200   PASS              9bfc6a9    +32.6    0          +14.5   --        0      22,498 die    028_release_1_3.rst
79    carrier 1125   PASS              9bfc6a9    +60.4    0          +14.5   --        0      22,498 die    028_release_1_3.rst
80    top 1200       PASS              43f0225    +22.6    0          +13.0   --        0      214,405 die   028_release_1_3.rst
81    top 1125       PASS              5fd3589    +78.6    0          +13.0   --        0      214,405 die   028_release_1_3.rst
82    narrowed 1200  PASS              5fd3589    +0.0     0          +13.1   --        0      210,013 die   028_release_1_3.rst
83    narrowed 1125  PASS              5fd3589    +9.5     0          +13.1   --        0      210,013 die   028_release_1_3.rst
====  =============  ================  =========  =======  =========  ======  ========  =====  ============  =========================

Note 1: runs 1 and 2 were made on the working tree while the partition's
control units were being completed, before commit f9d44ea.

Note 2: run 4 is a functional run of the mutation check, recorded because
it changed the RTL.

Note 3: runs 10 and 11 come from one call of `make signoff`, which rebuilt
both levels from the committed files before the sign-off runs.

Note 4: run 12 repeats only the design, bench, coverage, mutant and gate
simulation checks, after a bench change; the layouts are those of runs 10
and 11.

Note 5: run 13 synthesizes and floorplans the partition after the RTL
changes for findings F1 and F2, on the commit that records it; the design
and bench checks ran at both levels, and nothing was laid out further.

Note 6: runs 15 and 16 repeat only the power and IR-drop checks on the
layouts of runs 10 and 11, fed at the crossings with the level above.
The top reads 1.89% there, over its 1.5%.

Note 7: runs 17 and 18 come from one call of `make signoff` on commit
b120455. The top is open only on its ir check, which stands as a tool item.

Note 8: runs 20 to 23 were made on the working tree before commit c72ac61,
each from the base top's final netlist of run 18. Their changes are in
record 014. Slack at global route is after its repair, hold at FF.

Note 9: runs 26 to 28 come from one call of `make signoff
SIGNOFF_RELEASE=--release` on commit 5028af0, from a fresh clone and an
empty build folder, which made release 1.0. The narrowed revision holds
the base partition, whose run 26 serves both revisions.

Note 10: runs 32 to 34 are the release 1.1 configurations, each signed off
in a run of its own with ``--record``. Runs 32 and 33 predate the bench's
discarded-slot figure, which was recorded for them with ``--only bench``.

Note 11: runs 35 to 37 come from a call of `make signoff
SIGNOFF_RELEASE=--release` on commit 452bd59, from a fresh clone and an
empty build folder, whose release 1.1 part failed on a missing make
prerequisite and was stopped; runs 38 to 40 come from `make signoff-1.1
SIGNOFF_RELEASE=--release` on commit 73719da in the same build folder
(run record 019).

Note 12: runs 41 and 42 are the release 1.2 configurations, each signed
off in a run of its own with ``--record`` on the working tree of commit
1828510, which differed from it only in documents.

Note 13: runs 43 to 50 come from the release call of 1.2, `make signoff
SIGNOFF_RELEASE=--release` on commit f3138b8 from a fresh clone and an
empty build folder, which a full disk cut into pieces: runs 43 to 47 from
the call itself, run 48 repeated in the same build folder after the
call's own run of it failed with ``No space left on device``, and runs 49
and 50 from ``make signoff-1.2`` in that folder (run record 020).

Note 14: runs 51 to 58 come from one call of `make signoff
SIGNOFF_RELEASE=--release SIGNOFF_JOBS=10` on commit cf364c0 from a fresh
clone and an empty build folder, which ran to its end in 264 minutes; run
58 was stopped by the kernel's out-of-memory killer and repeated alone in
the same build folder, which gave PASS with ``--release`` (run record 023).

Note 15: runs 59 to 61 are the grade's configurations, each signed off with
``--record`` on the working tree of the commit named, after the trial and
RTL runs of record 021. The partition's inputs at ebbb285 are those of every
later commit of this table. Slack is sign-off's; the trial's figures are in
record 021.

Note 16: runs 62 to 69 come from one call of `make signoff
SIGNOFF_RELEASE=--release SIGNOFF_JOBS=12 GRADE_CONFIGS=` on commit 215b263
from a fresh clone and an empty build folder, which ran to its end in 177
minutes with every configuration, check and hand-off of releases 1.0 to
1.2 passing, alone on the machine (run record 024).

Note 17: runs 70 to 73 are the grade's configurations on their second
layouts, each signed off with ``--record`` on the working tree of the
commit named (run record 025). The partition's layout is that of run 59,
byte for byte; runs 70 and 71 read layouts that commit 6569909 rebuilds
unchanged. Run 72 is the narrowed top before the ECO's margin of 10 ps,
whose flat run missed by 4.6 ps; run 73 replaces it.

Note 18: runs 74 to 76 come from one call of `make signoff-2.0
SIGNOFF_RELEASE=--release SIGNOFF_JOBS=12` on commit 2d08cd9 from a fresh
clone and an empty build folder, which ran to its end in 144 minutes with
every grade configuration, check and hand-off passing, alone on the machine
(run record 026).

Note 19: run 77 is a set of bench runs with the set-release probe on the
RTL of releases 1.2 and 1.3 (run record 027); its hopping shapes are
repeated by `make check-eco3-set-release-hops` from commit 10031b0 on.

Note 20: runs 78 to 83 sign off the layouts of releases 1.3 and 2.1 with
``--record``, each on the working tree of the commit named, two at a time
in worktrees that share one build folder (run record 028). The partition's
layout was built at commit 54a8bca and the tops' at db94080; commit 5fd3589
and later rebuild them unchanged. The 1.3 constraints of runs 79 and 81 to
83 are those of 5fd3589; run 79 read the earlier ones, which differ only in
the top's scan multicycle.
