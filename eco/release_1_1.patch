diff --git a/rtl/wcb.sv b/rtl/wcb.sv
index 54b1e8b..1ec0290 100644
--- a/rtl/wcb.sv
+++ b/rtl/wcb.sv
@@ -1,6 +1,15 @@
 // Write-combining buffer of one CXL root port.
+`ifndef WCB_HIT_RESERVE
+`define WCB_HIT_RESERVE 4
+`endif
+`ifndef WCB_PACE_HOLD
+`define WCB_PACE_HOLD 0
+`endif
+
 module wcb #(
-  parameter int ENTRIES = 96
+  parameter int ENTRIES     = 96,
+  parameter int HIT_RESERVE = `WCB_HIT_RESERVE,  // free hit slots below which bisnp_ready falls
+  parameter bit PACE_HOLD   = `WCB_PACE_HOLD     // response pacing holds bisnp_ready low until a hit is loaded
 ) (
   // clock, reset and test
   input  logic         clk,
@@ -211,8 +220,9 @@ module wcb #(
 
   // DRAIN ORDER AND HIT TRACKER
   wcb_order #(
-    .ENTRIES   (ENTRIES),
-    .HIT_SLOTS (HIT_SLOTS)
+    .ENTRIES     (ENTRIES),
+    .HIT_SLOTS   (HIT_SLOTS),
+    .HIT_RESERVE (HIT_RESERVE)
   ) u_order (
     .clk          (clk),
     .rst          (rst),
@@ -249,7 +259,8 @@ module wcb #(
 
   // SNOOP PORT
   wcb_snoop #(
-    .HIT_SLOTS (HIT_SLOTS)
+    .HIT_SLOTS (HIT_SLOTS),
+    .PACE_HOLD (PACE_HOLD)
   ) u_snoop (
     .clk          (clk),
     .rst          (rst),
diff --git a/rtl/wcb_order.sv b/rtl/wcb_order.sv
index 150f64d..dd9d796 100644
--- a/rtl/wcb_order.sv
+++ b/rtl/wcb_order.sv
@@ -1,8 +1,9 @@
 // Drain order and hit tracker, which owes a BIRsp until its lines have left.
 module wcb_order #(
-  parameter int ENTRIES   = 96,
-  parameter int EB        = $clog2(ENTRIES),
-  parameter int HIT_SLOTS = 8
+  parameter int ENTRIES     = 96,
+  parameter int EB          = $clog2(ENTRIES),
+  parameter int HIT_SLOTS   = 8,
+  parameter int HIT_RESERVE = 4
 ) (
   input  logic                       clk,
   input  logic                       rst,
@@ -52,7 +53,6 @@ module wcb_order #(
 );
 
   localparam int GROUPS    = (2 * ENTRIES + 7) / 8;
-  localparam int SLOTS_MIN = 4;
   localparam int PACE_WAIT = 8;
 
   // FUNCTIONS
@@ -236,7 +236,7 @@ module wcb_order #(
     end
   end
 
-  assign slots_low  = free_slots < 4'(SLOTS_MIN);
+  assign slots_low  = free_slots < 4'(HIT_RESERVE);
   assign slot_ready = slot_valid_q & ~slot_owed;
 
   // S1 RESPONSE
diff --git a/rtl/wcb_snoop.sv b/rtl/wcb_snoop.sv
index efa510a..d3690d2 100644
--- a/rtl/wcb_snoop.sv
+++ b/rtl/wcb_snoop.sv
@@ -1,6 +1,7 @@
 // Snoop port: BISnp input register, miss queue and BIRsp register.
 module wcb_snoop #(
