# ============================================================================
# tsort_tile.toml : sign-off of the sorting tile
# ============================================================================
include = "signoff/tsort_tile.limits.toml"
design  = "designs/tsort_tile.json"

[files]
synth = "build/tsort_tile/synth/netlist.v"
def   = "build/tsort_tile/layout/final.def"
gds   = "build/tsort_tile/layout/final.gds"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Release 1.2's goal from run power-analysis-1; release 1.1 drew 8.595 mW
[[goal]]
figure = "power_mw"
max    = 8.40

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["sdc/tsort_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/tsort_tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Boundary budgets
# ----------------------------------------------------------------------------
# The tile has no budgets of its own in the specification. These follow the
# lane pipeline, as sdc/tsort_tile.sdc derives them.
[[timing.port]]
name      = ["head_valid", "head_data*"]
modes     = ["func"]
output_ns = [0.0, 0.825]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Stand-alone bench
# ----------------------------------------------------------------------------
# The tile on its own, with every entry register modelled, so that head_data
# is checked while head_valid is low too (Interface Specification, section
# 6.4). Sign-off runs it in the coverage and mutation checks.
[[extra_bench]]
top      = "tsort_tile_tb"
files    = ["tb/tsort_tile_tb.sv"]
plusargs = ["+test=sweep", "+test=random +seed=1", "+test=random +seed=2"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The top's bench runs around the tile, with the bin memory as its own model.
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/tsort_sram_fault_pkg.sv", "tb/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the tile has no synchronizer for test_mode to bypass, and keeps the port so that every tile and the top share one set of test pins"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops and are stitched into chains in layout"
