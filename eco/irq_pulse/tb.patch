--- a/tb/kcf_tb.sv
+++ b/tb/kcf_tb.sv
@@ -638,6 +638,42 @@
   end
 
   // ==========================================================================
+  // Interrupt pulses
+  // ==========================================================================
+
+  // irq is sampled at every falling edge of clk, twice in each s_axil_aclk
+  // cycle, so a pulse of one s_axil_aclk cycle rises at an s_axil_aclk edge
+  // and is seen high at exactly two samples.
+  longint irq_pulses     = 0;
+  longint irq_rise_cycle = -1;
+  logic   irq_sampled    = 1'b0;
+
+  initial begin : irq_monitor
+    forever begin
+      core_sample();
+      if (checking) begin
+        if ($isunknown(irq)) begin
+          fail("irq unknown");
+        end
+        if (irq && !irq_sampled) begin
+          irq_pulses++;
+          irq_rise_cycle = cycle;
+          if (!s_axil_aclk) begin
+            fail("irq rose between s_axil_aclk edges");
+          end
+        end
+        if (irq && irq_sampled && cycle - irq_rise_cycle >= 2) begin
+          fail("irq high for more than one s_axil_aclk cycle");
+        end
+        if (!irq && irq_sampled && cycle - irq_rise_cycle != 2) begin
+          fail("irq fell between s_axil_aclk edges");
+        end
+      end
+      irq_sampled = checking && irq;
+    end
+  end
+
+  // ==========================================================================
   // Register master
   // ==========================================================================
 
@@ -645,6 +681,7 @@
 
   longint w_taken_cycle  = -1;
   longint b_seen_cycle   = -1;
+  longint ar_taken_cycle = -1;
   logic   irq_at_b       = 1'b0;
 
   // Order 0 presents AW and W together, 1 sends AW first and 2 sends W first,
@@ -761,6 +798,7 @@
       end
     end
     axil_drive();
+    ar_taken_cycle = cycle;
     s_axil_arvalid = 1'b0;
     waited = 0;
     forever begin
@@ -1042,11 +1080,57 @@
     axil_write(ADDR_STATUS, STATUS_EVENTS);
   endtask
 
-  task automatic expect_irq(input logic expected, input string when);
+  // Pulses are counted from the previous check or from take_irq_pulses
+  longint irq_pulses_taken = 0;
+
+  task automatic take_irq_pulses();
+    irq_pulses_taken = irq_pulses;
+  endtask
+
+  task automatic expect_irq_pulses(input int expected, input string when);
     axil_edges(3);
     check_count++;
