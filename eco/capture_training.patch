diff -ruN a/rtl/capture_control.sv b/rtl/capture_control.sv
--- a/rtl/capture_control.sv	2026-12-23 11:52:59.386675002 +0000
+++ b/rtl/capture_control.sv	2026-12-23 11:53:11.653456249 +0000
@@ -10,10 +10,14 @@
   input  logic [1:0] symbol_valid,
   input  logic discard_flag,
   input  logic arm,
+  input  logic training_arm,
+  input  logic training_capture,
+  input  logic training_busy,
   output logic busy,
   output logic done,
   output logic invalid,
   output logic done_pulse,
+  output logic from_training,
   output logic clock_enable,
   input  logic read_request,
   input  logic read_polarization,
@@ -33,6 +37,9 @@
   input  logic [63:0] buffer_y_read_data
 );
 
+  logic training_accepted;
+  logic [1:0] training_delay;     // the correlator's accepted arm, two edges late
+  logic start;
   logic accepted;
   logic any_valid;
   logic both_valid;
@@ -68,8 +75,29 @@
   assign first_x = symbol_valid[0] ? slot0_x : slot1_x;
   assign first_y = symbol_valid[0] ? slot0_y : slot1_y;
 
+  // ARM FROM TRAINING
+  // The correlator counts from the slots driven two edges after it takes its arm, and capture from the
+  // slots driven at the edge that takes its own, so the arm from training is taken two edges late. These
+  // flops run on the free clock, since the gate is closed while capture is idle.
+  assign training_accepted = training_arm & training_capture & ~training_busy;
+
+  always_ff @(posedge clock) begin
+    if (reset)
+      training_delay <= 2'b00;
+    else
+      training_delay <= {training_delay[0], training_accepted};
+  end
+
+  always_ff @(posedge clock) begin
+    if (reset)
+      from_training <= 1'b0;
+    else if (accepted)
+      from_training <= training_delay[1];
+  end
+
   // CONTROL
-  assign accepted = arm & ~busy & ~reset;
+  assign start = arm | training_delay[1];
+  assign accepted = start & ~busy & ~reset;
   assign any_valid = symbol_valid[0] | symbol_valid[1];
   assign both_valid = symbol_valid[0] & symbol_valid[1];
   assign write_now = busy & (holding ? any_valid : both_valid);
@@ -77,7 +105,7 @@
 
   // Arm and reset open the gate so that the flops behind it see those edges,
   // and the done pulse keeps it open for the edge that ends the pulse
-  assign clock_enable = busy | arm | reset | done_pulse;
+  assign clock_enable = busy | start | reset | done_pulse;
 
   always_ff @(posedge gated_clock) begin
     if (reset) begin
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv	2026-12-23 11:52:59.387051588 +0000
+++ b/rtl/register_file.sv	2026-12-23 11:53:11.653270902 +0000
@@ -33,6 +33,7 @@
 
   // Training correlator
   output logic              training_arm,
+  output logic              training_capture,
   output logic [5:0]        training_leaf,
   output logic [7:0]        component_select,
   input  logic              training_busy,
@@ -57,6 +58,7 @@
   input  logic              capture_done,
   input  logic              capture_invalid,
   input  logic              capture_done_pulse,
+  input  logic              capture_from_training,
   output logic              capture_read_request,
   output logic              capture_read_polarization,
   output logic [6:0]        capture_read_word,
@@ -255,6 +257,7 @@
       frequency_override <= '0;
       skew <= '0;
       training_leaf <= '0;
+      training_capture <= 1'b0;
       component_select <= 8'hE4;
     end else if (register_write) begin
       case (word)
@@ -271,6 +274,7 @@
         TRAIN_CONTROL: begin
           training_leaf <= core_write_data[5:0];
           component_select <= core_write_data[15:8];
+          training_capture <= core_write_data[30];
         end
         default: ;
       endcase
@@ -355,7 +359,10 @@
       SLIP_COUNT: register_data = {discard_count, insert_count};
       IRQ_STATUS: register_data[2:0] = irq_status;
       IRQ_ENABLE: register_data[2:0] = irq_enable;
-      TRAIN_CONTROL: register_data[15:0] = {component_select, 2'b00, training_leaf};
+      TRAIN_CONTROL: begin
+        register_data[30] = training_capture;
+        register_data[15:0] = {component_select, 2'b00, training_leaf};
+      end
       TRAIN_STATUS: register_data[2:0] = {training_invalid, training_done, training_busy};
       TRAIN_PEAK_XI,
       TRAIN_PEAK_XQ,
@@ -364,7 +371,7 @@
         register_data[31:16] = peak_value[16*peak_rail +: 16];
         register_data[4:0] = peak_bin[5*peak_rail +: 5];
       end
-      CAPTURE_CONTROL: register_data[2:0] = {capture_invalid, capture_done, capture_busy};
+      CAPTURE_CONTROL: register_data[3:0] = {capture_from_training, capture_invalid, capture_done, capture_busy};
       default: ;
     endcase
   end
diff -ruN a/rtl/sawfish_tr.sv b/rtl/sawfish_tr.sv
--- a/rtl/sawfish_tr.sv	2026-12-23 11:52:59.387170962 +0000
+++ b/rtl/sawfish_tr.sv	2026-12-23 11:53:11.653677534 +0000
@@ -319,6 +319,7 @@
   logic        correlator_clock;
   logic        correlator_clock_enable;
   logic        training_arm;
+  logic        training_capture;
   logic [5:0]  training_leaf;
   logic [7:0]  component_select;
   logic        training_busy;
@@ -421,6 +422,7 @@
   logic        capture_done;
   logic        capture_invalid;
   logic        capture_done_pulse;
+  logic        capture_from_training;
   logic        capture_read_request;
   logic        capture_read_polarization;
   logic [6:0]  capture_read_word;
@@ -456,10 +458,14 @@
     .symbol_valid        (eq_sym_valid),
     .discard_flag        (output_discard),
     .arm                 (capture_arm),
+    .training_arm        (training_arm),
+    .training_capture    (training_capture),
+    .training_busy       (training_busy),
     .busy                (capture_busy),
     .done                (capture_done),
     .invalid             (capture_invalid),
     .done_pulse          (capture_done_pulse),
+    .from_training       (capture_from_training),
     .clock_enable        (capture_clock_enable),
     .read_request        (capture_read_request),
     .read_polarization   (capture_read_polarization),
@@ -557,6 +563,7 @@
     .table_write_data          (table_write_data),
     .table_read_data           (table_read_data),
     .training_arm              (training_arm),
+    .training_capture          (training_capture),
     .training_leaf             (training_leaf),
     .component_select          (component_select),
     .training_busy             (training_busy),
@@ -579,6 +586,7 @@
     .capture_done              (capture_done),
     .capture_invalid           (capture_invalid),
     .capture_done_pulse        (capture_done_pulse),
+    .capture_from_training     (capture_from_training),
     .capture_read_request      (capture_read_request),
     .capture_read_polarization (capture_read_polarization),
     .capture_read_word         (capture_read_word),
