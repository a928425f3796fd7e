diff -ruN a/rtl/axi_slave.sv b/rtl/axi_slave.sv
--- a/rtl/axi_slave.sv
+++ b/rtl/axi_slave.sv
@@ -1,13 +1,15 @@
 // AXI4-Lite slave that passes one access at a time to the register file in the core
-// clock domain. An accepted access raises req, with its direction, address, data and
-// strobes held in registers that have no reset, and is answered once the synchronized
-// ack is seen high. An AXI reset never withdraws a request that the core may be
-// serving, and a request still waiting when the core reset is seen is dropped and
-// answered with SLVERR. A new access is taken only after ack has been seen low.
+// clock domain. It takes an access from the valid inputs, whose address, data and strobes
+// the master holds stable, raises req with them held in registers that have no reset,
+// and completes the handshake only once the synchronized ack shows that the register
+// file has served it. A core reset therefore only delays an access, and no access is
+// taken while the core is seen in reset. An AXI reset never withdraws a request that the
+// core may be serving, and a new access is taken only after ack has been seen low.
 module axi_slave (
   input  logic        aclk,
   input  logic        areset,
   input  logic        core_in_reset,
+  output logic        reset_grant,
   input  logic        scan_en,
   input  logic        s_axi_awvalid,
   output logic        s_axi_awready,
@@ -36,7 +38,6 @@
 );
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
-  localparam logic [1:0] RESP_SLVERR = 2'b10;
 
   // acknowledge synchronizer
   // It has no reset, so an AXI reset never forgets an acknowledge that is still high.
@@ -48,40 +49,55 @@
     .q   (ack_seen)
   );
 
-  // accept
+  // take
   logic write_ready;
   logic read_ready;
   logic bvalid_flop;
   logic rvalid_flop;
   logic idle;
   logic write_offered;
-  logic write_accept;
-  logic read_accept;
-  logic accept;
+  logic take_write;
+  logic take_read;
+  logic take;
+  logic served;
+  logic owed;
+  logic write_handshake;
+  logic read_handshake;
+
+  // The AXI reset is asserted asynchronously, so the take sees it through a flop of its
+  // own. The request and every holding register then agree on whether an access was taken.
+  logic areset_last;
+
+  always_ff @(posedge aclk) begin
+    areset_last <= areset;
+  end
 
   assign idle = !req && !ack_seen && !write_ready && !read_ready && !bvalid_flop && !rvalid_flop && !core_in_reset;
   assign write_offered = s_axi_awvalid || s_axi_wvalid;
-  assign write_accept = write_ready && s_axi_awvalid && s_axi_wvalid && !core_in_reset && !areset;
-  assign read_accept = read_ready && s_axi_arvalid && !core_in_reset && !areset;
-  assign accept = write_accept || read_accept;
+  assign take_write = idle && s_axi_awvalid && s_axi_wvalid && !areset_last;
+  assign take_read = idle && !write_offered && s_axi_arvalid && !areset_last;
+  assign take = take_write || take_read;
+  assign served = owed && req && ack_seen;
+
+  // handshake
+  // The ready outputs rise only after the register file has served the access, and
+  // stay up until the handshake, which the master's held valid makes the next edge.
+  assign write_handshake = write_ready && s_axi_awvalid && s_axi_wvalid;
+  assign read_handshake = read_ready && s_axi_arvalid;
 
-  // A write with only one of its channels offered still holds back a read, so that
-  // a write and a read offered together are always served write first.
   always_ff @(posedge aclk) begin
     if (areset) begin
       write_ready <= 1'b0;
       read_ready <= 1'b0;
     end else begin
-      write_ready <= idle && s_axi_awvalid && s_axi_wvalid;
-      read_ready <= idle && !write_offered && s_axi_arvalid;
+      write_ready <= (served && req_write) || (write_ready && !write_handshake);
+      read_ready <= (served && !req_write) || (read_ready && !read_handshake);
     end
   end
 
-  // Ready outputs also fall at once with either reset. The core reset copy is
-  // already synchronized to aclk, so they still change only on aclk edges there.
-  assign s_axi_awready = write_ready && !areset && !core_in_reset;
-  assign s_axi_wready = write_ready && !areset && !core_in_reset;
-  assign s_axi_arready = read_ready && !areset && !core_in_reset;
+  assign s_axi_awready = write_ready && !areset;
+  assign s_axi_wready = write_ready && !areset;
+  assign s_axi_arready = read_ready && !areset;
 
   // request holding registers
   logic hold_clk;
