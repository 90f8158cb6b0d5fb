# ============================================================================
# pusch_carrier-1125.toml : sign-off configuration of the partition, release 1.3
# ============================================================================
# Release 1.3 is the layout of release 2.1, the grade built in the patched
# copy build/grade/source (grade/grade.mk, build folder build/grade/out),
# signed off here at 1.125 GHz with the 1.3 constraints of build/eco3/source.

include = ["signoff/pusch_carrier.limits.toml", "signoff/pusch_carrier.feed.toml"]
design  = "build/eco3/pusch_carrier.json"

[files]
synth = "build/grade/out/pusch_carrier/synth/synth.v"
def   = "build/grade/out/pusch_carrier/final/final.def"
gds   = "build/grade/out/pusch_carrier/final/final.gds"

# ----------------------------------------------------------------------------
# Goals of release 1.1, kept
# ----------------------------------------------------------------------------
# The grants run of the bench reads DISCARDED_SLOTS over APB after the grant
# table's two slots beyond the partition's set, and prints the count.
[[goal]]
figure = "bench_discarded_slots"
min = 2
max = 2

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["build/eco3/source/constraints/pusch_carrier.sdc", "build/eco3/source/constraints/pusch_carrier_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco3/source/constraints/pusch_carrier.sdc", "build/eco3/source/constraints/pusch_carrier_scan.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Derived in the specification, section 7 (partition port budgets): inputs
# come from a top register across up to one cycle of channel wire, outputs
# go to a top register the same distance away.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.533]
output_ns = [0.0, 0.533]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition has no reset bypass or test mux; test_mode is part of the fixed partition port list, which the top drives for every copy"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the layout flow after placement"

# ----------------------------------------------------------------------------
# Registers the RTL check cannot pair by name
# ----------------------------------------------------------------------------
# Synthesis names the bits of these multi-dimensional register arrays field
# by field (partial[0][3][5]), where the RTL reader names them by row
# (partial[0][77]), so the arrays and the registers that they feed are not
# paired one to one. The equivalence proof of the CI flow (tools/equiv.mk)
# proves the whole partition equal to the RTL with registers free.
[[retimed]]
registers = ["u_llr_path.u_combiner.partial", "u_llr_path.u_combiner.z_i", "u_llr_path.u_combiner.z_q",
             "u_llr_path.u_llr_unit.next_class", "u_llr_path.u_llr_unit.u_repetition_start.k0",
             "u_sequencer.set_data_mask", "u_sequencer.set_first_data", "u_sequencer.set_trigger_end",
             "u_sequencer.comb_addr", "u_sequencer.comb_symbol", "u_sequencer.est_triggered",
             "u_sequencer.next_symbol", "u_sequencer.next_symbol_valid"]
reason    = "register arrays named field by field in the netlist and by row in the RTL; proved equal by the equivalence checker with registers free"
