# the ECO's final stage reads its own last stage, with release 1.3's top's settings and the ECO's layout scripts
include flow/dingo_cpr/backend.mk
include eco/slips/eco.mk
FINAL_INPUT = $(BUILD)/eco_7_fill.odb
