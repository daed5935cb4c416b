`verilator_config

// the package also serves the top, so the tile reads only part of it
lint_off -rule UNUSEDPARAM -file "*rtl/dingo_pkg.sv"

// scan_in is left open until the chains are stitched in layout
lint_off -rule UNUSEDSIGNAL -file "*rtl/tile/phase_tile.sv" -match "*scan_in*"

// the clock gate model holds its enable in a latch, as the cell does
lint_off -rule LATCH -file "*tb/models/ICGx1_ASAP7_75t_L.v"
