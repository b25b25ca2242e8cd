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
diff --git a/tb/wcb_tb.sv b/tb/wcb_tb.sv
index 3ed5fd5..0903ea0 100644
--- a/tb/wcb_tb.sv
+++ b/tb/wcb_tb.sv
@@ -52,6 +52,14 @@ module wcb_tb;
 `endif
   localparam int SLOTS_FILLED = HIT_SLOTS + 3 - HIT_RESERVE;   // back-to-back hits taken with RwD held
 
+  // DRAIN PACING
+  // The pacing limit comes from the macro that sets the parameter's default, as the reserve does.
+`ifdef WCB_PACE_LIMIT
+  localparam int PACE_LIMIT = `WCB_PACE_LIMIT;
+`else
+  localparam int PACE_LIMIT = 8;
+`endif
+
   // OPCODES
   localparam bit [3:0] SNP_CUR = 4'b0000;
   localparam bit [3:0] SNP_DATA = 4'b0001;
@@ -1886,6 +1894,18 @@ module wcb_tb;
   localparam int STREAM_WINDOW = 100 * 11;
   localparam real STREAM_TOLERANCE = 2.0 / STREAM_WINDOW;
 
+  // The steady stream takes 11 - R hits in 11 cycles. With a closed line waiting, each hit of a
+  // burst is a starve event, and a burst that reaches the pacing limit costs one more cycle.
+  // Rates are given for reserves of 3 and 4 and limits of 8 and 9 only.
+  function automatic bit hit_stream_known();
+    return HIT_RESERVE inside {3, 4} && PACE_LIMIT inside {8, 9};
+  endfunction
+
+  function automatic real hit_stream_rate(bit closed_waiting);
+    int burst = 11 - HIT_RESERVE;
+    return real'(burst) / real'(closed_waiting && burst >= PACE_LIMIT ? 12 : 11);
+  endfunction
+
   task automatic case_hit_stream();
     int serials[$];
     longint edge_start = -1;
@@ -1893,10 +1913,11 @@ module wcb_tb;
     longint hits_start;
     int dry = 0;
     real rate;
-    real expected = HIT_RESERVE == 3 ? 8.0 / 11.0 : 7.0 / 11.0;
+    real expected = hit_stream_rate(0);
 
     case_begin("hit_stream");
-    check(HIT_RESERVE inside {3, 4}, $sformatf("no hit stream rate is specified for a reserve of %0d", HIT_RESERVE));
+    check(hit_stream_known(), $sformatf("no hit stream rate is specified for a reserve of %0d and a pacing limit of %0d",
+                                        HIT_RESERVE, PACE_LIMIT));
     set_timeout(0);
     rwd_percent = 100;
     birsp_percent = 100;
@@ -1928,8 +1949,8 @@ module wcb_tb;
           $sformatf("%0d of %0d snoops in the stream missed", snoops_total - snoops_start - (model.hits_accepted - hits_start),
                     snoops_total - snoops_start));
     check(rate >= expected - STREAM_TOLERANCE && rate <= expected + STREAM_TOLERANCE,
-          $sformatf("%0.4f hits a cycle with a reserve of %0d, expected %0.4f within %0.4f", rate, HIT_RESERVE, expected,
-                    STREAM_TOLERANCE));
+          $sformatf("%0.4f hits a cycle with a reserve of %0d and a pacing limit of %0d, expected %0.4f within %0.4f", rate,
+                    HIT_RESERVE, PACE_LIMIT, expected, STREAM_TOLERANCE));
 
     // the lines written ahead are never snooped
     serials.delete();
@@ -3557,7 +3578,7 @@ module wcb_tb;
   localparam int MISS_PLACES = 4;
   localparam int MIXED_WARM = 132;
   localparam int MIXED_WINDOW = 528;           // four times 11 x 12 edges, whole bursts at either reserve
-  localparam real MIXED_TOLERANCE = 0.010;     // a third of the gap between 7/11 and 8/12
+  localparam real MIXED_TOLERANCE = 0.010;     // a third of the gap between 7/11 and 8/12, the nearest two rates
   localparam int MIXED_OPEN = 24;
   localparam int MIXED_CLOSED = 24;
   localparam int MIXED_CLOSED_MIN = 12;        // up to eight read or queued for RwD and two not yet accepted
@@ -3572,7 +3593,7 @@ module wcb_tb;
     if (birsp_every != 0) begin
       birsp_percent = (cycle + 2) % birsp_every == 0 ? 100 : 0;
     end
-    if (test_name == "pacing_hold") begin
+    if (test_name == "pacing_hold" || test_name == "drain_pacing") begin
       bisnp_low_at[cycle] = !bisnp_ready;
     end
   end
@@ -3657,10 +3678,14 @@ module wcb_tb;
       int gaps = 0;
       longint start;
       longint snoops_start = 0;
+      int hit_run = 0;
+      int hit_run_max = 0;
       real rate;
-      real expected = BENCH_HIT_RESERVE == 3 ? 8.0 / 12.0 : 7.0 / 11.0;
+      real expected = hit_stream_rate(1);
 
       case_begin("pacing_hold_mixed_rate");
+      check(hit_stream_known(), $sformatf("no mixed hit stream rate is specified for a reserve of %0d and a pacing limit of %0d",
+                                          HIT_RESERVE, PACE_LIMIT));
       rwd_percent = 0;
       for (int i = 0; i < MIXED_OPEN; i++) begin
         open_lines.push_back(fresh_line());
@@ -3678,6 +3703,13 @@ module wcb_tb;
 
       while (cycle < start + MIXED_WARM + MIXED_WINDOW) begin
         while (seen < rwd_log.size()) begin
+          // hit lines in a row while a full line waits, counted only in the window, where RwD is always ready
+          if (closed_live.exists(rwd_log[seen].line)) begin
+            hit_run = 0;
+          end else if (closed_live.num() != 0 && cycle >= start + MIXED_WARM) begin
+            hit_run++;
+            hit_run_max = hit_run > hit_run_max ? hit_run : hit_run_max;
+          end
           closed_live.delete(rwd_log[seen].line);
           seen++;
         end
@@ -3708,12 +3740,17 @@ module wcb_tb;
 
       rate = real'(snoops_total - snoops_start) / real'(MIXED_WINDOW);
       $display("FIGURE hit_snoops_mixed_per_cycle %0.3f", rate);
+      $display("FIGURE hit_lines_ahead_of_closed_max %0d", hit_run_max);
+      check(hit_run_max >= 1 && hit_run_max <= HIT_SLOTS + 3 - BENCH_HIT_RESERVE,
+            $sformatf("%0d hit lines left in a row while a full line waited, bound %0d at a reserve of %0d", hit_run_max,
+                      HIT_SLOTS + 3 - BENCH_HIT_RESERVE, BENCH_HIT_RESERVE));
       note($sformatf("%s: %0d snoops in %0d cycles, at least %0d full lines undrained", case_name,
                      snoops_total - snoops_start, MIXED_WINDOW, closed_least));
       check(closed_least >= MIXED_CLOSED_MIN, $sformatf("closed lines fell to %0d in the window", closed_least));
       check(gaps == 0, $sformatf("no snoop offered at %0d edges of the window", gaps));
       check(rate >= expected - MIXED_TOLERANCE && rate <= expected + MIXED_TOLERANCE,
-            $sformatf("%0.3f hit snoops per cycle, expected %0.3f at a reserve of %0d", rate, expected, BENCH_HIT_RESERVE));
+            $sformatf("%0.3f hit snoops per cycle, expected %0.3f at a reserve of %0d and a pacing limit of %0d", rate,
+                      expected, BENCH_HIT_RESERVE, PACE_LIMIT));
       drain_all(case_name);
       case_end();
     end
@@ -3777,6 +3814,232 @@ module wcb_tb;
     case_end();
   endtask
 
+  // ================================================================
+  // RUN drain_pacing
+  // ================================================================
+  // Each round holds RwD, queues full lines until the RwD queue is full and more wait in the
+  // closed vector, and sends block snoops that hit four open lines each. After the release a
+  // block snoop comes every four cycles, so hit lines reach D0 as fast as it takes them and every
+  // select is a starve event until the snoops stop. The full lines leave after that.
+  //
+  // Only the hit slots and drain pacing lower bisnp_ready here. Every snoop hits, so the miss
+  // queue stays empty and the response pacing counter never moves. The bench counts the slots
+  // held from the ports (taken at the edge after the snoop's handshake, free from the edge that
+  // loads its BIRsp) and applies the reserve rule at every edge. A low edge that the rule does
+  // not explain is a pacing drop.
+  //
+  // RwD order is D0 order, so a hit line that leaves while a full line is still to come was a
+  // starve event, and a full line that leaves marks a restart. With RwD ready and a handshake on
+  // every edge, a select reaches its handshake a fixed number of edges later, and a pacing drop
+  // sits a fixed number of edges before the handshake of the starve event that caused it. The
+  // first drop seen sets that offset. From then on every round must drop exactly at every
+  // PACE_LIMIT-th starve event after a restart, and nowhere else that the slots do not explain.
+  localparam int STARVE_ROUNDS = 4;
+  localparam int STARVE_BLOCK = 4;             // lines owed by each block snoop
+  localparam int STARVE_HELD = 2;              // block snoops sent while RwD is held
+  localparam int STARVE_FLOW = 10;             // block snoops after the release, one every four cycles
+  localparam int STARVE_SNOOPS = STARVE_HELD + STARVE_FLOW;
+  localparam int STARVE_CLOSED = 12;           // five fill the RwD queue, the rest wait in the closed vector
+  localparam int STARVE_HIT_LINES = STARVE_BLOCK * STARVE_SNOOPS;
+  localparam int STARVE_RELEASE = 8;           // edges from the first held snoop to the release
+  localparam int STARVE_OFFSET_MAX = 16;
+
+  // Hit lines that a waiting closed line may see leave before it. The device decides how many
+  // hit lines it sends, and a pause of the snoop port does not empty the hit vector while block
+  // snoops bring four lines each, so the default is every hit line of a round.
+`ifdef WCB_STARVE_BOUND
+  localparam int STARVE_BOUND = `WCB_STARVE_BOUND;
+`else
+  localparam int STARVE_BOUND = STARVE_HIT_LINES;
+`endif
+
+  int pacing_offset = -1;                      // edges from a pacing drop to the handshake of its starve event
+  int closed_wait_max = -1;
+  int pacing_drops_total = 0;
+
+  // hit slots held in the cycle that ends at edge k
+  function automatic int starve_slots_held(longint taken[STARVE_SNOOPS], longint loaded[STARVE_SNOOPS], longint k);
+    int held = 0;
+    foreach (taken[t]) begin
+      if (taken[t] >= 0 && taken[t] <= k - 2 && (loaded[t] < 0 || loaded[t] >= k)) begin
+        held++;
+      end
+    end
+    return held;
+  endfunction
+
+  task automatic drain_pacing_round(int round, int phase);
+    line_t bases[STARVE_SNOOPS];
+    int tags[STARVE_SNOOPS];
+    longint taken[STARVE_SNOOPS];
+    longint loaded[STARVE_SNOOPS];
+    int closed_serials[$];
+    bit hit_line[line_t];
+    longint selectable[line_t];
+    longint starve_index[longint];             // starve count after the event whose handshake is at the edge
+    longint held_at;
+    longint release_at;
+    longint first_edge;
+    longint last_edge;
+    longint run_start = -1;
+    longint run_end = -1;
+    int remaining;
+    int count;
+    int longest = 0;
+    int gaps = 0;
+    int drops = 0;
+    int masked = 0;
+    int mismatches = 0;
+    int wait_max = 0;
+
+    rwd_log.delete();
+    rwd_first_valid.delete();
+    sync_clk();
+
+    // open lines, four to a block
+    for (int n = 0; n < STARVE_SNOOPS; n++) begin
+      bases[n] = fresh_line();
+      for (int i = 0; i < STARVE_BLOCK; i++) begin
+        void'(write_to(bases[n] + line_t'(i), chunks_be(8'h11), 0));
+        hit_line[bases[n] + line_t'(i)] = 1;
+      end
+    end
+    wait_sent(300, case_name);
+    idle(8);
+
+    // full lines behind a held RwD
+    rwd_percent = 0;
+    idle(2);
+    for (int i = 0; i < STARVE_CLOSED; i++) begin
+      closed_serials.push_back(write_to(fresh_line(), BE_FULL, 0));
+    end
+    wait_sent(100, case_name);
+    idle(8);
+    foreach (closed_serials[i]) begin
+      selectable[serial_line[closed_serials[i]]] = write_edge[closed_serials[i]] + 3;
+    end
+
+    // held snoops, the release, then a block snoop every four cycles
+    held_at = cycle + 3;
+    release_at = held_at + STARVE_RELEASE;
+    for (int n = 0; n < STARVE_SNOOPS; n++) begin
+      longint at = n < STARVE_HELD ? held_at + n : release_at + phase + 4 * (n - STARVE_HELD);
+      tags[n] = send_snoop(block_addr(bases[n], 2'b10), SNP_CUR_BLK + 4'(random_below(3)), at);
+    end
+    rwd_release_at = release_at;
+    for (int n = 0; n < STARVE_SNOOPS; n++) begin
+      wait_response(tags[n], 600, $sformatf("%s round %0d snoop %0d", case_name, round, n));
+    end
+    rwd_percent = 100;
+    rwd_release_at = -1;
+    wait_idle(600, case_name);
+    idle(4);
+
+    foreach (tags[n]) begin
+      taken[n] = snoop_edge.exists(tags[n]) ? snoop_edge[tags[n]] : -1;
+      loaded[n] = response_edge.exists(tags[n]) ? response_edge[tags[n]] - 1 : -1;
+      check(taken[n] >= 0, $sformatf("round %0d: snoop %0d never taken", round, n));
+    end
+
+    // starve events and restarts in RwD order
+    remaining = STARVE_CLOSED;
+    count = 0;
+    foreach (rwd_log[i]) begin
+      if (selectable.exists(rwd_log[i].line)) begin
+        remaining--;
+        count = 0;
+      end else if (hit_line.exists(rwd_log[i].line) && remaining > 0) begin
+        count++;
+        starve_index[rwd_log[i].taken] = count;
+        longest = count > longest ? count : longest;
+        if (run_start < 0) begin
+          run_start = rwd_log[i].taken;
+        end
+        run_end = rwd_log[i].taken;
+      end
+    end
+    check(remaining == 0, $sformatf("round %0d: %0d full lines never left", round, remaining));
+    check(longest >= 2 * PACE_LIMIT, $sformatf("round %0d: longest run of starve events %0d, fewer than %0d", round, longest,
+                                               2 * PACE_LIMIT));
+    for (longint e = run_start; e <= run_end; e++) begin
+      gaps += !starve_index.exists(e);
+    end
+    check(gaps == 0, $sformatf("round %0d: %0d edges without a starve handshake between edges %0d and %0d", round, gaps,
+                               run_start, run_end));
+
+    // wait of each full line, in hit lines that left after it could be selected
+    foreach (rwd_log[i]) begin
+      if (selectable.exists(rwd_log[i].line)) begin
+        int passed = 0;
+        for (int j = 0; j < i; j++) begin
+          passed += hit_line.exists(rwd_log[j].line) && rwd_log[j].taken >= selectable[rwd_log[i].line];
+        end
+        wait_max = passed > wait_max ? passed : wait_max;
+      end
+    end
+    closed_wait_max = wait_max > closed_wait_max ? wait_max : closed_wait_max;
+    check(wait_max <= STARVE_BOUND, $sformatf("round %0d: a full line waited while %0d hit lines left, bound %0d", round,
+                                              wait_max, STARVE_BOUND));
+
+    // the first unexplained low edge sets the offset
+    first_edge = held_at - 2;
+    last_edge = cycle - 2;
+    if (pacing_offset < 0) begin
+      for (longint k = first_edge; k <= last_edge && pacing_offset < 0; k++) begin
+        if (bisnp_low_at.exists(k) && bisnp_low_at[k]
+            && HIT_SLOTS - starve_slots_held(taken, loaded, k) >= HIT_RESERVE) begin
+          foreach (starve_index[e]) begin
+            if (starve_index[e] == PACE_LIMIT && pacing_offset < 0) begin
+              pacing_offset = int'(e - k);
+            end
+          end
+        end
+      end
+      check(pacing_offset >= 1 && pacing_offset <= STARVE_OFFSET_MAX,
+            $sformatf("round %0d: first pacing drop %0d edges before the handshake of starve event %0d", round, pacing_offset,
+                      PACE_LIMIT));
+    end
+
+    // bisnp_ready at every edge against the reserve rule and the predicted drops
+    for (longint k = first_edge; k <= last_edge; k++) begin
+      bit slots_ok = HIT_SLOTS - starve_slots_held(taken, loaded, k) >= HIT_RESERVE;
+      bit drop = starve_index.exists(k + pacing_offset) && starve_index[k + pacing_offset] % PACE_LIMIT == 0;
+      bit low = bisnp_low_at.exists(k) && bisnp_low_at[k];
+      drops += drop && slots_ok;
+      masked += drop && !slots_ok;
+      if (low != (drop || !slots_ok)) begin
+        if (mismatches < 3) begin
+          check(0, $sformatf("round %0d: bisnp_ready %b after edge %0d, expected %b (%0d hit slots free, %s)", round, !low, k,
+                             !(drop || !slots_ok), HIT_SLOTS - starve_slots_held(taken, loaded, k),
+                             starve_index.exists(k + pacing_offset)
+                             ? $sformatf("starve event %0d leaves at edge %0d", starve_index[k + pacing_offset], k + pacing_offset)
+                             : "no starve event"));
+        end
+        mismatches++;
+      end
+    end
+    check(drops >= 2, $sformatf("round %0d: only %0d pacing drops fall where the hit slots leave the port open", round, drops));
+    pacing_drops_total += drops;
+    note($sformatf("%s round %0d: %0d starve events in a row, %0d pacing drops due with the hit slots open and %0d with them low, drop %0d edges before its handshake, a full line passed by %0d hit lines, %0d edges wrong",
+                   case_name, round, longest, drops, masked, pacing_offset, wait_max, mismatches));
+  endtask
+
+  task automatic run_drain_pacing();
+    case_begin("drain_pacing");
+    set_timeout(0);
+    rwd_percent = 100;
+    birsp_percent = 100;
+    for (int round = 0; round < STARVE_ROUNDS; round++) begin
+      drain_pacing_round(round, 2 + round);
+    end
+    $display("FIGURE closed_wait_hit_lines %0d", closed_wait_max);
+    note($sformatf("%s: %0d pacing drops checked at a limit of %0d, bound on the wait %0d hit lines", case_name,
+                   pacing_drops_total, PACE_LIMIT, STARVE_BOUND));
+    set_timeout(TIMEOUT_RESET);
+    drain_all(case_name);
+    case_end();
+  endtask
+
   // ================================================================
   // MAIN
   // ================================================================
@@ -3951,6 +4214,16 @@ module wcb_tb;
     end
   end
 
+  initial begin
+    forever begin
+      @(test_start);
+      if (test_name == "drain_pacing") begin
+        run_drain_pacing();
+        -> test_done;
+      end
+    end
+  end
+
   initial begin
     realtime watchdog;
     realtime power_on_length;
@@ -4019,7 +4292,7 @@ module wcb_tb;
           -> test_start;
           @(test_done);
         end
-        "pacing_hold": begin
+        "pacing_hold", "drain_pacing": begin
           -> test_start;
           @(test_done);
         end
