--- a/tb/dingo_tb.sv
+++ b/tb/dingo_tb.sv
@@ -162,7 +162,7 @@
       $display("no +period_ns given, using 0.8889 ns");
       period_ns = 0.8889;
     end
-    folder = {"tests/cases/", case_name, "/"};
+    folder = {"build/eco_slips/tests/cases/", case_name, "/"};
 
     foreach (stim[c]) stim[c] = '1;
     foreach (expected[c]) expected[c] = '1;