@@ -90,35 +106,33 @@
     .DRIVE (8)
   ) u_hold_gate (
     .clk         (aclk),
-    .enable      (accept),
+    .enable      (take),
     .test_enable (scan_en),
     .reset       (areset),
     .gated_clk   (hold_clk)
   );
 
   always_ff @(posedge hold_clk) begin
-    if (write_accept) begin
+    if (take_write) begin
       req_write <= 1'b1;
       req_addr <= s_axi_awaddr;
       req_wdata <= s_axi_wdata;
       req_wstrb <= s_axi_wstrb;
-    end else if (read_accept) begin
+    end else if (take_read) begin
       req_write <= 1'b0;
       req_addr <= s_axi_araddr;
     end
   end
 
   // request level
-  // An AXI reset leaves a raised request up until the core answers it, because the
-  // core may already be serving it. The core reset drops it at once, since the
-  // register file serves nothing while its reset flag is set.
-  logic owed;
-  logic answer;
-
+  // A request stays up through either reset alone: the core may be serving it in an AXI
+  // reset, and in a core reset it is served once the core leaves reset. One that no
+  // transfer owns any more, after an AXI reset or at power-up, is withdrawn while the core
+  // is seen in reset, before the release is granted.
   always_ff @(posedge aclk) begin
-    if (core_in_reset || ack_seen) begin
+    if (ack_seen || (core_in_reset && !owed)) begin
       req <= 1'b0;
-    end else if (accept) begin
+    end else if (take) begin
       req <= 1'b1;
     end
   end
@@ -126,64 +140,66 @@
   always_ff @(posedge aclk) begin
     if (areset) begin
       owed <= 1'b0;
-    end else if (accept) begin
+    end else if (take) begin
       owed <= 1'b1;
-    end else if (req && (ack_seen || core_in_reset)) begin
+    end else if (served) begin
       owed <= 1'b0;
     end
   end
 
-  assign answer = owed && req && (ack_seen || core_in_reset);
+  // core reset release
+  always_ff @(posedge aclk) begin
+    reset_grant <= core_in_reset && !areset && !(req && !owed);
+  end
 
   // write response
   always_ff @(posedge aclk) begin
     if (areset) begin
       bvalid_flop <= 1'b0;
-      s_axi_bresp <= RESP_OKAY;
-    end else if (answer && req_write) begin
+    end else if (write_handshake) begin
       bvalid_flop <= 1'b1;
-      s_axi_bresp <= core_in_reset ? RESP_SLVERR : RESP_OKAY;
     end else if (s_axi_bready) begin
       bvalid_flop <= 1'b0;
     end
   end
 
   assign s_axi_bvalid = bvalid_flop && !areset;
+  assign s_axi_bresp = RESP_OKAY;
 
   // read response
-  logic read_answer;
+  // The read data is captured when the access is served, a cycle before the handshake.
+  logic read_served;
   logic rdata_clk;
 
-  assign read_answer = answer && !req_write;
+  assign read_served = served && !req_write;
 
   always_ff @(posedge aclk) begin
     if (areset) begin
       rvalid_flop <= 1'b0;
-      s_axi_rresp <= RESP_OKAY;
-    end else if (read_answer) begin
+    end else if (read_handshake) begin
       rvalid_flop <= 1'b1;
-      s_axi_rresp <= core_in_reset ? RESP_SLVERR : RESP_OKAY;
     end else if (s_axi_rready) begin
       rvalid_flop <= 1'b0;
     end
   end
 
   assign s_axi_rvalid = rvalid_flop && !areset;
+  assign s_axi_rresp = RESP_OKAY;
 
   clock_gate #(
     .DRIVE (4)
   ) u_rdata_gate (
     .clk         (aclk),
-    .enable      (read_answer),
+    .enable      (read_served),
     .test_enable (scan_en),
     .reset       (areset),
     .gated_clk   (rdata_clk)
   );
 
   always_ff @(posedge rdata_clk) begin
-    if (areset || (read_answer && core_in_reset)) begin
+    if (areset) begin
       s_axi_rdata <= '0;
-    end else if (read_answer) begin
+    end else if (read_served) begin
       s_axi_rdata <= ack_rdata;
     end
   end
diff -ruN a/rtl/issue_queue.sv b/rtl/issue_queue.sv
--- a/rtl/issue_queue.sv
+++ b/rtl/issue_queue.sv
@@ -747,6 +747,7 @@
   logic [31:0] ack_rdata;
   logic        core_reset_flag;
   logic        core_in_reset;
