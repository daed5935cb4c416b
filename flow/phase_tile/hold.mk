# hold buffers by stage and path group, with the terms of each path's hold check, on a routed tile and its sign-off
# results (HOLD_SOURCE holds phase_tile and signoff/phase_tile); then the repair after the tree is run again up to
# its hold repair, once for each margin and under HOLD_PADDING, to time the endpoints it padded as it saw them and to
# find which of its new buffers reach those that met the stage's margin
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
	rm -f $(LAYOUT_REPORTS)/hold_padding.$(HOLD_PADDING).*.rpt $(LAYOUT_REPORTS)/hold_met.$(HOLD_PADDING).*
	for margin in $(HOLD_REPAIR_MARGINS); do \
	  run=$(HOLD_PADDING).margin$$margin; \
	  LAYOUT_INPUT=$(hold_tile)/4_1_cts.odb LAYOUT_OUTPUT=$(BUILD)/hold_padding \
	    HOLD_PADDED_ENDS=$(LAYOUT_REPORTS)/hold_causes.4_2_cts_repair.ends HOLD_REPAIR_MARGIN=$$margin \
	    HOLD_PADDING_REPORT=$(LAYOUT_REPORTS)/hold_padding.$$run.rpt \
	    HOLD_MET_REPORT=$(LAYOUT_REPORTS)/hold_met.$$run.rpt HOLD_MET_ENDS=$(LAYOUT_REPORTS)/hold_met.$$run.ends \
	    $(call layout,flow/phase_tile/hold_met_ends.tcl,$(LOGS)/hold_padding.$$run.log) > /dev/null \
	    || { tail -n 20 $(LOGS)/hold_padding.$$run.log; exit 1; }; \
	done
	cat $(LAYOUT_REPORTS)/hold_causes.rpt $(foreach margin,$(HOLD_REPAIR_MARGINS),$(LAYOUT_REPORTS)/hold_padding.$(HOLD_PADDING).margin$(margin).rpt \
	  $(LAYOUT_REPORTS)/hold_met.$(HOLD_PADDING).margin$(margin).rpt)

# endpoint hold slack of the tile's estimates against sign-off's, by the top's scripts, at the slow and fast corners;
# the estimates are read from the stage whose netlist is the routed one
CORRELATION_STAGE ?= $(if $(ROUTE_ECO_TCL),5_2_eco,5_1_grt)
CORRELATION_LIMIT = 40
CORRELATION_SLOW_SPEF ?= $(hold_signoff)/parasitics/SS.spef
CORRELATION_FAST_SPEF ?= $(hold_signoff)/parasitics/FF.spef
correlation_dir = $(BUILD)/correlation/crosstalk_$(AIM_CROSSTALK)

.PHONY: hold-correlation
hold-correlation: private NUM_CORES = 4
hold-correlation:
	@for input in $(hold_tile)/$(CORRELATION_STAGE).def $(hold_tile)/$(CORRELATION_STAGE).odb $(hold_tile)/6_final.odb \
	  $(hold_tile)/6_final.def $(CORRELATION_SLOW_SPEF) $(CORRELATION_FAST_SPEF); do \
	  test -f $$input || { echo "hold-correlation: $$input is missing" >&2; exit 1; }; done
	@mkdir -p $(correlation_dir) $(LOGS)
	python3 flow/phase_tile/same_netlist.py $(hold_tile)/$(CORRELATION_STAGE).def $(hold_tile)/6_final.def

# sign-off side, on plain tables without the layout hook whatever AIM_CROSSTALK says
# Each corner is timed in a session of its own, as sign-off does, because the register that the port budgets take as
# the mean clock arrival is chosen over every corner loaded, and with both loaded the port paths move by about 1 ps.
	for corner in slow fast; do \
	  spef=$(CORRELATION_FAST_SPEF); test $$corner = fast || spef=$(CORRELATION_SLOW_SPEF); \
	  CORNERS=$$corner HOLD_CORRELATION_SOURCE=signoff HOLD_DEF=$(hold_tile)/6_final.def HOLD_SPEF=$$spef \
	    HOLD_CORRELATION_LIMIT=$(CORRELATION_LIMIT) HOLD_CORRELATION_SLACKS=$(correlation_dir)/signoff.$$corner.slacks \
	    LAYOUT_OUTPUT=$(correlation_dir)/signoff \
	    $(call layout,flow/dingo_cpr/hold_correlation.tcl,$(LOGS)/correlation.signoff.$$corner.log) > /dev/null \
	    || { tail -n 20 $(LOGS)/correlation.signoff.$$corner.log; exit 1; }; \
	done
	cat $(correlation_dir)/signoff.slow.slacks $(correlation_dir)/signoff.fast.slacks > $(correlation_dir)/signoff.slacks

# stage side, under the layout hook with the crosstalk terms as AIM_CROSSTALK gives them
	for wires in placement global_routing routed; do \
	  stage=$(CORRELATION_STAGE); test $$wires != routed || stage=6_final; \
	  AIM_CROSSTALK=$(AIM_CROSSTALK) HOLD_CORRELATION_SOURCE=$$wires LAYOUT_INPUT=$(hold_tile)/$$stage.odb \
	    HOLD_CORRELATION_LIMIT=$(CORRELATION_LIMIT) HOLD_CORRELATION_SLACKS=$(correlation_dir)/$$wires.slacks \
	    LAYOUT_OUTPUT=$(correlation_dir)/$$wires \
	    $(call layout,flow/dingo_cpr/hold_correlation.tcl,$(LOGS)/correlation.$$wires.$(AIM_CROSSTALK).log) > /dev/null \
	    || { tail -n 20 $(LOGS)/correlation.$$wires.$(AIM_CROSSTALK).log; exit 1; }; \
	done
	python3 flow/dingo_cpr/hold_correlation.py --names --limit $(CORRELATION_LIMIT) \
	  --signoff $(correlation_dir)/signoff.slacks --stage placement=$(correlation_dir)/placement.slacks \
	  --stage global_routing=$(correlation_dir)/global_routing.slacks --stage routed=$(correlation_dir)/routed.slacks \
	  > $(correlation_dir)/correlation.rpt; status=$$?; cat $(correlation_dir)/correlation.rpt; exit $$status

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
