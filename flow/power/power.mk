# power of the signed-off top by class, its tile's, and the leakage of both at the slow corner
ifndef POWER_MK
POWER_MK := 1

# a whole sign-off run's folders and the flow's build that it signed off
POWER_NAME ?= dingo_cpr_slips
POWER_TILE_NAME ?= phase_tile
POWER_SIGNOFF ?= build/signoff/$(POWER_NAME)
POWER_TILE_SIGNOFF ?= build/signoff/$(POWER_TILE_NAME)
POWER_START_BUILD ?= build/dingo_cpr
POWER_ECO_BUILD ?= build/dingo_cpr_slips
POWER_TILE_BUILD ?= build/phase_tile
POWER_CONFIG ?= signoff/$(POWER_NAME).toml
POWER_TILE_CONFIG ?= signoff/$(POWER_TILE_NAME).toml
POWER_OUT ?= build/power
POWER_MODE_SDC ?= constraints/dingo_cpr.func.sdc
POWER_TILE_MODE_SDC ?= constraints/phase_tile.func.sdc
POWER_SDC_VARS ?= SIGNOFF_CORNER SS SIGNOFF_ROLE slow SIGNOFF_MODE func
POWER_CONSTRAINTS = $(wildcard constraints/*.sdc constraints/*/*.sdc)

POWER_START_STAGES ?= 2_1_floorplan 2_2_pdn 2_3_scan 3_1_place 3_2_stitch 3_3_repair 4_1_cts 4_2_cts_repair 5_1_grt \
  5_2_route 5_2_eco 5_3_fill 6_final
POWER_ECO_STAGES ?= eco_1_patch eco_2_place eco_3_scan eco_4_clock eco_5_route eco_6_repair eco_7_fill 6_final
POWER_TILE_STAGES ?= $(POWER_START_STAGES)
POWER_TOP_REPLAYS ?= 3_1_place 3_1_place_kept 3_3_repair 4_2_cts_repair 5_1_grt
POWER_TILE_REPLAYS ?= 3_1_place 3_1_place_kept 3_3_repair 4_2_cts_repair

# every stage's DEF by name, release 1.3's and the ECO's in one chain for the top
power_stage_defs = $(foreach stage,$(3),$(1)$(stage)=$(2)/$(stage).def)
POWER_TOP_DEFS = $(call power_stage_defs,,$(POWER_START_BUILD),$(POWER_START_STAGES)) \
  $(call power_stage_defs,eco:,$(POWER_ECO_BUILD),$(POWER_ECO_STAGES))
POWER_TILE_DEFS = $(call power_stage_defs,,$(POWER_TILE_BUILD),$(POWER_TILE_STAGES))

power_folder_files = $(1)/report.json $(1)/power/instances.tsv $(1)/power/clocks.log $(1)/power/power.log \
  $(1)/power/ports.sdc $(1)/layout/final.odb $(1)/parasitics/TT.spef $(1)/parasitics/SS.spef $(1)/activity/activity.tcl
POWER_INPUTS = $(call power_folder_files,$(POWER_SIGNOFF)) $(call power_folder_files,$(POWER_TILE_SIGNOFF)) \
  $(POWER_SIGNOFF)/power/macro0.lib $(POWER_SIGNOFF)/power/macro1.lib \
  $(POWER_TILE_BUILD)/phase_tile_slow.lib $(POWER_TILE_BUILD)/phase_tile_typical.lib \
  $(POWER_TILE_BUILD)/phase_tile_fast.lib $(POWER_TILE_BUILD)/phase_tile.lef \
  $(foreach entry,$(POWER_TOP_DEFS) $(POWER_TILE_DEFS),$(lastword $(subst =, ,$(entry)))) \
  $(POWER_CONFIG) $(POWER_TILE_CONFIG)

