diff -ruN a/rtl/issue_queue.sv b/rtl/issue_queue.sv
--- a/rtl/issue_queue.sv
+++ b/rtl/issue_queue.sv
@@ -746,6 +746,7 @@
   logic        ack;
   logic [31:0] ack_rdata;
   logic        core_reset_flag;
+  logic        core_in_reset;
 
   reg_file u_registers (
     .clk                  (clk),
@@ -759,6 +760,7 @@
     .ack                  (ack),
     .ack_rdata            (ack_rdata),
     .core_reset_flag      (core_reset_flag),
+    .core_in_reset        (core_in_reset),
     .resize_en            (resize_en),
     .force_banks          (force_banks),
     .period_p             (period_p),
@@ -777,8 +779,6 @@
   );
 
   // Core reset as seen from the register port
-  logic core_in_reset;
-
   sync_bit u_core_reset_flag_sync (
     .clk (s_axi_aclk),
     .d   (core_reset_flag),
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -19,6 +19,7 @@
   output logic        ack,
   output logic [31:0] ack_rdata,
   output logic        core_reset_flag,
+  input  logic        core_in_reset,
   output logic        resize_en,
   output logic [2:0]  force_banks,
   output logic [3:0]  period_p,
@@ -40,21 +41,25 @@
   localparam int NUM_COUNTERS = 5;
 
   // core reset flag
-  // One flop, set through reset and for 8 cycles after it, so that the AXI side
-  // sees even a short rst_n pulse through its two-flop synchronizer. The 8 cycles
-  // also outlast a request that the AXI side raised just before it saw the flag, as
-  // long as s_axi_aclk runs at about 200 MHz or faster.
-  logic [2:0] release_count;
+  // Set through the core reset and held until the AXI side's copy of it comes back
+  // through our own synchronizer, so the AXI side sees every core reset, however
+  // short the pulse and however slow s_axi_aclk runs. The synchronizer is cleared in
+  // reset, so only a copy sampled after the reset can clear the flag, and a
+  // simulation that starts with unknown flops still leaves reset known.
+  logic reset_seen;
+
+  sync_bit_clear u_reset_seen_sync (
+    .clk   (clk),
+    .clear (reset),
+    .d     (core_in_reset),
+    .q     (reset_seen)
+  );
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      release_count <= '0;
       core_reset_flag <= 1'b1;
-    end else begin
-      if (release_count != 3'd7) begin
-        release_count <= release_count + 3'd1;
-      end
-      core_reset_flag <= release_count != 3'd7;
+    end else if (reset_seen) begin
+      core_reset_flag <= 1'b0;
     end
   end
 
@@ -71,8 +76,11 @@
     .q   (req_sync)
   );
 
+  // It stays high while the flag is set too. The AXI side may raise a request on the
+  // edge at which it sees the flag, and that request can pass its synchronizer one
+  // edge ahead of the flag's acknowledge, so it must not count as a new one.
   always_ff @(posedge clk) begin
-    if (reset) begin
+    if (reset || core_reset_flag) begin
       req_last <= 1'b1;
     end else begin
       req_last <= req_sync;
diff -ruN a/rtl/rtl.f b/rtl/rtl.f
--- a/rtl/rtl.f
+++ b/rtl/rtl.f
@@ -1,6 +1,7 @@
 rtl/iq_pkg.sv
 rtl/clock_gate.sv
 rtl/sync_bit.sv
+rtl/sync_bit_clear.sv
 rtl/reset_sync.sv
 rtl/payload_ram.sv
 rtl/age_matrix.sv
diff -ruN a/rtl/sync_bit_clear.sv b/rtl/sync_bit_clear.sv
--- a/rtl/sync_bit_clear.sv
+++ b/rtl/sync_bit_clear.sv
@@ -0,0 +1,21 @@
+// Two-flop synchronizer for one level signal, cleared by a reset of its own domain
+module sync_bit_clear (
+  input  logic clk,
+  input  logic clear,
+  input  logic d,
+  output logic q
+);
+
+  logic meta;
+
+  always_ff @(posedge clk) begin
+    if (clear) begin
+      meta <= 1'b0;
+      q <= 1'b0;
+    end else begin
+      meta <= d;
+      q <= meta;
+    end
+  end
+
+endmodule
