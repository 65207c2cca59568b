diff -ruN a/model/sawfish_tr_model_pkg.sv b/model/sawfish_tr_model_pkg.sv
--- a/model/sawfish_tr_model_pkg.sv	2026-12-24 00:22:31.324390843 +0000
+++ b/model/sawfish_tr_model_pkg.sv	2026-12-24 00:22:31.331407550 +0000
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
--- a/rtl/register_file.sv	2026-12-24 00:22:31.325291362 +0000
+++ b/rtl/register_file.sv	2026-12-24 00:22:31.331663210 +0000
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
diff -ruN a/tb/sawfish_tr_insert_tests.svh b/tb/sawfish_tr_insert_tests.svh
--- a/tb/sawfish_tr_insert_tests.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/sawfish_tr_insert_tests.svh	2026-12-24 00:22:31.333057664 +0000
@@ -0,0 +1,276 @@
+  // INSERT INTERRUPT
+  localparam int unsigned IRQ_INSERT = 32'h8;
+
+  // Waits for the model's next insert, then for apb_irq to settle
+  task automatic next_insert(int limit);
+    wait_slip(lead().insert_count + 1, lead().discard_count, limit);
+    #40.0;
+  endtask
+
+  task automatic expect_irq(bit level, string what);
+    #40.0;
+    check(apb_irq === level, $sformatf("apb_irq is %b %s", apb_irq, what));
+  endtask
+
+  task automatic test_insert_interrupt();
+    int unsigned data;
+    int outcome;
+    new_leaf(100.0, -0.45, 0.0, 0.15, -0.2, 0.1);
+    traffic_run();
+    read_expect(IRQ_ENABLE, 1, "IRQ_ENABLE reset");
+
+    // an insert with bit 3 disabled sets the status alone
+    next_insert(12000);
+    check(apb_irq === 0, "apb_irq rose on an insert with IRQ_ENABLE[3] at 0");
+    read_expect(IRQ_STATUS, IRQ_INSERT, "IRQ_STATUS after an insert");
+    apb_write(IRQ_STATUS, 7);
+    read_expect(IRQ_STATUS, IRQ_INSERT, "IRQ_STATUS after a write of 1 to bits 2 to 0");
+    apb_write(IRQ_STATUS, IRQ_INSERT);
+    read_expect(IRQ_STATUS, 0, "IRQ_STATUS after a write of 1 to bit 3");
+    $display("CHECK insert at +100 ppm with IRQ_ENABLE[3] at 0: IRQ_STATUS[3] set, apb_irq low, cleared by a write of 1");
+
+    // enabled, then disabled in the handler
+    apb_write(IRQ_ENABLE, 1 | IRQ_INSERT);
+    read_expect(IRQ_ENABLE, 1 | IRQ_INSERT, "IRQ_ENABLE with bit 3 set");
+    expect_irq(0, "with bit 3 enabled and no insert pending");
+    next_insert(8000);
+    check(apb_irq === 1, "apb_irq did not rise on an insert with IRQ_ENABLE[3] at 1");
+    apb_write(IRQ_ENABLE, 1);
+    expect_irq(0, "after the handler disabled IRQ_ENABLE[3]");
+    read_expect(IRQ_STATUS, IRQ_INSERT, "IRQ_STATUS in the handler");
+    read_expect(SLIP_COUNT, 2, "SLIP_COUNT in the handler");
+    apb_write(IRQ_STATUS, IRQ_INSERT);
+    read_expect(IRQ_STATUS, 0, "IRQ_STATUS at the end of the handler");
+    $display("CHECK insert with IRQ_ENABLE[3] at 1 raised apb_irq, the handler's disable dropped it, SLIP_COUNT 2");
+
+    // a pending insert enabled later, and the interrupt dropped by its clear
+    next_insert(8000);
+    check(apb_irq === 0, "apb_irq rose on an insert after the handler disabled IRQ_ENABLE[3]");
+    apb_write(IRQ_ENABLE, 1 | IRQ_INSERT);
+    expect_irq(1, "with an insert pending and enabled");
+    apb_write(IRQ_STATUS, IRQ_INSERT);
+    expect_irq(0, "after the pending insert was cleared");
+    read_expect(SLIP_COUNT, 3, "SLIP_COUNT after three inserts");
+    $display("CHECK a pending insert raised apb_irq when enabled and dropped it when cleared, SLIP_COUNT 3");
+
+    // core reset alone in mid-traffic, with bit 3 set and enabled
+    idle_write(FREQ_OVERRIDE, STEP_MAX);
+    idle_write(CONTROL, 1);
+    traffic = 1;
+    next_insert(200);
+    check(apb_irq === 1, "apb_irq low before the core reset with an insert pending and enabled");
+    core_reset_pulse(core_reset_minimum);
+    apb_transfer(0, IRQ_STATUS, 0, data, outcome);
+    check(outcome == 1 || data == 0, $sformatf("first access after a core reset read IRQ_STATUS %08h", data));
+    #30.0;
+    read_expect(IRQ_STATUS, 0, "IRQ_STATUS after a core reset");
+    read_expect(IRQ_ENABLE, 1, "IRQ_ENABLE after a core reset");
+    expect_irq(0, "after a core reset");
+    $display("CHECK core reset in mid-traffic with IRQ_STATUS[3] set and enabled: both bits cleared, apb_irq low, first access %s",
+             pick(outcome == 0, "completed", "ended with apb_pslverr"));
+
+    // both resets together at their minimum lengths, with bit 3 set and enabled
+    idle_write(FREQ_OVERRIDE, STEP_MAX);
+    idle_write(CONTROL, 1);
+    idle_write(IRQ_ENABLE, 1 | IRQ_INSERT);
+    traffic = 1;
+    next_insert(200);
+    check(apb_irq === 1, "apb_irq low before both resets with an insert pending and enabled");
+    fork
+      core_reset_pulse(core_reset_minimum);
+      apb_reset_pulse(apb_reset_minimum);
+    join
+    apb_transfer(0, IRQ_ENABLE, 0, data, outcome);
+    check(outcome == 1 || data == 1, $sformatf("first access after both resets read IRQ_ENABLE %08h", data));
+    #30.0;
+    read_expect(ID, IDENTIFIER, "ID after both resets");
+    read_expect(IRQ_STATUS, 0, "IRQ_STATUS after both resets");
+    read_expect(IRQ_ENABLE, 1, "IRQ_ENABLE after both resets");
+    expect_irq(0, "after both resets");
+
+    // firmware that leaves bit 3 disabled sees no interrupt
+    idle_write(FREQ_OVERRIDE, STEP_MAX);
+    idle_write(CONTROL, 1);
+    traffic = 1;
+    next_insert(200);
+    next_insert(200);
+    check(apb_irq === 0, "apb_irq rose on inserts after both resets");
+    read_expect(IRQ_STATUS, IRQ_INSERT, "IRQ_STATUS after inserts that follow both resets");
+    $display("CHECK both resets at minimum length with IRQ_STATUS[3] set and enabled: both bits cleared, ID %08h, later inserts leave apb_irq low",
+             IDENTIFIER);
+    cycles(100);
+  endtask
+
+  // REQUESTS THAT MEET AN INSERT
+  // A write is placed against an insert by the clk_core edge that first sees its request. The request
+  // rises one clk_apb cycle after the edge that samples the setup phase, and the insert word is held back
+  // so that it reaches the NCO a chosen number of edges after the first clk_core edge past that rise.
+  // The write then lands at the same distance from the insert whatever the phase of the two clocks.
+  int meet_tries = 0;
+
+  // First clk_core edge after time t, from the edges already seen, or -1 within 5 ps of an edge
+  function automatic longint edge_after(realtime t);
+    for (longint e = core_edges - 250; e <= core_edges; e++)
+      if (e > 0 && edge_times[e % 256] > t) begin
+        if (edge_times[e % 256] - t < 0.005 || t - edge_times[(e - 1) % 256] < 0.005)
+          return -1;
+        return e;
+      end
+    return -1;
+  endfunction
+
+  // First clk_core edge after a later time t, from the present edge and the period of the last 200 edges
+  function automatic longint edge_ahead(realtime t);
+    real period;
+    period = (core_edge_time - edge_times[(core_edges - 200) % 256]) / 200.0;
+    return core_edges + longint'($ceil((t - core_edge_time) / period + 1.0e-6));
+  endfunction
+
+  // Holds the next insert word for a write whose request is first seen at edge R, so that the insert
+  // reaches the NCO at edge R + offset. Words flow again after it, and the run then waits for a quiet
+  // pipeline so that no further insert follows before the results are read.
+  task automatic insert_write(int unsigned address, int unsigned data, int offset, output bit placed);
+    longint request;
+    longint insert_edge;
+    realtime rise;
+    bit slipped;
+    int waited;
+    placed = 0;
+    slipped = 0;
+    traffic = 1;
+    waited = 0;
+    while (next_word_kind(0) != 1 && waited < 400) begin
+      cycles(1);
+      waited++;
+    end
+    hold_until_edge = core_edges + 100000;
+    fork
+      apb_write(address, data);
+      begin
+        @(transfer_started);
+        rise = transfer_setup_time + 1.5 * APB_PERIOD;
+        request = edge_ahead(rise);
+        insert_edge = request + offset;
+        hold_until_edge = insert_edge - 1;
+        while (core_edges < insert_edge)
+          @(tick_done);
+        slipped = lead().n1_insert;
+      end
+    join
+    hold_until_edge = 0;
+    quiesce();
+    placed = slipped && edge_after(rise) == request;
+    meet_tries++;
+    if (verbose)
+      $display("  write %08h to %04h with the insert %0d edges after the request's first edge: %s",
+               data, address, offset, pick(placed, "placed", "not placed"));
+  endtask
+
+  // Tries until a write is placed, and gives up after eight. A try that is not placed can still count
+  // its insert, so SLIP_COUNT is cleared before the next try.
+  task automatic placed_insert_write(int unsigned address, int unsigned data, int offset, output bit placed);
+    for (int n = 0; n < 8; n++) begin
+      if (n > 0)
+        apb_write(SLIP_COUNT, 0);
+      insert_write(address, data, offset, placed);
+      if (placed)
+        return;
+    end
+    check(0, $sformatf("no write to %04h placed with an insert %0d edges after its request in 8 tries", address, offset));
+  endtask
+
+  // SLIP_COUNT write: 1 if the insert was counted
+  task automatic count_try(int offset, output int counted, output bit placed);
+    int unsigned data;
+    placed_insert_write(SLIP_COUNT, 0, offset, placed);
+    apb_read(SLIP_COUNT, data);
+    counted = data;
+    check(data <= 1, $sformatf("SLIP_COUNT %08h after a write with one insert nearby", data));
+    read_expect(IRQ_STATUS, IRQ_INSERT, $sformatf("IRQ_STATUS after a SLIP_COUNT write with the insert %0d edges after its request", offset));
+    apb_write(SLIP_COUNT, 0);
+    apb_write(IRQ_STATUS, IRQ_INSERT);
+  endtask
+
+  // IRQ_STATUS write of 1 to bit 3: 1 if the bit stayed set
+  task automatic clear_try(int offset, output int kept, output bit placed);
+    int unsigned data;
+    placed_insert_write(IRQ_STATUS, IRQ_INSERT, offset, placed);
+    apb_read(IRQ_STATUS, data);
+    kept = data[3];
+    read_expect(SLIP_COUNT, 1, "SLIP_COUNT after an IRQ_STATUS write");
+    apb_write(SLIP_COUNT, 0);
+    apb_write(IRQ_STATUS, IRQ_INSERT);
+  endtask
+
+  task automatic test_insert_meet();
+    int counted_at[int];
+    int kept_at[int];
+    int meet;
+    int offset;
+    int outcome;
+    bit placed;
+    traffic_run();
+
+    // open loop, an insert every 64 words
+    quiesce();
+    idle_write(FREQ_OVERRIDE, STEP_MAX);
+    idle_write(CONTROL, 1);
+    idle_write(SLIP_COUNT, 0);
+    traffic = 1;
+    cycles(300);
+    quiesce();
+    idle_write(SLIP_COUNT, 0);
+    idle_write(IRQ_STATUS, IRQ_INSERT);
+
+    // The meet is the last offset at which a SLIP_COUNT write drops the insert, because the write then
+    // lands in the insert's cycle. It is searched for from both sides.
+    offset = 4;
+    meet = -100;
+    while (meet == -100 && meet_tries < 60 && offset > -6 && offset < 20) begin
+      count_try(offset, outcome, placed);
+      if (!placed)
+        break;
+      counted_at[offset] = outcome;
+      if (outcome == 0 && counted_at.exists(offset + 1) && counted_at[offset + 1] == 1)
+        meet = offset;
+      else if (outcome == 1 && counted_at.exists(offset - 1) && counted_at[offset - 1] == 0)
+        meet = offset - 1;
+      else
+        offset = outcome == 0 ? offset + 1 : offset - 1;
+    end
+    check(meet != -100, "no offset found at which a SLIP_COUNT write meets an insert");
+    if (meet == -100)
+      return;
+    count_try(meet - 1, outcome, placed);
+    check(!placed || outcome == 0, "SLIP_COUNT write in the cycle after an insert left it counted");
+    $display("CHECK SLIP_COUNT write in the insert's cycle (%0d edges after its request): the insert not counted, IRQ_STATUS[3] set; counted when the insert is one cycle later",
+             meet);
+
+    // IRQ_STATUS write of 1 to bit 3, in the cycle before the insert's, in it and after it
+    for (int k = -1; k <= 1; k++) begin
+      clear_try(meet + k, outcome, placed);
+      if (placed)
+        kept_at[meet + k] = outcome;
+    end
+    check(kept_at.exists(meet) && kept_at[meet] == 1, "IRQ_STATUS[3] cleared by a write of 1 in the insert's cycle");
+    check(kept_at.exists(meet - 1) && kept_at[meet - 1] == 0,
+          "IRQ_STATUS[3] set by an insert in the cycle before a write of 1 was not cleared");
+    check(kept_at.exists(meet + 1) && kept_at[meet + 1] == 1, "IRQ_STATUS[3] lost by an insert in the cycle after a write of 1");
+    $display("CHECK IRQ_STATUS write of 1 in the insert's cycle leaves bit 3 set, and clears it when the insert is one cycle earlier");
+
+    // IRQ_ENABLE write in the insert's cycle, enabling bit 3 and then disabling it
+    placed_insert_write(IRQ_ENABLE, 1 | IRQ_INSERT, meet, placed);
+    read_expect(IRQ_ENABLE, 1 | IRQ_INSERT, "IRQ_ENABLE written in the insert's cycle");
+    read_expect(IRQ_STATUS, IRQ_INSERT, "IRQ_STATUS after an IRQ_ENABLE write in the insert's cycle");
+    expect_irq(1, "after bit 3 was enabled in the insert's cycle");
+    apb_write(IRQ_STATUS, IRQ_INSERT);
+    expect_irq(0, "after the insert bit was cleared");
+    placed_insert_write(IRQ_ENABLE, 1, meet, placed);
+    read_expect(IRQ_ENABLE, 1, "IRQ_ENABLE written in the insert's cycle");
+    read_expect(IRQ_STATUS, IRQ_INSERT, "IRQ_STATUS after an IRQ_ENABLE write in the insert's cycle");
+    expect_irq(0, "after bit 3 was disabled in the insert's cycle");
+    $display("CHECK IRQ_ENABLE write in the insert's cycle: the written enable is taken and IRQ_STATUS[3] still sets, %0d placed writes in all",
+             meet_tries);
+    traffic = 1;
+    cycles(100);
+  endtask
diff -ruN a/tb/sawfish_tr_tb.sv b/tb/sawfish_tr_tb.sv
--- a/tb/sawfish_tr_tb.sv	2026-12-24 00:22:31.326423014 +0000
+++ b/tb/sawfish_tr_tb.sv	2026-12-24 00:22:31.333200352 +0000
@@ -27,6 +27,7 @@
 
   localparam real APB_PERIOD = 5.0;
   localparam int STEP_MAX = 32767;
