# clock tree
export CTS_WIRE_LAYER = M5
export CTS_ROOT_BUF = BUFx12f_ASAP7_75t_L
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 20
export CTS_MAX_SKEW = 20
export CTS_MAX_SLEW = 45
export CTS_DELAY_BUF = BUFx2_ASAP7_75t_L
export CTS_DELAY_CHAIN_MAX = 24
CTS_TCL = flow/dingo_cpr/cts.tcl

# repair behind the tree and at global routing
# Each hold margin covers the most optimistic 1% of its estimate against the sign-off extraction under 20 ps at the
# fast corner (make hold-correlation), with the crosstalk terms left out (settings.mk): +5.4 ps (placement) and
# +5.3 ps (global routes) on make-signoff-3's top, +3.3 and +3.5 ps on top-route-6's. No endpoint is under 20 ps at
# the slow corner without the terms. Ends that meet the margin get no padding: at the default the repair after the
# tree padded 2,778 endpoints that met hold at its own timing, and the one at global routing 4,745 that all did.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 5.5
export GRT_HOLD_SLACK_MARGIN = 5.5
export HOLD_PADDING = off

# routing
GLOBAL_ROUTE_TCL = flow/dingo_cpr/global_route.tcl
export ROUTE_LAYER_ADJUSTMENT = 0.2
export DETAILED_ROUTE_ITERATIONS = 64

# hold misses left by detailed routing are mended on the routed layout's extraction, whose most optimistic endpoint
# under 20 ps at the fast corner reads 3.8 ps above sign-off on make-signoff-3's top and 4.8 ps on top-route-6's
ROUTE_ECO_TCL = flow/scripts/route_eco.tcl
export ROUTE_HOLD_SLACK_MARGIN = 5

# fill
export FILL_CELLS = $(foreach tag,$(vt_tags),FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))

# final database and views
export FINAL_CORNERS = slow typical fast

# GDS, with the tile's layout merged; the kit's SRAM has an abstract and no layout, so its cell stays empty
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_FILES += build/phase_tile/6_final.gds
export GDS_ALLOW_EMPTY = $(SRAM_MASTER)
$(BUILD)/6_final.gds: build/phase_tile/6_final.gds

# supply points of the sign-off drop analysis, a bump array over the routed top's M9 straps, written into the
# sign-off configuration, where the committed file must follow the layout
.PHONY: bumps
bumps: $(BUILD)/6_final.odb
	python3 flow/dingo_cpr/bumps.py --def $(BUILD)/6_final.def --output signoff/dingo_cpr.bumps.toml

# clock arrivals by corner, one corner a session, with the tile's mean insertion delay at its registers
export TILE_INSERTION = $(shell awk '/^mean arrival of core_clk/ { sub(":", "", $$5); print $$5, $$6 }' build/phase_tile/reports/6_final.clock.rpt 2>/dev/null)
CLOCK_SKEW_STAGE ?= 4_2_cts_repair

.PHONY: clock-skew
clock-skew: private NUM_CORES = 4
clock-skew: $(BUILD)/$(CLOCK_SKEW_STAGE).odb
	for corner in slow typical fast; do \
	  CORNERS=$$corner LAYOUT_INPUT=$< LAYOUT_OUTPUT=$(BUILD)/$(CLOCK_SKEW_STAGE) \
	    CLOCK_SKEW_REPORT=$(LAYOUT_REPORTS)/$(CLOCK_SKEW_STAGE).skew.$$corner.rpt \
	    $(call layout,flow/dingo_cpr/clock_skew.tcl,$(LOGS)/$(CLOCK_SKEW_STAGE).skew.$$corner.log) > /dev/null \
	    || { tail -n 20 $(LOGS)/$(CLOCK_SKEW_STAGE).skew.$$corner.log; exit 1; }; \
	  cat $(LAYOUT_REPORTS)/$(CLOCK_SKEW_STAGE).skew.$$corner.rpt; \
	done

# hold buffers by the pins they feed and by place
HOLD_STAGE ?= 5_1_grt
.PHONY: hold-buffers
hold-buffers: $(BUILD)/$(HOLD_STAGE).odb
	CORNERS=fast LAYOUT_INPUT=$< LAYOUT_OUTPUT=$(BUILD)/$(HOLD_STAGE) \
	  HOLD_BUFFER_REPORT=$(LAYOUT_REPORTS)/$(HOLD_STAGE).hold_buffers.rpt \
	  $(call layout,flow/dingo_cpr/hold_buffers.tcl,$(LOGS)/$(HOLD_STAGE).hold_buffers.log) > /dev/null \
	  || { tail -n 20 $(LOGS)/$(HOLD_STAGE).hold_buffers.log; exit 1; }
	cat $(LAYOUT_REPORTS)/$(HOLD_STAGE).hold_buffers.rpt

