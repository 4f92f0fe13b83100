# ============================================================================
# tsort.toml : sign-off of the block top
# ============================================================================
include = "signoff/tsort.limits.toml"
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
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["sdc/tsort_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/tsort_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beside the specification's
# ----------------------------------------------------------------------------
# Clocks and resets need only their driver. Scan ports get half of their
# clock's period in the functional mode, and every port half of the shift
# period in the shift mode.
[[timing.port]]
name   = ["clk", "hclk", "rst_n", "hrst_n"]
modes  = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/tsort_sram_fault_pkg.sv", "tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "tsort_tile"
lef  = "build/tsort_tile/views/tsort_tile.lef"
gds  = "build/tsort_tile/layout/final.gds"
lib  = { slow = "build/tsort_tile/views/tsort_tile_slow.lib", typical = "build/tsort_tile/views/tsort_tile_typ.lib", fast = "build/tsort_tile/views/tsort_tile_fast.lib" }

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------
# Each bump feeds the M9 straps under its pad (the power stage lists them),
# VDD and VSS alternating on the 50 um checkerboard.
[power]
# Each tile copy at the busiest copy's power in the top's full-load workload,
# above the tile's own run; make check-tile-power fails when a copy draws
# more. The busiest copy drew 10.07 mW in release 1.1 (run power-1) and
# 8.14 mW with the flow's extraction in run power-trial-1.
macro_mw.tsort_tile = 8.6
sources.VDD = [
  ["M9", 20.313, 25.000], ["M9", 26.563, 25.000], ["M9", 32.813, 25.000],
  ["M9", 120.313, 25.000], ["M9", 126.563, 25.000], ["M9", 132.813, 25.000],
  ["M9", 220.313, 25.000], ["M9", 226.563, 25.000], ["M9", 232.813, 25.000],
  ["M9", 320.313, 25.000], ["M9", 326.563, 25.000], ["M9", 332.813, 25.000],
  ["M9", 420.313, 25.000], ["M9", 426.563, 25.000], ["M9", 432.813, 25.000],
  ["M9", 70.313, 75.000], ["M9", 76.563, 75.000], ["M9", 82.813, 75.000],
  ["M9", 170.313, 75.000], ["M9", 176.563, 75.000], ["M9", 182.813, 75.000],
  ["M9", 270.313, 75.000], ["M9", 276.563, 75.000], ["M9", 282.813, 75.000],
  ["M9", 370.313, 75.000], ["M9", 376.563, 75.000], ["M9", 382.813, 75.000],
  ["M9", 470.313, 75.000], ["M9", 476.563, 75.000], ["M9", 20.313, 125.000],
  ["M9", 26.563, 125.000], ["M9", 32.813, 125.000], ["M9", 120.313, 125.000],
  ["M9", 126.563, 125.000], ["M9", 132.813, 125.000], ["M9", 220.313, 125.000],
  ["M9", 226.563, 125.000], ["M9", 232.813, 125.000], ["M9", 320.313, 125.000],
  ["M9", 326.563, 125.000], ["M9", 332.813, 125.000], ["M9", 420.313, 125.000],
  ["M9", 426.563, 125.000], ["M9", 432.813, 125.000]
]
sources.VSS = [
  ["M9", 67.188, 25.000], ["M9", 73.438, 25.000], ["M9", 79.688, 25.000],
  ["M9", 167.188, 25.000], ["M9", 173.438, 25.000], ["M9", 179.688, 25.000],
  ["M9", 267.188, 25.000], ["M9", 273.438, 25.000], ["M9", 279.688, 25.000],
  ["M9", 367.188, 25.000], ["M9", 373.438, 25.000], ["M9", 379.688, 25.000],
  ["M9", 467.188, 25.000], ["M9", 473.438, 25.000], ["M9", 17.188, 75.000],
  ["M9", 23.438, 75.000], ["M9", 29.688, 75.000], ["M9", 117.188, 75.000],
  ["M9", 123.438, 75.000], ["M9", 129.688, 75.000], ["M9", 217.188, 75.000],
  ["M9", 223.438, 75.000], ["M9", 229.688, 75.000], ["M9", 317.188, 75.000],
  ["M9", 323.438, 75.000], ["M9", 329.688, 75.000], ["M9", 417.188, 75.000],
  ["M9", 423.438, 75.000], ["M9", 429.688, 75.000], ["M9", 67.188, 125.000],
  ["M9", 73.438, 125.000], ["M9", 79.688, 125.000], ["M9", 167.188, 125.000],
  ["M9", 173.438, 125.000], ["M9", 179.688, 125.000], ["M9", 267.188, 125.000],
  ["M9", 273.438, 125.000], ["M9", 279.688, 125.000], ["M9", 367.188, 125.000],
  ["M9", 373.438, 125.000], ["M9", 379.688, 125.000], ["M9", 467.188, 125.000],
  ["M9", 473.438, 125.000]
]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "hrst_n"]
modes  = ["func"]
reason = "asynchronous resets, released through their two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
to     = ["u_ahb.u_alive_sync.stage1"]
modes  = ["shift"]
reason = "test mode hands the raw core reset to the fabric's core-alive synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.state[1]"]
reason = "request level of the register handshake, a bit of the slave's state register"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.ack"]
reason = "acknowledge level of the register handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset.u_core_sync.stage2"]
reason = "synchronized core reset, sampled by the fabric as its core-alive flag"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.write_q", "u_ahb.word_q", "u_ahb.wdata_q"]
reason = "request word, held from before the request rises until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ack_error", "u_regs.ack_rdata"]
reason = "response word, held while the acknowledge is high"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops and are stitched into chains in layout"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
# No writable field is wider than 8 bits, and a transfer is taken on
# htrans[1] alone (NONSEQ and SEQ alike), so these inputs reach nothing.
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "register fields span bits 7:0 only, and SEQ and NONSEQ transfers are treated alike"
