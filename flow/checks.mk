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
four-state: $(CHECKS)/cells.v
	@mkdir -p $(CHECKS)/four_state
	@echo "four-state: $(CHECKED_NETLIST)$(if $(CHECKED_BLOCK), with $(CHECKED_BLOCK))"
	printf '%s\n' $(KIT_LIBRARY) $(CHECK_MODELS) $(CHECKED_BLOCK) $(CHECKED_NETLIST) tb/four_state/$(LEVEL).sv \
	  > $(CHECKS)/four_state/files.f
	$(call netlist_simulate,$(CHECKS)/four_state/files.f,$(LEVEL)_four_state,$(CHECKS)/four_state/four_state.log); \
	  status=$$?; grep -E 'FOUR-STATE|X or Z|edges|burst words|^word' $(CHECKS)/four_state/four_state.log; \
	  test $$status -eq 0 && grep -q 'FOUR-STATE PASS' $(CHECKS)/four_state/four_state.log
