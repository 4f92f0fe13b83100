# ============================================================================
# tsort.toml : sign-off of the block top
# ============================================================================
include = ["signoff/tsort.limits.toml", "signoff/top.toml"]
design  = "designs/tsort.json"

[files]
synth = "build/tsort/synth/netlist.v"
def   = "build/tsort/layout/final.def"
gds   = "build/tsort/layout/final.gds"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Release 1.2's goal from run power-analysis-1; release 1.1 drew 107.59 mW
[[goal]]
figure = "power_mw"
max    = 105.0

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
# No writable field is wider than 8 bits, and a transfer is taken on
# htrans[1] alone (NONSEQ and SEQ alike), so these inputs reach nothing.
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "register fields span bits 7:0 only, and SEQ and NONSEQ transfers are treated alike"
