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
--- a/tb/four_state/dingo_cpr.sv
+++ b/tb/four_state/dingo_cpr.sv
@@ -13,6 +13,7 @@
   localparam int BURST_WORDS = 24;
   localparam int DELAY = 273;
   localparam int END_EDGE = START_EDGE + DELAY + BURST_WORDS + 40;
+  localparam int SLIPS_EDGE = END_EDGE - 20;
 
   logic        clk;
   logic        rst_n;
@@ -101,7 +102,7 @@
       rst_n = edge_number + 1 >= RESET_EDGES;
       axi_rst_n = edge_number + 1 >= RESET_EDGES;
 
-      // CTRL.ENABLE, then a read of CTRL
+      // CTRL.ENABLE, then reads of CTRL and, once the burst has left, SLIPS
       if (write_accepted) begin
         axi_awvalid = 0;
         axi_wvalid = 0;
@@ -114,9 +115,9 @@
       end
       if (read_accepted)
         axi_arvalid = 0;
-      else if (edge_number == READ_EDGE) begin
+      else if (edge_number == READ_EDGE || edge_number == SLIPS_EDGE) begin
         axi_arvalid = 1;
-        axi_araddr = 8'h00;
+        axi_araddr = edge_number == SLIPS_EDGE ? 8'h48 : 8'h00;
       end
 
       // one short burst of random symbols
@@ -140,6 +141,8 @@
   int burst_words = 0;
   int responses = 0;
   bit failed = 0;
+  bit slips_seen = 0;
+  logic [31:0] slips;
 
   initial begin : check
     logic [1:0] value [CONTROLS];
@@ -166,6 +169,10 @@
         burst_words += dm_valid === 1'b1;
         responses += (axi_bvalid === 1'b1) + (axi_rvalid === 1'b1);
       end
+      if (edge_number > SLIPS_EDGE && axi_rvalid === 1'b1 && !slips_seen) begin
+        slips = axi_rdata;
+        slips_seen = 1;
+      end
       if (edge_number == END_EDGE)
         break;
     end
@@ -181,6 +188,15 @@
     end
     $display("%0d burst words of %0d on dm_*, %0d cycles with a write or read response", burst_words,
              BURST_WORDS, responses);
+    if (!slips_seen) begin
+      $display("SLIPS: no read response after edge %0d", SLIPS_EDGE);
+      failed = 1;
+    end else if ($isunknown(slips)) begin
+      $display("SLIPS: X or Z in the read after edge %0d, 0x%08h", SLIPS_EDGE, slips);
+      failed = 1;
+    end else begin
+      $display("SLIPS: %0d after the burst", slips);
+    end
     if (failed)
       $error("FOUR-STATE FAIL");
     else
