# The SLIPS ECO (release 1.4): release 1.3's top with the patched copy of its sources. Synthesis reads the copy
# with the frozen script and settings; the layout starts from release 1.3's routed top (eco/slips/eco.mk).
include flow/dingo_cpr/settings.mk
export DESIGN_JSON = designs/dingo_cpr_slips.json
SIGNOFF_NAME = dingo_cpr_slips

# own checks read the patched copy's benches and RTL
FOUR_STATE_BENCH = build/eco_slips/tb/four_state/dingo_cpr.sv
LATENCY_FILES = build/eco_slips/tb/latency/files.f
LATENCY_OUT = build/latency_slips
SURVIVOR_SOURCE = build/eco_slips
