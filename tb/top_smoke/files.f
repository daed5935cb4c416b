rtl/dingo_pkg.sv
-y rtl/common
-y rtl/top
-y rtl/tile
-y tb/models
+libext+.sv+.v
tb/top_smoke/top_smoke_tb.sv
