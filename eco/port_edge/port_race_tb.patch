--- a/port_race_tb.sv
+++ b/port_race_tb.sv
@@ -188,7 +188,8 @@
     if (!condition) fail(message);
   endfunction
 
-  // Events of the current trial: takes, serves, handshakes and responses
+  // Events of the current trial: request rises, serves, handshakes and responses. The
+  // request rises at the aclk edge after the one that takes the access.
   realtime take_times [$];
   realtime serve_times [$];
   realtime handshake_time = -1.0;
@@ -220,11 +221,13 @@
   // Master
   // Valid rises after a falling edge of aclk and stays up until the handshake, which the
   // sample before a rising edge sees, or until an AXI reset.
-  logic offered_write = 1'b0;
+  logic    offered_write = 1'b0;
+  realtime offer_ns = -1.0;
 
   task automatic offer(logic write, logic [11:0] addr, logic [31:0] data);
     @(negedge aclk);
     #0.01;
+    offer_ns = $realtime;
     offered_write = write;
     if (write) begin
       awaddr = addr;
@@ -298,6 +301,7 @@
     clear_events();
     offer(write, addr, data);
     wait_done(40.0 * aclk_period_ns, $sformatf("the %s of 0x%03h", write ? "write" : "read", addr));
+    check_request_edge(offer_ns, $sformatf("the %s of 0x%03h", write ? "write" : "read", addr));
     require(serve_times.size() == 1, $sformatf("the %s of 0x%03h was served %0d times", write ? "write" : "read", addr,
                                               serve_times.size()));
     value = response_data;
@@ -312,13 +316,14 @@
 
   // Races
   // A trial offers one access, waits for an event of it, and after an offset asserts a reset.
-  // The anchor is the take, the serve, or the edge at which the AXI side sees the
-  // acknowledge, and the serve edge is waited for from the take, so a negative offset
-  // falls before it. Each trial gives the outcome that the rules fix.
-  typedef enum int {AT_OFFER, AT_TAKE, AT_SERVE, AT_ACK_SEEN} anchor_t;
+  // The anchor is the offer, the aclk edge that takes the access, the edge after it at
+  // which the request rises, the request itself, the serve, or the edge at which the AXI
+  // side sees the acknowledge. The serve edge is waited for from the request, so a
+  // negative offset falls before it. Each trial gives the outcome that the rules fix.
+  typedef enum int {AT_OFFER, AT_TAKE_EDGE, AT_REQUEST_EDGE, AT_TAKE, AT_SERVE, AT_ACK_SEEN} anchor_t;
   typedef enum int {CORE_PULSE, CORE_LONG, AXI_ALONE, AXI_SHORT, AXI_THEN_CORE, BOTH_AXI_FIRST, BOTH_CORE_FIRST,
                     BOTH_AXI_SHORT} reset_kind_t;
