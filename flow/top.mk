# ============================================================================
# top.mk : layout settings of tsort by stage
# ============================================================================

# Stages in order, each a script of the same name
TOP_STAGES := floorplan power place cts grt route eco final

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export TOP_CHANNEL               ?= 8.1
# 96 sites and 108 M5 tracks, so that every tile pin lies on a top M5 track
export TOP_MARGIN_WEST_EAST      ?= 5.184
export TOP_MARGIN_NORTH_SOUTH    ?= 2.16
# Up to 91 of a tile's pins lie beyond its memory pair from its lane; each
# crosses the pair on an M4 track of its own in the band between the pair
# and that tile, and M6 over the memories is left to the spine's own nets
export TOP_SPINE_BAND            ?= 4.368
export TOP_SRAM_GAP              ?= 2.16
export TOP_MACRO_HALO            ?= 1.08
export TOP_SRAM_PIN_CLEARANCE    ?= 2.16
# A memory's pin edge stands this far past a vertical M1/M3 track
export TOP_SRAM_PIN_PHASE        ?= 0.015
export TOP_CONTROL_WIDTH         ?= 32.4
# Layers that the control region's own wires leave to the nets around it
export TOP_CONTROL_LOW_LAYERS    ?= M6 M7
export TOP_PIN_LAYER_WEST_EAST   ?= M6
export TOP_PIN_LAYER_NORTH_SOUTH ?= M5
export TOP_NORTH_PIN_PITCH       ?= 0.192
export TOP_SOUTH_PIN_PITCH       ?= 0.144
export TOP_TAP_DISTANCE          ?= 25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
export TOP_BUMP_PITCH            ?= 50
export TOP_M5_STRAP_WIDTH        ?= 0.12
export TOP_M5_STRAP_PITCH        ?= 5.4
export TOP_M6_STRAP_WIDTH        ?= 0.288
export TOP_M6_STRAP_PITCH        ?= 5.4
# The tiles' current runs along their M6 pins to the nearest M7 strap: at a
# 10.8 um pitch that segment took 7.1 mV of the worst ground drop
export TOP_M7_STRAP_WIDTH        ?= 0.288
export TOP_M7_STRAP_PITCH        ?= 5.4
# M9 reads 0.4 ohm a square: at 1.2 um the far tiles' ground dropped 2.66 %
export TOP_M8_STRAP_WIDTH        ?= 2.0
export TOP_M8_STRAP_PITCH        ?= 6.25
export TOP_M9_STRAP_WIDTH        ?= 2.0
export TOP_M9_STRAP_PITCH        ?= 6.25
# Every cut under an M8 strap breaks a stock-class rule. A quarter of the
# cuts keeps the V7 share of the worst drop near 0.1 mV
export TOP_M7_M8_CUT_PITCH       ?= 0.156

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export TOP_MIN_LAYER             ?= M2
export TOP_MAX_LAYER             ?= M7
export TOP_CLOCK_MIN_LAYER       ?= M4
export TOP_PLACE_DENSITY         ?= 0.60
# The placer's own buffering of the half-spread top added some 22,000
# buffers, so the top repairs timing only once the cells are legal
export TOP_PLACE_KEEP_RESIZE     ?= 0
export TOP_DERATE                ?= 0.05
export TOP_SETUP_MARGIN          ?= 20
export TOP_PORT_REPEATER         ?= BUFx12f_ASAP7_75t_L
# One buffer a lane on the synchronized core reset's way to the port gates,
# in a chain each way from the control region
export TOP_RESET_GATE_BUFFER     ?= BUFx6f_ASAP7_75t_L
# A spare group in every grid cell of at most 20 um that holds 20 cells or
# more, in each lane, the control and the cells outside both, port buffers
# and repeaters included, and in every sparser one that holds a cell beyond
# SPARE_REACH_UM of the groups (specification, section 13)
export TOP_SPARE_PITCH           ?= 20
export TOP_SPARE_MIN_CELLS       ?= 20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export TOP_CLOCK_RC_LAYER        ?= M5
export TOP_CTS_ROOT_BUFFER       ?= BUFx12f_ASAP7_75t_L
export TOP_CTS_BUFFERS           ?= BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export TOP_CTS_CLUSTER_SIZE      ?= 24
export TOP_CTS_CLUSTER_DIAMETER  ?= 20
export TOP_HOLD_MARGIN           ?= 5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Global-route estimates from the extraction rules read setup 14 ps below
# extraction and hold within 1 ps, on the netlist of top-final-1
export TOP_ESTIMATE_RULES        ?= $(TOP_RC_RULES)
export TOP_ROUTE_SETUP_MARGIN    ?= 10
export TOP_ROUTE_THREADS         ?= 8

# ----------------------------------------------------------------------------
# Repair on the routed layout
# ----------------------------------------------------------------------------
# Sign-off has read setup about 4 ps and hold about 3 ps better than the
# flow's extraction on this layout. The margins are kept in hand for ECO 2,
# made on this layout after it: its spare flop on wdata_q's clock leaf takes
# about 0.6 ps of hold from the register port's inputs at FF, and a margin
# of 2 ps left setup at +4.6 ps in run reset-repair-1.
export TOP_ECO_SETUP_MARGIN      ?= 15
export TOP_ECO_HOLD_MARGIN       ?= 5

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Each threshold voltage takes fill of its own flavour beside it
top_fill_masters := DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
export TOP_FILL_CELLS            ?= $(foreach vt,R L,$(addsuffix _ASAP7_75t_$(vt),$(top_fill_masters)))

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
export TOP_RC_RULES              ?= $(KIT_DIR)/rcx_patterns.rules
