`verilator_config

// top chain 0 runs through the axi_clk registers, which are stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dingo_cpr.sv" -match "*scan_in*"

// the two low address bits are ignored, as AXI4-Lite allows
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/reg_file.sv" -match "*axi_awaddr*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/reg_file.sv" -match "*axi_araddr*"

// the final selection level passes no metric on
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/phase_select.sv" -match "*'metric'*"

// the clock gate cell model is a latch by design
lint_off -rule LATCH -file "*tb/models/ICGx1_ASAP7_75t_L.v"

// widths in the shared package that the top does not need
lint_off -rule UNUSEDPARAM -file "*rtl/dingo_pkg.sv"
