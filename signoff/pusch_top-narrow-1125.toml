# ============================================================================
# pusch_top-narrow-1125.toml : sign-off configuration of the narrowed top, release 1.3
# ============================================================================
# Release 1.3 is the layout of release 2.1, the grade built in the patched
# copy build/grade/source (grade/grade.mk, build folder build/grade/out),
# signed off here at 1.125 GHz with the 1.3 constraints of build/eco3/source.
# Its M7 straps keep the 1.0 centres, so the narrowed 1.0 top's feed points
# serve.

include = ["signoff/pusch_top.limits.toml", "signoff/pusch_top-narrow.feed.toml"]
design  = "build/eco3/pusch_top.json"
patience = 3

[files]
synth = "build/grade/out/narrow/pusch_top/synth/synth.v"
def   = "build/grade/out/narrow/pusch_top/final/final.def"
gds   = "build/grade/out/narrow/pusch_top/final/final.gds"

# ----------------------------------------------------------------------------
# Frozen netlist
# ----------------------------------------------------------------------------
# The narrowed top is placed again from the base top's final netlist, so its
# logic and ports are those of the base layout. West, north and south pins
# keep their shapes, which make checks-narrow compares; east pins move with
# the edge, so only their edge and order are held here.
[frozen]
start  = "build/grade/out/pusch_top/final/final.def"
keep   = ["logic", "ports", "pin_order"]
reason = "late change: the netlist is frozen and the east edge moves 16.416 um west"

# ----------------------------------------------------------------------------
# Goals of the narrowed revision
# ----------------------------------------------------------------------------
# The strip is at least 2% of the base's 801.360 um width.
[[goal]]
figure = "die_width_um"
max = 785.333

[[goal]]
figure = "die_area_um2"
max = 210014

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
sdc  = ["build/eco3/source/constraints/pusch_top.sdc", "build/eco3/source/constraints/pusch_top_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco3/source/constraints/pusch_top.sdc", "build/eco3/source/constraints/pusch_top_scan.sdc"]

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
lef  = "build/grade/out/pusch_carrier/views/pusch_carrier.lef"
gds  = "build/grade/out/pusch_carrier/final/final.gds"
lib  = { slow = "build/grade/out/pusch_carrier/views/pusch_carrier_SS.lib", typical = "build/grade/out/pusch_carrier/views/pusch_carrier_TT.lib", fast = "build/grade/out/pusch_carrier/views/pusch_carrier_FF.lib" }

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
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lock-up latches of the scan chains, one at each change of clock domain, transparent while the launching clock is low so that the next domain's flop takes the value of the edge before in mode shift; functional mode never reads them"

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
