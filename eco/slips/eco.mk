# The SLIPS ECO's layout: stages on release 1.3's routed top, each saving its database, as the flow's stages do.
# Included by flow/dingo_cpr_slips/backend.mk (LEVEL=dingo_cpr_slips).
ECO_START := build/dingo_cpr
ECO_SCRIPTS := eco/slips/layout
ECO_STAGES := eco_1_patch eco_2_place eco_3_scan eco_4_clock eco_5_route eco_6_repair eco_7_fill
ECO_SETTINGS := eco/slips/eco.mk flow/dingo_cpr/backend.mk flow/dingo_cpr_slips/backend.mk tools/backend.mk $(BACKEND_HOOK) \
  flow/scripts/backend.tcl flow/scripts/clock_report.tcl $(ECO_SCRIPTS)/eco.tcl

# synthesis reads the patched copy
$(STAMPS)/1_synth: | $(ECO_COPY)/.patched

# the functional patch: registers that are new or whose next state changed, against the start, and the edit
# script that copies their cones from the new netlist into the start's database
ECO_PATCH := $(BUILD)/eco_patch
$(STAMPS)/eco_patch: FORCE | $(BUILD)/1_synth.v
	@$(STAMP) $@ $(BUILD)/1_synth.v $(ECO_START)/6_final.v $(ECO_START)/6_final.def $(wildcard eco/slips/*.py) \
	  eco/slips/eco.mk $(SLOW_LIB_FILES) $(SLOW_MACRO_LIB_FILES) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(CONSTRAINTS) \
	  -- $(TIELO_CELL_AND_PORT) $(TIEHI_CELL_AND_PORT) $(EQUIVALENCE_CONSTANTS) $(EQUIVALENCE_REMOVED) $(SCAN_FLOP_CELL)

# new flops are created as the scan cell that the frozen swap puts in; the tiles' scan_in pins and the scan_out
# port are left uncompared, as in functional mode
$(ECO_PATCH)/patch.tcl: $(STAMPS)/eco_patch
	@mkdir -p $(ECO_PATCH) $(LOGS)
	python3 eco/slips/patch.py --new $(BUILD)/1_synth.v --start $(ECO_START)/6_final.v --def $(ECO_START)/6_final.def \
	  --liberty $(SLOW_LIB_FILES) $(SLOW_MACRO_LIB_FILES) --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --sdc $(SDC_FILE) \
	  --scan-cell $(SCAN_FLOP_CELL) --scan-enable SE=scan_en --hold $(EQUIVALENCE_CONSTANTS) \
	  --ignore-ports $(EQUIVALENCE_REMOVED) --ignore-pins scan_in \
	  --tie-cells $(TIELO_CELL_AND_PORT) $(TIEHI_CELL_AND_PORT) \
	  --output $(ECO_PATCH) > $(LOGS)/eco_patch.log 2>&1 || { tail -n 20 $(LOGS)/eco_patch.log; exit 1; }
	@cat $(ECO_PATCH)/summary.txt

$(STAMPS)/eco_1_patch: | $(ECO_PATCH)/patch.tcl
$(eval $(call stage,eco_1_patch,$(ECO_START)/6_final.odb,$(ECO_SCRIPTS)/patch.tcl,$(ECO_PATCH)/patch.tcl $(ECO_SETTINGS)))
$(eval $(call stage,eco_2_place,$(BUILD)/eco_1_patch.odb,$(ECO_SCRIPTS)/place.tcl,$(ECO_PATCH)/patch.tcl $(ECO_SETTINGS)))
$(eval $(call stage,eco_3_scan,$(BUILD)/eco_2_place.odb,$(ECO_SCRIPTS)/scan.tcl,$(ECO_PATCH)/patch.tcl $(ECO_SETTINGS)))
$(eval $(call stage,eco_4_clock,$(BUILD)/eco_3_scan.odb,$(ECO_SCRIPTS)/clock.tcl,$(ECO_PATCH)/patch.tcl $(ECO_SETTINGS)))
$(eval $(call stage,eco_5_route,$(BUILD)/eco_4_clock.odb,$(ECO_SCRIPTS)/route.tcl,$(ECO_PATCH)/patch.tcl $(ECO_SETTINGS)))
$(eval $(call stage,eco_6_repair,$(BUILD)/eco_5_route.odb,$(ECO_SCRIPTS)/repair.tcl,$(ECO_PATCH)/patch.tcl $(ECO_SETTINGS)))
$(eval $(call stage,eco_7_fill,$(BUILD)/eco_6_repair.odb,$(ECO_SCRIPTS)/fill.tcl,$(ECO_PATCH)/patch.tcl $(ECO_SETTINGS)))

export ECO_PATCH

.PHONY: eco-patch $(ECO_STAGES)
eco-patch: $(ECO_PATCH)/patch.tcl
$(foreach stage,$(ECO_STAGES),$(eval $(stage): $(BUILD)/$(stage).odb))

# layout runs on four threads
$(foreach stage,$(ECO_STAGES),$(BUILD)/$(stage).odb): private NUM_CORES = 4

# the patched database's netlist against the new synthesized netlist, registers paired by name, in functional mode;
# in a copy the new flops' clocks are joined to their clock ports and their scan inputs tied, since later stages
# connect them
.PHONY: patch-equivalence
patch-equivalence: $(BUILD)/eco_1_patch.odb
	@mkdir -p $(BUILD)/patch_proof $(LOGS)
	python3 eco/slips/proof_netlist.py --netlist $(BUILD)/eco_1_patch.v --registers $(ECO_PATCH)/added_registers.txt \
	  --sdc $(SDC_FILE) --output $(BUILD)/patch_proof/eco_1_patch.v
	$(call netlist_equivalence,$(realpath $(BUILD))/patch_proof/run,$(realpath $(BUILD)/1_synth.v),$(realpath $(BUILD))/patch_proof/eco_1_patch.v,$(LOGS)/patch_equivalence.log); \
	  status=$$?; tail -n 5 $(LOGS)/patch_equivalence.log; exit $$status

# pictures of the areas that the ECO touched, from the final DEF with its cells and nets lit; the window draws the
# highlights, so the tool runs with it, offscreen, under a time limit
.PHONY: eco-zoom
eco-zoom: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/zoom $(LOGS)
	LAYOUT_DEF=$(BUILD)/6_final.def ECO_ZOOM_PREFIX=$(BUILD)/zoom/eco \
	  timeout 900 openroad -gui -no_init -no_splash eco/slips/layout/zoom.tcl > $(LOGS)/zoom.log 2>&1 \
	  || { tail -n 20 $(LOGS)/zoom.log; exit 1; }
	grep '^zoom:' $(LOGS)/zoom.log

# the sign-off's [frozen] table with its except list, written into the configuration, where the committed file must
# follow the layout
.PHONY: frozen-except
frozen-except: $(BUILD)/6_final.odb
	python3 eco/slips/frozen_except.py --patch $(ECO_PATCH) \
	  --fillers $(LAYOUT_REPORTS)/eco_2_place.fillers.txt $(LAYOUT_REPORTS)/eco_6_repair.fillers.txt \
	  --output signoff/dingo_cpr_slips.frozen.toml

# the worst paths into the new cones and out of the new registers, setup at the slow corner and hold at the fast one,
# each in a session of its own, on the flow's final extraction or on a sign-off run's (ECO_PATH_PARASITICS=FOLDER,
# with SS.spef and FF.spef)
ECO_PATH_PARASITICS ?=
eco_path_spef = $(if $(ECO_PATH_PARASITICS),$(ECO_PATH_PARASITICS)/$(if $(filter slow,$(1)),SS,FF).spef,$(BUILD)/6_final.spef)
eco_path_tag = $(if $(ECO_PATH_PARASITICS),signoff.)
.PHONY: eco-paths
eco-paths: private NUM_CORES = 4
eco-paths: $(BUILD)/6_final.odb
	@mkdir -p $(LOGS) $(LAYOUT_REPORTS)
	for corner in slow fast; do \
	  spef=$(call eco_path_spef,slow); test $$corner = slow || spef=$(call eco_path_spef,fast); \
	  CORNERS=$$corner LAYOUT_INPUT=$(BUILD)/6_final.odb LAYOUT_OUTPUT=$(BUILD)/eco_paths LAYOUT_SPEF=$$spef \
	    ECO_PATH_REPORT=$(LAYOUT_REPORTS)/eco_paths.$(eco_path_tag)$$corner.rpt \
	    $(call layout,$(ECO_SCRIPTS)/paths.tcl,$(LOGS)/eco_paths.$$corner.log) > /dev/null \
	    || { tail -n 20 $(LOGS)/eco_paths.$$corner.log; exit 1; }; \
	  head -n 30 $(LAYOUT_REPORTS)/eco_paths.$(eco_path_tag)$$corner.rpt; \
	done
