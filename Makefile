NUM_CORES = 8
export NUM_CORES
export FLOW_HOME ?= /opt/orfs/flow
export QT_QPA_PLATFORM = offscreen

LEVEL ?= phase_tile
.DEFAULT_GOAL := synth

include flow/asap7.mk
include flow/$(LEVEL)/settings.mk
include tools/tools.mk

BUILD ?= build/$(LEVEL)
ifeq ($(strip $(BUILD)),)
$(error BUILD is empty)
endif
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
export LAYOUT_REPORTS := $(BUILD)/reports

DESIGN_FILES = $(shell jq -r '.files[]' $(DESIGN_JSON))
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*/*.sdc)
SETTINGS := flow/asap7.mk flow/$(LEVEL)/settings.mk tools/tools.mk
LAYOUT_SCRIPTS := flow/scripts/load.tcl flow/scripts/report.tcl $(LAYOUT_HOOK)
STAMP := flow/stamp.sh

.PHONY: synth-tile synth-top floorplan pdn scan place stitch repair image equivalence \
        check-floorplan early early-tile early-top synth FORCE
FORCE:

# levels
synth-tile:
	$(MAKE) LEVEL=phase_tile synth
synth-top:
	$(MAKE) LEVEL=dingo_cpr synth
early-tile:
	$(MAKE) LEVEL=phase_tile early
early-top:
	$(MAKE) LEVEL=dingo_cpr early

# synthesis
synth: $(BUILD)/1_synth.v

$(STAMPS)/1_synth: FORCE
	@$(STAMP) $@ $(DESIGN_JSON) $(DESIGN_FILES) $(CONSTRAINTS) $(SETTINGS) tools/synth.tcl \
	  -- $(SLOW_LIB_FILES) $(MACRO_LIB_FILES) $(SYNTH_DONT_USE_CELLS) $(SYNTH_BLACKBOXES)

$(BUILD)/1_synth.v: $(STAMPS)/1_synth
	@mkdir -p $(LOGS) $(LAYOUT_REPORTS)
	rm -rf $(BUILD)/1_synth.stages && mkdir -p $(BUILD)/1_synth.stages
	VERILOG_FILES="$(DESIGN_FILES)" SYNTH_NETLIST=$@.tmp SYNTH_STAGES=$(BUILD)/1_synth.stages \
	  SYNTH_REPORTS=$(LAYOUT_REPORTS) $(SYNTHESIZE) > $(LOGS)/1_synth.log 2>&1
	mv $@.tmp $@
	@grep -E '^(cells|registers|area|worst slack)' $(LAYOUT_REPORTS)/synth_results.txt

# layout stages, each from the database of the one before, as .odb and .def
define stage
$(STAMPS)/$(1): FORCE | $(2)
	@$$(STAMP) $$@ $(2) flow/scripts/$(3).tcl $$(LAYOUT_SCRIPTS) $$(CONSTRAINTS) $$(SETTINGS) $(4)

$(BUILD)/$(1).odb: $(STAMPS)/$(1)
	@mkdir -p $$(LOGS)
	LAYOUT_INPUT=$(2) LAYOUT_OUTPUT=$(BUILD)/$(1) $$(call layout,flow/scripts/$(3).tcl,$$(LOGS)/$(1).log) \
	  > /dev/null || { tail -n 20 $$(LOGS)/$(1).log; exit 1; }
	@test -f $$@
	@test ! -f $$(LAYOUT_REPORTS)/$(1).summary.rpt || cat $$(LAYOUT_REPORTS)/$(1).summary.rpt
endef

$(eval $(call stage,2_1_floorplan,$(BUILD)/1_synth.v,floorplan))
$(eval $(call stage,2_2_pdn,$(BUILD)/2_1_floorplan.odb,pdn,$(PDN_TCL)))
$(eval $(call stage,2_3_scan,$(BUILD)/2_2_pdn.odb,scan_swap))
$(eval $(call stage,3_1_place,$(BUILD)/2_3_scan.odb,place))
$(eval $(call stage,3_2_stitch,$(BUILD)/3_1_place.odb,stitch))
$(eval $(call stage,3_3_repair,$(BUILD)/3_2_stitch.odb,repair))

floorplan: $(BUILD)/2_1_floorplan.odb
pdn: $(BUILD)/2_2_pdn.odb
scan: $(BUILD)/2_3_scan.odb
place: $(BUILD)/3_1_place.odb
stitch: $(BUILD)/3_2_stitch.odb
repair: $(BUILD)/3_3_repair.odb

LAST_STAGE := $(BUILD)/3_3_repair

# picture of the last stage, from its DEF
image: $(LAST_STAGE).png

$(LAST_STAGE).png: $(LAST_STAGE).odb flow/scripts/image.tcl
	LAYOUT_DEF=$(LAST_STAGE).def LAYOUT_IMAGE=$@ openroad -no_init -no_splash -exit flow/scripts/image.tcl \
	  > $(LOGS)/image.log 2>&1

# the placed design against the floorplan and scan targets
CHECKED_DEF ?= $(LAST_STAGE).def
check-floorplan: $(LAST_STAGE).odb
	python3 flow/check_floorplan.py --def $(CHECKED_DEF) --config signoff/$(DESIGN_NAME).toml \
	  > $(LOGS)/check_floorplan.log; status=$$?; cat $(LOGS)/check_floorplan.log; exit $$status

# the last netlist of the flow against the RTL
equivalence: $(LAST_STAGE).odb
	@mkdir -p $(LOGS)
	VERILOG_FILES="$(DESIGN_FILES)" SYNTH_STAGES=$(BUILD)/1_synth.stages \
	  $(call equivalence,$(realpath $(BUILD))/equivalence,$(realpath $(LAST_STAGE).v),$(LOGS)/equivalence.log)

# constraints and taps ahead of routing
early:
	@mkdir -p $(LOGS)
	signoff run signoff/$(DESIGN_NAME).toml --early $(or $(wildcard $(LAST_STAGE).def),$(BUILD)/1_synth.v) \
	  > $(LOGS)/early.log 2>&1; status=$$?; tail -n 40 $(LOGS)/early.log; exit $$status

# clock tree, routing and the final views
-include flow/backend.mk