# the command's typical inputs: the kit's tables and its own copies of the macros' views
power_typical = $(TYPICAL_LIB_FILES) $(wildcard $(1)/power/macro*.lib)
# the slow corner: the flow's tables, with the SRAM's only view, which is typical, and the tile's slow view
power_slow = $(SLOW_LIB_FILES) $(if $(1),$(LIB_DIR)/fakeram_256x64.lib $(POWER_TILE_BUILD)/phase_tile_slow.lib)

power_run = POWER_DB=$(1)/layout/final.odb POWER_SDC=$(1)/power/ports.sdc POWER_ACTIVITY=$(1)/activity/activity.tcl \
  openroad -no_init -no_splash -threads 1 -exit

.PHONY: power-breakdown power-inputs power-replays power-repair-steps
power-inputs:
	@missing=0; for file in $(POWER_INPUTS); do \
	  test -s $$file || { echo "power-breakdown: $$file is missing or empty" >&2; missing=1; }; \
	done; exit $$missing

# OpenROAD sessions, one thread each, as $(call power_session,TABLE,FOLDER,SCRIPT,SETTINGS,INPUTS); a session runs
# again when an input, its script or its settings change
define power_session
$(POWER_OUT)/stamps/$(1): FORCE | power-inputs
	@flow/stamp.sh $$@ $(2)/layout/final.odb $(2)/parasitics/TT.spef $(2)/parasitics/SS.spef $(2)/power/ports.sdc \
	  $(2)/activity/activity.tcl $(wildcard $(2)/power/macro*.lib) flow/power/$(3).tcl flow/power/load.tcl \
	  flow/power/power.mk $(5) -- $(4)

$(POWER_OUT)/$(1).tsv: $(POWER_OUT)/stamps/$(1)
	@mkdir -p $(POWER_OUT)
	$(4) POWER_TABLE=$$@.tmp $(call power_run,$(2)) flow/power/$(3).tcl > $(POWER_OUT)/$(1).log 2>&1 \
	  || { tail -n 20 $(POWER_OUT)/$(1).log; exit 1; }
	mv $$@.tmp $$@
endef

# at the typical corner: the sinks' clock pins, every SLVT cell on LVT, every scan flop on the smallest size and
# every cell on its master before placement; at the slow corner: setup slack through each cell in the functional
# mode, as the command reads it, and leakage
power_top_typical = POWER_LIBERTY="$(call power_typical,$(POWER_SIGNOFF))" POWER_SPEF=$(POWER_SIGNOFF)/parasitics/TT.spef
power_tile_typical = POWER_LIBERTY="$(call power_typical,$(POWER_TILE_SIGNOFF))" \
  POWER_SPEF=$(POWER_TILE_SIGNOFF)/parasitics/TT.spef
$(eval $(call power_session,clock_pins.top,$(POWER_SIGNOFF),clock_pins,$(power_top_typical)))
$(eval $(call power_session,clock_pins.tile,$(POWER_TILE_SIGNOFF),clock_pins,$(power_tile_typical)))
$(eval $(call power_session,slvt_swap.top,$(POWER_SIGNOFF),swap,$(power_top_typical) POWER_SWAP=lvt))
$(eval $(call power_session,slvt_swap.tile,$(POWER_TILE_SIGNOFF),swap,$(power_tile_typical) POWER_SWAP=lvt))
$(eval $(call power_session,flop_swap.top,$(POWER_SIGNOFF),swap,$(power_top_typical) POWER_SWAP=x1))
$(eval $(call power_session,flop_swap.tile,$(POWER_TILE_SIGNOFF),swap,$(power_tile_typical) POWER_SWAP=x1))
$(eval $(call power_session,size_swap.top,$(POWER_SIGNOFF),swap,$(power_top_typical) \
  POWER_SWAP=$(POWER_START_BUILD)/2_3_scan.def))
$(eval $(call power_session,size_swap.tile,$(POWER_TILE_SIGNOFF),swap,$(power_tile_typical) \
  POWER_SWAP=$(POWER_TILE_BUILD)/2_3_scan.def))
