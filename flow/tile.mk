# ============================================================================
# tile.mk : layout settings of tsort_tile by stage
# ============================================================================

# Stages in order, each a script of the same name
TILE_STAGES := floorplan power place cts grt route final

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core comes from the synthesized cell area at the specification's
# starting utilization, as a 2:1 rectangle on the row and site grid
export TILE_UTILIZATION       ?= 52
export TILE_ASPECT            ?= 2
export TILE_MARGIN_SPINE      ?= 1.08
export TILE_MARGIN_OTHER      ?= 0.27
export TILE_PIN_LAYER         ?= M5
export TILE_PIN_PITCH         ?= 0.576
export TILE_RESERVED_LAYER    ?= M6
export TILE_RESERVED_SHARE    ?= 0.3333
export TILE_TAP_DISTANCE      ?= 25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# The M5 straps alone feed the reserved band, which has no M6 of the tile.
# At 0.216 um the kit's bar via joins M4 to M5 across the whole strap, and a
# cut pitch of 0.18 leaves two V2 cuts on the edges of their M3 pad, so the
# stacks meet the deck's rule that a via is as wide as its metal.
export TILE_M5_STRAP_WIDTH    ?= 0.216
export TILE_M5_STRAP_PITCH    ?= 1.35
export TILE_M2_M5_CUT_PITCH   ?= 0.18
export TILE_M6_STRAP_WIDTH    ?= 0.288
export TILE_M6_STRAP_PITCH    ?= 5.4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export TILE_MIN_LAYER         ?= M2
export TILE_MAX_LAYER         ?= M6
export TILE_CLOCK_MIN_LAYER   ?= M4
export TILE_PLACE_DENSITY     ?= 0.62
export TILE_PLACE_KEEP_RESIZE ?= 1
export TILE_DERATE            ?= 0.05
export TILE_SCAN_CHAINS       ?= 8
# A spare group in every grid cell of at most 20 um that holds 20 cells or
# more, and in every sparser one that holds a cell beyond SPARE_REACH_UM of
# the groups (specification, section 13)
export TILE_SPARE_PITCH       ?= 20
export TILE_SPARE_MIN_CELLS   ?= 20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export TILE_CLOCK_RC_LAYER       ?= M5
export TILE_CTS_ROOT_BUFFER      ?= BUFx12f_ASAP7_75t_L
export TILE_CTS_BUFFERS          ?= BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# Leaf clusters of 32 sinks within 30 um take 63 buffers where 24 within
# 20 um took 90, and draw 0.45 mW less at full load (run power-trial-1)
export TILE_CTS_CLUSTER_SIZE     ?= 32
export TILE_CTS_CLUSTER_DIAMETER ?= 30
export TILE_CTS_MAX_SKEW         ?= 30
export TILE_SETUP_MARGIN         ?= 20
export TILE_HOLD_MARGIN          ?= 5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export TILE_ROUTE_SETUP_MARGIN   ?= 10
export TILE_ROUTE_THREADS        ?= 8

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Each threshold voltage takes fill of its own flavour beside it
fill_masters := DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
export TILE_FILL_CELLS           ?= $(foreach vt,R L,$(addsuffix _ASAP7_75t_$(vt),$(fill_masters)))

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
export TILE_RC_RULES             ?= $(KIT_DIR)/rcx_patterns.rules
