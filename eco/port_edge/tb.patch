--- a/tb/issue_queue_tb.sv
+++ b/tb/issue_queue_tb.sv
@@ -723,6 +723,7 @@
   bit [1:0]  prev_rresp = 2'd0;
   bit [31:0] prev_rdata = 32'd0;
   bit        prev_aresetn = 1'b0;
+  int        responses_taken = 0;
   logic      prev_core_in_reset = 1'bx;
 
   // Core resets as the AXI side sees them, after the model's reset link. For each fall of
@@ -892,27 +893,29 @@
   endfunction
 
   // The latest serve: the first clk edge at which the register file can serve, from the
-  // fourth after the latest take. It is -1 while that is not known.
+  // fourth after the request rises, one aclk edge after the latest take. It is -1 while
+  // that is not known.
   function automatic int latest_serve(axi_req r);
     int take = latest_take(r);
     int serve;
-    if (take < 1 || take > aclk_log.size()) return -1;
-    serve = clk_after(aclk_time(take), 4);
+    if (take < 1 || take + 1 > aclk_log.size()) return -1;
+    serve = clk_after(aclk_time(take + 1), 4);
     if (serve < 0) return -1;
     while (serve < clk_log.size() && !clk_log[serve].servable) serve++;
     return serve < clk_log.size() ? serve : -1;
   endfunction
 
   // The serve edges that fit a handshake at aclk edge handshake: servable clk edges from the
-  // third after the earliest take, at which the handshake is the fourth or fifth aclk edge
-  // after the serve. The first and last are returned, or -1 for none.
+  // third after the earliest request rise, the aclk edge after the earliest take, at which
+  // the handshake is the fourth or fifth aclk edge after the serve. The first and last are
+  // returned, or -1 for none.
   function automatic void serve_candidates(axi_req r, int handshake, output int first, output int last);
     int take = earliest_take(r);
     int from;
     first = -1;
     last = -1;
-    if (take > aclk_log.size()) return;
-    from = clk_after(aclk_time(take), 3);
+    if (take + 1 > aclk_log.size()) return;
+    from = clk_after(aclk_time(take + 1), 3);
     if (from < 0) return;
     for (int i = from; i < clk_log.size() && clk_log[i].aclk_seen + 4 <= handshake; i++) begin
       if (clk_log[i].servable && handshake <= clk_log[i].aclk_seen + 5) begin
@@ -950,6 +953,40 @@
     return 1'b0;
   endfunction
 
+  // Bounds on the handshake of an access that a core reset kept waiting, after rst_n rises
+  // and after a one-cycle pulse falls. Taken before the port saw the reset, or offered
+  // while it saw it, in which case the request rises an aclk edge after the take.
+  function automatic realtime rise_bound(bit taken_before);
+    return taken_before ? 8.0 * clk_period_ns + 5.0 * aclk_period_ns : 11.0 * clk_period_ns + 10.0 * aclk_period_ns;
+  endfunction
+
+  function automatic realtime pulse_bound(bit taken_before);
+    return taken_before ? 7.0 * clk_period_ns + 9.0 * aclk_period_ns : 10.0 * clk_period_ns + 14.0 * aclk_period_ns;
+  endfunction
+
+  // Worst handshakes against those bounds, index 1 for an access taken before the port
+  // saw the reset, kept for the report at the end of each register clock period
+  realtime worst_rise [2] = '{0.0, 0.0};
+  realtime worst_pulse [2] = '{0.0, 0.0};
+  int      measured_rise [2] = '{0, 0};
+  int      measured_pulse [2] = '{0, 0};
+
+  function automatic void report_worst();
+    for (int k = 1; k >= 0; k--) begin
+      string which = choose(k == 1, "taken before the port saw a core reset", "offered while the port saw a core reset");
+      if (measured_rise[k] != 0)
+        $display("INFO worst handshake at %0.3f ns, %s: %0.3f ns after rst_n rose over %0d accesses, the bound is %0.3f ns",
+                 aclk_period_ns, which, worst_rise[k], measured_rise[k], rise_bound(k == 1));
+      if (measured_pulse[k] != 0)
+        $display("INFO worst handshake at %0.3f ns, %s: %0.3f ns after a one-cycle pulse fell over %0d accesses, the bound is %0.3f ns",
+                 aclk_period_ns, which, worst_pulse[k], measured_pulse[k], pulse_bound(k == 1));
+      worst_rise[k] = 0.0;
+      worst_pulse[k] = 0.0;
+      measured_rise[k] = 0;
+      measured_pulse[k] = 0;
+    end
+  endfunction
+
   // The ready of an access is seen at the sample before aclk edge handshake, which takes
   // it. The access must have been served out of reset, after its take and four or five
   // aclk edges before, and no later than the latest serve. An access that a core reset
