--- a/rtl/axi_slave.sv
+++ b/rtl/axi_slave.sv
@@ -1,10 +1,11 @@
 // AXI4-Lite slave that passes one access at a time to the register file in the core
 // clock domain. It takes an access from the valid inputs, whose address, data and strobes
-// the master holds stable, raises req with them held in registers that have no reset,
-// and completes the handshake only once the synchronized ack shows that the register
-// file has served it. A core reset therefore only delays an access, and no access is
-// taken while the core is seen in reset. An AXI reset never withdraws a request that the
-// core may be serving, and a new access is taken only after ack has been seen low.
+// the master holds stable, into holding registers that have no reset, raises req with
+// them at the next edge, and completes the handshake only once the synchronized ack
+// shows that the register file has served it. A core reset therefore only delays an
+// access, and no access is taken while the core is seen in reset. An AXI reset never
+// withdraws a request that the core may be serving, and a new access is taken only
+// after ack has been seen low.
 module axi_slave (
   input  logic        aclk,
   input  logic        areset,
@@ -72,7 +73,7 @@
     areset_last <= areset;
   end
 
-  assign idle = !req && !ack_seen && !write_ready && !read_ready && !bvalid_flop && !rvalid_flop && !core_in_reset;
+  assign idle = !req && !owed && !ack_seen && !write_ready && !read_ready && !bvalid_flop && !rvalid_flop && !core_in_reset;
   assign write_offered = s_axi_awvalid || s_axi_wvalid;
   assign take_write = idle && s_axi_awvalid && s_axi_wvalid && !areset_last;
   assign take_read = idle && !write_offered && s_axi_arvalid && !areset_last;
@@ -125,14 +126,18 @@
   end
 
   // request level
-  // A request stays up through either reset alone: the core may be serving it in an AXI
-  // reset, and in a core reset it is served once the core leaves reset. One that no
-  // transfer owns any more, after an AXI reset or at power-up, is withdrawn while the core
-  // is seen in reset, before the release is granted.
+  // The request rises at the edge after the take, from the owed flop, and only if that
+  // edge sees no AXI reset. An AXI reset that the master's inputs met at the take edge is
+  // then asserted and settled, so a take that it may have split among the holding
+  // registers never reaches the core, and the holding registers are stable before the
+  // request rises. A request stays up through either reset alone: the core may be serving
+  // it in an AXI reset, and in a core reset it is served once the core leaves reset. One
+  // that no transfer owns any more, after an AXI reset or at power-up, is withdrawn while
+  // the core is seen in reset, before the release is granted.
   always_ff @(posedge aclk) begin
     if (ack_seen || (core_in_reset && !owed)) begin
       req <= 1'b0;
-    end else if (take) begin
+    end else if (owed && !areset) begin
       req <= 1'b1;
     end
   end
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -1,9 +1,11 @@
 // Control and status registers in the core clock domain.
 // A request from the AXI side is served once, at the first clk edge at which its
 // synchronized level is high, the acknowledge is low and the core is out of reset: a
-// write updates the addressed register under its byte strobes and a read loads
-// ack_rdata. The acknowledge then stays high until the request falls, through a core
-// reset too, so a request served just before a reset is not served again after it.
+// write updates the addressed register under its byte strobes and the acknowledge
+// rises. ack_rdata loads the addressed value at every edge at which a read request is
+// up and the acknowledge is low, so it holds the read's value at whichever edge serves
+// it. The acknowledge then stays high until the request falls, through a core reset
+// too, so a request served just before a reset is not served again after it.
 module reg_file (
   input  logic        clk,
   input  logic        reset,
@@ -67,6 +69,7 @@
   // request and acknowledge
   logic req_sync;
   logic serve;
+  logic read_load;
 
   sync_bit u_req_sync (
     .clk (clk),
@@ -76,6 +79,11 @@
 
   assign serve = req_sync && !ack && !core_reset_flag && !reset;
 
+  // The core reset is asserted asynchronously, so the read data does not sample it: it
+  // loads on a condition of flops alone, at every edge that can raise the acknowledge,
+  // and takes its sources' values from before that edge.
+  assign read_load = req_sync && !ack && !req_write;
+
   // The acknowledge has no reset. The AXI side completes the handshake of a served
   // request only once it sees the acknowledge, so a core reset must not clear it.
   always_ff @(posedge clk) begin
@@ -250,7 +258,7 @@
     .DRIVE (4)
   ) u_rdata_gate (
     .clk         (clk),
-    .enable      (serve && !req_write),
+    .enable      (read_load),
     .test_enable (scan_en),
     .reset       (reset),
     .gated_clk   (rdata_clk)
@@ -259,7 +267,7 @@
   // The read data has no reset. The AXI side can still see the acknowledge of a read
   // served just before a core reset, and must then get that read's value, not zero.
   always_ff @(posedge rdata_clk) begin
-    if (serve && !req_write) begin
+    if (read_load) begin
       ack_rdata <= read_value;
     end
   end
