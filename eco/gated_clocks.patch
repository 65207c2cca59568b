Release 3.1: gated SRAM clocks and tap-table read suppression, over the capture and insert patches.
Each macro wrapper takes its clock from its own gate (macro_clock_gate, test enable on scan_en). The
reference banks and capture buffers gate on their registered chip enables; the tap tables on
tap_read_filter's enable, which opens for an APB access, a cleared valid bit or a changed address.
Applied with patch -p1 to a copy that carries both earlier patches.

diff -ruN a/rtl/capture_buffer.sv b/rtl/capture_buffer.sv
--- a/rtl/capture_buffer.sv
+++ b/rtl/capture_buffer.sv
@@ -1,6 +1,8 @@
 // Capture buffer wrapper around one 128x64 SRAM macro.
 module capture_buffer (
   input  logic clock,
+  input  logic clock_enable,
+  input  logic test_enable,
   input  logic chip_enable,
   input  logic write_enable,
   input  logic [6:0] address,
@@ -8,8 +10,18 @@
   output logic [63:0] read_data
 );
 
+  // The macro takes only the edges that its own gate lets through; scan_en opens the gate in shift.
+  logic gated_clock;
+
+  macro_clock_gate u_clock_gate (
+    .clock       (clock),
+    .enable      (clock_enable),
+    .test_enable (test_enable),
+    .gated_clock (gated_clock)
+  );
+
   fakeram7_128x64 u_ram (
-    .clk     (clock),
+    .clk     (gated_clock),
     .ce_in   (chip_enable),
     .we_in   (write_enable),
     .addr_in (address),
diff -ruN a/rtl/macro_clock_gate.sv b/rtl/macro_clock_gate.sv
--- a/rtl/macro_clock_gate.sv
+++ b/rtl/macro_clock_gate.sv
@@ -0,0 +1,17 @@
+// Clock gate of one SRAM macro's clock pin. The 1.0 clock_gate wrapper's smallest gate can't drive a
+// macro clock pin within the macro's maximum transition at the slow corner, so this one is sized for it.
+module macro_clock_gate (
+  input  logic clock,
+  input  logic enable,
+  input  logic test_enable,
+  output logic gated_clock
+);
+
+  ICGx5_ASAP7_75t_R u_cell (
+    .CLK  (clock),
+    .ENA  (enable),
+    .SE   (test_enable),
+    .GCLK (gated_clock)
+  );
+
+endmodule
diff -ruN a/rtl/nco.sv b/rtl/nco.sv
--- a/rtl/nco.sv
+++ b/rtl/nco.sv
@@ -19,6 +19,7 @@
   output logic               word_discard,
   output logic [3:0][7:0]    table_address,
   output logic [3:0]         table_write_enable,
+  output logic [3:0]         table_steal,           // APB takes the table port at the next edge
   output logic [3:0][2:0]    offset,
   output logic [3:0]         coefficient_hold
 );
@@ -74,7 +75,6 @@
   // bits 10 to 8 are the offset.
   logic [3:0][10:0] position;
   logic [3:0][2:0]  address_offset;
-  logic [3:0]       table_steal;
 
   always_comb begin
     for (int r = 0; r < 4; r++) begin
diff -ruN a/rtl/reference_bank.sv b/rtl/reference_bank.sv
--- a/rtl/reference_bank.sv
+++ b/rtl/reference_bank.sv
@@ -1,6 +1,8 @@
 // Training-reference bank wrapper around one 256x64 SRAM macro.
 module reference_bank (
   input  logic clock,
+  input  logic clock_enable,
+  input  logic test_enable,
   input  logic chip_enable,
   input  logic write_enable,
   input  logic [7:0] address,
@@ -8,8 +10,18 @@
   output logic [63:0] read_data
 );
 
