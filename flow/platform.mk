# ============================================================================
# platform.mk : ASAP7 kit files read by the layout stages
# ============================================================================

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
export KIT_DIR        ?= $(FLOW_HOME)/platforms/asap7
export KIT_SITE       ?= asap7sc7p5t
export KIT_TAP_CELL   ?= TAPCELL_ASAP7_75t_R
export KIT_TRACKS_TCL ?= $(KIT_DIR)/openRoad/make_tracks.tcl
export KIT_RC_TCL     ?= $(KIT_DIR)/setRC.tcl

KIT_VTS                := R L SL
KIT_LIB_DIR            := $(KIT_DIR)/lib/NLDM

export KIT_TECH_LEF   ?= $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
export KIT_CELL_LEFS  ?= $(foreach vt,$(KIT_VTS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export KIT_SRAM_LEF   ?= $(KIT_DIR)/lef/fakeregfile_128x64.lef

# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------
kit_libs = $(foreach vt,$(KIT_VTS), \
             $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
             $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
             $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
             $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
             $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

export KIT_LIBS_SLOW  ?= $(strip $(call kit_libs,SS))
export KIT_LIBS_FAST  ?= $(strip $(call kit_libs,FF))
export KIT_LIBS_TYP   ?= $(strip $(call kit_libs,TT))

# The memory has a typical view only, used at every corner
export KIT_SRAM_LIB   ?= $(KIT_LIB_DIR)/fakeregfile_128x64.lib

# ----------------------------------------------------------------------------
# Cells kept out of repair
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, and the sub-x1 sizes crowd the pins of M1
export KIT_DONT_USE   ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* *_SL

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# One group, role:cell, as the specification derives it in section 13
spare_cell = $(1):$(2)_ASAP7_75t_R
export SPARE_CELLS    ?= $(call spare_cell,inv,INVx1) $(call spare_cell,inv,INVx1) \
                         $(call spare_cell,nand,NAND2x1) $(call spare_cell,nand,NAND2x1) \
                         $(call spare_cell,nor,NOR2x1) $(call spare_cell,nor,NOR2x1) \
                         $(call spare_cell,and,AND2x2) $(call spare_cell,ao21,AO21x1) \
                         $(call spare_cell,aoi21,AOI21x1) $(call spare_cell,oai21,OAI21x1) \
                         $(call spare_cell,ao22,AO22x1) $(call spare_cell,xor,XOR2x2) \
                         $(call spare_cell,buf,BUFx2) $(call spare_cell,buf,BUFx4) \
                         $(call spare_cell,icg,ICGx1) $(call spare_cell,ff,DFFHQNx1) \
                         $(call spare_cell,ff,DFFHQNx1)
export SPARE_TIE_CELL ?= TIELOx1_ASAP7_75t_R
# Farthest a logic cell may lie from a spare group: two legs of 36 um cost
# up to 94 ps at SS, 7.5 % of the clock period (specification, section 13).
# The placement stage adds a group wherever a cell lies beyond it, and the
# spare check judges it
export SPARE_REACH_UM ?= 36
