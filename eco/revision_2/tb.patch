--- a/tb/kcf_tb.sv
+++ b/tb/kcf_tb.sv
@@ -29,7 +29,7 @@
   localparam logic [11:0] ADDR_REFUSED_COUNT     = 12'h038;
   localparam logic [11:0] ADDR_ECC_INJECT        = 12'h03C;
 
-  localparam logic [31:0] ID_VALUE = 32'h4B43_4601;
+  localparam logic [31:0] ID_VALUE = 32'h4B43_4602;
 
   localparam logic [31:0] CTRL_INIT   = 32'h1;
   localparam logic [31:0] CTRL_IRQ_EN = 32'h2;
--- a/tb/power/kcf_idle_tb.sv
+++ b/tb/power/kcf_idle_tb.sv
@@ -20,7 +20,7 @@
   localparam logic [11:0] ADDR_LAMBDA       = 12'h014;
   localparam logic [11:0] ADDR_KERNEL_WIDTH = 12'h018;
 
-  localparam logic [31:0] ID_VALUE          = 32'h4B43_4601;
+  localparam logic [31:0] ID_VALUE          = 32'h4B43_4602;
   localparam logic [31:0] CTRL_INIT         = 32'h1;
   localparam logic [31:0] CTRL_IRQ_EN       = 32'h2;
   localparam logic [31:0] STATUS_VALID      = 32'h01;
