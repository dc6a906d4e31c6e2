--- a/rtl/txpc.sv
+++ b/rtl/txpc.sv
@@ -417,6 +417,8 @@
         .slot_loaded      (slot_loaded),
         .slot_pending     (sw_valid),
         .slot_time        (slot_time),
+        .out_valid        (out_valid),
+        .out_ready        (out_ready),
         .store_request    (store_request),
         .store_write      (store_write),
         .store_address    (store_address),
--- a/rtl/txpc_apb_regs.sv
+++ b/rtl/txpc_apb_regs.sv
@@ -29,7 +29,7 @@
 );
 
     localparam logic [31:0] IdValue = 32'h5458_5043;
-    localparam logic [15:0] RevisionValue = 16'h0101;  // major 1, minor 1
+    localparam logic [15:0] RevisionValue = 16'h0102;  // major 1, minor 2
 
     typedef enum logic [1:0] {
         IDLE,
--- a/rtl/txpc_core_regs.sv
+++ b/rtl/txpc_core_regs.sv
@@ -20,6 +20,8 @@
     input  logic        slot_loaded,
     input  logic        slot_pending,
     input  logic [31:0] slot_time,
+    input  logic        out_valid,
+    input  logic        out_ready,
 
     // coefficient store
     output logic        store_request,
@@ -58,6 +60,25 @@
         end
     end
 
+    // OUTPUT STALL
+    // The bit is a spare register of the metal-only change in release 1.2. Like
+    // every spare register it has an asynchronous reset, and its read is ORed into
+    // bit 4 of the read data after the read multiplexer.
+    logic output_stall;
+    logic stall_clear;
+    logic stall_read;
+
+    assign stall_clear = register_access && cmd_kind[0] && cmd_address == AddressStatus && cmd_wdata[36];
+    assign stall_read = register_access && cmd_address == AddressStatus && output_stall;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            output_stall <= 1'b0;
+        end else begin
+            output_stall <= (output_stall && !stall_clear) || (out_valid && !out_ready);
+        end
+    end
+
     // READ MULTIPLEXER
     always_comb begin
         case (cmd_address)
@@ -94,6 +115,11 @@
                 cmd_rdata <= cmd_address[0] ? store_rdata[63:32] : store_rdata[31:0];
             end
         end
+
+        // output_stall is low in reset, and a register command never meets a store read.
+        if (stall_read) begin
+            cmd_rdata[4] <= 1'b1;
+        end
     end
 
     // STORE PORT
