--- a/rtl/top/unwrap.sv
+++ b/rtl/top/unwrap.sv
@@ -15,7 +15,8 @@
   input  logic [SYMBOLS-1:0][OUT_BITS-1:0]   winner_q,
 
   output logic [SYMBOLS-1:0][OUT_BITS-1:0]   symbol_i,
-  output logic [SYMBOLS-1:0][OUT_BITS-1:0]   symbol_q
+  output logic [SYMBOLS-1:0][OUT_BITS-1:0]   symbol_q,
+  output logic [SYMBOLS-1:0]                 step_flags
 );
 
   localparam int HALF = NUM_TILES / 2;
@@ -85,6 +86,13 @@
     end
   end
 
+  // step flags of the word, registered with the unwrap register and counted
+  // in the next cycle, so that no existing path gains logic; zeros without a word
+  always_ff @(posedge clk) begin
+    for (int j = 0; j < SYMBOLS; j++)
+      step_flags[j] <= valid && turn[j] != 2'd0;
+  end
+
   // unwrap register
   clock_gate u_gate (
     .clk       (clk),
--- a/rtl/top/status_counters.sv
+++ b/rtl/top/status_counters.sv
@@ -1,4 +1,6 @@
-module status_counters (
+module status_counters
+  import dingo_pkg::*;
+(
   input  logic        clk,
   input  logic        reset,
 
@@ -6,16 +8,20 @@
   input  logic        count_delivered,
   input  logic        count_dropped,
   input  logic        count_aborted,
-  input  logic [3:0]  clear_request,
+  input  logic [SYMBOLS-1:0] step_flags,
+  input  logic [4:0]  clear_request,
 
   output logic [31:0] bursts_in,
   output logic [31:0] bursts_out,
   output logic [31:0] dropped,
-  output logic [31:0] aborted
+  output logic [31:0] aborted,
+  output logic [31:0] slips
 );
 
-  logic [3:0]       clear_seen;
-  logic [3:0]       clear;
+  logic [4:0]       clear_seen;
+  logic [4:0]       clear;
+  logic [3:0]       step_count;
+  logic [31:0]      slip_count;
   logic [3:0]       event_seen;
   logic [3:0][31:0] count;
 
@@ -53,4 +59,23 @@
   assign dropped = count[2];
   assign aborted = count[3];
 
+  // quarter-turn steps, 0 to 8 a cycle from the registered flags;
+  // the clear acts first, then the steps count
+  always_comb begin
+    step_count = '0;
+    for (int j = 0; j < SYMBOLS; j++)
+      step_count = step_count + 4'(step_flags[j]);
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset)
+      slip_count <= '0;
+    else if (clear[4])
+      slip_count <= 32'(step_count);
+    else
+      slip_count <= slip_count + 32'(step_count);
+  end
+
+  assign slips = slip_count;
+
 endmodule
--- a/rtl/top/reg_file.sv
+++ b/rtl/top/reg_file.sv
@@ -29,12 +29,13 @@
   input  logic [19:0]  last_freq,
   input  logic [19:0]  last_theta,
   input  logic [1:0]   last_quadrant,
+  input  logic [31:0]  slips,
 
   output logic         ctrl_enable,
   output logic         ctrl_bypass,
   output logic [19:0]  fixed_freq,
   output logic [255:0] pattern,
-  output logic [3:0]   clear_request
+  output logic [4:0]   clear_request
 );
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
@@ -52,6 +53,7 @@
   localparam logic [5:0] ADDR_ABORTED = 6'h0F;
   localparam logic [5:0] ADDR_LAST_FREQ = 6'h10;
   localparam logic [5:0] ADDR_LAST_PHASE = 6'h11;
+  localparam logic [5:0] ADDR_SLIPS = 6'h12;
 
   logic        address_held;
   logic        data_held;
@@ -160,7 +162,7 @@
     if (axi_reset)
       clear_request <= '0;
     else if (write_accept && write_word == ADDR_CLEAR && write_strobe[0])
-      clear_request <= write_data[3:0];
+      clear_request <= write_data[4:0];
     else
       clear_request <= '0;
   end
@@ -172,7 +174,7 @@
       bad_write <= 1'b0;
     end else if (write_accept) begin
       axi_bvalid <= 1'b1;
-      bad_write <= write_word > ADDR_LAST_PHASE;
+      bad_write <= write_word > ADDR_SLIPS;
     end else if (axi_bready) begin
       axi_bvalid <= 1'b0;
     end
@@ -204,6 +206,7 @@
       ADDR_ABORTED: read_value = core_reset ? '0 : aborted;
       ADDR_LAST_FREQ: read_value = core_reset ? '0 : {12'd0, last_freq};
       ADDR_LAST_PHASE: read_value = core_reset ? '0 : {10'd0, last_quadrant, last_theta};
+      ADDR_SLIPS: read_value = core_reset ? '0 : slips;
       default: read_mapped = 1'b0;
     endcase
   end
--- a/rtl/top/dingo_cpr.sv
+++ b/rtl/top/dingo_cpr.sv
@@ -66,7 +66,9 @@
   logic         ctrl_bypass;
   logic [19:0]  fixed_freq;
   logic [255:0] pattern;
-  logic [3:0]   clear_request;
+  logic [4:0]   clear_request;
+  logic [31:0]  slips;
+  logic [SYMBOLS-1:0] step_flags;
   logic [31:0]  bursts_in;
   logic [31:0]  bursts_out;
   logic [31:0]  dropped;
@@ -104,6 +106,7 @@
     .last_freq     (last_freq),
     .last_theta    (last_theta),
     .last_quadrant (last_quadrant),
+    .slips         (slips),
     .ctrl_enable   (ctrl_enable),
     .ctrl_bypass   (ctrl_bypass),
     .fixed_freq    (fixed_freq),
@@ -156,11 +159,13 @@
     .count_delivered (count_delivered),
     .count_dropped   (count_dropped),
     .count_aborted   (count_aborted),
+    .step_flags      (step_flags),
     .clear_request   (clear_request),
     .bursts_in       (bursts_in),
     .bursts_out      (bursts_out),
     .dropped         (dropped),
-    .aborted         (aborted)
+    .aborted         (aborted),
+    .slips           (slips)
   );
 
   // burst parameters and estimator
@@ -451,7 +456,8 @@
     .winner_i       (winner_i),
     .winner_q       (winner_q),
     .symbol_i       (symbol_i),
-    .symbol_q       (symbol_q)
+    .symbol_q       (symbol_q),
+    .step_flags     (step_flags)
   );
 
   output_stage u_output_stage (