power_top_slow = POWER_LIBERTY="$(call power_slow,macros)" POWER_SPEF=$(POWER_SIGNOFF)/parasitics/SS.spef
power_tile_slow = POWER_LIBERTY="$(call power_slow)" POWER_SPEF=$(POWER_TILE_SIGNOFF)/parasitics/SS.spef
$(eval $(call power_session,slack.top,$(POWER_SIGNOFF),slack,$(power_top_slow) \
  POWER_MODE_SDC=$(POWER_MODE_SDC) POWER_SDC_VARS="$(POWER_SDC_VARS)",$(POWER_CONSTRAINTS)))
$(eval $(call power_session,slack.tile,$(POWER_TILE_SIGNOFF),slack,$(power_tile_slow) \
  POWER_MODE_SDC=$(POWER_TILE_MODE_SDC) POWER_SDC_VARS="$(POWER_SDC_VARS)",$(POWER_CONSTRAINTS)))
$(eval $(call power_session,leakage_ss.top,$(POWER_SIGNOFF),leakage_ss,$(power_top_slow)))
$(eval $(call power_session,leakage_ss.tile,$(POWER_TILE_SIGNOFF),leakage_ss,$(power_tile_slow)))
POWER_TABLES = $(foreach table,clock_pins slvt_swap flop_swap size_swap slack leakage_ss,$(POWER_OUT)/$(table).top.tsv \
  $(POWER_OUT)/$(table).tile.tsv)

# each level's repair stages replayed with that level's own settings
power-replays: | power-inputs
	$(MAKE) -f Makefile -f flow/power/power.mk LEVEL=dingo_cpr REPLAY_BUILD=$(POWER_START_BUILD) \
	  REPLAY_OUT=$(POWER_OUT)/replay/top REPLAY_STAGES="$(POWER_TOP_REPLAYS)" power-repair-steps
	$(MAKE) -f Makefile -f flow/power/power.mk LEVEL=phase_tile REPLAY_BUILD=$(POWER_TILE_BUILD) \
	  REPLAY_OUT=$(POWER_OUT)/replay/tile REPLAY_STAGES="$(POWER_TILE_REPLAYS)" power-repair-steps

power-breakdown: $(POWER_TABLES) power-replays | power-inputs
	python3 flow/power/breakdown.py \
	  --top $(POWER_SIGNOFF) --tile $(POWER_TILE_SIGNOFF) --config $(POWER_CONFIG) --tile-config $(POWER_TILE_CONFIG) \
	  --top-defs $(POWER_TOP_DEFS) --tile-defs $(POWER_TILE_DEFS) --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --clock-pins $(POWER_OUT)/clock_pins.top.tsv --tile-clock-pins $(POWER_OUT)/clock_pins.tile.tsv \
	  --leakage $(POWER_OUT)/leakage_ss.top.tsv --tile-leakage $(POWER_OUT)/leakage_ss.tile.tsv \
	  --slvt-swap $(POWER_OUT)/slvt_swap.top.tsv --tile-slvt-swap $(POWER_OUT)/slvt_swap.tile.tsv \
	  --flop-swap $(POWER_OUT)/flop_swap.top.tsv --tile-flop-swap $(POWER_OUT)/flop_swap.tile.tsv \
	  --size-swap $(POWER_OUT)/size_swap.top.tsv --tile-size-swap $(POWER_OUT)/size_swap.tile.tsv \
	  --slack $(POWER_OUT)/slack.top.tsv --tile-slack $(POWER_OUT)/slack.tile.tsv \
	  --replays $(POWER_TOP_REPLAYS:%=$(POWER_OUT)/replay/top/%.names) \
	  --tile-replays $(POWER_TILE_REPLAYS:%=$(POWER_OUT)/replay/tile/%.names) \
	  --output $(POWER_OUT)/breakdown.txt.tmp
	mv $(POWER_OUT)/breakdown.txt.tmp $(POWER_OUT)/breakdown.txt
	@cat $(POWER_OUT)/breakdown.txt

