# hold buffers by stage and path group, with the terms of each path's hold check, on a routed tile and its sign-off
# results (HOLD_SOURCE holds phase_tile and signoff/phase_tile); then the repair after the tree is run again up to
# its hold repair, once for each margin, to time the endpoints it padded as it saw them
HOLD_SOURCE ?= build
hold_tile = $(HOLD_SOURCE)/phase_tile
hold_signoff = $(HOLD_SOURCE)/signoff/phase_tile
HOLD_STAGE_DEFS = $(foreach stage,4_1_cts 4_2_cts_repair 5_1_grt,$(hold_tile)/$(stage).def)
HOLD_INPUTS = $(HOLD_STAGE_DEFS) $(hold_tile)/4_1_cts.odb $(hold_tile)/6_final.def \
  $(hold_signoff)/parasitics/FF.spef $(hold_signoff)/power/instances.tsv $(hold_signoff)/report.json
HOLD_REPAIR_MARGINS ?= $(HOLD_SLACK_MARGIN) 0 -0.1

.PHONY: hold-causes
hold-causes: private NUM_CORES = 4
hold-causes:
	@for input in $(HOLD_INPUTS); do test -f $$input || { echo "hold-causes: $$input is missing" >&2; exit 1; }; done
	@test "$(abspath $(BUILD))" != "$(abspath $(hold_tile))" \
	  || { echo "hold-causes: BUILD is the tile's own build; give it another folder (BUILD=build/tilehold)" >&2; exit 1; }
	@mkdir -p $(LOGS) $(LAYOUT_REPORTS)
	CORNERS=fast HOLD_DEF=$(hold_tile)/6_final.def HOLD_STAGE_DEFS="$(HOLD_STAGE_DEFS)" \
	  HOLD_SPEF=$(hold_signoff)/parasitics/FF.spef HOLD_POWER=$(hold_signoff)/power/instances.tsv \
	  HOLD_SIGNOFF_REPORT=$(hold_signoff)/report.json \
	  HOLD_CAUSE_REPORT=$(LAYOUT_REPORTS)/hold_causes.rpt HOLD_PADDED_ENDS=$(LAYOUT_REPORTS)/hold_causes.%s.ends \
	  $(call layout,flow/phase_tile/hold_causes.tcl,$(LOGS)/hold_causes.log) > /dev/null \
	  || { tail -n 20 $(LOGS)/hold_causes.log; exit 1; }
	rm -f $(LAYOUT_REPORTS)/hold_padding.*.rpt
	for margin in $(HOLD_REPAIR_MARGINS); do \
	  LAYOUT_INPUT=$(hold_tile)/4_1_cts.odb LAYOUT_OUTPUT=$(BUILD)/hold_padding \
	    HOLD_PADDED_ENDS=$(LAYOUT_REPORTS)/hold_causes.4_2_cts_repair.ends HOLD_REPAIR_MARGIN=$$margin \
	    HOLD_PADDING_REPORT=$(LAYOUT_REPORTS)/hold_padding.margin$$margin.rpt \
	    $(call layout,flow/phase_tile/hold_padding.tcl,$(LOGS)/hold_padding.margin$$margin.log) > /dev/null \
	    || { tail -n 20 $(LOGS)/hold_padding.margin$$margin.log; exit 1; }; \
	done
	cat $(LAYOUT_REPORTS)/hold_causes.rpt $(foreach margin,$(HOLD_REPAIR_MARGINS),$(LAYOUT_REPORTS)/hold_padding.margin$(margin).rpt)

# hold buffers of a stage by the path group of the pins they join
HOLD_STAGE ?= 4_2_cts_repair

.PHONY: hold-buffers
hold-buffers:
	@test -f $(BUILD)/$(HOLD_STAGE).odb || { echo "hold-buffers: no database $(BUILD)/$(HOLD_STAGE).odb" >&2; exit 1; }
	@mkdir -p $(LOGS) $(LAYOUT_REPORTS)
	@rm -f $(LAYOUT_REPORTS)/$(HOLD_STAGE).hold_buffers.rpt
	CORNERS=fast LAYOUT_INPUT=$(BUILD)/$(HOLD_STAGE).odb LAYOUT_OUTPUT=$(BUILD)/$(HOLD_STAGE) \
	  HOLD_BUFFER_REPORT=$(LAYOUT_REPORTS)/$(HOLD_STAGE).hold_buffers.rpt \
	  $(call layout,flow/phase_tile/hold_buffers.tcl,$(LOGS)/$(HOLD_STAGE).hold_buffers.log) > /dev/null \
	  || { tail -n 20 $(LOGS)/$(HOLD_STAGE).hold_buffers.log; exit 1; }
	cat $(LAYOUT_REPORTS)/$(HOLD_STAGE).hold_buffers.rpt
