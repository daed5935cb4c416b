# endpoint hold slack of the repair stages' estimates against sign-off's, at the slow and fast corners: a stage database
# is timed on its placement or global-route estimates, the routed layout on the flow's own extraction and on the
# sign-off extraction (HOLD_SOURCE holds the level's build, phase_tile and the level's sign-off folder under signoff/)
CORRELATION_STAGE ?= 5_1_grt
CORRELATION_LIMIT = 40
correlation_dir = $(BUILD)/correlation
correlation_views = $(hold_views)

.PHONY: hold-correlation
hold-correlation: private NUM_CORES = 4
hold-correlation:
	@mkdir -p $(correlation_dir) $(LOGS)
	@for input in $(hold_top)/$(CORRELATION_STAGE).odb $(hold_top)/6_final.odb $(hold_top)/6_final.def $(hold_signoff)/parasitics/FF.spef; do \
	  test -f $$input || { echo "hold-correlation: $$input is missing" >&2; exit 1; }; done
	CORNERS="slow fast" $(correlation_views) HOLD_CORRELATION_SOURCE=signoff HOLD_DEF=$(hold_top)/6_final.def \
	  HOLD_SPEF=$(hold_signoff)/parasitics/FF.spef HOLD_CORRELATION_LIMIT=$(CORRELATION_LIMIT) \
	  HOLD_CORRELATION_SLACKS=$(correlation_dir)/signoff.slacks LAYOUT_OUTPUT=$(correlation_dir)/signoff \
	  $(call layout,flow/dingo_cpr/hold_correlation.tcl,$(LOGS)/correlation.signoff.log) > /dev/null \
	  || { tail -n 20 $(LOGS)/correlation.signoff.log; exit 1; }
	for wires in placement global_routing routed; do \
	  stage=$(CORRELATION_STAGE); test $$wires != routed || stage=6_final; \
	  $(correlation_views) HOLD_CORRELATION_SOURCE=$$wires LAYOUT_INPUT=$(hold_top)/$$stage.odb \
	    HOLD_CORRELATION_LIMIT=$(CORRELATION_LIMIT) HOLD_CORRELATION_SLACKS=$(correlation_dir)/$$wires.slacks \
	    LAYOUT_OUTPUT=$(correlation_dir)/$$wires \
	    $(call layout,flow/dingo_cpr/hold_correlation.tcl,$(LOGS)/correlation.$$wires.log) > /dev/null \
	    || { tail -n 20 $(LOGS)/correlation.$$wires.log; exit 1; }; \
	done
	python3 flow/dingo_cpr/hold_correlation.py --limit $(CORRELATION_LIMIT) --signoff $(correlation_dir)/signoff.slacks \
	  --stage placement=$(correlation_dir)/placement.slacks --stage global_routing=$(correlation_dir)/global_routing.slacks \
	  --stage routed=$(correlation_dir)/routed.slacks \
	  > $(correlation_dir)/correlation.rpt; status=$$?; cat $(correlation_dir)/correlation.rpt; exit $$status

# each repair stage run again from its input database up to and through its hold repair, under the present settings,
# with the endpoints that hold-causes found padded (HOLD_ENDS, from an earlier hold-causes run)
HOLD_REPLAY_STEPS ?= 4_1_cts:4_2_cts_repair 4_2_cts_repair:5_1_grt
HOLD_ENDS ?= $(LAYOUT_REPORTS)

.PHONY: hold-replay
hold-replay: private NUM_CORES = 4
hold-replay:
	@mkdir -p $(LOGS) $(LAYOUT_REPORTS)
	for step in $(HOLD_REPLAY_STEPS); do \
	  stage=$${step#*:}; \
	  test -f $(HOLD_ENDS)/hold_causes.$$stage.ends || { echo "hold-replay: no padded endpoints of $$stage" >&2; exit 1; }; \
	  $(hold_views) LAYOUT_INPUT=$(hold_top)/$${step%:*}.odb LAYOUT_OUTPUT=$(BUILD)/hold_padding HOLD_PADDING_STAGE=$$stage \
	    HOLD_PADDED_ENDS=$(HOLD_ENDS)/hold_causes.$$stage.ends HOLD_REPAIR_MARGIN=$(HOLD_REPAIR_MARGIN) \
	    HOLD_PADDING_REPORT=$(LAYOUT_REPORTS)/hold_padding.$$stage.rpt \
	    $(call layout,flow/dingo_cpr/hold_padding.tcl,$(LOGS)/hold_padding.$$stage.log) > /dev/null \
	    || { tail -n 20 $(LOGS)/hold_padding.$$stage.log; exit 1; }; \
	  cat $(LAYOUT_REPORTS)/hold_padding.$$stage.rpt; \
	done

# setup and hold of the paths between axi_clk and core_clk, on a routed build and its sign-off extraction
.PHONY: clock-pairs
clock-pairs: private NUM_CORES = 4
clock-pairs:
	@mkdir -p $(LOGS) $(LAYOUT_REPORTS)
	$(hold_views) HOLD_DEF=$(hold_top)/6_final.def HOLD_SPEF=$(hold_signoff)/parasitics/FF.spef \
	  CLOCK_PAIRS_REPORT=$(LAYOUT_REPORTS)/clock_pairs.rpt \
	  $(call layout,flow/dingo_cpr/clock_pairs.tcl,$(LOGS)/clock_pairs.log) > /dev/null \
	  || { tail -n 20 $(LOGS)/clock_pairs.log; exit 1; }
	cat $(LAYOUT_REPORTS)/clock_pairs.rpt

# the axi_clk delay chain and the least hold path from the register file into the core, on the final layout
CLOCK_ZOOM_START ?= u_reg_file.preamble_word\[71\]$$_DFFE_PP_
CLOCK_ZOOM_END ?= u_parameter_latch.burst_pattern\[71\]$$_DFF_P_
CLOCK_ZOOM_AREA ?= 135 50 205 107
.PHONY: clock-zoom
clock-zoom: $(BUILD)/6_final.def
	@mkdir -p $(LOGS)
	rm -f $(BUILD)/clock_zoom.png
	LAYOUT_DEF=$< CLOCK_ZOOM_START='$(CLOCK_ZOOM_START)' CLOCK_ZOOM_END='$(CLOCK_ZOOM_END)' \
	  CLOCK_ZOOM_AREA='$(CLOCK_ZOOM_AREA)' CLOCK_ZOOM_IMAGE=$(BUILD)/clock_zoom.png \
	  timeout 900 openroad -gui -no_init -no_splash flow/dingo_cpr/clock_zoom.tcl > $(LOGS)/clock_zoom.log 2>&1 \
	  || { tail -n 20 $(LOGS)/clock_zoom.log; exit 1; }
	@# the window's exit status is 0 even after an error, so the log and the picture decide
	grep '^clock zoom: [0-9]* chain buffers' $(LOGS)/clock_zoom.log && test -s $(BUILD)/clock_zoom.png \
	  || { grep '^clock zoom:' $(LOGS)/clock_zoom.log; exit 1; }