@@ -983,16 +1020,22 @@
       foreach (reset_fall[i]) begin
         bit      taken_before = take >= 1 && take <= aclk_log.size() && aclk_time(take) <= reset_visible[i];
         bit      offered_in = r.offer_reset == i && take == unblocked_take(r);
-        realtime pulse_bound = taken_before ? 7.0 * clk_period_ns + 9.0 * aclk_period_ns : 10.0 * clk_period_ns + 13.0 * aclk_period_ns;
-        realtime rise_bound = taken_before ? 8.0 * clk_period_ns + 5.0 * aclk_period_ns : 11.0 * clk_period_ns + 9.0 * aclk_period_ns;
         string   which = choose(taken_before, "taken before the port saw a", "offered while the port saw a");
         if ((taken_before || offered_in) && clk_log[first].t > reset_fall[i] && !axi_reset_falls_within(r.offer_time, t)) begin
-          if (reset_low_edges[i] == 1 && t - reset_fall[i] > pulse_bound)
-            fail($sformatf("%s %s one-cycle core reset completed its handshake %0.3f ns after rst_n fell, the bound is %0.3f ns",
-                           what, which, t - reset_fall[i], pulse_bound));
-          if (reset_rise[i] < t && granted_before_rise(i) && t - reset_rise[i] > rise_bound)
-            fail($sformatf("%s %s core reset completed its handshake %0.3f ns after rst_n rose, the bound is %0.3f ns",
-                           what, which, t - reset_rise[i], rise_bound));
+          if (reset_low_edges[i] == 1) begin
+            measured_pulse[taken_before]++;
+            if (t - reset_fall[i] > worst_pulse[taken_before]) worst_pulse[taken_before] = t - reset_fall[i];
+            if (t - reset_fall[i] > pulse_bound(taken_before))
+              fail($sformatf("%s %s one-cycle core reset completed its handshake %0.3f ns after rst_n fell, the bound is %0.3f ns",
+                             what, which, t - reset_fall[i], pulse_bound(taken_before)));
+          end
+          if (reset_rise[i] < t && granted_before_rise(i)) begin
+            measured_rise[taken_before]++;
+            if (t - reset_rise[i] > worst_rise[taken_before]) worst_rise[taken_before] = t - reset_rise[i];
+            if (t - reset_rise[i] > rise_bound(taken_before))
+              fail($sformatf("%s %s core reset completed its handshake %0.3f ns after rst_n rose, the bound is %0.3f ns",
+                             what, which, t - reset_rise[i], rise_bound(taken_before)));
+          end
         end
       end
     end
@@ -1081,7 +1124,7 @@
     end
   endfunction
 
-  // An AXI reset leaves a write that the port has taken to the core, which serves it once,
+  // An AXI reset leaves a write whose request has risen to the core, which serves it once,
   // unless a core reset catches it too. One that it cannot have taken is never served, and
   // one that it may have taken leaves the register at either value.
   function automatic void write_dropped(axi_req r);
@@ -1097,18 +1140,19 @@
     end
   endfunction
 
-  // At the fall of s_axi_aresetn a write is surely taken when its latest take has passed
-  // and no read can have gone first. The take sees the AXI reset one edge late, so the
-  // first edge after the fall can still take it. A core reset under way or since the
-  // offer may withdraw it.
+  // At the fall of s_axi_aresetn a write has surely reached the core when its latest take
+  // came before the last edge ahead of the fall, so that its request rose at that edge, and
+  // no read can have gone first. A take at that last edge, or at the first edge of the
+  // reset, which the take sees one edge late, never raises the request. A core reset under
+  // way or since the offer may withdraw it.
   function automatic void classify_dropped(axi_req r, realtime fall);
     int last_edge = aclk_after(fall) - 1;
     int take = latest_take(r);
     bit core_reset = !rst_n || model.in_reset || model.link.flag !== 1'b0 || reset_falls_within(r.offer_time, fall);
     r.dropped_taken = 1'b0;
     r.dropped_maybe = 1'b0;