+  localparam int unsigned IDENTIFIER = 32'h5354_0002;
 
   // PORTS
   logic clk_core = 0;
@@ -610,7 +611,7 @@
     $display("RUN %s seed %0d clk_core %0.3f ns", test_name, seed, core_period);
     case (test_name)
       "workload": test_workload();
-      "slips": test_slips();
+      "slips": begin test_slips(); test_insert_interrupt(); test_insert_meet(); end
       "slip_saturation": test_slip_saturation();
       "gaps": test_gaps();
       "tables": test_tables();
@@ -629,5 +630,6 @@
 
   `include "sawfish_tr_tests.svh"
   `include "sawfish_tr_aligned_tests.svh"
+  `include "sawfish_tr_insert_tests.svh"
 
 endmodule
diff -ruN a/tb/sawfish_tr_tests.svh b/tb/sawfish_tr_tests.svh
--- a/tb/sawfish_tr_tests.svh	2026-12-24 00:22:31.327055800 +0000
+++ b/tb/sawfish_tr_tests.svh	2026-12-24 00:22:31.333421146 +0000
@@ -11,7 +11,7 @@
 
   task automatic traffic_run(int scale = 64);
     start_run();
-    read_expect(ID, 32'h53540001, "ID in the first access after both resets");
+    read_expect(ID, IDENTIFIER, "ID in the first access after both resets");
     load_tap_tables(scale);
     traffic = 1;
   endtask
@@ -117,7 +117,7 @@
     check(apb_irq === 1, "apb_irq did not rise after the discard");
     $display("CHECK apb_irq rose after the discard without APB traffic");
     apb_read(IRQ_STATUS, data);
-    check(data == 1, $sformatf("IRQ_STATUS %08h after the discard", data));
+    check(data == 9, $sformatf("IRQ_STATUS %08h after the insert and the discard", data));
     apb_write(IRQ_STATUS, 1);
     #40.0;
     check(apb_irq === 0, "apb_irq did not fall after IRQ_STATUS was cleared");
@@ -736,7 +736,7 @@
     cycles(1500);
     core_reset_pulse(core_reset_minimum);
     apb_transfer(0, ID, 0, data, outcome);
-    check(outcome == 1 || data == 32'h53540001, "first access after a core reset");
+    check(outcome == 1 || data == IDENTIFIER, "first access after a core reset");
     $display("CHECK core reset in mid-traffic at %0.3f ns, first access %s", core_reset_minimum,
              pick(outcome == 0, "completed", "ended with apb_pslverr"));
     cycles(800);
@@ -882,7 +882,7 @@
     start_run();
 
     // reset values
-    read_expect(ID, 32'h53540001, "ID");
+    read_expect(ID, IDENTIFIER, "ID");
     read_expect(CONTROL, 0, "CONTROL reset");
     read_expect(LOOP_GAIN, 32'h402, "LOOP_GAIN reset");
     read_expect(FREQ_OVERRIDE, 0, "FREQ_OVERRIDE reset");
@@ -916,7 +916,7 @@
       apb_transfer(1, read_only[i], 32'h5A5A_5A5A, data, outcome);
       check(outcome == 1, $sformatf("write of read-only %04h did not fail", read_only[i]));
     end
-    read_expect(ID, 32'h53540001, "ID after a write");
+    read_expect(ID, IDENTIFIER, "ID after a write");
     read_expect(PHASE, 0, "PHASE after a write");
     $display("CHECK %0d unmapped or misaligned addresses and %0d read-only writes gave apb_pslverr without effect",
              bad.size(), read_only.size());
@@ -930,7 +930,7 @@
       apb_write(SKEW_XI + 4 * r, 32'hFFFF_FE00 | (r * 37));
       read_expect(SKEW_XI + 4 * r, 32'h200 | (r * 37), "SKEW fields");
     end
-    apb_write(IRQ_ENABLE, 32'hFFFF_FFF8);
+    apb_write(IRQ_ENABLE, 32'hFFFF_FFF0);
     read_expect(IRQ_ENABLE, 0, "IRQ_ENABLE fields");
     apb_write(TRAIN_CONTROL, 32'h7FFF_FFFF);
     read_expect(TRAIN_CONTROL, 32'h4000_FF3F, "TRAIN_CONTROL fields");
