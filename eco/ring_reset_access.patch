--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -24,6 +24,7 @@
   output logic        core_req_write,
   output logic [7:0]  core_req_addr,
   output logic [31:0] core_req_data,
+  output logic        core_req_abandoned,
   input  logic        core_rsp_valid,
   input  logic [31:0] core_rsp_data
 );
@@ -385,7 +386,8 @@
     .q     (ring_active_seen)
   );
 
-  assign access_start = request_seen & request_low_seen & ~access_open;
+  assign access_start       = request_seen & request_low_seen & ~access_open;
+  assign core_req_abandoned = access_abandoned;
 
   // A ring reset during an access lets the ring start a new transfer before
   // the response of the old one arrives, so that response is not acknowledged.
--- a/rtl/timing_loops.sv
+++ b/rtl/timing_loops.sv
@@ -16,6 +16,7 @@
   input  logic [15:0]        loop_ki,
   input  logic               readback_request,
   input  logic [7:0]         readback_user,
+  input  logic               readback_abandoned,
   output logic               readback_valid,
   output logic [31:0]        readback_data,
   output logic               correction_valid,
@@ -201,7 +202,10 @@
   logic        readback_read;
   logic        readback_fetch;
 
-  assign readback_issue = readback_pending & ~init_active & ~phase_stage;
+  // A readback whose ring transfer was abandoned issues at once, even over the
+  // sweep or an update, which keep the port. Nothing reads its data, and the
+  // core side must be free again before the ring's next transfer reaches it.
+  assign readback_issue = readback_pending & (readback_abandoned | ~init_active & ~phase_stage);
 
   // Sweep, then update, then readback
   always_ff @(posedge clk or negedge rst_n) begin
@@ -333,6 +337,11 @@
       assert (!(estimate_valid && init_active));
       assert (!(estimate_valid && !estimate_update && estimate_e != '0));
       assert (!(readback_request && readback_pending));
+
+      // A readback that issued over the sweep or an update must belong to an
+      // abandoned access. This guards the margin by which the core side clears
+      // a stale flag before readback_pending rises.
+      abandoned_readback: assert (!(readback_read && estimate_write && !readback_abandoned));
     end
   end
   // verilator lint_on SYNCASYNCNET
--- a/rtl/phlox_top.sv
+++ b/rtl/phlox_top.sv
@@ -173,26 +173,28 @@
   logic                          core_req_write;
   logic [7:0]                    core_req_addr;
   logic [31:0]                   core_req_data;
+  logic                          core_req_abandoned;
   logic                          core_rsp_valid;
   logic [31:0]                   core_rsp_data;
 
   ring_node #(
     .TOP_NODE (1'b1)
   ) u_ring_node (
-    .ring_clk       (ring_clk),
-    .ring_rst_n     (ring_core_rst_n),
-    .clk            (clk),
-    .rst_n          (core_rst_n),
-    .ring_in_data   (ring_in_data),
-    .ring_in_frame  (ring_in_frame),
-    .ring_out_data  (ring_data[0]),
-    .ring_out_frame (ring_frame[0]),
-    .core_req_valid (core_req_valid),
-    .core_req_write (core_req_write),
-    .core_req_addr  (core_req_addr),
-    .core_req_data  (core_req_data),
-    .core_rsp_valid (core_rsp_valid),
-    .core_rsp_data  (core_rsp_data)
+    .ring_clk           (ring_clk),
+    .ring_rst_n         (ring_core_rst_n),
+    .clk                (clk),
+    .rst_n              (core_rst_n),
+    .ring_in_data       (ring_in_data),
+    .ring_in_frame      (ring_in_frame),
+    .ring_out_data      (ring_data[0]),
+    .ring_out_frame     (ring_frame[0]),
+    .core_req_valid     (core_req_valid),
+    .core_req_write     (core_req_write),
+    .core_req_addr      (core_req_addr),
+    .core_req_data      (core_req_data),
+    .core_req_abandoned (core_req_abandoned),
+    .core_rsp_valid     (core_rsp_valid),
+    .core_rsp_data      (core_rsp_data)
   );
 
   // Partition resets are the raw pins, since each level synchronizes its own
@@ -359,23 +361,24 @@
   logic [15:0] correction_offset;
 
   timing_loops u_timing_loops (
-    .clk               (clk),
-    .rst_n             (core_rst_n),
-    .scan_en           (scan_en),
-    .init_done         (init_done),
-    .estimate_valid    (estimate_valid),
-    .estimate_user     (estimate_user),
-    .estimate_update   (estimate_update),
-    .estimate_e        (estimate_e),
-    .loop_kp           (loop_kp),
-    .loop_ki           (loop_ki),
-    .readback_request  (readback_request),
-    .readback_user     (readback_user),
-    .readback_valid    (readback_valid),
-    .readback_data     (readback_data),
-    .correction_valid  (correction_valid),
-    .correction_user   (correction_user),
-    .correction_offset (correction_offset)
+    .clk                (clk),
+    .rst_n              (core_rst_n),
+    .scan_en            (scan_en),
+    .init_done          (init_done),
+    .estimate_valid     (estimate_valid),
+    .estimate_user      (estimate_user),
+    .estimate_update    (estimate_update),
+    .estimate_e         (estimate_e),
+    .loop_kp            (loop_kp),
+    .loop_ki            (loop_ki),
+    .readback_request   (readback_request),
+    .readback_user      (readback_user),
+    .readback_abandoned (core_req_abandoned),
+    .readback_valid     (readback_valid),
+    .readback_data      (readback_data),
+    .correction_valid   (correction_valid),
+    .correction_user    (correction_user),
+    .correction_offset  (correction_offset)
   );
 
   correction_out #(
--- a/rtl/phlox_part.sv
+++ b/rtl/phlox_part.sv
@@ -94,20 +94,21 @@
   ring_node #(
     .TOP_NODE (1'b0)
   ) u_ring_node (
-    .ring_clk       (ring_clk),
-    .ring_rst_n     (ring_core_rst_n),
-    .clk            (clk),
-    .rst_n          (core_rst_n),
-    .ring_in_data   (ring_in_data),
-    .ring_in_frame  (ring_in_frame),
-    .ring_out_data  (ring_out_data),
-    .ring_out_frame (ring_out_frame),
-    .core_req_valid (core_req_valid),
-    .core_req_write (core_req_write),
-    .core_req_addr  (core_req_addr),
-    .core_req_data  (core_req_data),
-    .core_rsp_valid (core_rsp_valid),
-    .core_rsp_data  (core_rsp_data)
+    .ring_clk           (ring_clk),
+    .ring_rst_n         (ring_core_rst_n),
+    .clk                (clk),
+    .rst_n              (core_rst_n),
+    .ring_in_data       (ring_in_data),
+    .ring_in_frame      (ring_in_frame),
+    .ring_out_data      (ring_out_data),
+    .ring_out_frame     (ring_out_frame),
+    .core_req_valid     (core_req_valid),
+    .core_req_write     (core_req_write),
+    .core_req_addr      (core_req_addr),
+    .core_req_data      (core_req_data),
+    .core_req_abandoned (),
+    .core_rsp_valid     (core_rsp_valid),
+    .core_rsp_data      (core_rsp_data)
   );
 
   part_regs u_regs (
