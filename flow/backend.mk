-include flow/$(LEVEL)/backend.mk
include tools/backend.mk

# stage scripts that a level may replace with its own
CTS_TCL ?= flow/scripts/cts.tcl
GLOBAL_ROUTE_TCL ?= flow/scripts/global_route.tcl

BACKEND_SETTINGS := flow/$(LEVEL)/backend.mk tools/backend.mk $(BACKEND_HOOK) \
  flow/scripts/backend.tcl flow/scripts/clock_report.tcl

.PHONY: cts cts-repair global-route route fill final gds views-final image-final signoff-level handoff

$(eval $(call stage,4_1_cts,$(BUILD)/3_3_repair.odb,$(CTS_TCL),$(BACKEND_SETTINGS)))
# the tree stage sources the scan reorder, so its stamp reads that script too
$(STAMPS)/4_1_cts: private LAYOUT_SCRIPTS += flow/scripts/scan_reorder.tcl
$(eval $(call stage,4_2_cts_repair,$(BUILD)/4_1_cts.odb,flow/scripts/cts_repair.tcl,$(BACKEND_SETTINGS)))

$(eval $(call stage,5_1_grt,$(BUILD)/4_2_cts_repair.odb,$(GLOBAL_ROUTE_TCL),$(BACKEND_SETTINGS)))
$(eval $(call stage,5_2_route,$(BUILD)/5_1_grt.odb,flow/scripts/detail_route.tcl,$(BACKEND_SETTINGS)))

# a level may mend the last hold misses on the routed layout, in a stage of its own
ifneq ($(ROUTE_ECO_TCL),)
$(eval $(call stage,5_2_eco,$(BUILD)/5_2_route.odb,$(ROUTE_ECO_TCL),$(BACKEND_SETTINGS)))
ROUTED := $(BUILD)/5_2_eco.odb
else
ROUTED := $(BUILD)/5_2_route.odb
endif
# a level may take cells with setup to spare off the fastest threshold on the routed layout, as the last repair
ifneq ($(ROUTED_RECOVER_TCL),)
$(eval $(call stage,5_2_recover,$(ROUTED),$(ROUTED_RECOVER_TCL),$(BACKEND_SETTINGS)))
ROUTED := $(BUILD)/5_2_recover.odb
endif
$(eval $(call stage,5_3_fill,$(ROUTED),flow/scripts/fill.tcl,$(BACKEND_SETTINGS)))
# a level may end on a database of its own (an ECO)
FINAL_INPUT ?= $(BUILD)/5_3_fill.odb
$(eval $(call stage,6_final,$(FINAL_INPUT),flow/scripts/final.tcl,$(BACKEND_SETTINGS)))

cts: $(BUILD)/4_1_cts.odb
cts-repair: $(BUILD)/4_2_cts_repair.odb
global-route: $(BUILD)/5_1_grt.odb
route: $(ROUTED)
fill: $(BUILD)/5_3_fill.odb
final: $(BUILD)/6_final.odb

# layout runs from the tree on keep to four threads
$(BUILD)/4_1_cts.odb $(BUILD)/4_2_cts_repair.odb $(BUILD)/5_1_grt.odb $(BUILD)/5_2_route.odb $(BUILD)/5_2_eco.odb $(BUILD)/5_2_recover.odb \
  $(BUILD)/5_3_fill.odb $(BUILD)/6_final.odb views-final: private NUM_CORES = 4

# GDS, the final DEF streamed with the cells' layouts in the platform's layer map
# The technology file gets absolute LEF paths, since KLayout reads relative ones from the DEF's folder and would drop the vias.
gds: $(BUILD)/6_final.gds

$(BUILD)/klayout.lyt: $(KLAYOUT_TECH_FILE) flow/backend.mk flow/$(LEVEL)/backend.mk
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' $< > $@

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(BUILD)/klayout.lyt
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file= -rd layer_map= -rd tech_file=$(BUILD)/klayout.lyt \
	  -rd out_file=$(BUILD)/6_final.tmp.gds -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/6_gds.log 2>&1 \
	  || { tail -n 20 $(LOGS)/6_gds.log; exit 1; }
	mv $(BUILD)/6_final.tmp.gds $@

