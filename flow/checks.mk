include tools/checks.mk

.PHONY: scan-shift four-state

# the latest netlist of a level, routed or else placed
latest_netlist = $(or $(wildcard build/$(1)/6_final.v),build/$(1)/3_3_repair.v)
CHECKED_NETLIST ?= $(call latest_netlist,$(LEVEL))
CHECKED_BLOCK ?= $(if $(MACRO_LEVEL),$(call latest_netlist,$(MACRO_LEVEL)))
CHECKS := $(BUILD)/checks
CHECK_MACROS := $(TILE_MASTER) $(SRAM_MASTER)
CHECK_MODELS := $(CHECKS)/cells.v $(if $(SRAM_MASTER),tb/models/$(SRAM_MASTER).v)

# the kit models its RVT cells only, so the other flavours and the clock gates come from the typical Liberty
KIT_CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
KIT_LIBRARY := $(addprefix -v ,$(KIT_CELL_MODELS))

$(CHECKS)/cells.v: FORCE
	@mkdir -p $(CHECKS)
	@test -f $(CHECKED_NETLIST) || { echo "no netlist $(CHECKED_NETLIST)"; exit 1; }
	python3 tb/scan/cell_models.py --liberty $(TYPICAL_LIB_FILES) --netlist $(CHECKED_NETLIST) $(CHECKED_BLOCK) \
	  --macros $(CHECK_MACROS) --models $(KIT_CELL_MODELS) --output $@

# shift through every chain, with the chains traced in the netlist as reference
scan-shift: $(CHECKS)/cells.v
	@mkdir -p $(CHECKS)/scan
	@echo "scan-shift: $(CHECKED_NETLIST)$(if $(CHECKED_BLOCK), with $(CHECKED_BLOCK))"
	python3 tb/scan/chains.py --netlist $(CHECKED_NETLIST) $(addprefix --macro ,$(CHECKED_BLOCK)) \
	  --models $(KIT_CELL_MODELS) $(CHECK_MODELS) --output $(CHECKS)/scan/design.svh
	printf '%s\n' +incdir+$(CHECKS)/scan $(KIT_LIBRARY) $(CHECK_MODELS) $(CHECKED_BLOCK) $(CHECKED_NETLIST) tb/scan/scan_tb.sv \
	  > $(CHECKS)/scan/files.f
	$(call netlist_simulate,$(CHECKS)/scan/files.f,scan_tb,$(CHECKS)/scan/scan.log); status=$$?; \
	  grep -E '^(chain|[0-9]+ flops|FAIL|SCAN)' $(CHECKS)/scan/scan.log; \
	  test $$status -eq 0 && grep -q '^SCAN PASS' $(CHECKS)/scan/scan.log

# from X through both resets, idle and one burst
FOUR_STATE_BENCH ?= tb/four_state/$(LEVEL).sv
four-state: $(CHECKS)/cells.v
	@mkdir -p $(CHECKS)/four_state
	@echo "four-state: $(CHECKED_NETLIST)$(if $(CHECKED_BLOCK), with $(CHECKED_BLOCK))"
	printf '%s\n' $(KIT_LIBRARY) $(CHECK_MODELS) $(CHECKED_BLOCK) $(CHECKED_NETLIST) $(FOUR_STATE_BENCH) \
	  > $(CHECKS)/four_state/files.f
	$(call netlist_simulate,$(CHECKS)/four_state/files.f,$(DESIGN_NAME)_four_state,$(CHECKS)/four_state/four_state.log); \
	  status=$$?; grep -E 'FOUR-STATE|X or Z|edges|burst words|^word' $(CHECKS)/four_state/four_state.log; \
	  test $$status -eq 0 && grep -q 'FOUR-STATE PASS' $(CHECKS)/four_state/four_state.log

.PHONY: flat-timing hierarchy-skew slvt-share tile-utilization tile-channels survivor-proof survivor-proofs own-checks

# final views of this level and of the tile it places
FINAL ?= $(BUILD)/6_final
MACRO_FINAL ?= build/$(MACRO_LEVEL)/6_final
FLAT_CORNERS = slow fast
FLAT_MODES = func shift
SKEW_CORNERS = slow typical fast
FLAT_CONSTRAINTS ?= constraints/$(DESIGN_NAME)
TILE_CONSTRAINTS ?= constraints/$(MACRO_LEVEL)
BROADCAST_HOLD_CHECK ?=
SKEW_LIMIT = 100
SKEW_TARGET = 40
flat_inputs = TILE_NETLIST=$(MACRO_FINAL).v TILE_SPEF=$(MACRO_FINAL).spef TOP_NETLIST=$(FINAL).v TOP_SPEF=$(FINAL).spef \
  FLAT_MACRO_LIB_FILES="$(if $(SRAM_MASTER),$(LIB_DIR)/$(SRAM_MASTER).lib)"
