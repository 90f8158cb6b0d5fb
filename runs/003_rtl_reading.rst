.. ============================================================================
.. 003_rtl_reading.rst : variable part-select writes read differently
.. ============================================================================

==============================================
Run 4: RTL Read by the Mutation Check
==============================================

The first mutation run of the top stopped before drawing a mutant, because
the bench's workload failed on the RTL as the sign-off command's Yosys
reader elaborates it, with no mutant on:

    BENCH FAIL at 10422.636 ns: carrier 3 packet 0 differs at beat 0
    (position 0: got -100, expected -2): got 000000000000009c

Replacing one module at a time by its Yosys reading, with the rest left as
RTL, located two causes. Both were writes through a part-select with a
variable offset, which that reader turned into a write of the first field
only:

=====================  ==========================================  =======================
Module                 Statement                                   Symptom
=====================  ==========================================  =======================
phase_tracker          estimate_file[0][12*estimate_index +: 12]   bundle words hold only
                       and bundle_word[16*final_component +: 16]   field 0, slope wrong
llr_row                merged[8*add_byte +: 8] = sum_clamped       bytes 1 to 7 of every
                                                                   LLR word read zero
=====================  ==========================================  =======================

Both now write constant slices selected by a comparison, and the gearbox's
quarter writes were rewritten the same way as a precaution. After commit
(LLR row fix) the bench passes all eleven runs on the Yosys reading, and
the mutation check runs to its verdict.

Before and after, on the top's mutation check:

=============================  ===============  ==========================
Item                           Before           After
=============================  ===============  ==========================
Workload with no mutant        fails            passes
Mutants, all (bar 85%)         not drawn        23 of 30 (76.7%)
Mutants, control (bar 70%)     not drawn        12 of 20 (60%)
=============================  ===============  ==========================

The survivors stand in tb/pending. Note that the placed and routed
partition of run 3 was synthesized before these fixes, so its netlist is
not the current RTL.
