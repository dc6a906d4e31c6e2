--- a/rtl/txpc.sv
+++ b/rtl/txpc.sv
@@ -56,18 +56,22 @@
 
     // RESETS
     logic core_rst_n;
+    logic core_rst_early_n;
     logic apb_rst_n;
+    logic apb_rst_early_n;
 
     txpc_reset_sync u_core_reset (
         .clk          (clk),
         .reset_n_async(s_rst_n),
-        .rst_n        (core_rst_n)
+        .rst_n        (core_rst_n),
+        .rst_early_n  (core_rst_early_n)
     );
 
     txpc_reset_sync u_apb_reset (
         .clk          (pclk),
         .reset_n_async(s_presetn),
-        .rst_n        (apb_rst_n)
+        .rst_n        (apb_rst_n),
+        .rst_early_n  (apb_rst_early_n)
     );
 
     // FEEDTHROUGHS
@@ -151,6 +155,7 @@
     txpc_input_port u_input_port (
         .clk       (clk),
         .rst_n     (core_rst_n),
+        .rst_early_n(core_rst_early_n),
         .in_data   (in_data),
         .in_valid  (in_valid),
         .in_ready  (in_ready),
@@ -463,6 +468,7 @@
     txpc_apb_regs u_apb_regs (
         .pclk             (pclk),
         .rst_n            (apb_rst_n),
+        .rst_early_n      (apb_rst_early_n),
         .s_apb_psel       (s_apb_psel),
         .s_apb_pwrite     (s_apb_pwrite),
         .s_apb_paddr      (s_apb_paddr[15:2]),
--- a/rtl/txpc_apb_regs.sv
+++ b/rtl/txpc_apb_regs.sv
@@ -2,6 +2,7 @@
 module txpc_apb_regs (
     input  logic        pclk,
     input  logic        rst_n,
+    input  logic        rst_early_n,
 
     // south completer
     input  logic        s_apb_psel,
@@ -178,6 +179,12 @@
                     s_apb_pslverr <= 1'b0;
                 end
             endcase
+
+            // No transfer completes at the edge where the completer takes its reset.
+            // The access is answered again after the release.
+            if (!rst_early_n) begin
+                s_apb_pready <= 1'b0;
+            end
         end
     end
 
--- a/rtl/txpc_input_port.sv
+++ b/rtl/txpc_input_port.sv
@@ -4,6 +4,7 @@
 (
   input  logic                   clk,
   input  logic                   rst_n,
+  input  logic                   rst_early_n,
   input  logic [DATA_WIDTH-1:0]  in_data,
   input  logic                   in_valid,
   output logic                   in_ready,
@@ -19,6 +20,7 @@
   assign transfer = in_valid && in_ready;
 
   // HANDSHAKE AND INDEX
+  // in_ready falls with rst_early_n, so no sample is taken at the edge where the port takes its reset.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       in_ready <= 1'b0;
@@ -26,7 +28,7 @@
       port_index <= '0;
       in_count <= '0;
     end else begin
-      in_ready <= space_ok;
+      in_ready <= space_ok && rst_early_n;
       port_valid <= transfer;
       if (transfer) begin
         port_index <= in_count;
--- a/rtl/txpc_reset_sync.sv
+++ b/rtl/txpc_reset_sync.sv
@@ -2,7 +2,8 @@
 module txpc_reset_sync (
     input  logic clk,
     input  logic reset_n_async,
-    output logic rst_n
+    output logic rst_n,
+    output logic rst_early_n                    // low one edge before rst_n
 );
 
     logic sync_first;
@@ -29,5 +30,6 @@
     end
 
     assign rst_n = stage_second;
+    assign rst_early_n = stage_first;
 
 endmodule