-  typedef enum int {WAITS, SERVED_BEFORE, EITHER, SERVED_IN_AXI_RESET, WITHDRAWN, MAYBE_TAKEN} outcome_t;
+  typedef enum int {WAITS, SERVED_BEFORE, EITHER, SERVED_IN_AXI_RESET, WITHDRAWN, NEVER_RAISED} outcome_t;
 
   typedef struct {
     string       name;
@@ -391,9 +396,21 @@
     add("AXI reset before the serve, read", 1'b0, AT_TAKE, 0.3, AXI_ALONE, SERVED_IN_AXI_RESET);
 
     // an AXI reset in the cycle before the edge that would take the access, which the take
-    // sees one edge late, so the access is taken and served whole or not at all, and an
-    // AXI reset whose dropped request the AXI side then sees caught by a core reset
-    add("AXI reset before the take", 1'b1, AT_OFFER, 0.3, AXI_ALONE, MAYBE_TAKEN);
+    // sees one edge late, so the first edge of the reset takes the access, and an AXI reset
+    // just before and just after the take edge and just before the request edge. The
+    // request never rises, so the access is never served and gets no response, and a read
+    // offered in the first cycle after the shortest reset is served normally. Then an AXI
+    // reset whose dropped request the AXI side sees caught by a core reset.
+    add("AXI reset before the take", 1'b1, AT_OFFER, 0.3, AXI_ALONE, NEVER_RAISED);
+    add("AXI reset just before the take edge", 1'b1, AT_TAKE_EDGE, -0.05, AXI_ALONE, NEVER_RAISED);
+    add("AXI reset just before the take edge, read", 1'b0, AT_TAKE_EDGE, -0.05, AXI_ALONE, NEVER_RAISED);
+    add("AXI reset just after the take edge", 1'b1, AT_TAKE_EDGE, 0.05, AXI_ALONE, NEVER_RAISED);
+    add("AXI reset just before the request edge", 1'b1, AT_REQUEST_EDGE, -0.05, AXI_ALONE, NEVER_RAISED);
+    add("AXI reset just before the request edge, read", 1'b0, AT_REQUEST_EDGE, -0.05, AXI_ALONE, NEVER_RAISED);
+    add("short AXI reset just before the take edge, then a read", 1'b1, AT_TAKE_EDGE, -0.05, AXI_SHORT, NEVER_RAISED,
+        1'b0, 1'b0, 1'b0, 1'b0, 1'b1);
+    add("short AXI reset just before the request edge, then a read", 1'b1, AT_REQUEST_EDGE, -0.05, AXI_SHORT, NEVER_RAISED,
+        1'b0, 1'b0, 1'b0, 1'b0, 1'b1);
     add("AXI reset, then a core reset before the serve", 1'b1, AT_TAKE, 0.3, AXI_THEN_CORE, WITHDRAWN);
 
     // the shortest AXI reset after the take, then a read offered in the first cycle after
@@ -457,6 +474,21 @@
   always @(negedge core_reset_flag) flag_fall_ns = $realtime;
   always @(posedge aclk) aclk_edges.push_back($realtime);
 
+  // An idle port takes an access at the first aclk edge after the offer, and raises the
+  // request at the next one. Every access shows it, so we report only the first miss, to
+  // leave room for the races' own failures.
+  bit request_edge_missed = 1'b0;
+
+  function automatic void check_request_edge(realtime offered_ns, string what);
+    realtime rise_ns = nth_after(aclk_edges, offered_ns, 2);
+    if (take_times.size() != 0 && !request_edge_missed) begin
+      request_edge_missed = !(take_times[0] > rise_ns - 0.01 && take_times[0] < rise_ns + 0.01);
+      require(!request_edge_missed,
+              $sformatf("%s offered at %0.3f ns raised its request at %0.3f ns, not at the second aclk edge after, %0.3f ns",
+                        what, offered_ns, take_times[0], rise_ns));
+    end
+  endfunction
+
   // The handshake comes at the fourth or fifth aclk edge after the serve
   function automatic void check_handshake(realtime serve_ns, string what);
     realtime early = nth_after(aclk_edges, serve_ns, 4);
@@ -472,6 +504,7 @@
   task automatic read_after_axi_reset(logic [11:0] addr, logic [31:0] value);
     realtime trial_takes [$] = take_times;
     realtime trial_serves [$] = serve_times;
+    int      trial_responses = responses;
 
     require(handshake_time < 0.0, "the access completed its handshake across the AXI reset");
     clear_events();
@@ -489,6 +522,7 @@
 
     take_times = trial_takes;
     serve_times = trial_serves;
+    responses = trial_responses;
     handshake_time = -1.0;
   endtask
 
@@ -500,6 +534,7 @@
     logic [31:0] before_value = r.write ? 32'd17 : 32'h0000_0321;
     logic [31:0] got;
     realtime     take_ns;
+    realtime     trial_offer_ns;
     realtime     anchor_ns;
     realtime     fall_ns;
     realtime     edge_ns;
@@ -523,7 +558,8 @@
     // the access and its anchor
     clear_events();
     offer(r.write, addr, value);
-    if (r.anchor == AT_OFFER) begin
+    trial_offer_ns = offer_ns;
+    if (r.anchor == AT_OFFER || r.anchor == AT_TAKE_EDGE || r.anchor == AT_REQUEST_EDGE) begin
       take_ns = -1.0;
     end else begin
       @(posedge req);
@@ -531,6 +567,8 @@
     end
     case (r.anchor)
       AT_OFFER: anchor_ns = $realtime;
+      AT_TAKE_EDGE: anchor_ns = last_aclk_rise + aclk_period_ns;
+      AT_REQUEST_EDGE: anchor_ns = last_aclk_rise + 2.0 * aclk_period_ns;
       AT_TAKE: anchor_ns = take_ns;
       AT_SERVE: begin
         clk_edge_after(take_ns, 1, edge_ns);
@@ -600,7 +638,7 @@
     // service
     if (r.read_after) begin
       logic [31:0] held;
-      if (r.write) held = r.outcome == WITHDRAWN ? DOWN_RESET : value;
+      if (r.write) held = r.outcome == WITHDRAWN ? DOWN_RESET : r.outcome == NEVER_RAISED ? before_value : value;
       else held = core_reset ? UP_RESET : before_value;
       read_after_axi_reset(addr, held);
     end else if (axi_reset) begin
@@ -611,27 +649,30 @@
     end
     settle();
 
-    // served exactly once, never where withdrawn, and at most once where the take may not
-    // have happened
+    // served exactly once, never where withdrawn, and never raised where the AXI reset met
+    // the take edge or the edge after it
     if (r.outcome == WITHDRAWN) begin
       require(serve_times.size() == 0, $sformatf("the withdrawn access was served %0d times", serve_times.size()));
-    end else if (r.outcome == MAYBE_TAKEN) begin
-      require(serve_times.size() == take_times.size() && take_times.size() <= 1,
+    end else if (r.outcome == NEVER_RAISED) begin
+      require(take_times.size() == 0 && serve_times.size() == 0,
               $sformatf("the AXI side raised %0d requests and the core served %0d", take_times.size(), serve_times.size()));
+      require(responses == 0, $sformatf("the access got %0d responses", responses));
       if (take_times.size() != 0) take_ns = take_times[0];
     end else begin
       require(serve_times.size() == 1, $sformatf("the access was served %0d times", serve_times.size()));
     end
-    if (r.outcome != MAYBE_TAKEN)
+    if (r.outcome != NEVER_RAISED) begin
       require(take_times.size() == 1, $sformatf("the AXI side raised %0d requests for one access", take_times.size()));
+      check_request_edge(trial_offer_ns, "the access");
+    end
     if (serve_times.size() == 0) begin
       served_before = 1'b0;
     end else begin
       serve_ns = serve_times[0];
       served_before = serve_ns < fall_ns || (serve_ns == fall_ns && r.offset_ns >= 0.0);
 
-      // the serve edge: the third or fourth clk edge after the take, or the one after the
-      // flag falls if that is later
+      // the serve edge: the third or fourth clk edge after the request rises, or the one
+      // after the flag falls if that is later
       begin
         realtime early = nth_after(clk_edges, take_ns, 3);
         realtime late = nth_after(clk_edges, take_ns, 4);
@@ -663,7 +704,7 @@
     if (r.write) begin
       logic [31:0] expected;
       if (r.outcome == WITHDRAWN) expected = DOWN_RESET;
-      else if (r.outcome == MAYBE_TAKEN) expected = serve_times.size() != 0 ? value : before_value;
+      else if (r.outcome == NEVER_RAISED) expected = before_value;
       else if (!core_reset) expected = value;
       else expected = served_before ? DOWN_RESET : value;
       expect_read(DOWN, expected, "after the trial");
@@ -715,9 +756,14 @@
     reset <= 1'b0;
     wait_done(400.0 * aclk_period_ns, "the access offered in the core reset");
     require(take_times.size() == 1, $sformatf("the AXI side raised %0d requests for one access", take_times.size()));
-    if (take_times.size() != 0)
+    if (take_times.size() != 0) begin
+      realtime rise_ns = nth_after(aclk_edges, port_out_ns, 2);
       require(take_times[0] > port_out_ns, $sformatf("the access was taken at %0.3f ns, before the port saw the core out of reset at %0.3f ns",
                                                      take_times[0], port_out_ns));
+      require(take_times[0] > rise_ns - 0.01 && take_times[0] < rise_ns + 0.01,
+              $sformatf("the request rose at %0.3f ns, not at the second aclk edge after the port saw the core out of reset, %0.3f ns",
+                        take_times[0], rise_ns));
+    end
     require(serve_times.size() == 1, $sformatf("the access was served %0d times", serve_times.size()));
     settle();
     expect_read(DOWN, 32'd51, "after the trial");
