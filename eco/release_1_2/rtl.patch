--- a/rtl/nuc_cdc.sv
+++ b/rtl/nuc_cdc.sv
@@ -33,7 +33,7 @@
   localparam config_t RESET_CONFIG = '{
     update_en: 1'b0,
     motion_bypass: 1'b0,
-    update_rate: 6'h10,
+    update_rate: 6'h08,
     t_ref: 16'h0000,
     edge_threshold: 16'h0100,
     motion_threshold: 16'h0040
--- a/rtl/nuc_ring_node.sv
+++ b/rtl/nuc_ring_node.sv
@@ -46,7 +46,7 @@
   localparam logic [7:0] ADDRESS_FRAME_COUNT = 8'h13;
 
   localparam logic [7:0] BLOCK_ID = 8'h4E;
-  localparam logic [7:0] MAP_VERSION = 8'h01;
+  localparam logic [7:0] MAP_VERSION = 8'h02;
   localparam logic [7:0] LAST_LINE = 8'd191;
 
   // REGISTERS WRITTEN BY ADDRESS
@@ -295,7 +295,7 @@
 
   always_ff @(posedge register_clock[1] or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
-      update_rate <= 6'h10;
+      update_rate <= 6'h08;
     end else if (ring_in_valid & register_write[1]) begin
       update_rate <= packet_data[5:0];
     end
