# Setup at the slow corner, the flow's reading against the sign-off command's, on a routed level and the command's
# folder of a whole run (CORR_SIGNOFF). Readings step from the command's inputs to the flow's own, one change a step.

.PHONY: setup-correlation

CORR_DIR := $(BUILD)/correlation
CORR_SIGNOFF ?= build/signoff/$(SIGNOFF_NAME)
CORR_COUNT = 10
CORR_NAMED_dingo_cpr_slips := u_status_counters.slip_count[18]$$_DFF_P_/D u_reg_file.axi_rdata[30]$$_DFFE_PP_/D
CORR_NAMED ?= $(CORR_NAMED_$(LEVEL))
CORR_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

# one reading: $(1) name, $(2) the timer's command line, $(3) settings
corr_reading = ( export CORR_READING=$(1) CORR_REPORT=$(CORR_DIR)/$(1).txt CORR_WORST=$(CORR_COUNT) \
  CORR_READING_TCL=tools/timing_reading.tcl $(3); \
  $(2) > /dev/null 2>&1; status=$$?; test $$status -eq 0 && grep -q '^end' $(CORR_DIR)/$(1).txt \
  || { echo "setup-correlation: reading $(1) failed"; tail -n 20 $(LOGS)/correlation.$(1).log; exit 1; } )
corr_layout = $(call layout,flow/correlation/setup_paths.tcl,$(LOGS)/correlation.$(1).log)
corr_openroad = openroad -no_splash -no_init -threads $(NUM_CORES) -log $(LOGS)/correlation.$(1).log -exit flow/correlation/setup_paths.tcl

corr_plain = CORR_LOAD=plain CORR_CORNERS=SS CORR_LIBS_SS="$$CORR_SIGNOFF_LIBS" CORR_SPEF=$$CORR_SIGNOFF_SPEF CORR_PROPAGATE=on
corr_flow = CORR_LOAD=flow LAYOUT_INPUT=$(BUILD)/6_final.odb CORR_ENDPOINTS=$(CORR_DIR)/endpoints.txt