-    if (irq !== expected) begin
-      fail($sformatf("irq %b %s, expected %b", irq, when, expected));
+    if (irq_pulses - irq_pulses_taken != expected) begin
+      fail($sformatf("%0d irq pulses %s, expected %0d", irq_pulses - irq_pulses_taken, when, expected));
+    end
+    if (irq !== 1'b0) begin
+      fail($sformatf("irq %b %s, expected 0", irq, when));
+    end
+    irq_pulses_taken = irq_pulses;
+  endtask
+
+  task automatic expect_irq_rise(input longint earliest, input longint latest, input string when);
+    check_count++;
+    if (irq_rise_cycle < earliest || irq_rise_cycle > latest) begin
+      fail($sformatf("irq rose at cycle %0d %s, expected %0d to %0d", irq_rise_cycle, when, earliest, latest));
+    end
+  endtask
+
+  // STATUS is read back to back until an event of the mask shows. A read
+  // may or may not show an event that reaches STATUS at its own address
+  // edge, so irq rises from one s_axil_aclk cycle after the address edge of
+  // the last read that missed the event to one cycle after that of the read
+  // that shows it.
+  task automatic wait_status_event(input logic [31:0] mask, input int timeout, output longint missed_cycle,
+                                   output longint shown_cycle);
+    logic [31:0] data;
+    longint      start;
+    start        = cycle;
+    missed_cycle = -1;
+    forever begin
+      axil_read(ADDR_STATUS, data);
+      if ((data & mask) != 0) begin
+        break;
+      end
+      missed_cycle = ar_taken_cycle;
+      if (cycle - start > timeout) begin
+        fail($sformatf("no STATUS event of mask 0x%02h after %0d cycles", mask, timeout));
+        return;
+      end
+    end
+    shown_cycle = ar_taken_cycle;
+    if (missed_cycle < 0) begin
+      fail($sformatf("STATUS event of mask 0x%02h shown by the first read", mask));
     end
   endtask
 
@@ -1284,12 +1368,10 @@
   endtask
 
   task automatic expect_no_false_event(input string when);
+    take_irq_pulses();
     core_edges(48);
     expect_status_events(32'h0, when);
-    check_count++;
-    if (irq !== 1'b0) begin
-      fail($sformatf("irq high %s", when));
-    end
+    expect_irq_pulses(0, when);
   endtask
 
   // Kind 0 is rst_n alone, 1 s_axil_aresetn alone and 2 both together.
@@ -1505,13 +1587,16 @@
 
   task automatic run_refused();
     logic [31:0] data;
+    longint      missed_cycle;
+    longint      shown_cycle;
     load_case("refused");
     watchdog_cycles = 120000;
     start_up();
     program_case_registers();
     axil_write(ADDR_CTRL, CTRL_IRQ_EN);
-    expect_irq(1'b0, "before the refused window");
+    expect_irq_pulses(0, "before the refused window");
     run_case(0, 0);
+    wait_status_event(STATUS_DONE | STATUS_REFUSED, 30000, missed_cycle, shown_cycle);
     wait_streams(30000);
     check_count++;
     if (last_record[32] !== 1'b0 || response_length[window_response[0]] != 1) begin
@@ -1523,7 +1608,8 @@
     expect_register(ADDR_REFUSED_COUNT, 32'h1);
     expect_register(ADDR_FRAME_COUNT, 32'h1);
     expect_peak_registers(last_record);
-    expect_irq(1'b1, "after the refused window");
+    expect_irq_pulses(1, "after the refused window");
+    expect_irq_rise(missed_cycle + 2, shown_cycle + 2, "after the refused window");
 
     // Initialisation and a frame
     run_case(1, window_count - 1);
@@ -1533,10 +1619,10 @@
 
     // Status and counter clears
     axil_write(ADDR_STATUS, STATUS_DONE);
-    expect_irq(1'b1, "with REFUSED still set");
+    expect_irq_pulses(0, "with REFUSED still set");
     axil_write(ADDR_STATUS, STATUS_REFUSED);
     expect_status_events(32'h0, "after W1C of DONE and REFUSED");
-    expect_irq(1'b0, "after W1C of DONE and REFUSED");
+    expect_irq_pulses(0, "after W1C of DONE and REFUSED");
     axil_write(ADDR_REFUSED_COUNT, 32'h0, 4'b0000);
     expect_register(ADDR_REFUSED_COUNT, 32'h1);
     axil_write(ADDR_REFUSED_COUNT, 32'h0);
@@ -1559,6 +1645,7 @@
     expect_register(ADDR_ECC_UNCORRECTABLE, 32'h0);
     expect_register(ADDR_ECC_INJECT, 32'h0000_0500);
     expect_status_events(STATUS_DONE, "after the corrected frame");
+    expect_irq_pulses(1, "after the first peak record");
 
     // Double error written by the second update
     run_case(4, 5);
@@ -1566,7 +1653,7 @@
     expect_register(ADDR_ECC_CORRECTED, 32'h2);
     expect_register(ADDR_ECC_UNCORRECTABLE, 32'h1);
     expect_status_events(STATUS_DONE | STATUS_UNCORRECTABLE, "after the uncorrectable frame");
-    expect_irq(1'b1, "with UNCORRECTABLE set");
+    expect_irq_pulses(0, "with UNCORRECTABLE set while DONE is still set");
     run_case(6, window_count - 1);
     wait_streams(30000);
     check_case_expects();
@@ -1577,7 +1664,7 @@
     expect_register(ADDR_ECC_CORRECTED, 32'h0);
     expect_register(ADDR_ECC_UNCORRECTABLE, 32'h0);
     axil_write(ADDR_STATUS, STATUS_UNCORRECTABLE | STATUS_DONE);
-    expect_irq(1'b0, "after W1C of UNCORRECTABLE");
+    expect_irq_pulses(0, "after W1C of UNCORRECTABLE");
   endtask
 
   // Timed actions run in their listed order. An action that finds its
@@ -1650,15 +1737,24 @@
     axil_drive();
     wait_streams(1000);
     clear_status();
-    expect_irq(1'b0, "after W1C of FRAMING");
+    expect_irq_pulses(1, "from a misplaced tlast");
   endtask
 
   // The write is presented so that the edge that performs it lies shift
-  // s_axil_aclk edges after the edge that sets FRAMING.
-  task automatic framing_clear_trial(input longint offset, input int shift, output bit kept);
+  // s_axil_aclk edges after the edge that sets FRAMING. With held set, an
+  // earlier burst has already set FRAMING, and irq pulses again only where
+  // the W1C lowers the bit before the event sets it.
+  task automatic framing_clear_trial(input longint offset, input int shift, input bit held, output bit kept);
     longint      start;
     longint      lead;
     logic [31:0] data;
+    if (held) begin
+      queue_framing_error(1);
+      wait_streams(1000);
+      core_edges(16);
+      expect_status_events(STATUS_FRAMING, "before a trial on a held FRAMING");
+      expect_irq_pulses(1, "from the burst that holds FRAMING");
+    end
     lead = offset - 7 + 2 * shift;
     if (lead < 0) begin
       fail($sformatf("FRAMING reaches STATUS too soon for a W1C %0d edges from it", shift));
@@ -1677,13 +1773,21 @@
     axil_read(ADDR_STATUS, data);
     kept = data[5];
     clear_status();
-    expect_irq(1'b0, "after a W1C trial");
+    if (held && shift >= 0) begin
+      expect_irq_pulses(0, $sformatf("in a W1C trial %0d edges from an event on a held FRAMING", shift));
+    end else begin
+      expect_irq_pulses(1, $sformatf("in a W1C trial %0d edges from the event", shift));
+      expect_irq_rise(start + offset - 1, start + offset - 1,
+                      $sformatf("in a W1C trial %0d edges from the event", shift));
+    end
   endtask
 
   task automatic run_registers();
     logic [31:0] data;
     logic [31:0] old_value;
     longint      irq_offset;
+    longint      missed_cycle;
+    longint      shown_cycle;
     bit          kept;
     watchdog_cycles = 60000;
     start_up();
@@ -1702,7 +1806,7 @@
     expect_register(ADDR_ECC_UNCORRECTABLE, 32'h0);
     expect_register(ADDR_REFUSED_COUNT, 32'h0);
     expect_register(ADDR_ECC_INJECT, 32'h0);
-    expect_irq(1'b0, "after reset");
+    expect_irq_pulses(0, "after reset");
 
     // Read and write
     axil_write(ADDR_LEARN_RATE, 32'hFFFF_FFFF);
@@ -1828,29 +1932,44 @@
     wait_streams(1000);
     core_edges(16);
     expect_status_events(STATUS_FRAMING, "after a misplaced tlast");
-    expect_irq(1'b0, "with IRQ_EN clear");
+    expect_irq_pulses(0, "with IRQ_EN clear");
+    clear_status();
+    queue_framing_error(1);
+    wait_streams(1000);
+    core_edges(16);
+    expect_status_events(STATUS_FRAMING, "after a W1C and a second misplaced tlast");
+    expect_irq_pulses(0, "with IRQ_EN clear after a W1C and a new event");
+
+    // Pulse of one s_axil_aclk cycle after the edge that sets IRQ_EN
     axil_write(ADDR_CTRL, CTRL_IRQ_EN);
-    expect_irq(1'b1, "with FRAMING set");
+    check_count++;
+    if (irq_at_b !== 1'b0) begin
+      fail("irq high at the edge that set IRQ_EN, one s_axil_aclk cycle early");
+    end
+    for (int sample = 0; sample < 3; sample++) begin
+      core_sample();
+      if (irq !== (sample < 2)) begin
+        fail($sformatf("irq %b at clk sample %0d after the edge that set IRQ_EN", irq, sample + 1));
+      end
+    end
+    expect_irq_pulses(1, "with FRAMING set");
+
+    // No second pulse while FRAMING is held
     axil_write(ADDR_STATUS, 32'h0);
     axil_write(ADDR_STATUS, STATUS_FRAMING, 4'b0000);
     expect_status_events(STATUS_FRAMING, "after writes of 0");
+    queue_framing_error(1);
+    wait_streams(1000);
+    core_edges(16);
+    expect_irq_pulses(0, "with FRAMING held through writes of 0 and a new event");
     axil_write(ADDR_STATUS, STATUS_FRAMING);
-    check_count++;
-    if (irq_at_b !== 1'b1) begin
-      fail("irq fell at the edge that cleared FRAMING, one s_axil_aclk cycle early");
-    end
-    core_sample();
-    if (irq !== 1'b0) begin
-      fail("irq still high one s_axil_aclk cycle after the edge that cleared FRAMING");
-    end
-    axil_drive();
     expect_status_events(32'h0, "after W1C of FRAMING");
-    expect_irq(1'b0, "after W1C of FRAMING");
+    expect_irq_pulses(0, "after W1C of FRAMING");
 
     // W1C at the edge that sets FRAMING
     framing_irq_offset(irq_offset);
     for (int shift = -1; shift <= 1; shift++) begin
-      framing_clear_trial(irq_offset, shift, kept);
+      framing_clear_trial(irq_offset, shift, 1'b0, kept);
       check_count++;
       if (kept !== (shift <= 0)) begin
         fail($sformatf("FRAMING %s by a W1C %0d s_axil_aclk edges from its event", kept ? "kept" : "cleared",
@@ -1858,13 +1977,25 @@
       end
     end
 
+    // W1C beside a new event on a held FRAMING
+    for (int shift = -1; shift <= 1; shift++) begin
+      framing_clear_trial(irq_offset, shift, 1'b1, kept);
+      check_count++;
+      if (kept !== (shift <= 0)) begin
+        fail($sformatf("held FRAMING %s by a W1C %0d s_axil_aclk edges from a new event",
+                       kept ? "kept" : "cleared", shift));
+      end
+    end
+
     // Refused window, which also ends the partial window
     load_case("refused");
     queue_window(0);
+    wait_status_event(STATUS_EVENTS, 30000, missed_cycle, shown_cycle);
     wait_streams(30000);
     core_edges(16);
     expect_status_events(STATUS_DONE | STATUS_REFUSED | STATUS_FRAMING, "after the refused window");
-    expect_irq(1'b1, "after the refused window");
+    expect_irq_pulses(1, "after the refused window");
+    expect_irq_rise(missed_cycle + 2, shown_cycle + 2, "at the first event of the refused window");
     expect_register(ADDR_REFUSED_COUNT, 32'h1);
     expect_register(ADDR_FRAME_COUNT, {16'h0, last_record[63:48]});
     expect_peak_registers(last_record);
@@ -1872,14 +2003,15 @@
     expect_status_events(STATUS_REFUSED | STATUS_FRAMING, "after W1C of DONE");
     axil_write(ADDR_STATUS, STATUS_FRAMING | STATUS_BUSY | STATUS_TEMPLATE_VALID);
     expect_status_events(STATUS_REFUSED, "after W1C of FRAMING");
-    expect_irq(1'b1, "with REFUSED set");
+    expect_irq_pulses(0, "with REFUSED set");
     axil_write(ADDR_CTRL, 32'h0);
-    expect_irq(1'b0, "with IRQ_EN clear");
+    expect_irq_pulses(0, "with IRQ_EN clear");
     axil_write(ADDR_CTRL, CTRL_IRQ_EN);
-    expect_irq(1'b1, "with IRQ_EN set again");
+    expect_irq_pulses(1, "with IRQ_EN set again");
+    expect_irq_rise(b_seen_cycle + 1, b_seen_cycle + 1, "after IRQ_EN was set again");
     axil_write(ADDR_STATUS, STATUS_REFUSED);
     expect_status_events(32'h0, "after W1C of REFUSED");
-    expect_irq(1'b0, "with no event");
+    expect_irq_pulses(0, "with no event");
 
     // Counters clear on any write
     axil_write(ADDR_REFUSED_COUNT, 32'h0000_0000, 4'b0001);
--- a/tb/power/kcf_idle_tb.sv
+++ b/tb/power/kcf_idle_tb.sv
@@ -286,6 +286,16 @@
     end
   end
 
+  // irq is a pulse, so a single read after the frame would miss one. It is
+  // watched from the end of the resets on, since no event may occur.
+  bit irq_watching = 1'b0;
+
+  always @(negedge clk) begin
+    if (irq_watching && irq !== 1'b0) begin
+      fail($sformatf("irq %b with no event", irq));
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Sequence
   // --------------------------------------------------------------------------
@@ -316,6 +326,7 @@
     #(CLK_PS / 4);
     rst_n          = 1'b1;
     s_axil_aresetn = 1'b1;
+    irq_watching   = 1'b1;
 
     // Registers
     expect_register(ADDR_ID, ID_VALUE);
@@ -348,7 +359,6 @@
       finish_cycle = cycle;
       if (status !== STATUS_VALID) fail($sformatf("STATUS 0x%08h after the frame", status));
       expect_register(ADDR_CTRL, CTRL_IRQ_EN);
-      if (irq !== 1'b0) fail("irq after an initialising frame");
       $display("kcf window: frame beats from cycle %0d to %0d, finished by cycle %0d",
                first_beat_cycle, last_beat_cycle, finish_cycle);
       if (finish_cycle + SETTLE_CYCLES > window_cycle) begin
