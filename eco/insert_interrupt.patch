diff -ruN a/model/sawfish_tr_model_pkg.sv b/model/sawfish_tr_model_pkg.sv
--- a/model/sawfish_tr_model_pkg.sv	2026-12-23 22:41:03.494371010 +0000
+++ b/model/sawfish_tr_model_pkg.sv	2026-12-23 22:41:03.634563950 +0000
@@ -582,7 +582,7 @@
     endfunction
 
     function int irq_level();
-      return (irq_status & irq_enable & 7) != 0;
+      return (irq_status & irq_enable & 15) != 0;
     endfunction
 
     function int tap(int unsigned word, int t);
@@ -606,7 +606,7 @@
       int rail;
       int bin;
       case (address)
-        32'h000: return 32'h53540001;
+        32'h000: return 32'h53540002;
         32'h004: return {31'b0, loop_open};
         32'h008: return (ki_shift << 8) | kp_shift;
         32'h00C: return freq_override & 32'hFFFF;
@@ -683,8 +683,8 @@
           insert_count = 0;
           discard_count = 0;
         end
-        32'h02C: irq_status = irq_status & ~(data & 7 & ~irq_set_now);
-        32'h030: irq_enable = data & 7;
+        32'h02C: irq_status = irq_status & ~(data & 15 & ~irq_set_now);
+        32'h030: irq_enable = data & 15;
         32'h040: begin
           train_control = data & 32'h4000_FF3F;
           if (data[31] && !train_busy) begin
@@ -1078,6 +1078,8 @@
           n1_insert = 1;
           if (insert_count < 16'hFFFF)
             insert_count++;
+          irq_set_now = irq_set_now | 8;
+          irq_status = irq_status | 8;
         end else if (sum < -(1 << 21)) begin
           phase = sum + (1 << 21);
           n1_discard = 1;
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv	2026-12-23 22:41:03.493277279 +0000
+++ b/rtl/register_file.sv	2026-12-23 22:41:03.634077729 +0000
@@ -69,7 +69,7 @@
   output logic              interrupt
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h5354_0001;
+  localparam logic [31:0] IDENTIFIER = 32'h5354_0002;
 
   // Register words, byte address divided by four
   localparam logic [5:0] ID = 6'h00;
@@ -315,21 +315,21 @@
 
   // INTERRUPT
   // A bit set in the cycle of its clear stays set.
-  logic [2:0] irq_status;
-  logic [2:0] irq_enable;
-  logic [2:0] irq_clear;
+  logic [3:0] irq_status;
+  logic [3:0] irq_enable;
+  logic [3:0] irq_clear;
 
-  assign irq_clear = register_write && word == IRQ_STATUS ? core_write_data[2:0] : 3'b000;
+  assign irq_clear = register_write && word == IRQ_STATUS ? core_write_data[3:0] : 4'b0000;
 
   always_ff @(posedge clock) begin
     if (reset) begin
       irq_status <= '0;
-      irq_enable <= 3'b001;
+      irq_enable <= 4'b0001;
       interrupt <= 1'b0;
     end else begin
-      irq_status <= (irq_status & ~irq_clear) | {capture_done_pulse, training_done_pulse, slip_discard};
+      irq_status <= (irq_status & ~irq_clear) | {slip_insert, capture_done_pulse, training_done_pulse, slip_discard};
       if (register_write && word == IRQ_ENABLE)
-        irq_enable <= core_write_data[2:0];
+        irq_enable <= core_write_data[3:0];
       interrupt <= |(irq_status & irq_enable);
     end
   end
@@ -357,8 +357,8 @@
       PHASE: register_data = {{9{phase[22]}}, phase};
       FREQUENCY: register_data = {{8{integrator[23]}}, integrator};
       SLIP_COUNT: register_data = {discard_count, insert_count};
-      IRQ_STATUS: register_data[2:0] = irq_status;
-      IRQ_ENABLE: register_data[2:0] = irq_enable;
+      IRQ_STATUS: register_data[3:0] = irq_status;
+      IRQ_ENABLE: register_data[3:0] = irq_enable;
       TRAIN_CONTROL: begin
         register_data[30] = training_capture;
         register_data[15:0] = {component_select, 2'b00, training_leaf};
