--- a/tb/iq_model.sv
+++ b/tb/iq_model.sv
@@ -109,6 +109,66 @@
     int stall_count [QUEUES];
   } iq_resize_t;
 
+  // Core reset flag and its acknowledge from the register port. The flag is set at every
+  // clk edge in reset and falls at the first edge out of reset at which reset_seen is high.
+  // The port sees it through two aclk flops and returns it through two clk flops, which
+  // the core reset clears, so only a copy sampled after the reset clears the flag. Each
+  // crossing takes the other clock's value from before its edge, also when both clocks
+  // rise at the same instant, as the design's flops do.
+  class iq_reset_link;
+    logic    flag = 1'bx;
+    logic    port_meta = 1'bx;
+    logic    core_in_reset = 1'bx;
+    logic    core_meta = 1'bx;
+    logic    reset_seen = 1'bx;
+    logic    flag_old = 1'bx;
+    realtime flag_moved = -1.0;
+    logic    core_in_reset_old = 1'bx;
+    realtime core_in_reset_moved = -1.0;
+
+    function logic flag_at(realtime now);
+      return flag_moved == now ? flag_old : flag;
+    endfunction
+
+    function logic core_in_reset_at(realtime now);
+      return core_in_reset_moved == now ? core_in_reset_old : core_in_reset;
+    endfunction
+
+    function void core_edge(bit in_reset, realtime now);
+      logic seen = reset_seen;
+      logic next = flag;
+      reset_seen = in_reset ? 1'b0 : core_meta;
+      core_meta = in_reset ? 1'b0 : core_in_reset_at(now);
+      if (in_reset) next = 1'b1;
+      else if (seen === 1'b1) next = 1'b0;
+      if (next !== flag) begin
+        flag_old = flag;
+        flag_moved = now;
+        flag = next;
+      end
+    endfunction
+
+    function void port_edge(realtime now);
+      logic next = port_meta;
+      port_meta = flag_at(now);
+      if (next !== core_in_reset) begin
+        core_in_reset_old = core_in_reset;
+        core_in_reset_moved = now;
+        core_in_reset = next;
+      end
+    endfunction
+
+    // The port has let go of the core reset and holds no copy of the flag
+    function bit released();
+      return core_in_reset === 1'b0 && port_meta === 1'b0;
+    endfunction
+
+    // No flop of the link holds the flag, on either side
+    function bit quiet();
+      return released() && flag === 1'b0 && core_meta === 1'b0 && reset_seen === 1'b0;
+    endfunction
+  endclass
+
   class iq_model;
     int entries_per_bank;
     int release_cycles = 2;
@@ -120,6 +180,9 @@
     // reset and time
     bit     started = 1'b0;
     bit     in_reset = 1'b0;
+    bit     reset_at_edge = 1'b0;
+    int     link_release_left = 0;
+    iq_reset_link link = new;
     int     release_left = 0;
     longint abs_cycle = 0;
     longint timer = 0;
@@ -622,6 +685,10 @@
     // holds the outputs of the next cycle.
     function void step(iq_inputs_t in);
       record_registers();
+      // The core domain leaves reset two edges after rst_n rises, in test mode too.
+      reset_at_edge = !in.rst_n || link_release_left > 0;
+      if (!in.rst_n) link_release_left = 2;
+      else if (link_release_left > 0) link_release_left--;
       if (!in.rst_n) begin
         reset_state();
         started = 1'b1;
--- a/tb/issue_queue_tb.sv
+++ b/tb/issue_queue_tb.sv
@@ -7,8 +7,6 @@
   // The bench keeps the design's default entries per bank.
   localparam int ENTRIES_PER_BANK = 8;
 
-  localparam real ACLK_PERIOD_NS = 2.222;
-  localparam real ACLK_PHASE_NS = 0.37;
   localparam real SAMPLE_LEAD_NS = 0.02;
 
   localparam bit [1:0] ALU = 2'd0;
@@ -32,6 +30,8 @@
   // Clocks
 
   real  clk_period_ns = 1.111;
+  real  aclk_period_ns = 2.222;
+  real  aclk_phase_ns = 0.37;
   logic clk = 1'b0;
   logic s_axi_aclk = 1'b0;
   event aclk_sample;
@@ -43,13 +43,21 @@
 
   // AXI handshakes are sampled just before each rising edge of s_axi_aclk, where
   // every output of the block is settled, so that no sample races the edge.
+  // The register clock's period and phase can be set, +aclk_period_ns and +aclk_phase_ns.
   initial begin
-    #(ACLK_PHASE_NS);
+    void'($value$plusargs("aclk_period_ns=%f", aclk_period_ns));
+    void'($value$plusargs("aclk_phase_ns=%f", aclk_phase_ns));
+    if (aclk_period_ns < 1.0 || aclk_phase_ns < 0.0) begin
+      $display("BENCH FAIL +aclk_period_ns=%0.3f or +aclk_phase_ns=%0.3f is out of range", aclk_period_ns, aclk_phase_ns);
+      $error("bad register clock plusargs");
+      $finish;
+    end
+    #(aclk_phase_ns);
     forever begin
-      #(ACLK_PERIOD_NS / 2.0 - SAMPLE_LEAD_NS);
+      #(aclk_period_ns / 2.0 - SAMPLE_LEAD_NS);
       -> aclk_sample;
       #(SAMPLE_LEAD_NS) s_axi_aclk = 1'b1;
-      #(ACLK_PERIOD_NS / 2.0) s_axi_aclk = 1'b0;
+      #(aclk_period_ns / 2.0) s_axi_aclk = 1'b0;
     end
   end
 
@@ -249,7 +257,10 @@
     return in;
   endfunction
 
-  always @(posedge clk) model.step(sample_inputs());
+  always @(posedge clk) begin
+    model.step(sample_inputs());
+    model.link.core_edge(model.reset_at_edge, $realtime);
+  end
 
   // Ops as rename sends them
 
@@ -665,6 +676,8 @@
     realtime   offer_time = 0.0;
     realtime   accept_time = 0.0;
     realtime   answer_time = 0.0;
+    int        accept_edge = -1;
+    bit        accept_flagged = 1'b0;
     bit        reset_overlap = 1'b0;
   endclass
 
@@ -672,6 +685,8 @@
   axi_req  read_queue[$];
   axi_req  write_now;
   axi_req  read_now;
+  int      abandoned_writes = 0;
+  int      abandoned_reads = 0;
   bit        prev_bvalid = 1'b0;
   bit        prev_bready = 1'b0;
   bit [1:0]  prev_bresp = 2'd0;
@@ -679,43 +694,85 @@
   bit        prev_rready = 1'b0;
   bit [1:0]  prev_rresp = 2'd0;
   bit [31:0] prev_rdata = 32'd0;
+  bit        prev_aresetn = 1'b0;
+  logic      prev_core_in_reset = 1'bx;
+
+  // Core resets as the AXI side sees them, after the model's reset link. For each fall of
+  // rst_n we keep the clk edge that sets the flag, the second aclk edge after it (from
+  // which the port can show the reset), and the aclk edge at which the port has let go of
+  // it again. For the rise we keep whether both aclk flops already held the flag then.
+  localparam real NEVER_NS = 1.0e15;
 
-  // Core resets as the AXI side sees them: from the fall of rst_n until it has
-  // seen the core leave reset
   realtime reset_fall [$];
-  realtime reset_out [$];
+  realtime reset_rise [$];
+  realtime reset_flagged [$];
+  realtime reset_visible [$];
+  realtime reset_released [$];
+  int      reset_flag_edges [$];
+  int      reset_released_edge [$];
+  bit      reset_seen_at_rise [$];
+  int      aclk_edges = 0;
+  int      flagged_accepts = 0;
+  event    port_released;
 
   // Registers that a reset may have left at one of several values
   bit [31:0] uncertain [bit [11:0]][$];
 
   always @(negedge rst_n) begin
     reset_fall.push_back($realtime);
-    reset_out.push_back(1.0e15);
+    reset_rise.push_back(NEVER_NS);
+    reset_seen_at_rise.push_back(1'b0);
+    reset_flagged.push_back(NEVER_NS);
+    reset_visible.push_back(NEVER_NS);
+    reset_released.push_back(NEVER_NS);
+    reset_flag_edges.push_back(0);
+    reset_released_edge.push_back(-1);
+  end
+
+  always @(posedge rst_n) begin
+    if (reset_rise.size() != 0) begin
+      reset_rise[$] = $realtime;
+      reset_seen_at_rise[$] = model.link.core_in_reset === 1'b1 && model.link.port_meta === 1'b1;
+    end
   end
 
+  // A write answered between the fall of rst_n and the clk edge that resets the registers
+  // left the register at its old or its new value, and the reset then adds a third.
   always @(posedge clk) begin
-    if (reset_out.size() != 0 && reset_out[$] > 1.0e14 && !model.in_reset && rst_n) reset_out[$] = $realtime;
+    if (reset_flagged.size() != 0 && reset_flagged[$] == NEVER_NS) reset_flagged[$] = $realtime;
+    if (!rst_n) foreach (uncertain[addr]) make_uncertain(addr, model.control_word(CONTROL_RESET, addr));
   end
 
-  // The AXI side sees the core reset two or three of its cycles after rst_n falls,
-  // so an output it registers on the third edge may still ignore it. It holds the
-  // core reset for at least eight core cycles and until two or three of its cycles
-  // after the core leaves reset.
-  function automatic bit core_reset_window(realtime t);
+  // A request that the port raises at an edge before which the flag was set must never
+  // be served, because the register file holds its last request level high while the
+  // flag is set.
+  always @(posedge s_axi_aclk) begin
+    model.link.port_edge($realtime);
+    aclk_edges++;
+    if (write_now != null && write_now.accept_edge == aclk_edges && model.link.flag_at($realtime) === 1'b1) begin
+      write_now.accept_flagged = 1'b1;
+      flagged_accepts++;
+    end
+    if (read_now != null && read_now.accept_edge == aclk_edges && model.link.flag_at($realtime) === 1'b1) begin
+      read_now.accept_flagged = 1'b1;
+      flagged_accepts++;
+    end
     foreach (reset_fall[i]) begin
-      realtime hold_end = reset_out[i] > reset_fall[i] + 8.0 * clk_period_ns ? reset_out[i]
-                                                                              : reset_fall[i] + 8.0 * clk_period_ns;
-      if (t > reset_fall[i] + 4.0 * ACLK_PERIOD_NS && t < hold_end + 2.0 * ACLK_PERIOD_NS - 0.05) return 1'b1;
+      if (reset_flagged[i] < $realtime && reset_flag_edges[i] < 2) begin
+        reset_flag_edges[i]++;
+        if (reset_flag_edges[i] == 2) reset_visible[i] = $realtime;
+      end
+      if (reset_released[i] == NEVER_NS && reset_flagged[i] < $realtime && model.link.released()) begin
+        reset_released[i] = $realtime;
+        reset_released_edge[i] = aclk_edges;
+        -> port_released;
+      end
     end
-    return 1'b0;
-  endfunction
+  end
 
   function automatic bit core_reset_overlaps(realtime first, realtime last);
-    foreach (reset_fall[i]) begin
-      realtime hold_end = reset_out[i] > reset_fall[i] + 8.0 * clk_period_ns ? reset_out[i]
-                                                                              : reset_fall[i] + 8.0 * clk_period_ns;
-      if (reset_fall[i] <= last && hold_end + 3.0 * ACLK_PERIOD_NS >= first) return 1'b1;
-    end
+    foreach (reset_fall[i])
+      if (reset_fall[i] <= last && reset_released[i] >= first) return 1'b1;
     return 1'b0;
   endfunction
 
@@ -730,7 +787,9 @@
   endfunction
 
   function automatic void write_answered(axi_req r);
-    r.reset_overlap = core_reset_overlaps(r.accept_time - ACLK_PERIOD_NS, r.answer_time);
+    r.reset_overlap = core_reset_overlaps(r.accept_time - aclk_period_ns, r.answer_time);
+    if (r.accept_flagged && r.resp != SLVERR)
+      fail($sformatf("a write to 0x%03h taken while the core reset flag was set was answered %0d, not SLVERR", r.addr, r.resp));
     if (r.resp == OKAY && !r.reset_overlap) begin
       model.write_answered();
       uncertain.delete(r.addr);
@@ -745,7 +804,9 @@
   endfunction
 
   function automatic void read_answered(axi_req r);
-    r.reset_overlap = core_reset_overlaps(r.accept_time - ACLK_PERIOD_NS, r.answer_time);
+    r.reset_overlap = core_reset_overlaps(r.accept_time - aclk_period_ns, r.answer_time);
+    if (r.accept_flagged && r.resp != SLVERR)
+      fail($sformatf("a read of 0x%03h taken while the core reset flag was set was answered %0d, not SLVERR", r.addr, r.resp));
     if (r.resp == SLVERR) begin
       if (!r.reset_overlap) fail($sformatf("read of 0x%03h answered SLVERR outside a core reset", r.addr));
     end else if (r.resp != OKAY) begin
@@ -823,7 +884,7 @@
         if (write_now.w_done) s_axi_wvalid = 1'b0;
         s_axi_bready = write_now.accepted && write_now.waited >= write_now.response_delay;
       end else begin
-        s_axi_bready = 1'b0;
+        s_axi_bready = abandoned_writes != 0;
       end
       if (read_now == null && read_queue.size() != 0) begin
         read_now = read_queue.pop_front();
@@ -835,7 +896,7 @@
         if (read_now.accepted) s_axi_arvalid = 1'b0;
         s_axi_rready = read_now.accepted && read_now.waited >= read_now.response_delay;
       end else begin
-        s_axi_rready = 1'b0;
+        s_axi_rready = abandoned_reads != 0;
       end
     end
   end
@@ -861,19 +922,34 @@
       if (readies) fail("an AXI ready output is high while the AXI side is in reset");
       if (!s_axi_aresetn && (s_axi_bvalid || s_axi_rvalid)) fail("an AXI response is valid during s_axi_aresetn");
     end
-    if (s_axi_aresetn && core_reset_window(t)) begin
-      if (readies)
-        fail($sformatf("an AXI ready output is high while the AXI side sees the core reset (rst_n fell at %0.3f ns, core out at %0.3f ns)",
-                       reset_fall[$], reset_out[$]));
-      if (s_axi_bvalid && !prev_bvalid && s_axi_bresp != SLVERR) fail("a write was answered OKAY during the core reset");
-      if (s_axi_rvalid && !prev_rvalid && s_axi_rresp != SLVERR) fail("a read was answered OKAY during the core reset");
-    end
+    // While the port sees the core reset it raises no ready output. A response that it
+    // registered at the last edge is SLVERR exactly when it saw the core reset before that
+    // edge.
+    if (s_axi_aresetn && model.link.core_in_reset === 1'b1 && readies)
+      fail($sformatf("an AXI ready output is high while the AXI side sees the core reset (rst_n fell at %0.3f ns)",
+                     reset_fall[$]));
+    if (s_axi_aresetn && prev_aresetn && prev_core_in_reset !== 1'bx) begin
+      if (s_axi_bvalid && !prev_bvalid && s_axi_bresp != (prev_core_in_reset ? SLVERR : OKAY))
+        fail($sformatf("a write was answered %s while the AXI side %s the core reset",
+                       s_axi_bresp == OKAY ? "OKAY" : "SLVERR", prev_core_in_reset ? "saw" : "did not see"));
+      if (s_axi_rvalid && !prev_rvalid && s_axi_rresp != (prev_core_in_reset ? SLVERR : OKAY))
+        fail($sformatf("a read was answered %s while the AXI side %s the core reset",
+                       s_axi_rresp == OKAY ? "OKAY" : "SLVERR", prev_core_in_reset ? "saw" : "did not see"));
+    end
+
+    // No transfer is taken while the core is in reset once the port could show it
+    if (s_axi_aresetn && reset_fall.size() != 0 && (!rst_n || model.in_reset) && reset_visible[$] < t &&
+        ((s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) || (s_axi_arvalid && s_axi_arready)))
+      fail($sformatf("a transfer was taken while the core is in reset, %0.3f ns after the port could show it",
+                     t - reset_visible[$]));
 
     // write channel
     write_open = 1'b0;
     if (write_now != null) write_open = write_now.accepted;
-    if (s_axi_bvalid && s_axi_aresetn && !write_open)
-      fail("a write response arrived with no write outstanding");
+    if (s_axi_bvalid && s_axi_aresetn && !write_open) begin
+      if (abandoned_writes == 0) fail("a write response arrived with no write outstanding");
+      else if (s_axi_bready) abandoned_writes--;
+    end
     if (write_now != null && s_axi_aresetn) begin
       if (s_axi_awvalid && s_axi_awready) write_now.aw_done = 1'b1;
       if (s_axi_wvalid && s_axi_wready) write_now.w_done = 1'b1;
@@ -881,6 +957,7 @@
         write_now.accepted = 1'b1;
         write_now.accept_cycle = model.abs_cycle;
         write_now.accept_time = t;
+        write_now.accept_edge = aclk_edges + 1;
         model.write_started(write_now.addr, write_now.data, write_now.strb);
       end else if (s_axi_bvalid && s_axi_bready) begin
         write_now.answered = 1'b1;
@@ -895,22 +972,25 @@
       end
     end
     if (write_now != null) begin
-      if (!write_now.accepted && t - write_now.offer_time > 400.0 * ACLK_PERIOD_NS)
+      if (!write_now.accepted && t - write_now.offer_time > 400.0 * aclk_period_ns)
         fail($sformatf("a write to 0x%03h was never accepted", write_now.addr));
-      if (write_now.accepted && t - write_now.accept_time > 400.0 * ACLK_PERIOD_NS)
+      if (write_now.accepted && t - write_now.accept_time > 400.0 * aclk_period_ns)
         fail($sformatf("a write to 0x%03h was accepted and never answered", write_now.addr));
     end
 
     // read channel
     read_open = 1'b0;
     if (read_now != null) read_open = read_now.accepted;
-    if (s_axi_rvalid && s_axi_aresetn && !read_open)
-      fail("a read response arrived with no read outstanding");
+    if (s_axi_rvalid && s_axi_aresetn && !read_open) begin
+      if (abandoned_reads == 0) fail("a read response arrived with no read outstanding");
+      else if (s_axi_rready) abandoned_reads--;
+    end
     if (read_now != null && s_axi_aresetn) begin
       if (!read_now.accepted && s_axi_arvalid && s_axi_arready) begin
         read_now.accepted = 1'b1;
         read_now.accept_cycle = model.abs_cycle;
         read_now.accept_time = t;
+        read_now.accept_edge = aclk_edges + 1;
       end else if (read_now.accepted && s_axi_rvalid && s_axi_rready) begin
         read_now.answered = 1'b1;
         read_now.resp = s_axi_rresp;
@@ -925,9 +1005,9 @@
       end
     end
     if (read_now != null) begin
-      if (!read_now.accepted && t - read_now.offer_time > 400.0 * ACLK_PERIOD_NS)
+      if (!read_now.accepted && t - read_now.offer_time > 400.0 * aclk_period_ns)
         fail($sformatf("a read of 0x%03h was never accepted", read_now.addr));
-      if (read_now.accepted && t - read_now.accept_time > 400.0 * ACLK_PERIOD_NS)
+      if (read_now.accepted && t - read_now.accept_time > 400.0 * aclk_period_ns)
         fail($sformatf("a read of 0x%03h was accepted and never answered", read_now.addr));
     end
 
@@ -938,6 +1018,8 @@
     prev_rready = s_axi_rready;
     prev_rresp = s_axi_rresp;
     prev_rdata = s_axi_rdata;
+    prev_aresetn = s_axi_aresetn;
+    prev_core_in_reset = model.link.core_in_reset;
   end
 
   int axi_edges_since_release = 0;
@@ -2027,6 +2109,7 @@
     bit        moved [5];
     bit [31:0] value;
     longint    out_of_reset;
+    realtime   rise_time;
 
     // forced counts take every queue down to one bank and then up to two
     reg_write(PERIOD, 32'd0);
@@ -2087,6 +2170,9 @@
     tick(12);
     #0.1;
     rst_n = 1'b1;
+    rise_time = $realtime;
+    require(model.link.core_in_reset === 1'b1 && model.link.port_meta === 1'b1,
+            "the port had not seen the 12-cycle core reset when rst_n rose");
     @(negedge s_axi_aclk);
     write_after = axi_write_start(UP, 32'h0000_1234);
     read_after = axi_read_start(UP);
@@ -2101,6 +2187,9 @@
     axi_wait(write_after);
     axi_wait(read_after);
     require(write_after.resp == OKAY && read_after.resp == OKAY, "an access after the core reset was refused");
+    if (write_after.accept_time + SAMPLE_LEAD_NS - rise_time > 7.0 * clk_period_ns + 5.0 * aclk_period_ns)
+      fail($sformatf("the write after the core reset was taken %0.3f ns after rst_n rose, the bound is %0.3f ns",
+                     write_after.accept_time + SAMPLE_LEAD_NS - rise_time, 7.0 * clk_period_ns + 5.0 * aclk_period_ns));
     require(first_bundle.transfer_cycle == out_of_reset,
             $sformatf("the bundle held through the core reset transferred in cycle %0d, the first cycle out of reset is %0d",
                       first_bundle.transfer_cycle, out_of_reset));
@@ -2288,6 +2377,325 @@
     end
   endtask
 
+  // One-cycle core reset pulses in mid-traffic
+
+  realtime last_clk_rise = 0.0;
+  realtime last_aclk_rise = 0.0;
+
+  always @(posedge clk) last_clk_rise = $realtime;
+  always @(posedge s_axi_aclk) last_aclk_rise = $realtime;
+
+  // Transfers still queued at the master have not been offered, so it can drop them.
+  function automatic void withdraw_unoffered();
+    foreach (write_queue[i]) write_queue[i].done = 1'b1;
+    foreach (read_queue[i]) read_queue[i].done = 1'b1;
+    write_queue.delete();
+    read_queue.delete();
+  endfunction
+
+  // After a failure the bench lets go of transfers that the port will never finish, so
+  // that the run ends with its report instead of a hang. A late response to one of them
+  // is taken without a check.
+  function automatic void abandon_transfers();
+    withdraw_unoffered();
+    if (write_now != null) begin
+      if (write_now.accepted) abandoned_writes++;
+      write_now.done = 1'b1;
+      write_dropped(write_now);
+      write_now = null;
+    end
+    if (read_now != null) begin
+      if (read_now.accepted) abandoned_reads++;
+      read_now.done = 1'b1;
+      read_now = null;
+    end
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    s_axi_arvalid = 1'b0;
+  endfunction
+
+  task automatic axi_wait_within(axi_req r, realtime limit_ns, string what);
+    realtime deadline = $realtime + limit_ns;
+    while (!r.done && $realtime < deadline) tick();
+    if (!r.done) begin
+      fail($sformatf("%s was not %s within %0.1f ns", what, r.accepted ? "answered" : "accepted", limit_ns));
+      abandon_transfers();
+    end
+  endtask
+
+  task automatic expect_register(bit [11:0] addr, bit [31:0] value, string what);
+    axi_req r = axi_read_start(addr);
+    r.expect_given = 1'b1;
+    r.expect_data = value;
+    axi_wait_within(r, 40.0 * aclk_period_ns, what);
+    if (r.answered && r.resp != OKAY) fail($sformatf("%s was answered %0d", what, r.resp));
+  endtask
+
+  task automatic write_register(bit [11:0] addr, bit [31:0] value);
+    axi_req r = axi_write_start(addr, value);
+    axi_wait_within(r, 40.0 * aclk_period_ns, $sformatf("the write to 0x%03h", addr));
+    if (r.answered && r.resp != OKAY) fail($sformatf("the write to 0x%03h was answered %0d", addr, r.resp));
+  endtask
+
+  // rst_n falls now, or a little later where now is too close to a rising edge of clk, and
+  // rises again after exactly one rising edge. The first bundle offered through the reset
+  // is returned as held.
+  task automatic core_pulse(output int index, output tb_bundle held, output real phase);
+    realtime into_cycle = $realtime - last_clk_rise;
+    if (into_cycle < 0.15) #(0.15 - into_cycle);
+    else if (into_cycle > clk_period_ns - 0.2) #(clk_period_ns - into_cycle + 0.2);
+    phase = ($realtime - last_aclk_rise) / aclk_period_ns;
+    rst_n = 1'b0;
+    kill_waiting();
+    forget_in_flight(now() + 1);
+    withdraw_unoffered();
+    held = push(new_op(ALU, 1, 2, workload_dst()), new_op(MUL, 3, -1, workload_dst()), new_op(BRANCH, 4, -1, -1),
+                new_op(ALU, 5, 6, -1));
+    @(posedge clk);
+    index = reset_fall.size() - 1;
+    #0.3;
+    rst_n = 1'b1;
+  endtask
+
+  // Dispatch leaves reset on its own clock: the held bundle transfers in the first cycle
+  // out of reset, and its oldest op issues five cycles later.
+  task automatic dispatch_resumes(tb_bundle held, int pulse);
+    longint out_of_reset;
+    while (model.in_reset) begin
+      require(!model.last_transfer, "a bundle transferred during the core reset");
+      tick();
+    end
+    out_of_reset = now();
+    while (held.transfer_cycle < 0 && now() < out_of_reset + 20) tick();
+    if (held.transfer_cycle != out_of_reset)
+      fail($sformatf("pulse %0d: the bundle held through the core reset transferred in cycle %0d, the first cycle out of reset is %0d",
+                     pulse, held.transfer_cycle, out_of_reset));
+    tick_until(out_of_reset + 8);
+    expect_issue(held.lane[0], out_of_reset + 5, $sformatf("pulse %0d: op held through the core reset", pulse));
+  endtask
+
+  // The port side after core reset index: every transfer taken before the port let go
+  // is answered by the next edge, the access offered in the first cycle after that is
+  // taken at the second edge and served, and the control registers hold their reset
+  // values. A register that a held write reaches is left to the model.
+  task automatic port_resumes(int index, int pulse, bit write_first);
+    axi_req    open_write;
+    axi_req    open_read;
+    axi_req    held_write;
+    axi_req    first [$];
+    axi_req    write_after;
+    axi_req    read_after;
+    bit [11:0] targets [5];
+    bit [11:0] addr;
+    bit [11:0] held_addr = 12'hFFF;
+    bit [31:0] value;
+    int        first_edge = -1;
+    realtime   first_time = 0.0;
+    realtime   taken_ns;
+    realtime   pulse_bound = 6.0 * clk_period_ns + 8.0 * aclk_period_ns;
+    realtime   seen_bound = 7.0 * clk_period_ns + 5.0 * aclk_period_ns;
+
+    targets = '{CTRL, PERIOD, DOWN, UP, RATIO};
+    addr = targets[2 + pulse % 3];
+    value = addr == UP ? 32'h0000_1000 + 32'(pulse) : 32'h0000_0020 + 32'(pulse);
+
+    while (reset_released[index] == NEVER_NS) @(port_released);
+    if (write_now != null) begin
+      if (write_now.accepted) open_write = write_now;
+      else held_write = write_now;
+    end
+    if (read_now != null) begin
+      if (read_now.accepted) open_read = read_now;
+      else first.push_back(read_now);
+    end
+    if (held_write != null) begin
+      held_addr = held_write.addr;
+      first.push_back(held_write);
+    end
+    if (write_first) begin
+      write_after = axi_write_start(addr, value);
+      first.push_back(write_after);
+    end
+    read_after = axi_read_start(addr);
+    if (write_first || held_addr != addr) begin
+      read_after.expect_given = 1'b1;
+      read_after.expect_data = write_first ? value : model.control_word(CONTROL_RESET, addr);
+    end
+    first.push_back(read_after);
+
+    @(posedge s_axi_aclk);
+    if (open_write != null)
+      if (!open_write.answered)
+        fail($sformatf("pulse %0d: a write taken before the core reset was still open when the port let go of it", pulse));
+    if (open_read != null)
+      if (!open_read.answered)
+        fail($sformatf("pulse %0d: a read taken before the core reset was still open when the port let go of it", pulse));
+
+    foreach (first[i]) axi_wait_within(first[i], 40.0 * aclk_period_ns, $sformatf("pulse %0d: the access after the core reset", pulse));
+    foreach (first[i])
+      if (first[i].accepted && (first_edge < 0 || first[i].accept_edge < first_edge)) begin
+        first_edge = first[i].accept_edge;
+        first_time = first[i].accept_time;
+      end
+    if (first_edge < 0) begin
+      fail($sformatf("pulse %0d: no access was taken after the core reset", pulse));
+    end else begin
+      if (first_edge != reset_released_edge[index] + 2)
+        fail($sformatf("pulse %0d: the access offered in the first cycle after the port let go of the core reset was taken %0d aclk edges after, expected 2",
+                       pulse, first_edge - reset_released_edge[index]));
+      // The handshake is taken at the aclk edge after the sample
+      taken_ns = first_time + SAMPLE_LEAD_NS;
+      if (taken_ns - reset_fall[index] > pulse_bound)
+        fail($sformatf("pulse %0d: the first access after the core reset was taken %0.3f ns after rst_n fell, the bound is %0.3f ns",
+                       pulse, taken_ns - reset_fall[index], pulse_bound));
+      if (reset_seen_at_rise[index] && taken_ns - reset_rise[index] > seen_bound)
+        fail($sformatf("pulse %0d: the first access after a core reset that the port had seen was taken %0.3f ns after rst_n rose, the bound is %0.3f ns",
+                       pulse, taken_ns - reset_rise[index], seen_bound));
+    end
+    if (write_after != null)
+      if (write_after.answered && write_after.resp != OKAY)
+        fail($sformatf("pulse %0d: the write after the core reset was answered %0d", pulse, write_after.resp));
+    if (read_after.answered && read_after.resp != OKAY)
+      fail($sformatf("pulse %0d: the read after the core reset was answered %0d", pulse, read_after.resp));
+
+    foreach (targets[i])
+      if (targets[i] != addr && targets[i] != held_addr)
+        expect_register(targets[i], model.control_word(CONTROL_RESET, targets[i]),
+                        $sformatf("pulse %0d: the read of 0x%03h after the core reset", pulse, targets[i]));
+    for (int q = 0; q < 4; q++) void'(axi_read_start(queue_register(q, 4 * (pulse % 6))));
+
+    $display("INFO core_pulse pulse %0d: rst_n fell at %0.3f ns, the port could show it from %0.3f ns, let go at %0.3f ns, first access taken at %0.3f ns, %0.3f ns after the fall%s",
+             pulse, reset_fall[index], reset_visible[index], reset_released[index], taken_ns, taken_ns - reset_fall[index],
+             reset_seen_at_rise[index] ? $sformatf(" and %0.3f ns after the rise, which the port had seen", taken_ns - reset_rise[index]) : "");
+  endtask
+
+  // Control registers away from their reset values, then a stream of transfers that is
+  // still under way when rst_n falls, some aclk edges and a part of a period later
+  task automatic traffic_then_pulse(int pulse, int edges, real part, output int index, output tb_bundle held);
+    real phase;
+    write_register(CTRL, 32'h6);
+    write_register(PERIOD, 32'd5 + 32'(pulse % 6));
+    write_register(DOWN, 32'd17 + 32'(pulse));
+    write_register(UP, 32'h0000_0400 + 32'(pulse));
+    write_register(RATIO, 32'd40 + 32'(pulse));
+    for (int k = 0; k < 4; k++) begin
+      void'(axi_write_start(k % 2 ? UP : RATIO, 32'h0000_0050 + 32'(16 * pulse + k)));
+      void'(axi_read_start(k % 2 ? DOWN : queue_register(k, 4)));
+    end
+    repeat (edges) @(posedge s_axi_aclk);
+    #(part * aclk_period_ns);
+    core_pulse(index, held, phase);
+    $display("INFO core_pulse pulse %0d: rst_n falls %0d aclk edges into the traffic, at %0.2f of a period", pulse, edges, phase);
+  endtask
+
+  // Pulses are numbered from 0, and pulse ends as their count.
+  task automatic core_pulse_sequence(output int pulse);
+    int       singles = 8;
+    int       pairs = 5;
+    int       index;
+    tb_bundle held;
+
+    pulse = 0;
+    ctr_commit = 3'd4;
+    ctr_fetch = 3'd4;
+    workload_tag = 64;
+    workload_mixed = 1'b1;
+    workload_on = 1'b1;
+    tick(20);
+
+    // single pulses at phases spread over one aclk period
+    for (int i = 0; i < singles && failures < 40; i++) begin
+      traffic_then_pulse(pulse, 1 + (3 * i) % 7, (i + 0.5) / singles, index, held);
+      fork
+        dispatch_resumes(held, pulse);
+        port_resumes(index, pulse, i % 2 == 0);
+      join
+      pulse++;
+    end
+
+    // Pairs, whose second pulse falls while the port is still letting go of the first:
+    // just after the flag falls, when the port first samples it low or up to most of a
+    // period after that, and just after the port has let go while the core still holds
+    // its acknowledge, with a write held at the port.
+    for (int i = 0; i < pairs && failures < 40; i++) begin
+      int       first_index;
+      tb_bundle first_held;
+      real      phase;
+      traffic_then_pulse(pulse, 2 + i, (i + 0.25) / pairs, first_index, first_held);
+      case (i)
+        0: begin
+          do begin
+            @(posedge clk);
+            #0.05;
+          end while (model.link.flag !== 1'b0);
+        end
+        1, 2, 3: begin
+          for (int k = 0; k < 20 && model.link.port_meta !== 1'b1; k++) @(posedge s_axi_aclk);
+          do begin
+            @(posedge s_axi_aclk);
+            #0.05;
+          end while (model.link.port_meta !== 1'b0);
+          #((i - 1) * 0.45 * aclk_period_ns);
+        end
+        default: begin
+          void'(axi_write_start(RATIO, 32'd99));
+          while (reset_released[first_index] == NEVER_NS) @(port_released);
+          #0.2;
+        end
+      endcase
+      core_pulse(index, held, phase);
+      $display("INFO core_pulse pulse %0d: second of a pair, %0.3f ns after the first, at %0.2f of a period",
+               pulse, reset_fall[index] - reset_fall[first_index], phase);
+      fork
+        dispatch_resumes(held, pulse);
+        port_resumes(index, pulse, i % 2 == 1);
+      join
+      pulse++;
+    end
+    workload_on = 1'b0;
+    if (failures != 0) abandon_transfers();
+  endtask
+
+  task automatic test_core_pulse();
+    int pulse;
+    core_pulse_sequence(pulse);
+    $display("FIGURE core_pulse_pulses %0d", pulse);
+    $display("FIGURE core_pulse_flagged_accepts %0d", flagged_accepts);
+  endtask
+
+  // The register clock changes only while the port is idle and no flop of the reset link
+  // holds the flag. The clock generator takes the new period from its next half cycle.
+  task automatic change_aclk_period(real period_ns);
+    realtime deadline = $realtime + 200.0 * aclk_period_ns;
+    while ($realtime < deadline &&
+           (write_queue.size() != 0 || read_queue.size() != 0 || write_now != null || read_now != null ||
+            s_axi_bvalid || s_axi_rvalid || !rst_n || !s_axi_aresetn || model.in_reset || !model.link.quiet()))
+      tick();
+    if ($realtime >= deadline) begin
+      fail($sformatf("the register port did not go idle before the change to %0.3f ns", period_ns));
+      abandon_transfers();
+    end
+    repeat (2) @(posedge s_axi_aclk);
+    aclk_period_ns = period_ns;
+    repeat (4) @(posedge s_axi_aclk);
+    $display("INFO core_pulse_sweep: s_axi_aclk period %0.3f ns from %0.3f ns", period_ns, $realtime);
+  endtask
+
+  // The core_pulse sequence at 20 ns, at the specified 2.222 ns and at 5 ns, in one run
+  task automatic test_core_pulse_sweep();
+    real periods [3] = '{20.0, 2.222, 5.0};
+    int  total = 0;
+    foreach (periods[i]) begin
+      int pulses;
+      change_aclk_period(periods[i]);
+      core_pulse_sequence(pulses);
+      total += pulses;
+      $display("INFO core_pulse_sweep: %0d pulses at %0.3f ns, %0d failures so far", pulses, periods[i], failures);
+    end
+    $display("FIGURE core_pulse_pulses %0d", total);
+    $display("FIGURE core_pulse_flagged_accepts %0d", flagged_accepts);
+  endtask
+
   // Random traffic against the model
 
   int     random_phase = 0;
@@ -2423,12 +2831,15 @@
 
   initial begin
     int seed = 1;
+    void'($value$plusargs("aclk_period_ns=%f", aclk_period_ns));
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
     case (test_name)
       "resize": watchdog_cycles = 30000;
       "idle": watchdog_cycles = 12000;
+      "core_pulse": watchdog_cycles = 20000 + int'(3000.0 * aclk_period_ns);
+      "core_pulse_sweep": watchdog_cycles = 60000 + int'(3000.0 * (20.0 + 2.222 + 5.0));
       default: watchdog_cycles = 20000;
     endcase
     fork
@@ -2451,6 +2862,8 @@
       "flush": test_flush();
       "core_reset": test_core_reset();
       "axi_reset": test_axi_reset();
+      "core_pulse": test_core_pulse();
+      "core_pulse_sweep": test_core_pulse_sweep();
       "random": test_random();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
