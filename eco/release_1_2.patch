diff --git a/rtl/wcb.sv b/rtl/wcb.sv
index 1ec0290..4b5db7c 100644
--- a/rtl/wcb.sv
+++ b/rtl/wcb.sv
@@ -5,11 +5,15 @@
 `ifndef WCB_PACE_HOLD
 `define WCB_PACE_HOLD 0
 `endif
+`ifndef WCB_PACE_LIMIT
+`define WCB_PACE_LIMIT 8
+`endif
 
 module wcb #(
   parameter int ENTRIES     = 96,
   parameter int HIT_RESERVE = `WCB_HIT_RESERVE,  // free hit slots below which bisnp_ready falls
-  parameter bit PACE_HOLD   = `WCB_PACE_HOLD     // response pacing holds bisnp_ready low until a hit is loaded
+  parameter bit PACE_HOLD   = `WCB_PACE_HOLD,    // response pacing holds bisnp_ready low until a hit is loaded
+  parameter int PACE_LIMIT  = `WCB_PACE_LIMIT    // hit drains ahead of a waiting closed line before bisnp_ready falls
 ) (
   // clock, reset and test
   input  logic         clk,
@@ -222,7 +226,8 @@ module wcb #(
   wcb_order #(
     .ENTRIES     (ENTRIES),
     .HIT_SLOTS   (HIT_SLOTS),
-    .HIT_RESERVE (HIT_RESERVE)
+    .HIT_RESERVE (HIT_RESERVE),
+    .PACE_LIMIT  (PACE_LIMIT)
   ) u_order (
     .clk          (clk),
     .rst          (rst),
diff --git a/rtl/wcb_order.sv b/rtl/wcb_order.sv
index dd9d796..d3f29e6 100644
--- a/rtl/wcb_order.sv
+++ b/rtl/wcb_order.sv
@@ -3,7 +3,8 @@ module wcb_order #(
   parameter int ENTRIES     = 96,
   parameter int EB          = $clog2(ENTRIES),
   parameter int HIT_SLOTS   = 8,
-  parameter int HIT_RESERVE = 4
+  parameter int HIT_RESERVE = 4,
+  parameter int PACE_LIMIT  = 8
 ) (
   input  logic                       clk,
   input  logic                       rst,
@@ -53,7 +54,15 @@ module wcb_order #(
 );
 
   localparam int GROUPS    = (2 * ENTRIES + 7) / 8;
-  localparam int PACE_WAIT = 8;
+  localparam int PACE_BITS = 4;
+
+  // PARAMETER CHECKS
+  if (HIT_RESERVE < 3 || HIT_RESERVE > HIT_SLOTS) begin : g_bad_hit_reserve
+    $fatal(1, "HIT_RESERVE %0d is outside 3 to %0d", HIT_RESERVE, HIT_SLOTS);
+  end
+  if (PACE_LIMIT < 1 || PACE_LIMIT > 2 ** PACE_BITS) begin : g_bad_pace_limit
+    $fatal(1, "PACE_LIMIT %0d is outside 1 to %0d", PACE_LIMIT, 2 ** PACE_BITS);
+  end
 
   // FUNCTIONS
   // Bit i of the result is the OR of v[i-1:0]: eight-bit groups first, then
@@ -197,21 +206,27 @@ module wcb_order #(
   // DRAIN PACING
   // Counts cycles in which a hit took the drain while another closed entry
   // was eligible. The snoop port then pauses for one cycle.
-  logic [2:0] starve_count_q;
-  logic       starve_event;
+  // The count restarts when the drop fires, since it no longer rolls over at
+  // the limit.
+  logic [PACE_BITS-1:0] starve_count_q;
+  logic                 starve_event;
+  logic                 starve_limit;
 
   assign starve_event = sel_fire & any_hit & any_other;
+  assign starve_limit = starve_count_q == PACE_BITS'(PACE_LIMIT - 1);
 
   always_ff @(posedge clk) begin
     if (rst) begin
       starve_count_q <= '0;
       pace_drop      <= 1'b0;
     end else begin
-      pace_drop <= starve_event & (starve_count_q == 3'(PACE_WAIT - 1));
+      pace_drop <= starve_event & starve_limit;
       if (sel_fire && !any_hit) begin
         starve_count_q <= '0;
+      end else if (starve_event && starve_limit) begin
+        starve_count_q <= '0;
       end else if (starve_event) begin
-        starve_count_q <= starve_count_q + 3'd1;
+        starve_count_q <= starve_count_q + PACE_BITS'(1);
       end
     end
   end