need_tiles = @test -n "$(MACRO_LEVEL)" || { echo "$@: runs on a level that places tiles (LEVEL=dingo_cpr)"; exit 1; }

flat-timing hierarchy-skew: private NUM_CORES = 4

# both levels flat, one session for each corner and mode, with the delivery at the tile inputs;
# BROADCAST_HOLD_CHECK replaces the broadcast budget of the constraints
flat-timing:
	$(need_tiles)
	@mkdir -p $(CHECKS)/flat_timing
	@status=0; for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  report=$(CHECKS)/flat_timing/flat_timing.$$corner.$$mode.rpt; log=$(CHECKS)/flat_timing/$$corner.$$mode.log; \
	  rm -f $$report; \
	  CORNER=$$corner MODE=$$mode FLAT_SDC=$(FLAT_CONSTRAINTS).$$mode.sdc FLAT_REPORTS=$(CHECKS)/flat_timing $(flat_inputs) \
	    TILE_SDC=$(TILE_CONSTRAINTS).$$mode.sdc BROADCAST_HOLD_CHECK="$(BROADCAST_HOLD_CHECK)" \
	    $(call layout,flow/checks/flat_timing.tcl,$$log) > /dev/null; result=$$?; \
	  if test -f $$report; then cat $$report; else tail -n 20 $$log; fi; \
	  test $$result -eq 0 -a -f $$report || { echo "FAIL  $$corner $$mode, see $$log"; status=1; }; echo; \
	done; done; exit $$status

# clock arrivals at every register of both levels and at the SRAMs, one session for each corner
hierarchy-skew:
	$(need_tiles)
	@mkdir -p $(CHECKS)/skew
	@status=0; for corner in $(SKEW_CORNERS); do \
	  report=$(CHECKS)/skew/hierarchy_skew.$$corner.rpt; log=$(CHECKS)/skew/$$corner.log; \
	  rm -f $$report; \
	  CORNER=$$corner MODE=func FLAT_SDC=$(FLAT_CONSTRAINTS).func.sdc FLAT_REPORTS=$(CHECKS)/skew $(flat_inputs) \
	    SKEW_LIMIT=$(SKEW_LIMIT) SKEW_TARGET=$(SKEW_TARGET) \
	    $(call layout,flow/checks/hierarchy_skew.tcl,$$log) > /dev/null; result=$$?; \
	  if test -f $$report; then cat $$report; else tail -n 20 $$log; fi; \
	  test $$result -eq 0 -a -f $$report || { echo "FAIL  $$corner, see $$log"; status=1; }; echo; \
	done; exit $$status

# DEF checks of the final layout
slvt-share:
	@mkdir -p $(CHECKS)
	python3 flow/checks/slvt_share.py --def $(FINAL).def > $(CHECKS)/slvt_share.log; \
	  status=$$?; cat $(CHECKS)/slvt_share.log; exit $$status

tile-utilization:
	@test -z "$(MACRO_LEVEL)" || { echo "$@: runs on the tile (LEVEL=phase_tile)"; exit 1; }
	@mkdir -p $(CHECKS)
	python3 flow/checks/tile_utilization.py --def $(FINAL).def > $(CHECKS)/tile_utilization.log; \
	  status=$$?; cat $(CHECKS)/tile_utilization.log; exit $$status

tile-channels:
	$(need_tiles)
	@mkdir -p $(CHECKS)
	python3 flow/checks/tile_channels.py --def $(FINAL).def > $(CHECKS)/tile_channels.log; \
	  status=$$?; cat $(CHECKS)/tile_channels.log; exit $$status

# the top's mutant in the tile's saturation, against the original for all 256 values
SURVIVOR_BIT ?= 3
survivor-proof:
	@mkdir -p $(BUILD)/checks/survivor
	python3 flow/checks/saturate_survivor.py --bit $(SURVIVOR_BIT) --output $(BUILD)/checks/survivor
	$(call netlist_simulate,$(BUILD)/checks/survivor/files.f,saturate_survivor_tb,$(BUILD)/checks/survivor/survivor.log); \
	  status=$$?; grep -E '^(value|SURVIVOR)' $(BUILD)/checks/survivor/survivor.log; \
	  test $$status -eq 0 && grep -q '^SURVIVOR PROOF PASS' $(BUILD)/checks/survivor/survivor.log

