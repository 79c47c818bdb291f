--- a/rtl/kcf_csr.sv
+++ b/rtl/kcf_csr.sv
@@ -107,6 +107,7 @@
   logic [3:0]  status_q;
   logic [63:0] peak_q;
   logic        irq_q;
+  logic        irq_seen_q;
 
   logic [4:0]  request_toggle;
   logic [4:0]  request_ack;
@@ -295,6 +296,14 @@
     end
   end
 
+  // Interrupt pulse
+  // The SoC's interrupt controller latches rising edges, so irq is high for
+  // one s_axil_aclk cycle as the condition rises. The copy needs no reset,
+  // because irq_q is 0 from the first edge of a register reset.
+  always_ff @(posedge s_axil_aclk) begin
+    irq_seen_q <= irq_q;
+  end
+
   always_ff @(posedge s_axil_aclk) begin
     if (!s_axil_aresetn) begin
       event_seen <= 4'b0;
@@ -402,7 +411,7 @@
   );
 
   // Outputs
-  assign irq           = irq_q;
+  assign irq           = irq_q && !irq_seen_q;
   assign inject_double = double_q;
   assign inject_pos    = pos_q;
   assign par_eta       = eta_q;
