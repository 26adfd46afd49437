diff -ruN a/model/pce_model_pkg.sv b/model/pce_model_pkg.sv
--- a/model/pce_model_pkg.sv
+++ b/model/pce_model_pkg.sv
@@ -46,7 +46,7 @@
   localparam int COLUMNS = 1024;
   localparam int PIXELS = RINGS * COLUMNS;
   localparam int LOAD_TRANSFERS = 16384;
-  localparam logic [31:0] IDCODE = 32'h10CE8001;
+  localparam logic [31:0] IDCODE = 32'h20CE8001;
 
   // ==========================================================================
   // Reference image
