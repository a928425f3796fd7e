--- a/tb/iq_model.sv
+++ b/tb/iq_model.sv
@@ -109,6 +109,60 @@
     int stall_count [QUEUES];
   } iq_resize_t;
 
+  // Core reset flag and its acknowledge from the register port. The flag is set at every
+  // clk edge in reset and falls at the first edge out of reset at which reset_seen is high.
+  // The port sees it through two aclk flops and returns it through two clk flops. Each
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
+      reset_seen = core_meta;
+      core_meta = core_in_reset_at(now);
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
+  endclass
+
   class iq_model;
     int entries_per_bank;
     int release_cycles = 2;
@@ -120,6 +174,9 @@
     // reset and time
     bit     started = 1'b0;
     bit     in_reset = 1'b0;
+    bit     reset_at_edge = 1'b0;
+    int     link_release_left = 0;
+    iq_reset_link link = new;
     int     release_left = 0;
     longint abs_cycle = 0;
     longint timer = 0;
@@ -622,6 +679,10 @@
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
 
@@ -665,6 +676,7 @@
     realtime   offer_time = 0.0;
     realtime   accept_time = 0.0;
     realtime   answer_time = 0.0;
+    int        accept_edge = -1;
     bit        reset_overlap = 1'b0;
   endclass
 
@@ -679,43 +691,62 @@
   bit        prev_rready = 1'b0;
   bit [1:0]  prev_rresp = 2'd0;
   bit [31:0] prev_rdata = 32'd0;
+  bit        prev_aresetn = 1'b0;
+  logic      prev_core_in_reset = 1'bx;
+
+  // Core resets as the AXI side sees them, after the model's reset link. For each fall of
+  // rst_n we keep the clk edge that sets the flag, the second aclk edge after it (from
+  // which the port can show the reset), and the aclk edge at which the port has let go of
+  // it again.
+  localparam real NEVER_NS = 1.0e15;
 
-  // Core resets as the AXI side sees them: from the fall of rst_n until it has
-  // seen the core leave reset
   realtime reset_fall [$];
-  realtime reset_out [$];
+  realtime reset_flagged [$];
+  realtime reset_visible [$];
+  realtime reset_released [$];
+  int      reset_flag_edges [$];
+  int      reset_released_edge [$];
+  int      aclk_edges = 0;
+  event    port_released;
 
   // Registers that a reset may have left at one of several values
   bit [31:0] uncertain [bit [11:0]][$];
 
   always @(negedge rst_n) begin
     reset_fall.push_back($realtime);
-    reset_out.push_back(1.0e15);
+    reset_flagged.push_back(NEVER_NS);
+    reset_visible.push_back(NEVER_NS);
+    reset_released.push_back(NEVER_NS);
+    reset_flag_edges.push_back(0);
+    reset_released_edge.push_back(-1);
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
+  always @(posedge s_axi_aclk) begin
+    model.link.port_edge($realtime);
+    aclk_edges++;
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
 
@@ -730,7 +761,7 @@
   endfunction
 
   function automatic void write_answered(axi_req r);
-    r.reset_overlap = core_reset_overlaps(r.accept_time - ACLK_PERIOD_NS, r.answer_time);
+    r.reset_overlap = core_reset_overlaps(r.accept_time - aclk_period_ns, r.answer_time);
     if (r.resp == OKAY && !r.reset_overlap) begin
       model.write_answered();
       uncertain.delete(r.addr);
@@ -745,7 +776,7 @@
   endfunction
 
   function automatic void read_answered(axi_req r);
-    r.reset_overlap = core_reset_overlaps(r.accept_time - ACLK_PERIOD_NS, r.answer_time);
+    r.reset_overlap = core_reset_overlaps(r.accept_time - aclk_period_ns, r.answer_time);
     if (r.resp == SLVERR) begin
       if (!r.reset_overlap) fail($sformatf("read of 0x%03h answered SLVERR outside a core reset", r.addr));
     end else if (r.resp != OKAY) begin
@@ -861,13 +892,26 @@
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
@@ -881,6 +925,7 @@
         write_now.accepted = 1'b1;
         write_now.accept_cycle = model.abs_cycle;
         write_now.accept_time = t;
+        write_now.accept_edge = aclk_edges + 1;
         model.write_started(write_now.addr, write_now.data, write_now.strb);
       end else if (s_axi_bvalid && s_axi_bready) begin
         write_now.answered = 1'b1;
@@ -895,9 +940,9 @@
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
 
@@ -911,6 +956,7 @@
         read_now.accepted = 1'b1;
         read_now.accept_cycle = model.abs_cycle;
         read_now.accept_time = t;
+        read_now.accept_edge = aclk_edges + 1;
       end else if (read_now.accepted && s_axi_rvalid && s_axi_rready) begin
         read_now.answered = 1'b1;
         read_now.resp = s_axi_rresp;
@@ -925,9 +971,9 @@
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
 
@@ -938,6 +984,8 @@
     prev_rready = s_axi_rready;
     prev_rresp = s_axi_rresp;
     prev_rdata = s_axi_rdata;
+    prev_aresetn = s_axi_aresetn;
+    prev_core_in_reset = model.link.core_in_reset;
   end
 
   int axi_edges_since_release = 0;
