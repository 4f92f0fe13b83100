# ============================================================================
# tsort_eco2.toml : sign-off of ECO 2 on the base top
# ============================================================================
include = ["signoff/tsort.limits.toml", "signoff/top.toml"]
design  = "designs/tsort_eco2.json"

[files]
synth = "build/tsort_eco2/synth/netlist.v"
def   = "build/tsort_eco2/layout/final.def"
gds   = "build/tsort_eco2/layout/final.gds"

# ----------------------------------------------------------------------------
# Frozen: the base top's routed layout
# ----------------------------------------------------------------------------
# ECO 2 connects spare cells alone and routes in M5 and below. The base's
# cells stay where they are, fill too; M6 to M9 and every via that reaches
# them are held.
[frozen]
start  = "build/tsort/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]
except = ["spare_control_g2_ff_1"]
reason = "the spare flop that holds bit 18 of a write joins the clock tree at the leaf of wdata_q's clock gate"

# ----------------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------------
# No cell is added, removed, moved or resized. The patch touches 29 nets,
# and the router may move some of their neighbours.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 88

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Release 1.2's goal from run power-analysis-1; release 1.1 drew 107.59 mW
[[goal]]
figure = "power_mw"
max    = 105.0

# ----------------------------------------------------------------------------
# Crossings of the change
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "qualified"
from   = ["spare_control_g2_ff_1"]
reason = "bit 18 of the request word (the spare flop that holds it), loaded with wdata_q at the hclk edge that raises the request and held until the acknowledge is seen; set_max_delay 1250 bounds its path into the core, and the core takes it only once its two-flop synchronizer has seen the request, at least two clk edges later"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
# No writable field is wider than 8 bits but the write-1-to-clear bit 18 of
# TILE_STATUS, and a transfer is taken on htrans[1] alone (NONSEQ and SEQ
# alike), so these inputs reach nothing.
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "register fields span bits 7:0 and bit 18 only, and SEQ and NONSEQ transfers are treated alike"