+  // The macro takes only the edges that its own gate lets through; scan_en opens the gate in shift.
+  logic gated_clock;
+
+  macro_clock_gate u_clock_gate (
+    .clock       (clock),
+    .enable      (clock_enable),
+    .test_enable (test_enable),
+    .gated_clock (gated_clock)
+  );
+
   fakeram_256x64 u_ram (
-    .clk     (clock),
+    .clk     (gated_clock),
     .ce_in   (chip_enable),
     .we_in   (write_enable),
     .addr_in (address),
diff -ruN a/rtl/sawfish_tr.sv b/rtl/sawfish_tr.sv
--- a/rtl/sawfish_tr.sv
+++ b/rtl/sawfish_tr.sv
@@ -132,6 +132,7 @@
   logic                      slip_discard;
   logic [3:0][7:0]           table_address;
   logic [3:0]                table_write_enable;
+  logic [3:0]                table_steal;
   logic [3:0]                coefficient_hold;
 
   nco u_nco (
@@ -154,15 +155,28 @@
     .word_discard         (word_discard),
     .table_address        (table_address),
     .table_write_enable   (table_write_enable),
+    .table_steal          (table_steal),
     .offset               (offset),
     .coefficient_hold     (coefficient_hold)
   );
 
   // TAP TABLES
+  // A table takes a clock edge only when its output is not already the word that its rail needs.
   logic [3:0][31:0] table_read_data;
+  logic [3:0]       table_clock_enable;
+
+  tap_read_filter u_tap_read_filter (
+    .clock         (core_clock),
+    .reset         (core_reset),
+    .table_address (table_address),
+    .table_steal   (table_steal),
+    .clock_enable  (table_clock_enable)
+  );
 
   tap_table u_tap_table_xi (
     .clock        (core_clock),
+    .clock_enable (table_clock_enable[0]),
+    .test_enable  (scan_en),
     .chip_enable  (1'b1),
     .write_enable (table_write_enable[0]),
     .address      (table_address[0]),
@@ -172,6 +186,8 @@
 
   tap_table u_tap_table_xq (
     .clock        (core_clock),
+    .clock_enable (table_clock_enable[1]),
+    .test_enable  (scan_en),
     .chip_enable  (1'b1),
     .write_enable (table_write_enable[1]),
     .address      (table_address[1]),
@@ -181,6 +197,8 @@
 
   tap_table u_tap_table_yi (
     .clock        (core_clock),
+    .clock_enable (table_clock_enable[2]),
+    .test_enable  (scan_en),
     .chip_enable  (1'b1),
     .write_enable (table_write_enable[2]),
     .address      (table_address[2]),
@@ -190,6 +208,8 @@
 
   tap_table u_tap_table_yq (
     .clock        (core_clock),
+    .clock_enable (table_clock_enable[3]),
+    .test_enable  (scan_en),
     .chip_enable  (1'b1),
     .write_enable (table_write_enable[3]),
     .address      (table_address[3]),
@@ -398,6 +418,8 @@
 
   reference_bank u_reference_bank_x (
     .clock        (core_clock),
+    .clock_enable (reference_x_enable),
+    .test_enable  (scan_en),
     .chip_enable  (reference_x_enable),
     .write_enable (reference_x_write),
     .address      (reference_x_address),
@@ -407,6 +429,8 @@
 
   reference_bank u_reference_bank_y (
     .clock        (core_clock),
+    .clock_enable (reference_y_enable),
+    .test_enable  (scan_en),
     .chip_enable  (reference_y_enable),
     .write_enable (reference_y_write),
     .address      (reference_y_address),
@@ -487,6 +511,8 @@
 
   capture_buffer u_capture_buffer_x (
     .clock        (core_clock),
+    .clock_enable (buffer_x_enable),
+    .test_enable  (scan_en),
     .chip_enable  (buffer_x_enable),
     .write_enable (buffer_x_write),
     .address      (buffer_x_address),
@@ -496,6 +522,8 @@
 
   capture_buffer u_capture_buffer_y (
     .clock        (core_clock),
+    .clock_enable (buffer_y_enable),
+    .test_enable  (scan_en),
     .chip_enable  (buffer_y_enable),
     .write_enable (buffer_y_write),
     .address      (buffer_y_address),
diff -ruN a/rtl/tap_read_filter.sv b/rtl/tap_read_filter.sv
--- a/rtl/tap_read_filter.sv
+++ b/rtl/tap_read_filter.sv
@@ -0,0 +1,37 @@
+// Tap-table read suppression. Each table's output holds the word of its last read until the next edge
+// that it takes, so a table needs an edge only for an APB access, or when its output is not known to be
+// the word at the address that its rail now presents.
+module tap_read_filter (
+  input  logic            clock,
+  input  logic            reset,
+  input  logic [3:0][7:0] table_address,   // the table's address register
+  input  logic [3:0]      table_steal,     // APB takes the table port at the next edge
+  output logic [3:0]      clock_enable
+);
+
+  // LAST READ FOR THE RAIL
+  // Loaded only on an edge that reads for the rail. An APB access leaves its own word on the output (a
+  // read) or the previous read's word (a write), so every access edge clears valid, whatever else loads.
+  logic [3:0][7:0] last_address;
+  logic [3:0]      last_valid;
+
+  always_ff @(posedge clock) begin
+    for (int r = 0; r < 4; r++) begin
+      if (reset || table_steal[r]) begin
+        last_valid[r] <= 1'b0;
+      end else begin
+        last_valid[r] <= 1'b1;
+        last_address[r] <= table_address[r];
+      end
+    end
+  end
+
+  // GATE ENABLE
+  // Every input is a register, so the compare has most of a cycle to reach the gate.
+  always_comb begin
+    for (int r = 0; r < 4; r++) begin
+      clock_enable[r] = table_steal[r] || !last_valid[r] || (table_address[r] != last_address[r]);
+    end
+  end
+
+endmodule
diff -ruN a/rtl/tap_table.sv b/rtl/tap_table.sv
--- a/rtl/tap_table.sv
+++ b/rtl/tap_table.sv
@@ -1,6 +1,8 @@
 // Tap-table wrapper around one 256x32 SRAM macro.
 module tap_table (
   input  logic clock,
+  input  logic clock_enable,
+  input  logic test_enable,
   input  logic chip_enable,
   input  logic write_enable,
   input  logic [7:0] address,
@@ -8,8 +10,18 @@
   output logic [31:0] read_data
 );
 
+  // The macro takes only the edges that its own gate lets through; scan_en opens the gate in shift.
+  logic gated_clock;
+
+  macro_clock_gate u_clock_gate (
+    .clock       (clock),
+    .enable      (clock_enable),
+    .test_enable (test_enable),
+    .gated_clock (gated_clock)
+  );
+
   fakeram7_256x32 u_ram (
-    .clk     (clock),
+    .clk     (gated_clock),
     .ce_in   (chip_enable),
     .we_in   (write_enable),
     .addr_in (address),
