--- a/model/nuc_model.sv
+++ b/model/nuc_model.sv
@@ -24,7 +24,7 @@
   localparam model_config_t RESET_CONFIG = '{
     update_en: 1'b0,
     motion_bypass: 1'b0,
-    update_rate: 6'h10,
+    update_rate: 6'h08,
     t_ref: 16'h0000,
     edge_threshold: 16'h0100,
     motion_threshold: 16'h0040
