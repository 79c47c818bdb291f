--- a/rtl/kcf_revision.sv
+++ b/rtl/kcf_revision.sv
@@ -6,7 +6,7 @@
   output logic [7:0] revision
 );
 
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h02;
 
   // One tie cell per bit, each placed beside a spare tie of the other value,
   // so that a respin changes a bit by moving one via or wire.
