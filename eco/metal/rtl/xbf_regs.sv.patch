--- a/rtl/xbf_regs.sv
+++ b/rtl/xbf_regs.sv
@@ -79,7 +79,7 @@
   localparam logic [4:0] INDEX_WGT_COMMIT        = 5'd18;
   localparam logic [4:0] INDEX_RESTART           = 5'd19;
 
-  localparam logic [31:0] ID_VALUE = 32'h1808_1201;
+  localparam logic [31:0] ID_VALUE = 32'h1808_1202;
 
   // The version field comes from tie cells, so that a metal change can
   // set it without new base layers.