-  parameter int HIT_SLOTS = 8
+  parameter int HIT_SLOTS = 8,
+  parameter bit PACE_HOLD = 1'b0
 ) (
   input  logic                       clk,
   input  logic                       rst,
@@ -205,19 +206,24 @@ module wcb_snoop #(
 
   // RESPONSE PACING
   // Counts cycles in which a miss took the register over a ready hit
-  // response. At the eighth the snoop port pauses for one cycle.
+  // response. At the eighth the snoop port pauses for one cycle. With
+  // PACE_HOLD the port pauses from the seventh until a hit response is
+  // loaded, because a one-cycle pause can fall where the BIRsp register
+  // cannot load and leave the hit waiting for good.
   logic [2:0] hit_wait_q;
   logic       hit_wait_event;
+  logic       hit_wait_full;
 
   assign hit_wait_event = miss_pop & hit_any;
-  assign pace_hit       = hit_wait_event & (hit_wait_q == 3'(PACE_WAIT - 1));
+  assign hit_wait_full  = hit_wait_q == 3'(PACE_WAIT - 1);
+  assign pace_hit       = PACE_HOLD ? hit_wait_full & hit_any : hit_wait_event & hit_wait_full;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       hit_wait_q <= '0;
     end else if (|hit_take) begin
       hit_wait_q <= '0;
-    end else if (hit_wait_event) begin
+    end else if (hit_wait_event && !(PACE_HOLD && hit_wait_full)) begin
       hit_wait_q <= hit_wait_q + 3'd1;
     end
   end
diff --git a/tb/wcb_tb.sv b/tb/wcb_tb.sv
index a87eead..3ed5fd5 100644
--- a/tb/wcb_tb.sv
+++ b/tb/wcb_tb.sv
@@ -41,6 +41,17 @@ module wcb_tb;
   localparam int ENTRIES = 96;
   localparam int ENTRY_FLUSH_DRAIN = ENTRIES + 16;
 
+  // HIT SLOTS
+  // The bench may not read the parameter of the block, so it takes the reserve from the macro
+  // that sets the parameter's default.
+  localparam int HIT_SLOTS = 8;
+`ifdef WCB_HIT_RESERVE
+  localparam int HIT_RESERVE = `WCB_HIT_RESERVE;
+`else
+  localparam int HIT_RESERVE = 4;
+`endif
+  localparam int SLOTS_FILLED = HIT_SLOTS + 3 - HIT_RESERVE;   // back-to-back hits taken with RwD held
+
   // OPCODES
   localparam bit [3:0] SNP_CUR = 4'b0000;
   localparam bit [3:0] SNP_DATA = 4'b0001;
@@ -1864,12 +1875,76 @@ module wcb_tb;
     case_end();
   endtask
 
+  // Every snoop hits an open line written at least STREAM_LEAD edges before, and a fresh line is
+  // written for each snoop, so a hit waits at the port in every cycle. With RwD and BIRsp ready a
+  // hit holds its slot for six cycles, and the reserve alone sets the rate. The window is a whole
+  // number of 11-cycle periods of the steady pattern, so a shift at either end costs at most a
+  // snoop, and the tolerance is two snoops over the window.
+  localparam int STREAM_AHEAD = 16;            // lines written and not yet snooped
+  localparam int STREAM_LEAD = 8;
+  localparam int STREAM_WARMUP = 200;
+  localparam int STREAM_WINDOW = 100 * 11;
+  localparam real STREAM_TOLERANCE = 2.0 / STREAM_WINDOW;
+
+  task automatic case_hit_stream();
+    int serials[$];
+    longint edge_start = -1;
+    longint snoops_start;
+    longint hits_start;
+    int dry = 0;
+    real rate;
+    real expected = HIT_RESERVE == 3 ? 8.0 / 11.0 : 7.0 / 11.0;
+
+    case_begin("hit_stream");
+    check(HIT_RESERVE inside {3, 4}, $sformatf("no hit stream rate is specified for a reserve of %0d", HIT_RESERVE));
+    set_timeout(0);
+    rwd_percent = 100;
+    birsp_percent = 100;
+    for (int step = 0; step < STREAM_WARMUP + STREAM_WINDOW; step++) begin
+      @(negedge clk);
+      if (step == STREAM_WARMUP) begin
+        edge_start = cycle;
+        snoops_start = snoops_total;
+        hits_start = model.hits_accepted;
+      end
+      while (serials.size() < STREAM_AHEAD) begin
+        serials.push_back(write_to(fresh_line(), chunks_be(8'h0F), 0));
+      end
+      while (snoop_queue.size() < 2 && write_edge.exists(serials[0]) && write_edge[serials[0]] <= cycle - STREAM_LEAD) begin
+        void'(send_snoop(line_addr(serial_line[serials[0]]), SNP_INV, 0));
+        void'(serials.pop_front());
+      end
+      if (edge_start >= 0 && snoop_queue.size() < 2) begin
+        dry++;
+      end
+    end
+    @(negedge clk);
+    rate = real'(snoops_total - snoops_start) / real'(cycle - edge_start);
+    $display("FIGURE hit_snoops_per_cycle %0.3f", rate);
+    note($sformatf("hit stream: %0d snoops in %0d cycles with a hit-slot reserve of %0d, %0d of them hits",
+                   snoops_total - snoops_start, cycle - edge_start, HIT_RESERVE, model.hits_accepted - hits_start));
+    check(dry == 0, $sformatf("the stream had no snoop waiting at the port in %0d cycles", dry));
+    check(model.hits_accepted - hits_start == snoops_total - snoops_start,
+          $sformatf("%0d of %0d snoops in the stream missed", snoops_total - snoops_start - (model.hits_accepted - hits_start),
+                    snoops_total - snoops_start));
+    check(rate >= expected - STREAM_TOLERANCE && rate <= expected + STREAM_TOLERANCE,
+          $sformatf("%0.4f hits a cycle with a reserve of %0d, expected %0.4f within %0.4f", rate, HIT_RESERVE, expected,
+                    STREAM_TOLERANCE));
+
+    // the lines written ahead are never snooped
+    serials.delete();
+    drain_all(case_name);
+    set_timeout(TIMEOUT_RESET);
+    case_end();
+  endtask
+
   task automatic run_pacing();
     case_hit_burst_then_misses();
     case_snoop_after_each_write();
     case_hits_with_promotions();
     case_partial_writes_new_lines();
     case_stall_then_misses();
+    case_hit_stream();
   endtask
 
   // ================================================================
@@ -3183,15 +3258,15 @@ module wcb_tb;
   // ================================================================
   // RUN hit_slots
   // ================================================================
-  // RwD is held while seven snoops in a row hit open lines. That is every slot that the reserve
-  // behind bisnp_ready lets S1 take, so the eighth snoop must wait at the port until responses
-  // free slots. Each round changes the entry order of the snooped lines, the block snoops among
-  // them and the way RwD is released. With a closed backlog in the RwD queue the hits all wait in
-  // the hit vector and leave in entry order, not in snoop order.
-  localparam int HIT_SLOTS = 8;
-  localparam int SLOTS_FILLED = 7;
+  // RwD is held while nine snoops hit open lines. With no slot freed the port takes SLOTS_FILLED
+  // of them back to back (seven at a reserve of 4, all eight slots at 3), and the rest wait at
+  // the port until responses free slots. Each round changes the entry order of the snooped lines,
+  // the block snoops among them and the way RwD is released. With a closed backlog in the RwD
+  // queue the hits all wait in the hit vector and leave in entry order, not in snoop order.
+  localparam int ROUND_SNOOPS = HIT_SLOTS + 1;
   localparam int BACKLOG_LINES = 8;
   localparam int SWEEP_STEP = 17;              // coprime with every allowed ENTRIES
+  localparam int ROUND_PAUSE = 6;              // edges that let bisnp_ready settle within a round
 
   task automatic shuffle_lines(ref line_t lines[$]);
     for (int i = lines.size() - 1; i > 0; i--) begin
@@ -3202,42 +3277,93 @@ module wcb_tb;
     end
   endtask
 
-  task automatic hit_slot_round(int round, bit backlog, int release_percent, int order_kind, bit [7:0] block_mask,
-                                int block_size, int shared_at, int allocations = 0);
-    line_t owed[HIT_SLOTS][$];
-    bit [45:0] addr[HIT_SLOTS];
-    bit [3:0] opcode[HIT_SLOTS];
-    int tags[HIT_SLOTS];
-    longint left[HIT_SLOTS];
-    bit ranked[HIT_SLOTS];
+  // bisnp_ready after edge k while no slot is freed: high when at least HIT_RESERVE slots were
+  // free in the cycle that ends at k, which counts the hits taken up to edge k - 2
+  function automatic int slots_held(longint taken[ROUND_SNOOPS], longint k);
+    int held = 0;
+    foreach (taken[p]) begin
+      if (taken[p] >= 0 && taken[p] <= k - 2) begin
+        held++;
+      end
+    end
+    return held;
+  endfunction
+
+  function automatic bit ready_after(longint taken[ROUND_SNOOPS], longint k);
+    return HIT_SLOTS - slots_held(taken, k) >= HIT_RESERVE;
+  endfunction
+
+  // Snoops are presented from their planned edges on, in order. A snoop is taken at edge e when
+  // the ready after e - 1 is high. With RwD held the ready never rises again, so a refused snoop
+  // and all behind it wait (-1).
+  function automatic void predict_taken(longint planned[ROUND_SNOOPS], output longint taken[ROUND_SNOOPS]);
+    longint next = planned[0];
+    foreach (taken[p]) begin
+      taken[p] = -1;
+    end
+    foreach (planned[p]) begin
+      next = next > planned[p] ? next : planned[p];
+      if (!ready_after(taken, next - 1)) begin
+        return;
+      end
+      taken[p] = next;
+      next++;
+    end
+  endfunction
+
+  task automatic hit_slot_round(int round, bit backlog, int release_percent, int order_kind, bit [8:0] block_mask,
+                                int block_size, int shared_at, int allocations = 0, int pause_after = -1);
+    line_t owed_line[$];
+    int owed_snoop[$];
+    line_t first_line[ROUND_SNOOPS];
+    bit [45:0] addr[ROUND_SNOOPS];
+    bit [3:0] opcode[ROUND_SNOOPS];
+    int tags[ROUND_SNOOPS];
+    longint planned[ROUND_SNOOPS];
+    longint expected[ROUND_SNOOPS];
+    longint taken[ROUND_SNOOPS];
+    longint left[ROUND_SNOOPS];
+    bit ranked[ROUND_SNOOPS];
     line_t written[$];
     string order_text;
     longint at;
+    int ready_errors = 0;
 
     rwd_log.delete();
     rwd_first_valid.delete();
     sync_clk();
 
     // snoop plan
-    for (int p = 0; p < HIT_SLOTS; p++) begin
+    // The owed lines are kept flat, because the simulator mixes up the queues of an array of
+    // more than eight.
+    for (int p = 0; p < ROUND_SNOOPS; p++) begin
       line_t base = fresh_line();
-      owed[p].delete();
       if (p == shared_at) begin
-        owed[p] = owed[p - 3];
-        addr[p] = line_addr(owed[p][0]);
+        foreach (owed_snoop[i]) begin
+          if (owed_snoop[i] == p - 3) begin
+            owed_line.push_back(owed_line[i]);
+            owed_snoop.push_back(p);
+          end
+        end
+        first_line[p] = first_line[p - 3];
+        addr[p] = line_addr(first_line[p]);
         opcode[p] = SNP_DATA;
       end else if (block_mask[p]) begin
         int skip = block_size == 4 ? random_below(4) : -1;
+        first_line[p] = base;
         for (int i = 0; i < block_size; i++) begin
           if (i != skip) begin
-            owed[p].push_back(base + line_t'(i));
+            owed_line.push_back(base + line_t'(i));
+            owed_snoop.push_back(p);
             written.push_back(base + line_t'(i));
           end
         end
         addr[p] = block_addr(base, block_size == 2 ? 2'b01 : 2'(2 + random_below(2)));
         opcode[p] = SNP_CUR_BLK + 4'(random_below(3));
       end else begin
-        owed[p].push_back(base);
+        first_line[p] = base;
+        owed_line.push_back(base);
+        owed_snoop.push_back(p);
         written.push_back(base);
         addr[p] = line_addr(base);
         opcode[p] = 4'(random_below(3));
@@ -3263,25 +3389,43 @@ module wcb_tb;
     end
     idle(12);
 
-    // snoops in back-to-back cycles
+    // snoops in back-to-back cycles, with an optional pause
     at = cycle + 3;
-    for (int p = 0; p < HIT_SLOTS; p++) begin
-      tags[p] = send_snoop(addr[p], opcode[p], at + p);
+    for (int p = 0; p < ROUND_SNOOPS; p++) begin
+      planned[p] = at + p + (pause_after >= 0 && p >= pause_after ? ROUND_PAUSE : 0);
+      tags[p] = send_snoop(addr[p], opcode[p], planned[p]);
     end
-    wait_until_edge(at + 30);
-    for (int p = 0; p < SLOTS_FILLED; p++) begin
-      check(snoop_edge.exists(tags[p]) && snoop_edge[tags[p]] == at + p,
-            $sformatf("round %0d: snoop %0d not accepted at edge %0d with free hit slots", round, p, at + p));
+    predict_taken(planned, expected);
+
+    // bisnp_ready at every edge against the reserve rule
+    while (cycle < at + 30) begin
+      @(negedge clk);
+      foreach (tags[p]) begin
+        taken[p] = snoop_edge.exists(tags[p]) ? snoop_edge[tags[p]] : -1;
+      end
+      if (bisnp_ready !== ready_after(taken, cycle)) begin
+        if (ready_errors == 0) begin
+          check(0, $sformatf("round %0d: bisnp_ready %b after edge %0d with %0d of %0d hit slots free, reserve %0d",
+                             round, bisnp_ready, cycle, HIT_SLOTS - slots_held(taken, cycle), HIT_SLOTS, HIT_RESERVE));
+        end
+        ready_errors++;
+      end
     end
-    check(!snoop_edge.exists(tags[SLOTS_FILLED]),
-          $sformatf("round %0d: snoop port took an eighth hit with one slot free", round));
-    for (int p = 0; p < HIT_SLOTS; p++) begin
+    for (int p = 0; p < ROUND_SNOOPS; p++) begin
+      if (expected[p] >= 0) begin
+        check(taken[p] == expected[p],
+              $sformatf("round %0d: snoop %0d taken at edge %0d, expected at edge %0d with free hit slots", round, p,
+                        taken[p], expected[p]));
+      end else begin
+        check(taken[p] < 0, $sformatf("round %0d: snoop %0d taken at edge %0d with fewer than %0d hit slots free",
+                                      round, p, taken[p], HIT_RESERVE));
+      end
       check(!response_edge.exists(tags[p]), $sformatf("round %0d: snoop %0d answered while RwD was held", round, p));
     end
 
     // release and wait
     rwd_percent = release_percent;
-    for (int p = 0; p < HIT_SLOTS; p++) begin
+    for (int p = 0; p < ROUND_SNOOPS; p++) begin
       wait_response(tags[p], 600, $sformatf("%s round %0d snoop %0d", case_name, round, p));
     end
     rwd_percent = 100;
@@ -3289,12 +3433,14 @@ module wcb_tb;
 
     // Responses leave one a cycle with birsp_ready high, so at most seven other ready slots can
     // go ahead of one whose lines have left.
-    for (int p = 0; p < HIT_SLOTS; p++) begin
+    for (int p = 0; p < ROUND_SNOOPS; p++) begin
       left[p] = -1;
-      foreach (owed[p][i]) begin
-        longint handshake = drained_edge(owed[p][i], 0);
-        check(handshake >= 0, $sformatf("round %0d: line 0x%010h of snoop %0d never left", round, owed[p][i], p));
-        left[p] = handshake > left[p] ? handshake : left[p];
+      foreach (owed_line[i]) begin
+        if (owed_snoop[i] == p) begin
+          longint handshake = drained_edge(owed_line[i], 0);
+          check(handshake >= 0, $sformatf("round %0d: line 0x%010h of snoop %0d never left", round, owed_line[i], p));
+          left[p] = handshake > left[p] ? handshake : left[p];
+        end
       end
       if (response_edge.exists(tags[p]) && left[p] >= 0) begin
         check(response_edge[tags[p]] - 1 >= left[p] + 1,
@@ -3309,9 +3455,9 @@ module wcb_tb;
     // order in which the snoops' last lines left
     order_text = "";
     ranked = '{default: 0};
-    for (int n = 0; n < HIT_SLOTS; n++) begin
+    for (int n = 0; n < ROUND_SNOOPS; n++) begin
       int first = -1;
-      for (int p = 0; p < HIT_SLOTS; p++) begin
+      for (int p = 0; p < ROUND_SNOOPS; p++) begin
         if (!ranked[p] && (first < 0 || left[p] < left[first])) begin
           first = p;
         end
@@ -3333,30 +3479,32 @@ module wcb_tb;
   endtask
 
   task automatic run_hit_slots();
+    int percents[4] = '{100, 60, 40, 20};
+
     set_timeout(0);
 
     case_begin("hit_slots_line_snoops");
-    hit_slot_round(0, 0, 100, 0, 8'h00, 2, -1);
-    hit_slot_round(1, 1, 100, 1, 8'h00, 2, -1);
-    hit_slot_round(2, 1, 40, 2, 8'h00, 2, -1);
-    hit_slot_round(3, 0, 20, 1, 8'h00, 2, -1);
-    hit_slot_round(4, 1, 100, 2, 8'h00, 2, 5);
-    hit_slot_round(5, 1, 60, 1, 8'h00, 2, 6);
+    hit_slot_round(0, 0, 100, 0, 9'h000, 2, -1);
+    hit_slot_round(1, 1, 100, 1, 9'h000, 2, -1);
+    hit_slot_round(2, 1, 40, 2, 9'h000, 2, -1);
+    hit_slot_round(3, 0, 20, 1, 9'h000, 2, -1);
+    hit_slot_round(4, 1, 100, 2, 9'h000, 2, 5);
+    hit_slot_round(5, 1, 60, 1, 9'h000, 2, 6);
     case_end();
 
     case_begin("hit_slots_block_snoops");
-    hit_slot_round(6, 1, 100, 0, 8'h20, 4, -1);
-    hit_slot_round(7, 1, 40, 1, 8'h21, 2, -1);
-    hit_slot_round(8, 0, 100, 2, 8'h60, 4, -1);
-    hit_slot_round(9, 1, 30, 2, 8'h94, 2, -1);
+    hit_slot_round(6, 1, 100, 0, 9'h020, 4, -1);
+    hit_slot_round(7, 1, 40, 1, 9'h021, 2, -1);
+    hit_slot_round(8, 0, 100, 2, 9'h060, 4, -1);
+    hit_slot_round(9, 1, 30, 2, 9'h094, 2, -1);
+    hit_slot_round(10, 1, 100, 1, 9'h180, 2, -1);
     case_end();
 
     case_begin("hit_slots_random");
     // A shared line is only snooped while RwD is held, because the waiting snoop could find it gone.
-    for (int round = 10; round < 26; round++) begin
-      bit [7:0] blocks = 8'(random64()) & 8'(random64());
+    for (int round = 11; round < 27; round++) begin
+      bit [8:0] blocks = 9'(random64()) & 9'(random64());
       int shared_at = chance(30) ? 3 + random_below(SLOTS_FILLED - 3) : -1;
-      int percents[4] = '{100, 60, 40, 20};
       if (shared_at >= 0) begin
         blocks[shared_at] = 0;
         blocks[shared_at - 3] = 0;
@@ -3365,19 +3513,270 @@ module wcb_tb;
     end
     case_end();
 
+    // Three snoops, then a pause, then the rest back to back. The registered count reads exactly
+    // three free slots while the burst's third snoop is in S1 and two more are on their way. A
+    // reserve of 3 takes all three, a reserve of 4 refuses the last. Five snoops before the pause
+    // leave three slots free with the port idle, which a reserve of 4 keeps closed.
+    case_begin("hit_slots_three_free");
+    for (int round = 0; round < 12; round++) begin
+      bit [8:0] blocks = round % 3 == 2 ? 9'(random64()) & 9'(random64()) : 9'h000;
+      hit_slot_round(27 + round, round % 2, percents[round % 4], round % 3, blocks, chance(50) ? 2 : 4, -1, 0,
+                     round < 8 ? 3 : 5);
+    end
+    case_end();
+
     // The snooped lines take consecutive entries in snoop order, and each round moves the first
     // of them SWEEP_STEP entries on. Over ENTRIES rounds every snoop position, and the hit slot
     // that it takes, is owed on every entry.
     case_begin("hit_slots_entry_sweep");
     for (int round = 0; round < entry_count; round++) begin
-      int percents[4] = '{100, 60, 40, 20};
-      hit_slot_round(26 + round, chance(50), percents[random_below(4)], 0, 8'h00, 2, -1, SWEEP_STEP);
+      hit_slot_round(39 + round, chance(50), percents[random_below(4)], 0, 9'h000, 2, -1, SWEEP_STEP);
     end
     set_timeout(TIMEOUT_RESET);
     drain_all(case_name);
     case_end();
   endtask
 
+  // ================================================================
+  // RUN pacing_hold
+  // ================================================================
+  // The bench reads the macros that select the release, so that it expects what the design was
+  // built with.
+`ifdef WCB_HIT_RESERVE
+  localparam int BENCH_HIT_RESERVE = `WCB_HIT_RESERVE;
+`else
+  localparam int BENCH_HIT_RESERVE = 4;
+`endif
+`ifdef WCB_PACE_HOLD
+  localparam bit BENCH_PACE_HOLD = `WCB_PACE_HOLD;
+`else
+  localparam bit BENCH_PACE_HOLD = 0;
+`endif
+
+  localparam int PACED_MISSES = 7;             // misses loaded past a ready hit before the port holds
+  localparam int MISS_PLACES = 4;
+  localparam int MIXED_WARM = 132;
+  localparam int MIXED_WINDOW = 528;           // four times 11 x 12 edges, whole bursts at either reserve
+  localparam real MIXED_TOLERANCE = 0.010;     // a third of the gap between 7/11 and 8/12
+  localparam int MIXED_OPEN = 24;
+  localparam int MIXED_CLOSED = 24;
+  localparam int MIXED_CLOSED_MIN = 12;        // up to eight read or queued for RwD and two not yet accepted
+  localparam int SPACED_SNOOPS = 10;
+
+  int birsp_every = 0;                         // birsp_ready at every n-th edge, 0 leaves birsp_percent alone
+  bit bisnp_low_at[longint];                   // bisnp_ready as registered at each edge
+
+  // The clock process draws birsp_ready for the edge after next from birsp_percent, so the
+  // pattern is set here as a percentage of 0 or 100, two edges ahead.
+  always @(negedge clk) begin
+    if (birsp_every != 0) begin
+      birsp_percent = (cycle + 2) % birsp_every == 0 ? 100 : 0;
+    end
+    if (test_name == "pacing_hold") begin
+      bisnp_low_at[cycle] = !bisnp_ready;
+    end
+  end
+
+  task automatic run_pacing_hold();
+    int leads[2] = '{8, 9};
+
+    // A miss every cycle with birsp_ready at every n-th edge keeps the miss queue full at every
+    // load of the BIRsp register. After seven miss loads past the ready hit the port holds, the
+    // queue drains and the hit goes next. Its load is therefore no later than 7 + 4 + 1 loads,
+    // one each n edges, after the edge at which its line left on RwD.
+    if (!BENCH_PACE_HOLD) begin
+      $display("NOTE pacing_hold_response skipped: release 1.0 keeps the one-cycle pause, under which this pattern starves the hit");
+    end else begin
+      case_begin("pacing_hold_response");
+      for (int every = 2; every <= 4; every++) begin
+        foreach (leads[l]) begin
+          line_t line;
+          int serial;
+          int tag;
+          longint left;
+          longint loaded;
+          longint seventh;
+          longint loads[$];
+
+          line = fresh_line();
+          serial = write_to(line, chunks_be(8'h11), 0);
+          loads.delete();
+          wait_written(serial, 20, case_name);
+          idle(8);
+          birsp_every = every;
+          snoop_mode = SNOOP_MISS;
+          idle(leads[l]);
+          tag = send_snoop(line_addr(line), SNP_INV, 0);
+          wait_response(tag, 600, $sformatf("%s every %0d", case_name, every));
+          snoop_mode = SNOOP_OFF;
+          wait_sent(100, case_name);
+          birsp_every = 0;
+          birsp_percent = 100;
+          wait_idle(200, case_name);
+          if (!response_edge.exists(tag)) begin
+            continue;
+          end
+
+          left = drained_edge(line, 0);
+          loaded = response_edge[tag] - 1;
+          check(left >= 0, $sformatf("every %0d: hit line never left", every));
+          check(loaded <= left + (PACED_MISSES + MISS_PLACES + 1) * every,
+                $sformatf("every %0d: hit BIRsp loaded at edge %0d, %0d edges after its line left", every, loaded,
+                          loaded - left));
+          foreach (response_edge[t]) begin
+            if (t != tag && response_edge[t] - 1 > left && response_edge[t] - 1 < loaded) begin
+              loads.push_back(response_edge[t] - 1);
+            end
+          end
+          loads.sort();
+          if (loads.size() >= PACED_MISSES) begin
+            seventh = loads[PACED_MISSES - 1];
+            for (longint e = seventh + 1; e <= loaded; e++) begin
+              if (!bisnp_low_at.exists(e) || !bisnp_low_at[e]) begin
+                check(0, $sformatf("every %0d: bisnp_ready high at edge %0d, after the seventh paced miss at edge %0d and before the hit load at edge %0d",
+                                   every, e, seventh, loaded));
+                break;
+              end
+            end
+          end
+          note($sformatf("%s every %0d lead %0d: line left at edge %0d, %0d misses loaded before the hit at edge %0d (%0d edges)",
+                         case_name, every, leads[l], left, loads.size(), loaded, loaded - left));
+        end
+      end
+      case_end();
+    end
+
+    // Hits on open lines every cycle, while full lines keep the closed vector from running dry.
+    begin
+      line_t open_lines[$];
+      int open_serials[$];
+      bit closed_live[line_t];
+      int seen = 0;
+      int closed_ready;
+      int closed_least = 1 << 30;
+      int gaps = 0;
+      longint start;
+      longint snoops_start = 0;
+      real rate;
+      real expected = BENCH_HIT_RESERVE == 3 ? 8.0 / 12.0 : 7.0 / 11.0;
+
+      case_begin("pacing_hold_mixed_rate");
+      rwd_percent = 0;
+      for (int i = 0; i < MIXED_OPEN; i++) begin
+        open_lines.push_back(fresh_line());
+        open_serials.push_back(write_to(open_lines[i], chunks_be(8'h11), 0));
+      end
+      for (int i = 0; i < MIXED_CLOSED + 8; i++) begin
+        line_t line = fresh_line();
+        void'(write_to(line, BE_FULL, 0));
+        closed_live[line] = 1;
+      end
+      wait_sent(200, case_name);
+      idle(8);
+      rwd_percent = 100;
+      start = cycle;
+
+      while (cycle < start + MIXED_WARM + MIXED_WINDOW) begin
+        while (seen < rwd_log.size()) begin
+          closed_live.delete(rwd_log[seen].line);
+          seen++;
+        end
+        if (snoop_queue.size() < 2 && open_serials.size() != 0 && write_edge.exists(open_serials[0])
+            && write_edge[open_serials[0]] <= cycle - 8) begin
+          void'(send_snoop(line_addr(open_lines.pop_front()), 4'(random_below(3)), 0));
+          void'(open_serials.pop_front());
+        end
+        if (mesh_queue.size() < 2) begin
+          if (open_lines.size() < MIXED_OPEN) begin
+            open_lines.push_back(fresh_line());
+            open_serials.push_back(write_to(open_lines[$], chunks_be(8'h11), 0));
+          end else if (closed_live.num() < MIXED_CLOSED) begin
+            line_t line = fresh_line();
+            void'(write_to(line, BE_FULL, 0));
+            closed_live[line] = 1;
+          end
+        end
+        if (cycle == start + MIXED_WARM) begin
+          snoops_start = snoops_total;
+        end
+        if (cycle >= start + MIXED_WARM) begin
+          closed_least = closed_live.num() < closed_least ? closed_live.num() : closed_least;
+          gaps += snoop_queue.size() == 0;
+        end
+        @(negedge clk);
+      end
+
+      rate = real'(snoops_total - snoops_start) / real'(MIXED_WINDOW);
+      $display("FIGURE hit_snoops_mixed_per_cycle %0.3f", rate);
+      note($sformatf("%s: %0d snoops in %0d cycles, at least %0d full lines undrained", case_name,
+                     snoops_total - snoops_start, MIXED_WINDOW, closed_least));
+      check(closed_least >= MIXED_CLOSED_MIN, $sformatf("closed lines fell to %0d in the window", closed_least));
+      check(gaps == 0, $sformatf("no snoop offered at %0d edges of the window", gaps));
+      check(rate >= expected - MIXED_TOLERANCE && rate <= expected + MIXED_TOLERANCE,
+            $sformatf("%0.3f hit snoops per cycle, expected %0.3f at a reserve of %0d", rate, expected, BENCH_HIT_RESERVE));
+      drain_all(case_name);
+      case_end();
+    end
+
+    // Hits spaced 1, 2 or 3 cycles apart against a held RwD. The port stops once 9 - R slots are
+    // in use, and only the snoops already on their way get in after that.
+    case_begin("pacing_hold_spaced_hits");
+    for (int spacing = 1; spacing <= 3; spacing++) begin
+      line_t lines[SPACED_SNOOPS];
+      int tags[SPACED_SNOOPS];
+      int expected;
+      int taken;
+      longint last;
+      longint at;
+
+      expected = 9 - BENCH_HIT_RESERVE + (spacing == 1 ? 2 : spacing == 2 ? 1 : 0);
+      taken = 0;
+      last = -1;
+
+      for (int i = 0; i < SPACED_SNOOPS; i++) begin
+        lines[i] = fresh_line();
+        void'(write_to(lines[i], chunks_be(8'h11), 0));
+      end
+      wait_sent(100, case_name);
+      idle(8);
+      rwd_percent = 0;
+      at = cycle + 3;
+      for (int i = 0; i < SPACED_SNOOPS; i++) begin
+        tags[i] = send_snoop(line_addr(lines[i]), 4'(random_below(3)), at + spacing * i);
+      end
+      wait_until_edge(at + spacing * SPACED_SNOOPS + 24);
+
+      for (int i = 0; i < SPACED_SNOOPS; i++) begin
+        if (snoop_edge.exists(tags[i])) begin
+          check(taken == i && snoop_edge[tags[i]] == at + spacing * i,
+                $sformatf("spacing %0d: snoop %0d taken at edge %0d, planned for %0d", spacing, i, snoop_edge[tags[i]],
+                          at + spacing * i));
+          taken++;
+          last = snoop_edge[tags[i]];
+        end
+      end
+      check(taken == expected, $sformatf("spacing %0d: %0d hits taken with RwD held, expected %0d at a reserve of %0d",
+                                         spacing, taken, expected, BENCH_HIT_RESERVE));
+      for (longint e = last + 2; e < cycle; e++) begin
+        if (!bisnp_low_at.exists(e) || !bisnp_low_at[e]) begin
+          check(0, $sformatf("spacing %0d: bisnp_ready high at edge %0d with RwD held", spacing, e));
+          break;
+        end
+      end
+      for (int i = 0; i < SPACED_SNOOPS; i++) begin
+        check(!response_edge.exists(tags[i]), $sformatf("spacing %0d: snoop %0d answered with RwD held", spacing, i));
+      end
+      note($sformatf("%s spacing %0d: %0d hits taken, the last at edge %0d", case_name, spacing, taken, last));
+
+      rwd_percent = 100;
+      for (int i = 0; i < SPACED_SNOOPS; i++) begin
+        wait_response(tags[i], 300, $sformatf("%s spacing %0d snoop %0d", case_name, spacing, i));
+      end
+      wait_idle(300, case_name);
+    end
+    case_end();
+  endtask
+
   // ================================================================
   // MAIN
   // ================================================================
@@ -3542,6 +3941,16 @@ module wcb_tb;
     end
   end
 
+  initial begin
+    forever begin
+      @(test_start);
+      if (test_name == "pacing_hold") begin
+        run_pacing_hold();
+        -> test_done;
+      end
+    end
+  end
+
   initial begin
     realtime watchdog;
     realtime power_on_length;
@@ -3610,6 +4019,10 @@ module wcb_tb;
           -> test_start;
           @(test_done);
         end
+        "pacing_hold": begin
+          -> test_start;
+          @(test_done);
+        end
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     end
