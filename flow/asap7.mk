export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# flavours, base first
export ASAP7_USE_VT = LVT RVT SLVT
export SLVT_SHARE_MAX = 28
vt_tags = L R SL

export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                         $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export GDS_FILES = $(foreach tag,$(vt_tags),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# liberty by corner
corner_libs = $(foreach vt,$(ASAP7_USE_VT), \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(strip $(call corner_libs,SS))
export FAST_LIB_FILES = $(strip $(call corner_libs,FF))
export TYPICAL_LIB_FILES = $(strip $(call corner_libs,TT))
export SLOW_MACRO_LIB_FILES =
export FAST_MACRO_LIB_FILES =
export TYPICAL_MACRO_LIB_FILES =

# cells
export PLACE_SITE = asap7sc7p5t
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_L H
export TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_L L
export MIN_BUF_CELL_AND_PORTS = BUFx2_ASAP7_75t_L A Y
export HOLD_BUF_CELL = BUFx2_ASAP7_75t_L
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_R
export SCAN_FLOP_CELL = SDFHx1_ASAP7_75t_L
export SCAN_SWAP_PATTERN = DFFHQN*
export SCAN_FLOP_PATTERN = SDFH*

# DFFHQx4 has no scan twin, and the scan flops are put in by the flow, not by synthesis
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*
export SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) SDF*

# wires
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
