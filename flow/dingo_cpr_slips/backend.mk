# the ECO's final stage reads its own last stage, with release 1.3's top's settings and the ECO's layout scripts
include flow/dingo_cpr/backend.mk
include eco/slips/eco.mk
FINAL_INPUT = $(BUILD)/eco_7_fill.odb

# placement of the new cells
# The slip counter's flops are held between the status counters (x about 190 um) and the unwrap (x about 450 um),
# since the count path from the step flags through the popcount and the 32-bit add has one core cycle while the read
# into the register file has fewer levels. Next to the unwrap the ungated leaves of the clock tree have room for about
# 40 fF of new load in all, too little for 41 registers, so the region reaches west to x = 300 um.
export ECO_PLACE_REGIONS = u_status_counters.slip_count*@300,56,440,100
# sweeps that draw each new gate to the middle of its nets, between the placed pins and the held registers
export ECO_PLACE_SWEEPS = 40

# leaves of the routed tree for the new registers, judged on the start's own extraction, since the new cells' pins
# under old wires stop a new extraction until the ECO is routed
export ECO_START_SPEF = $(ECO_START)/6_final.spef
# no tree buffer may be resized, so a leaf's foreseen sink slew stays this far under CTS_MAX_SLEW
export ECO_LEAF_SLEW_MARGIN = 5
# clock wire of the routed leaves, 1,690.6 fF on 10,870 um in the start's extraction
export ECO_LEAF_WIRE_CAP = 0.156