# one level's repair stages replayed step by step on their input databases, to see what each step names the cells
# that it adds; the top reads the tile views of the build that it replays.
# 3_1_place_kept places without the placement's own buffering and sizing, and repairs after it.
REPLAY_BUILD ?= $(BUILD)
REPLAY_OUT ?= $(POWER_OUT)/replay/$(LEVEL)
REPLAY_STAGES ?= $(POWER_TOP_REPLAYS)
replay_views = $(if $(MACRO_VIEWS),SLOW_MACRO_LIB_FILES="$(sram_lib) $(POWER_TILE_BUILD)/phase_tile_slow.lib" \
  FAST_MACRO_LIB_FILES="$(sram_lib) $(POWER_TILE_BUILD)/phase_tile_fast.lib" \
  TYPICAL_MACRO_LIB_FILES="$(sram_lib) $(POWER_TILE_BUILD)/phase_tile_typical.lib" \
  ADDITIONAL_LEFS="$(filter-out %/phase_tile.lef,$(ADDITIONAL_LEFS)) $(POWER_TILE_BUILD)/phase_tile.lef")

replay_input = $(shell echo $(POWER_START_STAGES) | tr ' ' '\n' | grep -B1 -x $(1:_kept=) | head -n 1)
replay_settings = flow/power/repair_steps.tcl $(SETTINGS) $(LAYOUT_SCRIPTS) flow/$(LEVEL)/backend.mk tools/backend.mk \
  $(BACKEND_HOOK) flow/scripts/backend.tcl $(if $(MACRO_VIEWS),$(POWER_TILE_BUILD)/phase_tile_slow.lib \
  $(POWER_TILE_BUILD)/phase_tile_fast.lib $(POWER_TILE_BUILD)/phase_tile_typical.lib $(POWER_TILE_BUILD)/phase_tile.lef)

power-repair-steps: $(REPLAY_STAGES:%=$(REPLAY_OUT)/%.names)

# stamps are kept between runs, though a pattern makes them
.PRECIOUS: $(REPLAY_OUT)/stamps/%
$(REPLAY_OUT)/stamps/%: FORCE
	@test "$(call replay_input,$*)" != "$(*:_kept=)" -a -n "$(call replay_input,$*)" \
	  || { echo "power-repair-steps: no stage before $*" >&2; exit 1; }
	@flow/stamp.sh $@ $(REPLAY_BUILD)/$(call replay_input,$*).odb $(if $(filter %_kept,$*),,$(REPLAY_BUILD)/$*.def) \
	  $(replay_settings)

$(REPLAY_OUT)/%.names: private NUM_CORES = 2
$(REPLAY_OUT)/%.names: $(REPLAY_OUT)/stamps/%
	@mkdir -p $(REPLAY_OUT)
	$(replay_views) LAYOUT_INPUT=$(REPLAY_BUILD)/$(call replay_input,$*).odb LAYOUT_OUTPUT=$(REPLAY_OUT)/$* \
	  LAYOUT_REPORTS=$(REPLAY_OUT) REPLAY_STAGE=$* REPLAY_REPORT=$(REPLAY_OUT)/$*.tsv REPLAY_NAMES=$@.tmp \
	  REPLAY_DEF=$(if $(filter %_kept,$*),,$(REPLAY_BUILD)/$*.def) \
	  $(call layout,flow/power/repair_steps.tcl,$(REPLAY_OUT)/$*.log) > /dev/null \
	  || { tail -n 20 $(REPLAY_OUT)/$*.log; exit 1; }
	@grep against_stage $(REPLAY_OUT)/$*.tsv || true
	mv $@.tmp $@

endif
