# ============================================================================
# tile.mk : layout settings of tsort_tile by stage
# ============================================================================

# Stages in order, each a script of the same name
TILE_STAGES := floorplan power place

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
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
export TILE_M5_STRAP_WIDTH    ?= 0.12
export TILE_M5_STRAP_PITCH    ?= 5.4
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