# views of the routed tile for the top: abstract LEF, and a Liberty model for each corner in a session of its own
views-final: $(BUILD)/6_final.odb
	@rm -f $(STAMPS)/abstract
	LAYOUT_INPUT=$(BUILD)/6_final.odb ABSTRACT_LEF=$(BUILD)/$(DESIGN_NAME).lef.tmp \
	  $(call layout,flow/scripts/abstract.tcl,$(LOGS)/6_abstract.log) > /dev/null \
	  || { tail -n 20 $(LOGS)/6_abstract.log; exit 1; }
	python3 flow/check_abstract.py --lef $(BUILD)/$(DESIGN_NAME).lef.tmp --def $(BUILD)/6_final.def \
	  > $(LOGS)/6_check_abstract.log; status=$$?; cat $(LOGS)/6_check_abstract.log; exit $$status
	mv $(BUILD)/$(DESIGN_NAME).lef.tmp $(BUILD)/$(DESIGN_NAME).lef
	for corner in $(FINAL_CORNERS); do \
	  CORNERS=$$corner SDC_FILE=$(ABSTRACT_SDC) LAYOUT_INPUT=$(BUILD)/6_final.odb LAYOUT_SPEF=$(BUILD)/6_final.spef \
	    TIMING_MODEL=$(BUILD)/$(DESIGN_NAME)_$$corner.lib.tmp \
	    $(call layout,flow/scripts/final_model.tcl,$(LOGS)/6_model.$$corner.log) > /dev/null \
	    || { tail -n 20 $(LOGS)/6_model.$$corner.log; exit 1; }; \
	  mv $(BUILD)/$(DESIGN_NAME)_$$corner.lib.tmp $(BUILD)/$(DESIGN_NAME)_$$corner.lib; \
	done

# abstract of the routed level alone, as a level above reads it
$(BUILD)/handoff_abstract.lef: $(BUILD)/6_final.odb FORCE
	LAYOUT_INPUT=$(BUILD)/6_final.odb ABSTRACT_LEF=$@.tmp $(call layout,flow/scripts/abstract.tcl,$(LOGS)/handoff_abstract.log) \
	  > /dev/null || { tail -n 20 $(LOGS)/handoff_abstract.log; exit 1; }
	mv $@.tmp $@

# picture of the routed tile, from its DEF
image-final: $(BUILD)/6_final.png


# sign-off of the routed level, which runs alone on the machine; SIGNOFF_RECORD=1 renews runs/signoff.csv
SIGNOFF_JOBS ?= 8
signoff-level: $(BUILD)/6_final.gds
	signoff run signoff/$(SIGNOFF_NAME).toml -j $(SIGNOFF_JOBS) $(if $(SIGNOFF_RECORD),--record) --out build/signoff/$(SIGNOFF_NAME) \
	  > $(LOGS)/signoff.log 2>&1; \
	  status=$$?; tail -n 60 $(LOGS)/signoff.log; exit $$status

# views for chip integration, from the final database: GDS with every cell's layout merged, abstract, Liberty and
# SPEF at each corner, the netlist without and with the physical cells, and each mode's constraints as read
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES = func shift

handoff: $(BUILD)/6_final.gds views-final
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(BUILD)/6_final.gds $(HANDOFF)/$(DESIGN_NAME).gds
	cp $(BUILD)/$(DESIGN_NAME).lef $(HANDOFF)/$(DESIGN_NAME).lef
	cp $(BUILD)/6_final.v $(HANDOFF)/$(DESIGN_NAME).v
	for corner in $(FINAL_CORNERS); do \
	  cp $(BUILD)/$(DESIGN_NAME)_$$corner.lib $(HANDOFF)/$(DESIGN_NAME)_$$corner.lib; \
	  cp $(BUILD)/6_final.spef $(HANDOFF)/$(DESIGN_NAME)_$$corner.spef; \
	done
	for mode in $(HANDOFF_MODES); do \
	  CORNERS=typical LAYOUT_INPUT=$(BUILD)/6_final.odb SDC_FILE=constraints/$(DESIGN_NAME).$$mode.sdc \
	    HANDOFF_NETLIST=$(HANDOFF)/$(DESIGN_NAME).physical.v HANDOFF_SDC=$(HANDOFF)/$(DESIGN_NAME).$$mode.sdc \
	    $(call layout,flow/scripts/handoff.tcl,$(LOGS)/handoff.$$mode.log) > /dev/null \
	    || { tail -n 20 $(LOGS)/handoff.$$mode.log; exit 1; }; \
	done
	@ls -l $(HANDOFF)
