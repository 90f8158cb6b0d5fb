# ============================================================================
# pusch_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/pusch_top.limits.toml"
design  = "designs/pusch_top.json"
patience = 3

[files]
synth = "build/pusch_top/synth/synth.v"
def   = "build/pusch_top/final/final.def"
gds   = "build/pusch_top/final/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pusch_top.sdc", "constraints/pusch_top_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pusch_top.sdc", "constraints/pusch_top_scan.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "pusch_carrier"
lef  = "build/pusch_carrier/views/pusch_carrier.lef"
gds  = "build/pusch_carrier/final/final.gds"
lib  = { slow = "build/pusch_carrier/views/pusch_carrier_SS.lib", typical = "build/pusch_carrier/views/pusch_carrier_TT.lib", fast = "build/pusch_carrier/views/pusch_carrier_FF.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous reset inputs, each sampled by a two-flop synchronizer in every domain that uses it"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "presetn"]
reason = "outside reset pins, sampled as data by two-flop synchronizers"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's scan flops are swapped and stitched by the layout flow after placement"