setup-correlation: private NUM_CORES = 2
setup-correlation:
	@test -f $(BUILD)/6_final.odb -a -f $(BUILD)/6_final.def -a -f $(BUILD)/6_final.spef \
	  || { echo "setup-correlation: no routed level in $(BUILD)"; exit 1; }
	rm -rf $(CORR_DIR)
	@mkdir -p $(CORR_DIR) $(LOGS)
	python3 flow/correlation/setup_correlation.py inputs --signoff $(CORR_SIGNOFF) --out $(CORR_DIR)/signoff.env
	printf '%s\n' $(foreach name,$(CORR_NAMED),'$(name)') > $(CORR_DIR)/named.txt
	. $(CORR_DIR)/signoff.env; $(call corr_reading,flow_first,$(call corr_layout,flow_first),$(corr_flow) \
	  CORNERS=slow CORR_AIM=on CORR_SPEF=$(BUILD)/6_final.spef CORR_ENDPOINTS=$(CORR_DIR)/named.txt)
	python3 flow/correlation/setup_correlation.py endpoints --signoff $(CORR_SIGNOFF) --flow $(CORR_DIR)/flow_first.txt \
	  --count $(CORR_COUNT) --named $(CORR_DIR)/named.txt --out $(CORR_DIR)/endpoints.txt
	. $(CORR_DIR)/signoff.env; pids=; \
	$(call corr_reading,reproduced,$(call corr_openroad,reproduced),$(corr_plain) CORR_DESIGN=$$CORR_SIGNOFF_DESIGN \
	  CORR_SDC="$$CORR_SIGNOFF_SDC" CORR_VARS="$$CORR_SIGNOFF_VARS" CORR_ENDPOINTS=$(CORR_DIR)/endpoints.txt) & pids="$$pids $$!"; \
	$(call corr_reading,tool,$(call corr_layout,tool),$(corr_plain) CORR_DESIGN=$(BUILD)/6_final.def \
	  CORR_LEFS="$(CORR_LEFS)" CORR_SDC="$$CORR_SIGNOFF_SDC" CORR_VARS="$$CORR_SIGNOFF_VARS" \
	  CORR_ENDPOINTS=$(CORR_DIR)/endpoints.txt) & pids="$$pids $$!"; \
	$(call corr_reading,flow_sdc,$(call corr_layout,flow_sdc),$(corr_plain) CORR_DESIGN=$(BUILD)/6_final.def \
	  CORR_LEFS="$(CORR_LEFS)" CORR_SDC=$(SDC_FILE) CORR_VARS= CORR_ENDPOINTS=$(CORR_DIR)/endpoints.txt) & pids="$$pids $$!"; \
	$(call corr_reading,flow_load,$(call corr_layout,flow_load),$(corr_flow) CORNERS=slow CORR_AIM=off \
	  CORR_SPEF=$$CORR_SIGNOFF_SPEF) & pids="$$pids $$!"; \
	$(call corr_reading,aim,$(call corr_layout,aim),$(corr_flow) CORNERS=slow CORR_AIM=on \
	  CORR_SPEF=$$CORR_SIGNOFF_SPEF) & pids="$$pids $$!"; \
	$(call corr_reading,flow,$(call corr_layout,flow),$(corr_flow) CORNERS=slow CORR_AIM=on \
	  CORR_SPEF=$(BUILD)/6_final.spef) & pids="$$pids $$!"; \
	$(call corr_reading,corners,$(call corr_layout,corners),$(corr_flow) CORNERS="$(FINAL_CORNERS)" CORR_AIM=on \
	  CORR_SPEF=$$CORR_SIGNOFF_SPEF) & pids="$$pids $$!"; \
	$(call corr_reading,own_spef,$(call corr_layout,own_spef),$(corr_flow) CORNERS=slow CORR_AIM=off \
	  CORR_SPEF=$(BUILD)/6_final.spef) & pids="$$pids $$!"; \
	$(call corr_reading,tables,$(call corr_layout,tables),$(corr_flow) CORNERS=slow CORR_AIM=tables \
	  CORR_SPEF=$$CORR_SIGNOFF_SPEF) & pids="$$pids $$!"; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	python3 flow/correlation/setup_correlation.py compare --signoff $(CORR_SIGNOFF) --level $(LEVEL) \
	  --endpoints $(CORR_DIR)/endpoints.txt --own-spef $(BUILD)/6_final.spef --out $(CORR_DIR)/setup.txt \
	  $(foreach name,reproduced tool flow_sdc flow_load aim flow corners own_spef tables,--reading $(name)=$(CORR_DIR)/$(name).txt)

# Setup at the slow corner as the global-routing stage left it against the routed layout's own extraction, endpoint
# by endpoint, on the tables, so that the repair margin at global routing covers the estimate's optimistic tail
.PHONY: setup-estimates
ESTIMATE_DIR := $(BUILD)/correlation
ESTIMATE_ROUTED ?= 5_2_route

setup-estimates: private NUM_CORES = 4
setup-estimates:
	@test -f $(LAYOUT_REPORTS)/5_1_grt.endpoints.setup -a -f $(BUILD)/$(ESTIMATE_ROUTED).odb \
	  || { echo "setup-estimates: no endpoints of global routing or no routed stage in $(BUILD)"; exit 1; }
	@mkdir -p $(ESTIMATE_DIR) $(LOGS)
	CORNERS=slow LAYOUT_INPUT=$(BUILD)/$(ESTIMATE_ROUTED).odb LAYOUT_OUTPUT=$(ESTIMATE_DIR)/routed \
	  ESTIMATE_SLACKS=$(ESTIMATE_DIR)/routed.setup \
	  $(call layout,flow/correlation/setup_estimates.tcl,$(LOGS)/setup_estimates.routed.log) > /dev/null \
	  || { tail -n 20 $(LOGS)/setup_estimates.routed.log; exit 1; }
	python3 flow/correlation/setup_estimates.py --limit $(ESTIMATE_LIMIT) --estimate $(LAYOUT_REPORTS)/5_1_grt.endpoints.setup \
	  --routed $(ESTIMATE_DIR)/routed.setup > $(ESTIMATE_DIR)/setup_estimates.txt; \
	  status=$$?; cat $(ESTIMATE_DIR)/setup_estimates.txt; exit $$status
