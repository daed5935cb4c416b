# group content, as kind:master:count; the mux is the AO22 with its own select inverter, since the kit has no mux
export SPARE_CELLS = nand2:NAND2x1_ASAP7_75t_L:2 nor2:NOR2x1_ASAP7_75t_L:2 xor2:XOR2x1_ASAP7_75t_L:1 \
  ao21:AO21x1_ASAP7_75t_L:2 mux:AO22x1_ASAP7_75t_L:1 muxinv:INVx1_ASAP7_75t_L:1 inv:INVx2_ASAP7_75t_L:2 \
  buf:BUFx2_ASAP7_75t_L:1
export SPARE_FLOPS = 2
export SPARE_GROUP_ROWS = 2

# inputs of these kinds go to the tie-high cell and all others to the tie-low cell, the state in which each gate leaks
# least at TT: NOR2x1 287 pW against 1,042 with its inputs low, AO21x1 691 against 1,196, NAND2x1 378 low against 975
export SPARE_TIE_HIGH = nor2 ao21

# spine: one row of groups along the middle at an even pitch in um, on core_clk
export SPARE_PITCH = 40
export SPARE_CLOCK = clk

# denser groups near the logic that functional changes reach most often, as module, box (x0 y0 x1 y1 in um),
# pitch in um and clock port; each box spans the 10th to 90th percentile of the x and y of the module's registers
# in release 1.4's final placement (make-signoff-5)

# 363 registers, centroid 173.8 87.9, the only axi_clk logic
export SPARE_REGION_REG_FILE = u_reg_file 164.00 71.82 183.06 99.63 12 axi_clk
# 165 registers, centroid 213.1 95.3, a long strip under the north tiles
export SPARE_REGION_STATUS_COUNTERS = u_status_counters 186.41 86.40 299.11 101.79 20 clk
# 15 registers, centroid 200.7 75.0
export SPARE_REGION_OUTPUT_SEQUENCER = u_output_sequencer 168.16 68.58 196.13 77.76 20 clk
# 126 registers, centroid 455.7 69.9
export SPARE_REGION_UNWRAP = u_unwrap 446.85 61.29 467.96 85.32 12 clk
# 100 registers, centroid 646.4 66.4, against the east edge beside the dm_ pins
export SPARE_REGION_OUTPUT_STAGE = u_output_stage 644.33 58.86 648.32 73.17 8 clk