# the top's other survivors, each against the original in the block that also holds its consumers,
# side by side on one thread each
SURVIVORS ?= 15 16 17 24
SURVIVOR_TIMEOUT ?= 1800
SURVIVOR_OPTIONS ?=
SURVIVOR_SOURCE ?= .

survivor-proofs:
	@mkdir -p $(BUILD)/checks/survivors
	@for number in $(SURVIVORS); do \
	  folder=$(BUILD)/checks/survivors/$$number; log=$$folder.log; rm -rf $$folder; \
	  { python3 flow/checks/survivor_proofs.py --survivor $$number --timeout $(SURVIVOR_TIMEOUT) $(SURVIVOR_OPTIONS) \
	      --source $(SURVIVOR_SOURCE) \
	      --output $$folder > $$log 2>&1 \
	    && SURVIVOR_SCRIPT=$$folder/survivor_read.ys SURVIVOR_MODEL=$$folder/survivor.il \
	      yosys -q -l $$folder/model.log -y flow/checks/survivor_model.py >> $$log 2>&1 \
	    && (cd $$folder && sby -f survivor.sby) >> $$log 2>&1; } & \
	done; wait
	@status=0; for number in $(SURVIVORS); do \
	  log=$(BUILD)/checks/survivors/$$number.log; \
	  grep -E '^(survivor|block|cut|lemmas|assumed|proof)|summary: (engine_0 .*returned|Elapsed clock| +failed)|DONE' $$log; \
	  if grep -q 'DONE (PASS, rc=0)' $$log; then echo "SURVIVOR $$number PROOF PASS"; \
	  else echo "SURVIVOR $$number PROOF FAIL, see $$log"; status=1; fi; echo; \
	done; exit $$status

# every own check of the levels, each run to its end, with a table of results; the second layout's survivors are the
# ECO's, from the same patched copy, so their proofs run once
OWN_CHECKS = phase_tile:survivor-proof phase_tile:slvt-share phase_tile:tile-utilization phase_tile:scan-shift phase_tile:four-state \
  dingo_cpr_slips:flat-timing dingo_cpr_slips:hierarchy-skew dingo_cpr_slips:slvt-share dingo_cpr_slips:tile-channels \
  dingo_cpr_slips:scan-shift dingo_cpr_slips:four-state dingo_cpr_slips:latency dingo_cpr_slips:survivor-proofs \
  dingo_cpr_rev2:flat-timing dingo_cpr_rev2:hierarchy-skew dingo_cpr_rev2:slvt-share dingo_cpr_rev2:tile-channels \
  dingo_cpr_rev2:scan-shift dingo_cpr_rev2:four-state dingo_cpr_rev2:latency

own-checks:
	@results=; status=0; for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory LEVEL=$${check%%:*} $${check#*:}; then result=pass; else result=FAIL; status=1; fi; \
	  results="$$results$$(printf '%-11s %-17s %s' $${check%%:*} $${check#*:} $$result)\n"; \
	done; printf "\nown checks\n$$results"; exit $$status

-include flow/$(LEVEL)/hold.mk

# scan links of a stage by the clocking of their two ends, with the hold buffers on them
SCAN_LINK_STAGE ?= 5_1_grt

.PHONY: scan-links
scan-links: private NUM_CORES = 4
scan-links:
	@test -f $(BUILD)/$(SCAN_LINK_STAGE).odb || { echo "scan-links: no database $(BUILD)/$(SCAN_LINK_STAGE).odb" >&2; exit 1; }
	@mkdir -p $(LOGS) $(LAYOUT_REPORTS)
	@rm -f $(LAYOUT_REPORTS)/$(SCAN_LINK_STAGE).scan_links.rpt
	CORNERS=fast LAYOUT_INPUT=$(BUILD)/$(SCAN_LINK_STAGE).odb SCAN_LINK_REPORT=$(LAYOUT_REPORTS)/$(SCAN_LINK_STAGE).scan_links.rpt \
	  $(call layout,flow/scripts/scan_links.tcl,$(LOGS)/$(SCAN_LINK_STAGE).scan_links.log) > /dev/null \
	  || { tail -n 5 $(LOGS)/$(SCAN_LINK_STAGE).scan_links.log; exit 1; }
	cat $(LAYOUT_REPORTS)/$(SCAN_LINK_STAGE).scan_links.rpt