+  logic        reset_grant;
 
   reg_file u_registers (
     .clk                  (clk),
@@ -760,7 +761,7 @@
     .ack                  (ack),
     .ack_rdata            (ack_rdata),
     .core_reset_flag      (core_reset_flag),
-    .core_in_reset        (core_in_reset),
+    .reset_grant          (reset_grant),
     .resize_en            (resize_en),
     .force_banks          (force_banks),
     .period_p             (period_p),
@@ -790,6 +791,7 @@
     .aclk          (s_axi_aclk),
     .areset        (axi_reset),
     .core_in_reset (core_in_reset),
+    .reset_grant   (reset_grant),
     .scan_en       (scan_en),
     .s_axi_awvalid (s_axi_awvalid),
     .s_axi_awready (s_axi_awready),
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -1,9 +1,9 @@
 // Control and status registers in the core clock domain.
-// A request from the AXI side is served once, in the first cycle that its synchronized
-// level is high: a write updates the addressed register under its byte strobes and a
-// read loads ack_rdata, and ack then stays high until the request falls. Nothing is
-// served while core_reset_flag is set, and a request that is already high when the
-// core leaves reset is never served, so the AXI side answers it with SLVERR instead.
+// A request from the AXI side is served once, at the first clk edge at which its
+// synchronized level is high, the acknowledge is low and the core is out of reset: a
+// write updates the addressed register under its byte strobes and a read loads
+// ack_rdata. The acknowledge then stays high until the request falls, through a core
+// reset too, so a request served just before a reset is not served again after it.
 module reg_file (
   input  logic        clk,
   input  logic        reset,
@@ -19,7 +19,7 @@
   output logic        ack,
   output logic [31:0] ack_rdata,
   output logic        core_reset_flag,
-  input  logic        core_in_reset,
+  input  logic        reset_grant,
   output logic        resize_en,
   output logic [2:0]  force_banks,
   output logic [3:0]  period_p,
@@ -41,17 +41,18 @@
   localparam int NUM_COUNTERS = 5;
 
   // core reset flag
-  // Set through the core reset and held until the AXI side's copy of it comes back
-  // through our own synchronizer, so the AXI side sees every core reset, however
-  // short the pulse and however slow s_axi_aclk runs. The synchronizer is cleared in
-  // reset, so only a copy sampled after the reset can clear the flag, and a
-  // simulation that starts with unknown flops still leaves reset known.
+  // Set through the core reset and held until the AXI side grants its release through
+  // our own synchronizer. The AXI side grants it once it has seen the flag and holds no
+  // request that it may still withdraw, so no request is served after it was withdrawn.
+  // The synchronizer is cleared in reset, so only a grant sampled after the reset can
+  // clear the flag, and a simulation that starts with unknown flops still leaves reset
+  // known.
   logic reset_seen;
 
   sync_bit_clear u_reset_seen_sync (
     .clk   (clk),
     .clear (reset),
-    .d     (core_in_reset),
+    .d     (reset_grant),
     .q     (reset_seen)
   );
 
@@ -63,11 +64,8 @@
     end
   end
 
-  // request edge
-  // The last request level resets high, so a request raised before or during the core
-  // reset must fall and rise again before it is served.
+  // request and acknowledge
   logic req_sync;
-  logic req_last;
   logic serve;
 
   sync_bit u_req_sync (
@@ -76,26 +74,15 @@
     .q   (req_sync)
   );
 
-  // It stays high while the flag is set too. The AXI side may raise a request on the
-  // edge at which it sees the flag, and that request can pass its synchronizer one
-  // edge ahead of the flag's acknowledge, so it must not count as a new one.
-  always_ff @(posedge clk) begin
-    if (reset || core_reset_flag) begin
-      req_last <= 1'b1;
-    end else begin
-      req_last <= req_sync;
-    end
-  end
-
-  assign serve = req_sync && !req_last && !core_reset_flag && !reset;
+  assign serve = req_sync && !ack && !core_reset_flag && !reset;
 
+  // The acknowledge has no reset. The AXI side completes the handshake of a served
+  // request only once it sees the acknowledge, so a core reset must not clear it.
   always_ff @(posedge clk) begin
-    if (reset) begin
+    if (!req_sync) begin
       ack <= 1'b0;
     end else if (serve) begin
       ack <= 1'b1;
-    end else if (!req_sync) begin
-      ack <= 1'b0;
     end
   end
 
