diff --git a/rtl/wcb_regs.sv b/rtl/wcb_regs.sv
index 7094c9a..8f66d8f 100644
--- a/rtl/wcb_regs.sv
+++ b/rtl/wcb_regs.sv
@@ -231,15 +231,11 @@ module wcb_regs #(
       pending  <= '0;
       err_req  <= 1'b0;
       err_busy <= 1'b0;
-      tx_flags <= '0;
-      tx_rec   <= 1'b0;
     end else begin
       err_busy <= err_req | (pending != 3'b000);
 
       if (err_send) begin
         err_req  <= 1'b1;
-        tx_flags <= pending;
-        tx_rec   <= rec_held;
         pending  <= error_new;
       end else begin
         pending <= pending | error_new;
@@ -258,6 +254,16 @@ module wcb_regs #(
     end
   end
 
+  // The flags and record offered to the APB side are left out of the reset.
+  // A core reset clears err_req while its synchronized copy may still be
+  // taken, so they change only when a new transfer starts.
+  always_ff @(posedge clk) begin
+    if (err_send && !(rst || apb_rst_sync)) begin
+      tx_flags <= pending;
+      tx_rec   <= rec_held;
+    end
+  end
+
   // The record only changes while no transfer holds it.
   always_ff @(posedge clk) begin
     if (error_capture) begin
diff --git a/rtl/wcb_snoop.sv b/rtl/wcb_snoop.sv
index d3690d2..4c4e002 100644
--- a/rtl/wcb_snoop.sv
+++ b/rtl/wcb_snoop.sv
@@ -152,21 +152,31 @@ module wcb_snoop #(
 
   // BIRSP REGISTER
   // Misses go first. A ready hit response takes the register only when no
-  // miss waits.
+  // miss waits. The search for a ready hit starts above the slot loaded
+  // last, because new hits take the lowest free slot and would otherwise
+  // pass an older ready response in a higher slot at every load.
   logic                 rsp_valid_q;
   logic                 rsp_load;
   logic                 hit_any;
+  logic [HIT_SLOTS-1:0] hit_above_q;   // slots above the one loaded last
+  logic [HIT_SLOTS-1:0] hit_wrap;
+  logic [HIT_SLOTS-1:0] hit_next;
   logic [HIT_SLOTS-1:0] hit_first;
   logic [11:0]          hit_tag;
   logic                 hit_block;
 
   always_comb begin
-    hit_first = '0;
+    hit_wrap = '0;
+    hit_next = '0;
     for (int s = HIT_SLOTS - 1; s >= 0; s--) begin
       if (slot_ready[s]) begin
-        hit_first = HIT_SLOTS'(1) << s;
+        hit_wrap = HIT_SLOTS'(1) << s;
+      end
+      if (slot_ready[s] && hit_above_q[s]) begin
+        hit_next = HIT_SLOTS'(1) << s;
       end
     end
+    hit_first = |hit_next ? hit_next : hit_wrap;
     hit_tag   = '0;
     hit_block = 1'b0;
     for (int s = 0; s < HIT_SLOTS; s++) begin
@@ -189,6 +199,14 @@ module wcb_snoop #(
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      hit_above_q <= '1;
+    end else if (|hit_take) begin
+      hit_above_q <= ~(hit_first | (hit_first - HIT_SLOTS'(1)));
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       birsp_tag    <= '0;
