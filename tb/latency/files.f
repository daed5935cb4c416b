rtl/dingo_pkg.sv
-y rtl/common
-y rtl/top
-y rtl/tile
-y tb/models
+libext+.sv+.v
tb/latency/latency_tb.sv
