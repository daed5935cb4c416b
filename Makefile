NUM_CORES = 8
export NUM_CORES
export FLOW_HOME ?= /opt/orfs/flow
export QT_QPA_PLATFORM = offscreen

LEVEL ?= phase_tile
.DEFAULT_GOAL := synth

include flow/asap7.mk

# settings that a level may override, set here so that none leaks from the level that calls another
export FLOORPLAN_TCL = flow/scripts/floorplan.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_ORIENTATIONS =
export SCAN_CLOCK_CHAINS = clk:$(SCAN_CHAINS)
export IMAGE_RESOLUTION = 0.05
export IMAGE_SUPPLY_WIRES = 1
export SUPPLY_PORT_LAYERS =
export SCAN_STITCH_ORDER = location
export AIM_CROSSTALK = on
export AIM_FITTED = on
export SCAN_PINS = move
export PIN_FILE =
export FLOORPLAN_BASE =
SPARES_TCL =
export HOLD_PADDING = on
export PIN_EDGE =
export VT_SHARE_TARGET =
export VT_RECOVER_MARGIN = 10
export ROUTE_SETUP_SLACK_MARGIN = 0
MACRO_VIEWS =
SIGNOFF_NAME =
include flow/$(LEVEL)/settings.mk
include tools/tools.mk

# the sign-off configuration of the level, signoff/NAME.toml
SIGNOFF_NAME := $(or $(SIGNOFF_NAME),$(DESIGN_NAME))

BUILD ?= build/$(LEVEL)
ifeq ($(strip $(BUILD)),)
$(error BUILD is empty)
endif
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
export LAYOUT_REPORTS := $(BUILD)/reports