# hold buffers by stage and path, with the terms of each path's hold check, on a routed build and its sign-off
# results (HOLD_SOURCE holds the level's build, phase_tile and the level's sign-off folder under signoff/); then
# each repair stage is run again up to its hold repair, to time the endpoints it padded as it saw them
HOLD_SOURCE ?= build
hold_top = $(HOLD_SOURCE)/$(LEVEL)
hold_tile = $(HOLD_SOURCE)/phase_tile
hold_signoff = $(HOLD_SOURCE)/signoff/$(SIGNOFF_NAME)
HOLD_STAGE_DEFS = $(foreach stage,4_1_cts 4_2_cts_repair 5_1_grt $(if $(ROUTE_ECO_TCL),5_2_eco),$(hold_top)/$(stage).def)
HOLD_INPUTS = $(HOLD_STAGE_DEFS) $(hold_top)/4_1_cts.odb $(hold_top)/4_2_cts_repair.odb $(hold_top)/6_final.def \
  $(hold_tile)/phase_tile.lef $(hold_tile)/phase_tile_slow.lib $(hold_tile)/phase_tile_fast.lib \
  $(hold_tile)/reports/6_final.clock.rpt $(hold_signoff)/parasitics/FF.spef $(hold_signoff)/power/instances.tsv \
  $(hold_signoff)/report.json
HOLD_REPAIR_MARGIN ?=
hold_tile_insertion = $(shell awk '/^mean arrival of core_clk, fast/ { print $$6 }' $(hold_tile)/reports/6_final.clock.rpt 2>/dev/null)
hold_views = SLOW_MACRO_LIB_FILES="$(sram_lib) $(hold_tile)/phase_tile_slow.lib" \
  FAST_MACRO_LIB_FILES="$(sram_lib) $(hold_tile)/phase_tile_fast.lib" \
  ADDITIONAL_LEFS="$(filter-out $(tile_views).lef,$(ADDITIONAL_LEFS)) $(hold_tile)/phase_tile.lef"

.PHONY: hold-causes
hold-causes: private NUM_CORES = 4
hold-causes:
	@mkdir -p $(LOGS) $(LAYOUT_REPORTS)
	@for input in $(HOLD_INPUTS); do test -f $$input || { echo "hold-causes: $$input is missing" >&2; exit 1; }; done
	CORNERS=fast $(hold_views) HOLD_DEF=$(hold_top)/6_final.def HOLD_STAGE_DEFS="$(HOLD_STAGE_DEFS)" \
	  HOLD_TILE_INSERTION=$(hold_tile_insertion) HOLD_SPEF=$(hold_signoff)/parasitics/FF.spef \
	  HOLD_POWER=$(hold_signoff)/power/instances.tsv HOLD_SIGNOFF_REPORT=$(hold_signoff)/report.json \
	  HOLD_CAUSE_REPORT=$(LAYOUT_REPORTS)/hold_causes.rpt HOLD_PADDED_ENDS=$(LAYOUT_REPORTS)/hold_causes.%s.ends \
	  $(call layout,flow/dingo_cpr/hold_causes.tcl,$(LOGS)/hold_causes.log) > /dev/null \
	  || { tail -n 20 $(LOGS)/hold_causes.log; exit 1; }
	for step in 4_1_cts:4_2_cts_repair 4_2_cts_repair:5_1_grt; do \
	  stage=$${step#*:}; \
	  $(hold_views) LAYOUT_INPUT=$(hold_top)/$${step%:*}.odb LAYOUT_OUTPUT=$(BUILD)/hold_padding HOLD_PADDING_STAGE=$$stage \
	    HOLD_PADDED_ENDS=$(LAYOUT_REPORTS)/hold_causes.$$stage.ends HOLD_REPAIR_MARGIN=$(HOLD_REPAIR_MARGIN) \
	    HOLD_PADDING_REPORT=$(LAYOUT_REPORTS)/hold_padding.$$stage.rpt \
	    $(call layout,flow/dingo_cpr/hold_padding.tcl,$(LOGS)/hold_padding.$$stage.log) > /dev/null \
	    || { tail -n 20 $(LOGS)/hold_padding.$$stage.log; exit 1; }; \
	done
	cat $(LAYOUT_REPORTS)/hold_causes.rpt $(LAYOUT_REPORTS)/hold_padding.*.rpt
