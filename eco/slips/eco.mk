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
	@$(STAMP) $@ $(BUILD)/1_synth.v $(ECO_START)/6_final.v $(ECO_START)/6_final.def eco/slips/patch.py

$(ECO_PATCH)/patch.tcl: $(STAMPS)/eco_patch
	@mkdir -p $(ECO_PATCH) $(LOGS)
	python3 eco/slips/patch.py --new $(BUILD)/1_synth.v --start $(ECO_START)/6_final.v --def $(ECO_START)/6_final.def \
	  --output $(ECO_PATCH) > $(LOGS)/eco_patch.log 2>&1 || { tail -n 20 $(LOGS)/eco_patch.log; exit 1; }
	@cat $(ECO_PATCH)/summary.txt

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