DESIGN_FILES = $(shell jq -r '.files[]' $(DESIGN_JSON))
export ASYNC_INPUTS = $(shell jq -r '[.reset] + (.more_resets // []) | .[] | select(.sync == false) | .port' $(DESIGN_JSON))
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*/*.sdc)
# settings files that the level's settings include count too
SETTINGS := $(filter flow/%.mk,$(MAKEFILE_LIST)) tools/tools.mk
LAYOUT_SCRIPTS := flow/scripts/load.tcl flow/scripts/report.tcl flow/scripts/port_buffers.tcl flow/scripts/vt_recover.tcl $(LAYOUT_FILES)
STAMP := flow/stamp.sh

.DELETE_ON_ERROR:

.PHONY: latency ci ci-layout ci-signoff-tile ci-signoff-top ci-signoff-eco ci-signoff-rev2 synth-tile synth-top floorplan pdn scan spares place stitch repair abstract image equivalence \
        check-floorplan early early-tile early-top synth ci ci-signoff-tile ci-signoff-top signoff FORCE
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

$(STAMPS)/1_synth: FORCE | $(MACRO_VIEWS)
	@$(STAMP) $@ $(DESIGN_JSON) $(DESIGN_FILES) $(CONSTRAINTS) $(SETTINGS) tools/synth.tcl $(MACRO_VIEWS) \
	  -- $(SLOW_LIB_FILES) $(SLOW_MACRO_LIB_FILES) $(SYNTH_DONT_USE_CELLS) $(SYNTH_BLACKBOXES)

$(BUILD)/1_synth.v: $(STAMPS)/1_synth
	@mkdir -p $(LOGS) $(LAYOUT_REPORTS)
	rm -rf $(BUILD)/1_synth.stages && mkdir -p $(BUILD)/1_synth.stages
	VERILOG_FILES="$(DESIGN_FILES)" SYNTH_NETLIST=$@.tmp SYNTH_STAGES=$(BUILD)/1_synth.stages \
	  SYNTH_REPORTS=$(LAYOUT_REPORTS) $(SYNTHESIZE) > $(LOGS)/1_synth.log 2>&1
	mv $@.tmp $@
	@grep -E '^(cells|registers|area|worst slack)' $(LAYOUT_REPORTS)/synth_results.txt

# layout stages, each from the database of the one before, as .odb and .def
define stage
$(STAMPS)/$(1): FORCE | $(2) $$(MACRO_VIEWS)
	@$$(STAMP) $$@ $(2) $(3) $$(LAYOUT_SCRIPTS) $$(CONSTRAINTS) $$(SETTINGS) $$(MACRO_VIEWS) $(4)

$(BUILD)/$(1).odb: $(STAMPS)/$(1)
	@mkdir -p $$(LOGS)
	LAYOUT_INPUT=$(2) LAYOUT_OUTPUT=$(BUILD)/$(1) $$(call layout,$(3),$$(LOGS)/$(1).log) \
	  > /dev/null || { tail -n 20 $$(LOGS)/$(1).log; exit 1; }
	@test -f $$@
	@test ! -f $$(LAYOUT_REPORTS)/$(1).summary.rpt || cat $$(LAYOUT_REPORTS)/$(1).summary.rpt
endef

$(eval $(call stage,2_1_floorplan,$(BUILD)/1_synth.v,$(FLOORPLAN_TCL)))
$(eval $(call stage,2_2_pdn,$(BUILD)/2_1_floorplan.odb,flow/scripts/pdn.tcl,$(PDN_TCL)))
$(eval $(call stage,2_3_scan,$(BUILD)/2_2_pdn.odb,flow/scripts/scan_swap.tcl))
# a level may place spare cells, which the stitch then puts on the chains, ahead of global placement
ifneq ($(SPARES_TCL),)
$(eval $(call stage,2_4_spares,$(BUILD)/2_3_scan.odb,$(SPARES_TCL)))
PLACE_INPUT := $(BUILD)/2_4_spares.odb
else
PLACE_INPUT := $(BUILD)/2_3_scan.odb
endif
$(eval $(call stage,3_1_place,$(PLACE_INPUT),flow/scripts/place.tcl))
$(eval $(call stage,3_2_stitch,$(BUILD)/3_1_place.odb,flow/scripts/stitch.tcl))
$(eval $(call stage,3_3_repair,$(BUILD)/3_2_stitch.odb,flow/scripts/repair.tcl))

# a level that keeps a released pin edge reads it in its floorplan
$(STAMPS)/2_1_floorplan: private LAYOUT_SCRIPTS += $(PIN_EDGE) $(PIN_FILE) $(FLOORPLAN_BASE)

floorplan: $(BUILD)/2_1_floorplan.odb
pdn: $(BUILD)/2_2_pdn.odb
scan: $(BUILD)/2_3_scan.odb
spares: $(BUILD)/2_4_spares.odb
place: $(BUILD)/3_1_place.odb
stitch: $(BUILD)/3_2_stitch.odb
repair: $(BUILD)/3_3_repair.odb

LAST_STAGE := $(BUILD)/3_3_repair

# abstract of a hardened level: its LEF, and a timing view for each corner in a session of its own
VIEW_CORNERS = slow typical fast
abstract: $(BUILD)/$(DESIGN_NAME).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(DESIGN_NAME)_$(corner).lib)

$(STAMPS)/abstract: FORCE | $(LAST_STAGE).odb
	@$(STAMP) $@ $(LAST_STAGE).odb flow/scripts/abstract.tcl flow/scripts/timing_model.tcl flow/check_abstract.py \
	  $(LAYOUT_SCRIPTS) $(CONSTRAINTS) $(SETTINGS)

$(BUILD)/$(DESIGN_NAME).lef: $(STAMPS)/abstract
	LAYOUT_INPUT=$(LAST_STAGE).odb ABSTRACT_LEF=$@.tmp $(call layout,flow/scripts/abstract.tcl,$(LOGS)/abstract.log) \
	  > /dev/null || { tail -n 20 $(LOGS)/abstract.log; exit 1; }
	python3 flow/check_abstract.py --lef $@.tmp --def $(LAST_STAGE).def > $(LOGS)/check_abstract.log; \
	  status=$$?; cat $(LOGS)/check_abstract.log; exit $$status
	mv $@.tmp $@

$(BUILD)/$(DESIGN_NAME)_%.lib: $(STAMPS)/abstract
	CORNERS=$* SDC_FILE=$(ABSTRACT_SDC) LAYOUT_INPUT=$(LAST_STAGE).odb TIMING_MODEL=$@.tmp \
	  $(call layout,flow/scripts/timing_model.tcl,$(LOGS)/timing_model.$*.log) \
	  > /dev/null || { tail -n 20 $(LOGS)/timing_model.$*.log; exit 1; }
	mv $@.tmp $@

# views of the hardened levels that this one places, brought up to date first:
# those of the routed level (views-final), or of the placed one (abstract), as in CI;
# a routed tile's outline must hold its cells at the target utilization before the top's floorplan reads it
MACRO_VIEW_TARGET ?= views-final
MACRO_VIEW_CHECKS ?= $(if $(filter views-final,$(MACRO_VIEW_TARGET)),tile-utilization)
ifneq ($(MACRO_VIEWS),)
$(MACRO_VIEWS) &: FORCE
	$(MAKE) LEVEL=$(MACRO_LEVEL) BUILD=build/$(MACRO_LEVEL) $(MACRO_VIEW_TARGET) $(MACRO_VIEW_CHECKS)
endif

# picture of the last stage, from its DEF
image: $(LAST_STAGE).png

# of any stage, as make LEVEL=... build/LEVEL/5_1_grt.png
$(BUILD)/%.png: $(BUILD)/%.odb flow/scripts/image.tcl
	LAYOUT_DEF=$(BUILD)/$*.def LAYOUT_IMAGE=$@ openroad -no_init -no_splash -exit flow/scripts/image.tcl \
	  > $(LOGS)/image.$*.log 2>&1

# the placed design against the floorplan and scan targets
CHECKED_DEF ?= $(LAST_STAGE).def
check-floorplan: $(LAST_STAGE).odb
	python3 flow/check_floorplan.py --def $(CHECKED_DEF) --config signoff/$(SIGNOFF_NAME).toml \
	  > $(LOGS)/check_floorplan.log; status=$$?; cat $(LOGS)/check_floorplan.log; exit $$status

# the last netlist of the flow against the RTL
equivalence: $(LAST_STAGE).odb
	@mkdir -p $(LOGS)
	VERILOG_FILES="$(DESIGN_FILES)" SYNTH_STAGES=$(BUILD)/1_synth.stages \
	  $(call equivalence,$(realpath $(BUILD))/equivalence,$(realpath $(LAST_STAGE).v),$(LOGS)/equivalence.log)

# constraints and taps ahead of routing
early:
	@mkdir -p $(LOGS)
	signoff run -j $(NUM_CORES) signoff/$(SIGNOFF_NAME).toml --early $(or $(wildcard $(LAST_STAGE).def),$(BUILD)/1_synth.v) \
	  > $(LOGS)/early.log 2>&1; status=$$?; tail -n 40 $(LOGS)/early.log; exit $$status

# continuous integration: the tile's design, bench, coverage and mutants; release 1.3's top keeps its design and
# bench, since its RTL and locked bench are frozen, and the SLIPS ECO's patched copy, which holds the only RTL that
# changes, takes the top's coverage and mutants; both flows through repair with their checks, and the early checks
# of the ECO's synthesized netlist, which is also the second layout's; the sign-off runs go beside the layout, four
# threads each
CI := build/ci
ci:
	@mkdir -p $(CI)
	$(MAKE) eco-copy
	$(MAKE) -j 4 --output-sync=target ci-signoff-tile ci-signoff-top ci-signoff-eco ci-signoff-rev2 ci-layout

ci-layout:
	$(MAKE) LEVEL=phase_tile repair check-floorplan equivalence
	$(MAKE) LEVEL=phase_tile early
	$(MAKE) LEVEL=dingo_cpr MACRO_VIEW_TARGET=abstract repair check-floorplan
	$(MAKE) LEVEL=dingo_cpr early
	$(MAKE) LEVEL=dingo_cpr_slips MACRO_VIEW_TARGET=abstract synth
	$(MAKE) LEVEL=dingo_cpr_slips MACRO_VIEW_TARGET=abstract early
	$(MAKE) LEVEL=dingo_cpr_rev2 MACRO_VIEW_TARGET=abstract synth
	$(MAKE) LEVEL=dingo_cpr_rev2 MACRO_VIEW_TARGET=abstract early

ci-signoff-tile: CI_CONFIG = phase_tile
ci-signoff-tile: CI_CHECKS = lock,design,bench,coverage,mutants
ci-signoff-top: CI_CONFIG = dingo_cpr
ci-signoff-top: CI_CHECKS = lock,design,bench
ci-signoff-eco: CI_CONFIG = dingo_cpr_slips
ci-signoff-eco: CI_CHECKS = lock,design,bench,coverage,mutants
ci-signoff-rev2: CI_CONFIG = dingo_cpr_rev2
ci-signoff-rev2: CI_CHECKS = lock,design
ci-signoff-tile ci-signoff-top ci-signoff-eco ci-signoff-rev2: ci-signoff-%:
	@mkdir -p $(CI)
	signoff run -j 4 signoff/$(CI_CONFIG).toml --only $(CI_CHECKS) --out $(CI)/$* > $(CI)/$*.log 2>&1; \
	  status=$$?; cat $(CI)/$*.log; test $$status -eq 0 && ! grep -qE '^(FAIL|ERROR)' $(CI)/$*.log \
	  && tail -n 1 $(CI)/$*.log | grep -q '^SIGNOFF PARTIAL'

# the patched copy of the sources for the SLIPS ECO, which LEVEL=dingo_cpr_slips synthesizes and lays out
include eco/slips/copy.mk

# clock tree, routing and the final views
-include flow/backend.mk

# the whole sign-off from the committed sources: the tile to GDS and views; release 1.3's top, checked against the
# digests of make-signoff-4's final files; the SLIPS ECO on it; the top's second layout. The sign-off command runs on
# the tile, the ECO's top and the second layout, with the own checks of the targets it does not measure, the views for
# integration and the second layout's abstract against release 1.3's; a step that fails does not stop the rest, and
# the target fails if any step did
SIGNED_LEVELS = phase_tile:phase_tile dingo_cpr_slips:dingo_cpr_slips dingo_cpr_rev2:dingo_cpr_rev2
signoff:
	@mkdir -p build/logs
	status=0; checks=pass; \
	$(MAKE) LEVEL=phase_tile gds views-final image-final || status=1; \
	$(MAKE) LEVEL=phase_tile signoff-level || status=1; \
	$(MAKE) LEVEL=dingo_cpr gds || status=1; \
	$(MAKE) start-digests || status=1; \
	$(MAKE) LEVEL=dingo_cpr_slips gds image-final || status=1; \
	$(MAKE) LEVEL=dingo_cpr_slips signoff-level || status=1; \
	$(MAKE) LEVEL=dingo_cpr_rev2 gds image-final || status=1; \
	$(MAKE) LEVEL=dingo_cpr_rev2 signoff-level || status=1; \
	$(MAKE) own-checks || { status=1; checks=FAIL; }; \
	$(MAKE) LEVEL=phase_tile handoff || status=1; \
	$(MAKE) LEVEL=dingo_cpr_slips handoff || status=1; \
	$(MAKE) LEVEL=dingo_cpr_rev2 handoff || status=1; \
	$(MAKE) same-abstract || { status=1; checks=FAIL; }; \
	for entry in $(SIGNED_LEVELS); do \
	  name=$${entry#*:}; \
	  verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
	    build/signoff/$$name/report.json 2>/dev/null || echo "no report"); \
	  echo "make signoff: $$name $$verdict"; test "$$verdict" = PASS || status=1; \
	done; \
	echo "make signoff: own checks $$checks"; \
	echo "make signoff: exit $$status"; exit $$status

# the second layout is a drop-in for release 1.3's top: the same abstract, byte for byte
.PHONY: same-abstract
same-abstract:
	$(MAKE) LEVEL=dingo_cpr build/dingo_cpr/handoff_abstract.lef
	$(MAKE) LEVEL=dingo_cpr_rev2 build/dingo_cpr_rev2/handoff_abstract.lef
	cmp build/dingo_cpr/handoff_abstract.lef build/dingo_cpr_rev2/handoff_abstract.lef \
	  && echo "same-abstract: the second layout's abstract equals release 1.3's"

# release 1.3's final files against the committed digests of make-signoff-4's
.PHONY: start-digests
start-digests:
	python3 eco/slips/start_digests.py --check

# own bench: cycles from a tile's output register to the dm_ port, at most 8
LATENCY_FILES ?= tb/latency/files.f
LATENCY_OUT ?= build/latency
latency:
	@mkdir -p $(LATENCY_OUT)
	$(call simulate,$(LATENCY_FILES),latency_tb,$(LATENCY_OUT)/latency.log); status=$$?; \
	  grep -E 'FIGURE|PASS|FAIL' $(LATENCY_OUT)/latency.log; exit $$status

# own checks of the final netlists
-include flow/checks.mk

# setup timing of the flow against the sign-off command
include flow/correlation/correlation.mk

# power of a signed-off top by class, from its sign-off folder and the stage databases (runs/power-breakdown.rst)
include flow/power/power.mk
