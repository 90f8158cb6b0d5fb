# ============================================================================
# pusch_top-eco1.toml : sign-off configuration of the top, release 1.1
# ============================================================================
# The 1.0 layout of the top, left as it is, with the release 1.1 partition's
# abstract, timing views and layout in place of the 1.0 partition's; its GDS
# is merged again (eco/eco1.mk). The top's RTL is that of 1.0; the bench and
# the partition's RTL are the patched copy in build/eco1/source.

include = ["signoff/pusch_top.limits.toml", "signoff/pusch_top.feed.toml"]
design  = "build/eco1/pusch_top.json"
patience = 3

[files]
# The 1.1 top's DEF is the 1.0 file; its database binds the 1.1 partition's
# abstract, and the sign-off command reads it as OpenROAD writes it.
synth = "build/pusch_top/synth/synth.v"
odb   = "build/eco1/base_top/pusch_top/final/signoff.odb"
gds   = "build/eco1/base_top/pusch_top/final/final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
[frozen]
start  = "build/pusch_top/final/final.def"
keep   = ["netlist", "placement", "pins", "outline"]
reason = "functional ECO of the partition after release 1.0: the top's layout is left as it is"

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
sdc  = ["build/eco1/source/constraints/pusch_top.sdc", "build/eco1/source/constraints/pusch_top_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco1/source/constraints/pusch_top.sdc", "build/eco1/source/constraints/pusch_top_scan.sdc"]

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
lef  = "build/eco1/pusch_carrier/views/pusch_carrier.lef"
gds  = "build/eco1/pusch_carrier/final/final.gds"
lib  = { slow = "build/eco1/pusch_carrier/views/pusch_carrier_SS.lib", typical = "build/eco1/pusch_carrier/views/pusch_carrier_TT.lib", fast = "build/eco1/pusch_carrier/views/pusch_carrier_FF.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_main_reset.stage1", "u_main_pclk_reset.stage1"]
reason = "rst_n is asynchronous and is sampled as data by a two-flop reset synchronizer in clk and in pclk"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset.stage1", "u_apb_clk_reset.stage1"]
reason = "presetn is asynchronous and is sampled as data by a two-flop reset synchronizer in pclk and in clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.request"]
to     = ["u_apb_bridge.u_req_sync.stage1"]
reason = "request level of the four-phase APB handshake, from pclk into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.acknowledge"]
to     = ["u_apb_bridge.u_ack_sync.stage1"]
reason = "acknowledge level of the four-phase APB handshake, from clk back into pclk"

[[crossing]]
scheme   = "qualified"
from     = ["u_apb_bridge.hold_write", "u_apb_bridge.hold_addr", "u_apb_bridge.hold_wdata"]
to       = ["u_apb_bridge.req_write", "u_apb_bridge.req_addr", "u_apb_bridge.req_wdata"]
gated_by = ["u_apb_bridge.u_req_sync.stage2"]
reason   = "the request data are loaded with the request and held until the next access, and clk takes them only when the synchronized request first shows"

[[crossing]]
scheme   = "qualified"
from     = ["u_apb_bridge.answer_error", "u_apb_bridge.answer_rdata"]
to       = ["u_apb_bridge.apb_pslverr", "u_apb_bridge.apb_prdata"]
gated_by = ["u_apb_bridge.u_ack_sync.stage2"]
reason   = "the answer is loaded with the acknowledge and held until the next access, and pclk takes it only when the synchronized acknowledge first shows"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32 bits wide and the byte address bits are ignored, as the interface specifies"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's scan flops are swapped and stitched by the layout flow after placement"
