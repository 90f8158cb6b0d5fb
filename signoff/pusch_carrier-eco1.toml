# ============================================================================
# pusch_carrier-eco1.toml : sign-off configuration of the partition, release 1.1
# ============================================================================
# The functional ECO of release 1.1 on the 1.0 partition's final layout
# (eco/eco1.mk). RTL, bench, model and constraints are the patched copy in
# build/eco1/source.

include = ["signoff/pusch_carrier.limits.toml", "signoff/pusch_carrier.feed.toml"]
design  = "build/eco1/pusch_carrier.json"

[files]
synth = "build/eco1/pusch_carrier/synth/synth.v"
def   = "build/eco1/pusch_carrier/final/final.def"
gds   = "build/eco1/pusch_carrier/final/final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
[frozen]
start  = "build/pusch_carrier/final/final.def"
keep   = ["placement", "pins", "outline", "clock_tree"]
except = [
    # Read-data logic of the low half that the ECO's cones replace; the
    # splice stage lists them in reports/splice_cells.txt
    "_50769_", "_50778_", "_50785_", "_50793_", "_50800_", "_50806_", "_50808_", "_50809_",
    "_50810_", "_50811_", "_50812_", "_50813_", "_50814_", "_50815_", "_50816_", "_50817_",
    "_50818_", "_50819_", "_50820_", "_50822_", "_50823_", "_50824_", "_50825_", "_50826_",
    "_50827_", "_50829_", "_50830_", "_50831_", "_50832_", "_50833_", "_50834_", "_50835_",
    "_50836_", "_50837_", "_50838_", "_50839_", "_50840_", "_50841_", "_50842_", "_50843_",
    "_50844_", "_50845_", "_50846_", "_50847_", "_50848_", "_50849_", "_50850_", "_50851_",
    "_50852_", "_50853_", "_50854_", "_50855_", "_50856_", "_50857_", "_50858_", "_50859_",
    "_50860_", "_50861_", "_50862_", "_50863_", "_50864_", "_50865_", "_50866_", "_50867_",
    "_50868_", "_50869_", "_50870_", "_50871_", "_50872_", "_50873_", "_50874_", "_50875_",
    "_50876_", "_50877_", "_50878_", "_50879_", "_50880_", "_50881_", "_50882_", "_50883_",
    "_50884_", "_50885_", "_50886_", "_50887_", "_50888_", "_50889_", "_50890_", "_50891_",
    "_50892_", "_50893_", "_51236_", "_51666_",
    # New registers of STATUS[3] and register 21, on the nearest clock leaves
    "u_regs.discarded_count*", "u_regs.slot_discarded_flag*",
    # Spare cells and their tie cells; the spare flops hang on clock leaves
    "spare_*",
]
reason = "functional ECO after release 1.0: new cells go into free sites and only the nets they touch are routed again"

# ----------------------------------------------------------------------------
# Goals of release 1.1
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
sdc  = ["build/eco1/source/constraints/pusch_carrier.sdc", "build/eco1/source/constraints/pusch_carrier_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco1/source/constraints/pusch_carrier.sdc", "build/eco1/source/constraints/pusch_carrier_scan.sdc"]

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