-    if (r.accepted || earliest_take(r) > last_edge + 1) return;
-    if (take >= 1 && take <= last_edge && !core_reset && !waiting_for_handshake(read_now)) r.dropped_taken = 1'b1;
+    if (r.accepted || earliest_take(r) > last_edge - 1) return;
+    if (take >= 1 && take <= last_edge - 1 && !core_reset && !waiting_for_handshake(read_now)) r.dropped_taken = 1'b1;
     else r.dropped_maybe = 1'b1;
   endfunction
 
@@ -1209,6 +1253,8 @@
     if (s_axi_aresetn && s_axi_arready && !waiting_for_handshake(read_now) && abandoned_reads == 0)
       fail("the read ready output is high with no read waiting for its handshake");
 
+    if (s_axi_aresetn && ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready))) responses_taken++;
+
     // write channel
     write_open = 1'b0;
     if (write_now != null) write_open = write_now.accepted;
@@ -2486,9 +2532,9 @@
     handshake_ns = write_after.accept_time;
     if (write_in_flight.accepted && write_in_flight.accept_time > rise_time && write_in_flight.accept_time < handshake_ns)
       handshake_ns = write_in_flight.accept_time;
-    if (handshake_ns + SAMPLE_LEAD_NS - rise_time > 11.0 * clk_period_ns + 9.0 * aclk_period_ns)
+    if (handshake_ns + SAMPLE_LEAD_NS - rise_time > rise_bound(1'b0))
       fail($sformatf("the first write after the core reset completed its handshake %0.3f ns after rst_n rose, the bound is %0.3f ns",
-                     handshake_ns + SAMPLE_LEAD_NS - rise_time, 11.0 * clk_period_ns + 9.0 * aclk_period_ns));
+                     handshake_ns + SAMPLE_LEAD_NS - rise_time, rise_bound(1'b0)));
     require(first_bundle.transfer_cycle == out_of_reset,
             $sformatf("the bundle held through the core reset transferred in cycle %0d, the first cycle out of reset is %0d",
                       first_bundle.transfer_cycle, out_of_reset));
@@ -2940,6 +2986,7 @@
       abandon_transfers();
     end
     repeat (2) @(posedge s_axi_aclk);
+    report_worst();
     aclk_period_ns = period_ns;
     repeat (4) @(posedge s_axi_aclk);
     $display("INFO core_pulse_sweep: s_axi_aclk period %0.3f ns from %0.3f ns", period_ns, $realtime);
@@ -3035,7 +3082,8 @@
   // Core reset against one access
   // The reset falls before the request reaches the register file, just before and just after
   // the serve edge, after the serve and before the handshake, or while the response waits
-  // for the master. Where the rules fix the outcome, a write leaves the register at its
+  // for the master. The serve edges count from the request, which rises at the aclk edge
+  // after the take. Where the rules fix the outcome, a write leaves the register at its
   // new value if it waited and at its reset value if the reset undid it, and a read returns
   // the value after or before the reset. Just after the serve edge either is allowed, and
   // the model follows the serve that the handshake shows.
@@ -3054,6 +3102,7 @@
   task automatic core_reset_against(port_case_t c, bit is_write, bit long_reset);
     axi_req    r;
     realtime   take_ns;
+    realtime   rise_ns;
     realtime   edge_ns;
     realtime   fall_ns;
     realtime   period_ns;
@@ -3073,14 +3122,18 @@
       BEFORE_FILE: #0.3;
       BEFORE_SERVE, AFTER_SERVE: begin
         realtime second_ns;
-        wait_clk_edge_after(take_ns, 1, edge_ns);
+        @(posedge s_axi_aclk);
+        rise_ns = $realtime;
+        wait_clk_edge_after(rise_ns, 1, edge_ns);
         @(posedge clk);
         second_ns = $realtime;
         period_ns = second_ns - edge_ns;
         #(period_ns + (c == BEFORE_SERVE ? -0.25 : 0.2));
       end
       BEFORE_HANDSHAKE: begin
-        wait_clk_edge_after(take_ns, 4, edge_ns);
+        @(posedge s_axi_aclk);
+        rise_ns = $realtime;
+        wait_clk_edge_after(rise_ns, 4, edge_ns);
         #0.3;
       end
       default: begin
@@ -3189,18 +3242,21 @@
 
   // AXI reset against one access
   // The reset falls just before the edge that would take the access, after the take and
-  // before the serve, after the serve and before the handshake, or while the response
-  // waits. The core serves a taken write once, whole, and the first access after the reset
-  // waits until the core has dropped its acknowledge, so the read that follows returns the
-  // write's value, and a second write to the register stays. The take sees the AXI reset
-  // one edge late, so a write offered just before it may be taken or not, and the bench
-  // leaves the register at either value.
-  typedef enum int {BEFORE_TAKE, TAKEN, SERVED, ANSWERED} axi_case_t;
+  // before the request rises, after the request and before the serve, after the serve and
+  // before the handshake, or while the response waits. The core serves a write whose
+  // request has risen once, whole, and the first access after the reset waits until the
+  // core has dropped its acknowledge, so the read that follows returns the write's value,
+  // and a second write to the register stays. The take sees the AXI reset one edge late,
+  // so the first edge of the reset still takes an access offered just before it. Such an
+  // access, and one whose next edge falls in the reset, never raises its request, so the
+  // register keeps its old value and no response comes after the reset.
+  typedef enum int {BEFORE_TAKE, TAKEN, REQUESTED, SERVED, ANSWERED} axi_case_t;
 
   function automatic string axi_case_name(axi_case_t c);
     case (c)
       BEFORE_TAKE: return "just before the take of";
-      TAKEN: return "before the serve of";
+      TAKEN: return "after the take, before the request of";
+      REQUESTED: return "before the serve of";
       SERVED: return "after the serve, before the handshake of";
       default: return "while the response waits of";
     endcase
@@ -3215,6 +3271,7 @@
     bit [31:0] value = 32'hAB00_7700 + 32'(port_trials);
     bit [31:0] second = 32'h0000_0500 + 32'(port_trials);
     bit [31:0] expected;
+    int        responses;
     string     what = $sformatf("trial %0d, an AXI reset %s %s", port_trials, axi_case_name(c), choose(is_write, "a write", "a read"));
 
     write_register(UP, old_value);
@@ -3222,7 +3279,7 @@
     // The strobes take the register's two bytes and leave the upper half of the data out.
     if (is_write) r = axi_write_start(UP, value, 4'b0011, c == ANSWERED ? 1000 : 0);
     else r = axi_read_start(queue_register(port_trials % 4, 4), c == ANSWERED ? 1000 : 0);
-    expected = is_write ? value & 32'h0000_FFFF : old_value;
+    expected = is_write && c != BEFORE_TAKE && c != TAKEN ? value & 32'h0000_FFFF : old_value;
     @(negedge s_axi_aclk);
     case (c)
       BEFORE_TAKE: #(0.5 * aclk_period_ns - 0.3);
@@ -3231,10 +3288,17 @@
         take_ns = $realtime;
         #0.3;
       end
+      REQUESTED: begin
+        @(posedge s_axi_aclk);
+        take_ns = $realtime;
+        @(posedge s_axi_aclk);
+        #0.3;
+      end
       SERVED: begin
         @(posedge s_axi_aclk);
         take_ns = $realtime;
-        wait_clk_edge_after(take_ns, 4, edge_ns);
+        @(posedge s_axi_aclk);
+        wait_clk_edge_after($realtime, 4, edge_ns);
         #0.3;
       end
       default: begin
@@ -3244,11 +3308,17 @@
     endcase
     if (c == SERVED && r.accepted) fail($sformatf("%s: the handshake came before the reset", what));
     after = axi_read_start(UP);
-    after.expect_given = !(is_write && c == BEFORE_TAKE);
+    after.expect_given = 1'b1;
     after.expect_data = expected;
+    responses = responses_taken;
     axi_reset_hold(2 + port_trials % 2);
     axi_wait_within(after, 100.0 * aclk_period_ns, $sformatf("%s: the read after the AXI reset", what));
     if (after.answered && after.resp != OKAY) fail($sformatf("%s: the read after the AXI reset was answered %0d", what, after.resp));
+    if (after.answered && after.rdata != expected)
+      fail($sformatf("%s: the read after the AXI reset returned 0x%08h, expected 0x%08h", what, after.rdata, expected));
+    if (after.answered && responses_taken - responses != 1)
+      fail($sformatf("%s: %0d responses were taken from the AXI reset to the answer of the read after it, expected only that one",
+                     what, responses_taken - responses));
     write_register(UP, second);
     repeat (20) @(posedge clk);
     expect_register(UP, second, $sformatf("%s: the read of a second write", what));
@@ -3257,13 +3327,15 @@
     port_trials++;
   endtask
 
-  // A counter clear that an AXI reset catches in the core still clears the counters
-  task automatic axi_reset_clear();
+  // A counter clear that an AXI reset catches in the core still clears the counters. One
+  // whose request the reset keeps down is never served, and the counters go on counting.
+  task automatic axi_reset_clear(bit requested);
     axi_req    r;
     bit [31:0] earlier;
     bit [31:0] value;
     realtime   take_ns;
-    string     what = $sformatf("trial %0d, an AXI reset before the serve of a counter clear", port_trials);
+    string     what = $sformatf("trial %0d, an AXI reset %s a counter clear", port_trials,
+                                choose(requested, "before the serve of", "after the take, before the request of"));
 
     tick(60);
     port_settle(what);
@@ -3272,19 +3344,25 @@
     @(negedge s_axi_aclk);
     @(posedge s_axi_aclk);
     take_ns = $realtime;
+    if (requested) @(posedge s_axi_aclk);
     #0.3;
     axi_reset_hold(2);
     tick(30);
     port_settle(what);
     reg_read(queue_register(0, 4), value);
-    if (value >= earlier) fail($sformatf("%s: ISSUED of queue 0 reads %0d after the clear, %0d before it", what, value, earlier));
+    if (requested && value >= earlier)
+      fail($sformatf("%s: ISSUED of queue 0 reads %0d after the clear, %0d before it", what, value, earlier));
+    if (!requested && value < earlier)
+      fail($sformatf("%s: ISSUED of queue 0 reads %0d after the withdrawn clear, %0d before it", what, value, earlier));
     $display("INFO port trial %0d: %s, ISSUED of queue 0 read %0d after it, %0d before", port_trials, what, value, earlier);
     port_trials++;
   endtask
 
   // Both resets: a write waits for the core in its reset, the AXI reset then withdraws
   // it, and either reset ends first. An access is offered in the first cycle after each
-  // end, where the AXI side is out of reset, and each is served once.
+  // end, where the AXI side is out of reset, and each is served once. Where the AXI reset
+  // comes first, it falls just after the edge that raises the request, so that the port
+  // holds a request that no transfer owns.
   task automatic both_resets(bit axi_first, bit axi_reset_first);
     axi_req    caught;
     axi_req    after_axi;
@@ -3298,7 +3376,7 @@
     caught = axi_write_start(DOWN, 32'd44);
     @(negedge s_axi_aclk);
     if (axi_reset_first) begin
-      @(posedge s_axi_aclk);
+      repeat (2) @(posedge s_axi_aclk);
       #0.3;
       s_axi_aresetn = 1'b0;
       away_from_clk_edges();
@@ -3367,7 +3445,7 @@
     axi_req  first;
     realtime rise_ns;
     realtime take_ns;
-    realtime bound = 11.0 * clk_period_ns + 9.0 * aclk_period_ns;
+    realtime bound = rise_bound(1'b0);
     string   what = $sformatf("trial %0d, a core reset of %0d cycles", port_trials, cycles);
 
     write_register(DOWN, 32'd19);
@@ -3419,7 +3497,8 @@
       if (failures < 40) axi_reset_against(axi_case_t'(c), 1'b1);
       if (failures < 40) axi_reset_against(axi_case_t'(c), 1'b0);
     end
-    axi_reset_clear();
+    axi_reset_clear(1'b1);
+    axi_reset_clear(1'b0);
     for (int k = 0; k < 4; k++) if (failures < 40) both_resets(k % 2 == 0, k >= 2);
     if (failures < 40) long_core_reset(40 * int'(aclk_period_ns / clk_period_ns) + 400);
   endtask
@@ -3639,6 +3718,7 @@
     while (write_queue.size() != 0 || read_queue.size() != 0 || write_now != null || read_now != null) tick();
     tick(20);
     if (model.errors != 0) fail($sformatf("the model found %0d errors, first: %s", model.errors, model.first_error));
+    report_worst();
     $display("FIGURE cycles %0d", now());
     if (failures == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %0d failures", failures);
