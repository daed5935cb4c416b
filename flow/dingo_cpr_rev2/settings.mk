# The top's second layout (release 1.5): release 1.4's function, from the patched copy that the SLIPS ECO's synthesis
# reads, synthesized whole with the same script and laid out again on release 1.3's floorplan, grid and clock scripts.
include flow/dingo_cpr/settings.mk
export DESIGN_JSON = designs/dingo_cpr_rev2.json
SIGNOFF_NAME = dingo_cpr_rev2

# own checks read the patched copy's benches and RTL
FOUR_STATE_BENCH = build/eco_slips/tb/four_state/dingo_cpr.sv
LATENCY_FILES = build/eco_slips/tb/latency/files.f
LATENCY_OUT = build/latency_rev2
SURVIVOR_SOURCE = build/eco_slips

# floorplan: release 1.3's, with every signal pin at its released place
export FLOORPLAN_TCL = flow/dingo_cpr_rev2/floorplan.tcl
export FLOORPLAN_BASE = flow/dingo_cpr/floorplan.tcl
export PIN_FILE = flow/dingo_cpr_rev2/pins.txt

# scan: no pin moves, and each chain ends on the flop nearest its scan output
export SCAN_PINS = fixed

# timing of every repair on the tables alone, as the stage reports and sign-off read it
export AIM_FITTED = off

# spare cells, placed and fixed ahead of global placement
SPARES_TCL = flow/dingo_cpr_rev2/spares.tcl
include flow/dingo_cpr_rev2/spares.mk
