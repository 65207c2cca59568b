diff -ruN a/model/sawfish_tr_model_pkg.sv b/model/sawfish_tr_model_pkg.sv
--- a/model/sawfish_tr_model_pkg.sv	2026-12-23 11:52:59.387517262 +0000
+++ b/model/sawfish_tr_model_pkg.sv	2026-12-23 15:34:45.394961528 +0000
@@ -197,6 +197,18 @@
     bit capture_wrote_now;
     int capture_done_age;
 
+    // CAPTURE WITH TRAINING
+    bit from_training;
+    int aligned_wait;                // edges until capture takes the arm from training
+    bit arm_take;                    // this copy takes an arm that the done latency leaves open
+
+    // EVENTS OF THE LAST STEP AND BENCH RECORDS
+    // These reach no output, so the state comparison leaves them out.
+    bit train_armed_now;
+    bit capture_ended_now;
+    int aligned_now;                 // 0 none, 1 taken, 2 ignored
+    int train_sample[4][TRAIN_SYMBOLS][2];
+
     // STATUS OF THE LAST STEP
     int unsigned read_data;
     int unsigned read_data_early;
@@ -323,6 +335,12 @@
       capture_low[1] = 0;
       capture_wrote_now = 0;
       capture_done_age = 0;
+      from_training = 0;
+      aligned_wait = 0;
+      arm_take = 0;
+      train_armed_now = 0;
+      capture_ended_now = 0;
+      aligned_now = 0;
       read_data = 0;
       read_data_early = 0;
       read_has_early = 0;
@@ -435,6 +453,13 @@
       capture_low = from.capture_low;
       capture_wrote_now = from.capture_wrote_now;
       capture_done_age = from.capture_done_age;
+      from_training = from.from_training;
+      aligned_wait = from.aligned_wait;
+      arm_take = from.arm_take;
+      train_armed_now = from.train_armed_now;
+      capture_ended_now = from.capture_ended_now;
+      aligned_now = from.aligned_now;
+      train_sample = from.train_sample;
       read_data = from.read_data;
       read_data_early = from.read_data_early;
       read_has_early = from.read_has_early;
@@ -495,6 +520,7 @@
       if (capture_busy != other.capture_busy || capture_done != other.capture_done) return "capture_busy != other.capture_busy || capture_done != other.capture_done";
       if (capture_invalid != other.capture_invalid || capture_count != other.capture_count) return "capture_invalid != other.capture_invalid || capture_count != other.capture_count";
       if (capture_low != other.capture_low || capture_done_age != other.capture_done_age) return "capture_low != other.capture_low || capture_done_age != other.capture_done_age";
+      if (from_training != other.from_training || aligned_wait != other.aligned_wait) return "from_training != other.from_training || aligned_wait != other.aligned_wait";
       return "";
     endfunction
 
@@ -544,6 +570,7 @@
       if (capture_busy != other.capture_busy || capture_done != other.capture_done) return 0;
       if (capture_invalid != other.capture_invalid || capture_count != other.capture_count) return 0;
       if (capture_low != other.capture_low || capture_done_age != other.capture_done_age) return 0;
+      if (from_training != other.from_training || aligned_wait != other.aligned_wait) return 0;
       return 1;
     endfunction
 
@@ -589,13 +616,13 @@
         32'h028: return (discard_count << 16) | insert_count;
         32'h02C: return irq_status;
         32'h030: return irq_enable;
-        32'h040: return train_control & 32'hFF3F;
+        32'h040: return train_control & 32'h4000_FF3F;
         32'h044: return {29'b0, train_invalid, train_done, train_busy};
         32'h048, 32'h04C, 32'h050, 32'h054: begin
           rail = (address - 32'h048) / 4;
           return (int'(peak_value[rail]) << 16) | peak_bin[rail];
         end
-        32'h060: return {29'b0, capture_invalid, capture_done, capture_busy};
+        32'h060: return {28'b0, from_training, capture_invalid, capture_done, capture_busy};
         default: begin
           if (address >= 32'h800 && address <= 32'h9FC) begin
             rail = (address - 32'h800) / 32'h80;
@@ -607,13 +634,14 @@
       endcase
     endfunction
 
-    // The value of a status register while the unit has not yet reported done.
+    // The value of a status register while the unit has not yet reported done. Invalid is
+    // already set then, by the words that the unit has taken.
     function int unsigned register_value_early(int unsigned address, output bit has_early);
       has_early = 0;
       if (train_done && train_done_age < DONE_SLACK) begin
         if (address == 32'h044) begin
           has_early = 1;
-          return {29'b0, 1'b0, 1'b0, 1'b1};
+          return {29'b0, train_invalid, 1'b0, 1'b1};
         end
         if (address == 32'h02C) begin
           has_early = 1;
@@ -623,7 +651,7 @@
       if (capture_done && capture_done_age < DONE_SLACK) begin
         if (address == 32'h060) begin
           has_early = 1;
-          return {29'b0, 1'b0, 1'b0, 1'b1};
+          return {28'b0, from_training, capture_invalid, 1'b0, 1'b1};
         end
         if (address == 32'h02C) begin
           has_early = 1;
@@ -658,23 +686,74 @@
         32'h02C: irq_status = irq_status & ~(data & 7 & ~irq_set_now);
         32'h030: irq_enable = data & 7;
         32'h040: begin
-          train_control = data & 32'hFF3F;
-          if (data[31] && !train_busy)
+          train_control = data & 32'h4000_FF3F;
+          if (data[31] && !train_busy) begin
             arm_training();
+            train_armed_now = 1;
+            if (data[30])
+              aligned_wait = 2;
+          end
         end
-        32'h060: arm_capture(data);
         default: ;
       endcase
     endfunction
 
+    // CAPTURE ARMS
+    // Done may be set up to DONE_SLACK edges after the last symbol, and capture stays busy until
+    // then. An arm that meets a capture that has just ended is therefore open, and the scoreboard
+    // keeps a copy that takes it and one that ignores it.
+    function bit capture_ending();
+      return !capture_busy && capture_done && capture_done_age < DONE_SLACK;
+    endfunction
+
+    function bit capture_arm_open(access_kind_t kind, int unsigned address, int unsigned data);
+      if (aligned_wait == 1)
+        return capture_ending();
+      return kind == ACCESS_REGISTER_WRITE && address == 32'h060 && data[0] && capture_ending();
+    endfunction
+
+    function bit capture_takes_arm();
+      return !capture_busy && (!capture_ending() || arm_take);
+    endfunction
+
     function void arm_capture(int unsigned data);
-      if (data[0] && !capture_busy) begin
-        capture_busy = 1;
-        capture_done = 0;
-        capture_invalid = 0;
-        capture_count = 0;
-        capture_done_age = 0;
+      if (data[0] && capture_takes_arm()) begin
+        start_capture();
+        from_training = 0;
       end
+      arm_take = 0;
+    endfunction
+
+    function void start_capture();
+      capture_busy = 1;
+      capture_done = 0;
+      capture_invalid = 0;
+      capture_count = 0;
+      capture_done_age = 0;
+    endfunction
+
+    // ARM FROM TRAINING
+    // Capture takes its part two edges after the correlator took the arm.
+    function void take_aligned_arm();
+      if (capture_takes_arm()) begin
+        start_capture();
+        from_training = 1;
+        aligned_now = 1;
+      end else begin
+        aligned_now = 2;
+      end
+      arm_take = 0;
+    endfunction
+
+    // Accumulator of any component from the correlator's own symbols
+    function int component_accumulator(int component, int rail, int bin);
+      int sum;
+      int lag;
+      lag = bin / 2;
+      sum = 0;
+      for (int n = 0; n < TRAIN_SYMBOLS; n++)
+        sum = sum + reference_value(component, n - lag) * train_sample[rail][n][bin % 2];
+      return sum;
     endfunction
 
     function void arm_training();
@@ -707,6 +786,9 @@
       if (discard_word)
         train_invalid = 1;
       for (int r = 0; r < 4; r++)
+        for (int p = 0; p < 2; p++)
+          train_sample[r][n][p] = eq[r][2 * slot + p];
+      for (int r = 0; r < 4; r++)
         for (int lag = 0; lag < 16; lag++) begin
           int m;
           m = n - lag;
@@ -764,6 +846,7 @@
         capture_busy = 0;
         capture_done = 1;
         capture_done_age = 0;
+        capture_ended_now = 1;
         irq_set_now = irq_set_now | 4;
         irq_status = irq_status | 4;
       end
@@ -784,6 +867,9 @@
 
       irq_set_now = 0;
       capture_wrote_now = 0;
+      train_armed_now = 0;
+      capture_ended_now = 0;
+      aligned_now = 0;
       read_allowed = 1;
       read_has_early = 0;
       steal_rail = -1;
@@ -866,9 +952,15 @@
         end
 
       // Correlator and capture take the symbols of the output register. Capture
-      // starts with the slots of the edge that takes its arm, training two edges later.
+      // starts with the slots of the edge that takes its arm, training two edges later,
+      // and an arm from training reaches capture at that same edge.
       if (kind == ACCESS_REGISTER_WRITE && address == 32'h060)
         arm_capture(data);
+      if (aligned_wait > 0) begin
+        aligned_wait--;
+        if (aligned_wait == 0)
+          take_aligned_arm();
+      end
       if (train_done && train_done_age < DONE_SLACK)
         train_done_age++;
       if (capture_done && capture_done_age < DONE_SLACK)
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
diff -ruN a/tb/sawfish_tr_aligned_tests.svh b/tb/sawfish_tr_aligned_tests.svh
--- a/tb/sawfish_tr_aligned_tests.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/sawfish_tr_aligned_tests.svh	2026-12-23 15:10:16.691074132 +0000
@@ -0,0 +1,658 @@
+  // CAPTURE WITH TRAINING
+  localparam int unsigned ARM = 32'h8000_0000;
+  localparam int unsigned WITH_CAPTURE = 32'h4000_0000;
+  localparam int unsigned SELECT_OWN = 32'hE400;
+
+  int landing_histogram[32] = '{default: 0};
+  longint planned_first_edge = 0;
+  realtime planned_first_time = 0;
+  int best_component[4];
+
+  function automatic int edges_between(realtime from, realtime to);
+    return int'($floor((to - from) / core_period + 0.5));
+  endfunction
+
+  function automatic int reference_of(int leaf_index, int component, int symbol);
+    longint unsigned word;
+    if (symbol < 0 || symbol > 127)
+      return 0;
+    word = reference_word[leaf_index][component / 2][symbol / 32];
+    return word[2 * (symbol % 32) + (component % 2)] ? -1 : 1;
+  endfunction
+
+  function automatic int select_of(int unsigned control, int r);
+    return (control >> (8 + 2 * r)) & 3;
+  endfunction
+
+  // Valid words not yet applied before the next slip of the model's NCO
+  function automatic int words_to_slip();
+    sawfish_tr_model m;
+    int phase;
+    int step_used;
+    int pending;
+    m = lead();
+    step_used = m.loop_open ? m.freq_override : m.loop_step;
+    phase = m.phase;
+    pending = m.in_valid + valid_applied;
+    for (int i = 0; i < 1000; i++) begin
+      bit slip;
+      phase = phase + step_used;
+      slip = 0;
+      if (phase >= (1 << 21)) begin
+        phase = phase - (1 << 21);
+        slip = 1;
+      end else if (phase < -(1 << 21)) begin
+        phase = phase + (1 << 21);
+        slip = 1;
+      end
+      if (slip && i >= pending)
+        return i - pending;
+    end
+    return -1;
+  endfunction
+
+  // Most frequent landing of a TRAIN_CONTROL write, in clk_core edges after the first edge of the access
+  function automatic int landing_aim();
+    int aim;
+    aim = 6;
+    for (int k = 0; k < 32; k++)
+      if (landing_histogram[k] > landing_histogram[aim])
+        aim = k;
+    return aim;
+  endfunction
+
+  // Called at a falling clk_apb edge: a transfer started after later more falling edges drives its setup
+  // phase one clk_apb cycle after that, and the core can first take it at the clk_core edge after the
+  // clk_apb edge that samples it.
+  function automatic longint plan_first_edge(int later = 0);
+    realtime sampled;
+    longint first;
+    sampled = $realtime + (1.5 + later) * APB_PERIOD;
+    first = core_edges + 1;
+    while (core_edge_time + (first - core_edges) * core_period <= sampled)
+      first++;
+    planned_first_edge = first;
+    planned_first_time = core_edge_time + (first - core_edges) * core_period;
+    return first;
+  endfunction
+
+  function automatic bit copies_agree();
+    candidate first;
+    first = boards[0].copies[0];
+    foreach (boards[0].copies[i]) begin
+      candidate c;
+      c = boards[0].copies[i];
+      if (c.train_arm_time != first.train_arm_time || c.aligned_capture_end != first.aligned_capture_end ||
+          c.aligned_time != first.aligned_time || c.aligned_outcome != first.aligned_outcome)
+        return 0;
+    end
+    return 1;
+  endfunction
+
+  // Reads results until every model copy agrees on the edges of the arm and its outcome
+  task automatic resolve_arm(output candidate c, output bit agreed);
+    int unsigned data;
+    for (int n = 0; n < 40 && !copies_agree(); n++) begin
+      if (n < 4)
+        apb_read(TRAIN_PEAK + 4 * n, data);
+      else
+        apb_read(ACCUMULATOR + 32'h80 * (n % 4) + 4 * ((7 * n) % 32), data);
+    end
+    agreed = copies_agree();
+    c = boards[0].copies[0];
+    if (agreed && c.train_arm_time >= planned_first_time - 0.01) begin
+      int offset;
+      offset = edges_between(planned_first_time, c.train_arm_time);
+      if (offset >= 0 && offset < 32)
+        landing_histogram[offset]++;
+    end
+  endtask
+
+  task automatic wait_training_done(output int unsigned status);
+    int polls;
+    polls = 0;
+    do begin
+      apb_read(TRAIN_STATUS, status);
+      polls++;
+    end while (!status[1] && polls < 100);
+    check(status[1], "training never reported done");
+  endtask
+
+  task automatic wait_capture_done(output int unsigned status);
+    int polls;
+    polls = 0;
+    do begin
+      apb_read(CAPTURE_CONTROL, status);
+      polls++;
+    end while (!status[1] && polls < 100);
+    check(status[1], "capture never reported done");
+  endtask
+
+  // REPLAY
+  // Reads the captured block and every accumulator, and correlates the block against all four
+  // components as firmware would.
+  task automatic replay_block(int leaf_index, int unsigned control, string what);
+    int sample[4][TRAIN_SYMBOLS][2];
+    int accumulator[4][32];
+    int best[4];
+    int best_size[4];
+    int unsigned data;
+    int mismatches;
+    sawfish_tr_model m;
+
+    // captured symbols 0 to 142
+    for (int word = 0; word < 72; word++)
+      for (int p = 0; p < 2; p++)
+        for (int h = 0; h < 2; h++) begin
+          int n;
+          n = 2 * word + h;
+          apb_read(CAPTURE + 32'h400 * p + 8 * word + 4 * h, data);
+          if (n < TRAIN_SYMBOLS)
+            for (int k = 0; k < 4; k++)
+              sample[2 * p + k / 2][n][k % 2] = sawfish_tr_model_pkg::sign_extend(data >> (8 * k), 8);
+        end
+    for (int r = 0; r < 4; r++)
+      for (int b = 0; b < 32; b++) begin
+        apb_read(ACCUMULATOR + 32'h80 * r + 4 * b, data);
+        accumulator[r][b] = int'(data);
+      end
+    check(boards[0].copies.size() == 1, $sformatf("%s: %0d model copies left after the block was read",
+                                                  what, boards[0].copies.size()));
+    m = lead();
+
+    // capture symbol n against the correlator's symbol n in the model
+    mismatches = 0;
+    for (int r = 0; r < 4; r++)
+      for (int n = 0; n < TRAIN_SYMBOLS; n++)
+        for (int p = 0; p < 2; p++)
+          if (sample[r][n][p] != m.train_sample[r][n][p])
+            mismatches++;
+    check(mismatches == 0, $sformatf("%s: %0d captured samples differ from the correlator's symbols", what, mismatches));
+
+    // every component at every lag and phase
+    mismatches = 0;
+    for (int r = 0; r < 4; r++) begin
+      best[r] = 0;
+      best_size[r] = -1;
+      for (int c = 0; c < 4; c++)
+        for (int b = 0; b < 32; b++) begin
+          int sum;
+          sum = 0;
+          for (int n = 0; n < TRAIN_SYMBOLS; n++)
+            sum += reference_of(leaf_index, c, n - b / 2) * sample[r][n][b % 2];
+          if (c == select_of(control, r) && sum != accumulator[r][b]) begin
+            mismatches++;
+            if (mismatches <= 4)
+              $display("  rail %0d bin %0d: replay %0d, ACCUMULATOR %0d", r, b, sum, accumulator[r][b]);
+          end
+          check(sum == m.component_accumulator(c, r, b),
+                $sformatf("%s: replay of component %0d, rail %0d, bin %0d gives %0d, the model %0d",
+                          what, c, r, b, sum, m.component_accumulator(c, r, b)));
+          if ((sum < 0 ? -sum : sum) > best_size[r]) begin
+            best_size[r] = sum < 0 ? -sum : sum;
+            best[r] = c;
+          end
+        end
+    end
+    check(mismatches == 0, $sformatf("%s: %0d replayed bins of the selected components differ from ACCUMULATOR",
+                                     what, mismatches));
+    $display("CHECK %s: 143 captured symbols equal the correlator's, replay equals all 128 ACCUMULATOR registers and the model for all four components (largest component per rail %0d %0d %0d %0d)",
+             what, best[0], best[1], best[2], best[3]);
+    for (int r = 0; r < 4; r++)
+      best_component[r] = best[r];
+  endtask
+
+  // ALIGNED ARM IN TRAFFIC
+  // Arms with the boundary word at A+2 placed for the expected landing: 0 both slots valid,
+  // 1 an insert, 2 a gap. Words flow on both sides of it.
+  task automatic boundary_arm(int kind, int unsigned control, output candidate c, output bit agreed);
+    int unsigned data;
+    longint target;
+    bit placed;
+    if (kind == 1) begin
+      int waited;
+      waited = 0;
+      while (words_to_slip() != 3 && waited < 400) begin
+        cycles(1);
+        waited++;
+      end
+      hold_until_edge = core_edges + 100000;
+    end
+    @(negedge clk_apb);
+    target = plan_first_edge() + landing_aim();
+    placed = 1;
+    if (kind == 1) begin
+      placed = target - 9 >= core_edges + 2;
+      hold_until_edge = placed ? target - 9 : 0;
+    end
+    if (kind == 2)
+      skip_edge = target - 6;
+    apb_write(TRAIN_CONTROL, control);
+    hold_until_edge = 0;
+    skip_edge = -1;
+    wait_training_done(data);
+    apb_read(CAPTURE_CONTROL, data);
+    resolve_arm(c, agreed);
+    if (agreed && c.aligned_outcome == 1)
+      check(data[3] == 1, $sformatf("CAPTURE_CONTROL %08h after an aligned capture was taken", data));
+    if (verbose)
+      $display("  boundary kind %0d: target %0d, landed %0d, slots at A+2 %b, outcome %0d, agreed %0d",
+               kind, target, agreed ? edges_between(planned_first_time, c.train_arm_time) : -1,
+               c.aligned_slots, c.aligned_outcome, agreed);
+  endtask
+
+  task automatic test_aligned_capture();
+    int unsigned data;
+    int unsigned control;
+    candidate c;
+    bit agreed;
+    string kind_name[3];
+    bit [1:0] kind_slots[3];
+    int tries[3];
+    int rotation[4];
+    traffic_run();
+    quiesce();
+    load_reference(9);
+    load_reference(10);
+    traffic = 1;
+    cycles(2000);
+
+    // mid-traffic with gaps, the training block sent with its components rotated
+    rotation = '{1, 0, 3, 2};
+    for (int r = 0; r < 4; r++)
+      leaf.training_component[r] = rotation[r];
+    for (int p = 0; p < 2; p++)
+      for (int w = 0; w < 4; w++)
+        leaf.training_word[p][w] = reference_word[9][p][w];
+    gap_percent = 10;
+    cycles(50);
+    leaf.training_start = leaf.generated + 16;
+    leaf.training_armed = 1;
+    control = ARM | WITH_CAPTURE | SELECT_OWN | 9;
+    @(negedge clk_apb);
+    void'(plan_first_edge());
+    apb_write(TRAIN_CONTROL, control);
+    wait_training_done(data);
+    apb_read(CAPTURE_CONTROL, data);
+    check(data[3] == 1, $sformatf("CAPTURE_CONTROL %08h during an aligned capture, from_training not set", data));
+    resolve_arm(c, agreed);
+    check(agreed && c.aligned_outcome == 1, "the aligned capture in traffic was not taken in every model copy");
+    wait_capture_done(data);
+    gap_percent = 0;
+    leaf.training_armed = 0;
+    read_expect(TRAIN_CONTROL, WITH_CAPTURE | SELECT_OWN | 9, "TRAIN_CONTROL after an aligned arm");
+    replay_block(9, control, "aligned capture in traffic with 10% gaps");
+    for (int r = 0; r < 4; r++)
+      check(best_component[r] == rotation[r],
+            $sformatf("rail %0d: the replay finds component %0d, the leaf sent %0d", r, best_component[r], rotation[r]));
+    $display("CHECK one training block identifies every rail's component from the capture buffers, landing %0d edges into the write",
+             edges_between(planned_first_time, c.train_arm_time));
+
+    // the word at A+2: both slots valid, a gap, then an insert in open loop
+    kind_name = '{"both slots valid", "an insert", "a gap"};
+    kind_slots = '{2'b11, 2'b10, 2'b00};
+    foreach (kind_name[k]) begin
+      int kind;
+      kind = k == 0 ? 0 : k == 1 ? 2 : 1;
+      if (kind == 1) begin
+        quiesce();
+        idle_write(FREQ_OVERRIDE, STEP_MAX);
+        idle_write(CONTROL, 1);
+        traffic = 1;
+        cycles(20);
+      end
+      tries[k] = 0;
+      control = ARM | WITH_CAPTURE | SELECT_OWN | 10;
+      do begin
+        bit hit;
+        tries[k]++;
+        boundary_arm(kind, control, c, agreed);
+        hit = agreed && c.aligned_outcome == 1 && c.aligned_slots == kind_slots[kind];
+        wait_capture_done(data);
+        if (hit)
+          break;
+      end while (tries[k] < 12);
+      check(agreed && c.aligned_slots == kind_slots[kind],
+            $sformatf("no aligned arm met %s at A+2 in %0d tries", kind_name[kind], tries[k]));
+      replay_block(10, control, $sformatf("%s at A+2 (%0d tries)", kind_name[kind], tries[k]));
+    end
+
+    // a discard inside both windows, then one inside the capture window alone
+    for (int n = 0; n < 2; n++) begin
+      int unsigned train_status;
+      int unsigned capture_status;
+      quiesce();
+      idle_write(FREQ_OVERRIDE, n == 0 ? -STEP_MAX : -13981);
+      idle_write(CONTROL, 1);
+      traffic = 1;
+      while (words_to_slip() != (n == 0 ? 30 : 100))
+        cycles(1);
+      quiesce();
+      idle_write(TRAIN_CONTROL, ARM | WITH_CAPTURE | SELECT_OWN | 10);
+      traffic = 1;
+      wait_training_done(train_status);
+      wait_capture_done(capture_status);
+      check(lead().discard_count > 0, "no discard in the block");
+      check(train_status[2] == (n == 0), $sformatf("TRAIN_STATUS %08h after a discard at word %0d", train_status, n == 0 ? 30 : 100));
+      check(capture_status[2] == 1 && capture_status[3] == 1,
+            $sformatf("CAPTURE_CONTROL %08h after a discard inside an aligned capture", capture_status));
+      $display("CHECK discard at word %0d of an aligned arm: TRAIN_STATUS.invalid %0d, CAPTURE_CONTROL.invalid %0d",
+               n == 0 ? 30 : 100, train_status[2], capture_status[2]);
+      if (n == 0)
+        replay_block(10, ARM | WITH_CAPTURE | SELECT_OWN | 10, "discard inside both windows");
+      apb_write(SLIP_COUNT, 0);
+    end
+
+    // capture bit at 0: release 1.0 behaviour
+    quiesce();
+    idle_write(CONTROL, 2);
+    traffic = 1;
+    cycles(1000);
+    apb_read(CAPTURE_CONTROL, data);
+    check(data == 32'hE, $sformatf("CAPTURE_CONTROL %08h before the release 1.0 arm", data));
+    apb_write(TRAIN_CONTROL, ARM | SELECT_OWN | 9);
+    read_expect(TRAIN_CONTROL, SELECT_OWN | 9, "TRAIN_CONTROL after an arm with capture at 0");
+    read_expect(CAPTURE_CONTROL, 32'hE, "CAPTURE_CONTROL while training runs with capture at 0");
+    wait_training_done(data);
+    read_expect(CAPTURE_CONTROL, 32'hE, "CAPTURE_CONTROL after training with capture at 0");
+    resolve_arm(c, agreed);
+    check(agreed && c.aligned_time < c.train_arm_time, "an arm with capture at 0 reached capture in some model copy");
+    apb_write(CAPTURE_CONTROL, 1);
+    apb_read(CAPTURE_CONTROL, data);
+    check(data[3] == 0, $sformatf("CAPTURE_CONTROL %08h after an arm through CAPTURE_CONTROL", data));
+    wait_capture_done(data);
+    check(data == 32'h2, $sformatf("CAPTURE_CONTROL %08h at the end of a capture armed through CAPTURE_CONTROL", data));
+    $display("CHECK capture bit at 0: training alone, capture untouched, and a CAPTURE_CONTROL arm clears from_training");
+    cycles(100);
+  endtask
+
+  // CAPTURE ENDING AT THE ARM FROM TRAINING
+  // A capture armed through CAPTURE_CONTROL is held LAST_WORDS words short of its end. The rest then
+  // flows without a gap, so that symbol 255 is driven delta_aim edges before the expected landing A of
+  // an aligned arm. Words must flow all through the landing window, or landings inside a pause
+  // give the same state and can't be told apart.
+  localparam int LAST_WORDS = 24;
+
+  task automatic meet_try(int delta_aim, int unsigned control, output int delta, output int outcome,
+                          output bit agreed, output int unsigned status);
+    longint base;
+    longint target;
+    longint last_word;
+    int later;
+    int unsigned data;
+    candidate c;
+    quiesce();
+    idle_write(CAPTURE_CONTROL, 1);
+    base = words_sent;
+    traffic = 1;
+    while (words_sent - base < 128 - LAST_WORDS)
+      cycles(1);
+    hold_until_edge = core_edges + 100000;
+    @(negedge clk_apb);
+    later = -1;
+    do begin
+      later++;
+      target = plan_first_edge(later) + landing_aim();
+      last_word = target - delta_aim - 8;
+    end while (last_word - LAST_WORDS < core_edges + 2);
+    hold_until_edge = last_word - LAST_WORDS + 1;
+    repeat (later) @(negedge clk_apb);
+    apb_write(TRAIN_CONTROL, control);
+    while (words_sent - base < 128)
+      cycles(1);
+    hold_until_edge = 0;
+    wait_training_done(data);
+    apb_read(CAPTURE_CONTROL, status);
+    resolve_arm(c, agreed);
+
+    // the running capture ended before the arm from training if that was taken, else it may end after it
+    outcome = c.aligned_outcome;
+    wait_capture_done(data);
+    c = boards[0].copies[0];
+    delta = edges_between(outcome == 1 ? c.aligned_capture_end : c.capture_end_time, c.train_arm_time);
+    if (verbose)
+      $display("  aimed landing %0d, landed %0d, symbol 255 at %0d", target,
+               planned_first_edge + edges_between(planned_first_time, c.train_arm_time),
+               planned_first_edge + edges_between(planned_first_time, outcome == 1 ? c.aligned_capture_end : c.capture_end_time));
+  endtask
+
+  task automatic meet_sweep();
+    int outcome_at[int];          // by delta = A minus the edge of symbol 255: 1 taken, 2 ignored
+    int tries_at[int];
+    int aims[$];
+    int threshold;
+    int lowest_taken;
+    int highest_ignored;
+    bit consistent;
+    bit complete;
+    int tries;
+    int unsigned control;
+    control = ARM | WITH_CAPTURE | SELECT_OWN | 11;
+    aims = '{1, 0, -1, -2, 2, -3};
+    tries = 0;
+    complete = 0;
+    while (!complete && tries < 24) begin
+      int aim;
+      int delta;
+      int outcome;
+      bit agreed;
+      int unsigned status;
+      lowest_taken = 1000;
+      highest_ignored = -1000;
+      foreach (outcome_at[d]) begin
+        if (outcome_at[d] == 1 && d < lowest_taken)
+          lowest_taken = d;
+        if (outcome_at[d] == 2 && d > highest_ignored)
+          highest_ignored = d;
+      end
+      if (aims.size() > 0)
+        aim = aims.pop_front();
+      else if (lowest_taken == 1000)
+        aim = highest_ignored + 4;
+      else if (highest_ignored == -1000)
+        aim = lowest_taken - 4;
+      else if (!outcome_at.exists(lowest_taken - 1))
+        aim = lowest_taken - 1;
+      else if (!outcome_at.exists(lowest_taken - 2))
+        aim = lowest_taken - 2;
+      else
+        aim = lowest_taken;
+      meet_try(aim, control, delta, outcome, agreed, status);
+      tries++;
+      check(agreed, "the model copies did not settle on one landing of the aligned arm");
+      if (!agreed)
+        continue;
+
+      // outcomes that the specification allows: done is set from the edge of symbol 255 to 64 edges later
+      if (outcome == 1)
+        check(delta >= -1, $sformatf("arm from training taken %0d edges before symbol 255 was driven", -delta));
+      else
+        check(delta <= DONE_SLACK - 2, $sformatf("arm from training ignored %0d edges after symbol 255", delta));
+      check(status[3] == (outcome == 1) && (outcome == 1 || status[1:0] == 2'b10),
+            $sformatf("CAPTURE_CONTROL %08h after training, aligned capture %s", status,
+                      pick(outcome == 1, "taken", "ignored")));
+      if (outcome_at.exists(delta) && outcome_at[delta] != outcome)
+        outcome_at[delta] = 3;
+      else
+        outcome_at[delta] = outcome;
+      tries_at[delta] = tries_at.exists(delta) ? tries_at[delta] + 1 : 1;
+      if (verbose)
+        $display("  meet try %0d: aimed %0d, delta %0d, %s, CAPTURE_CONTROL %08h", tries, aim, delta,
+                 pick(outcome == 1, "taken", "ignored"), status);
+
+      lowest_taken = 1000;
+      highest_ignored = -1000;
+      foreach (outcome_at[d]) begin
+        if (outcome_at[d] == 1 && d < lowest_taken)
+          lowest_taken = d;
+        if (outcome_at[d] == 2 && d > highest_ignored)
+          highest_ignored = d;
+      end
+      complete = aims.size() == 0 && highest_ignored == lowest_taken - 1 &&
+                 outcome_at.exists(lowest_taken - 2);
+    end
+
+    consistent = lowest_taken > highest_ignored;
+    foreach (outcome_at[d])
+      if (outcome_at[d] == 3)
+        consistent = 0;
+    check(consistent, "aligned arms are taken and ignored in no order that one done edge explains");
+    check(complete, $sformatf("capture ending at A+1, A+2 and A+3 not all seen in %0d tries", tries));
+    threshold = lowest_taken;
+    $display("CHECK capture done at A+1: %s, taken (%0d tries); at A+2: %s, ignored (%0d); at A+3: %s, ignored (%0d); done %0d edges after symbol 255, %0d tries in all",
+             pick(outcome_at.exists(threshold) && outcome_at[threshold] == 1, "seen", "NOT SEEN"),
+             tries_at.exists(threshold) ? tries_at[threshold] : 0,
+             pick(outcome_at.exists(threshold - 1) && outcome_at[threshold - 1] == 2, "seen", "NOT SEEN"),
+             tries_at.exists(threshold - 1) ? tries_at[threshold - 1] : 0,
+             pick(outcome_at.exists(threshold - 2) && outcome_at[threshold - 2] == 2, "seen", "NOT SEEN"),
+             tries_at.exists(threshold - 2) ? tries_at[threshold - 2] : 0,
+             threshold + 1, tries);
+  endtask
+
+  // Core reset while a TRAIN_CONTROL write with capture at 1 lands, then the first access after it.
+  // No word is in flight, because landings that let capture write a word before the reset keep their
+  // own buffer contents through it and multiply with the words that the reset may drop.
+  task automatic reset_at_arm(int offset, string what, output int outcome);
+    int unsigned data;
+    int first_outcome;
+    realtime fall;
+    quiesce();
+    @(negedge clk_apb);
+    void'(plan_first_edge());
+    fall = planned_first_time + (landing_aim() + offset) * core_period - 0.3;
+    fork
+      apb_transfer(1, TRAIN_CONTROL, ARM | WITH_CAPTURE | SELECT_OWN | 11, data, outcome);
+      begin
+        #(fall - $realtime);
+        core_reset_pulse(core_reset_minimum);
+      end
+    join
+    apb_transfer(0, CAPTURE_CONTROL, 0, data, first_outcome);
+    check(first_outcome == 1 || data == 0, $sformatf("%s: first access after the reset read CAPTURE_CONTROL %08h", what, data));
+    #30.0;
+    read_expect(TRAIN_CONTROL, SELECT_OWN, {what, ": TRAIN_CONTROL after a core reset"});
+    read_expect(CAPTURE_CONTROL, 0, {what, ": CAPTURE_CONTROL after a core reset"});
+    read_expect(TRAIN_STATUS, 0, {what, ": TRAIN_STATUS after a core reset"});
+    traffic = 1;
+    cycles(300);
+    read_expect(CAPTURE_CONTROL, 0, {what, ": CAPTURE_CONTROL 300 cycles after a core reset"});
+    read_expect(TRAIN_STATUS, 0, {what, ": TRAIN_STATUS 300 cycles after a core reset"});
+    if (verbose)
+      $display("  %s: write outcome %0d, first access outcome %0d", what, outcome, first_outcome);
+  endtask
+
+  task automatic test_aligned_meet();
+    int unsigned data;
+    int unsigned idle_status;
+    int unsigned control;
+    int first_outcome;
+    candidate c;
+    bit agreed;
+    traffic_run();
+    quiesce();
+    load_reference(11);
+    load_reference(12);
+    traffic = 1;
+    cycles(2000);
+
+    // landing of a write in traffic
+    for (int n = 0; n < 3; n++) begin
+      @(negedge clk_apb);
+      void'(plan_first_edge());
+      apb_write(TRAIN_CONTROL, ARM | SELECT_OWN | 11);
+      wait_training_done(data);
+      resolve_arm(c, agreed);
+    end
+
+    meet_sweep();
+
+    // a training arm with capture at 1 while training is busy
+    quiesce();
+    idle_write(TRAIN_CONTROL, ARM | SELECT_OWN | 11);
+    traffic = 1;
+    apb_read(CAPTURE_CONTROL, idle_status);
+    cycles(20);
+    control = ARM | WITH_CAPTURE | 32'h1B00 | 12;
+    apb_write(TRAIN_CONTROL, control);
+    read_expect(TRAIN_CONTROL, control & ~ARM, "TRAIN_CONTROL after an aligned arm while training is busy");
+    read_expect(CAPTURE_CONTROL, idle_status, "CAPTURE_CONTROL after an aligned arm while training is busy");
+    wait_training_done(data);
+    for (int r = 0; r < 4; r++)
+      apb_read(TRAIN_PEAK + 4 * r, data);
+    read_expect(CAPTURE_CONTROL, idle_status, "CAPTURE_CONTROL after the training that ignored an aligned arm");
+    $display("CHECK aligned arm while training is busy: ignored by both units, fields %08h stored, peaks of the running arm",
+             control & ~ARM);
+
+    // the stored fields at the next arm, and a CAPTURE_CONTROL arm while the aligned capture runs
+    apb_write(TRAIN_CONTROL, control);
+    apb_write(CAPTURE_CONTROL, 1);
+    apb_read(CAPTURE_CONTROL, data);
+    check(data[3:0] == 4'b1001, $sformatf("CAPTURE_CONTROL %08h after an arm through it while an aligned capture runs", data));
+    wait_training_done(data);
+    resolve_arm(c, agreed);
+    check(agreed && c.aligned_outcome == 1, "the aligned capture after an idle correlator was not taken");
+    wait_capture_done(data);
+    check(data == 32'hA, $sformatf("CAPTURE_CONTROL %08h at the end of an aligned capture", data));
+    replay_block(12, control, "aligned capture with rotated selections");
+    $display("CHECK CAPTURE_CONTROL arm during an aligned capture ignored, from_training kept");
+
+    // an APB reset alone, during an aligned capture and while idle
+    control = ARM | WITH_CAPTURE | SELECT_OWN | 11;
+    apb_write(TRAIN_CONTROL, control);
+    apb_reset_pulse(apb_reset_minimum);
+    read_expect(TRAIN_CONTROL, control & ~ARM, "TRAIN_CONTROL after an APB reset");
+    apb_read(CAPTURE_CONTROL, data);
+    check(data[3] == 1 && data[0] == 1, $sformatf("CAPTURE_CONTROL %08h after an APB reset during an aligned capture", data));
+    wait_training_done(data);
+    resolve_arm(c, agreed);
+    wait_capture_done(data);
+    apb_reset_pulse(apb_reset_minimum);
+    read_expect(CAPTURE_CONTROL, 32'hA, "CAPTURE_CONTROL after an APB reset while idle");
+    read_expect(TRAIN_CONTROL, control & ~ARM, "TRAIN_CONTROL after a second APB reset");
+    $display("CHECK APB resets during and after an aligned capture: capture bit and from_training kept");
+
+    // core reset in mid-window, armed with no word in flight so that one landing is modelled
+    quiesce();
+    idle_write(TRAIN_CONTROL, control);
+    traffic = 1;
+    cycles(60);
+    core_reset_pulse(core_reset_minimum);
+    apb_transfer(0, TRAIN_CONTROL, 0, data, first_outcome);
+    check(first_outcome == 1 || data == SELECT_OWN, $sformatf("first access after a core reset read TRAIN_CONTROL %08h", data));
+    #30.0;
+    read_expect(TRAIN_CONTROL, SELECT_OWN, "TRAIN_CONTROL after a core reset in mid-window");
+    read_expect(CAPTURE_CONTROL, 0, "CAPTURE_CONTROL after a core reset in mid-window");
+    read_expect(TRAIN_STATUS, 0, "TRAIN_STATUS after a core reset in mid-window");
+    $display("CHECK core reset in mid-window: both bits cleared, both units idle, first access %s",
+             pick(first_outcome == 0, "completed", "ended with apb_pslverr"));
+
+    // core reset swept across the landing of an aligned arm
+    // A write that completes without apb_pslverr landed before the reset reached the core.
+    cycles(500);
+    begin
+      string landed;
+      int met;
+      landed = "";
+      met = 0;
+      for (int offset = -4; offset <= 6; offset++) begin
+        int outcome;
+        reset_at_arm(offset, $sformatf("core reset at edge %0d from the expected landing", offset), outcome);
+        if (outcome == 0) begin
+          landed = {landed, $sformatf(" %0d", offset)};
+          met += offset >= 0 && offset <= 2;
+        end
+      end
+      check(met > 0, "no core reset fell within two edges after an aligned arm that had landed");
+      $display("CHECK 11 core resets falling from 4 edges before to 6 edges after the expected landing of an aligned arm: both bits cleared, both units idle; the write had landed at offsets%s",
+               landed);
+    end
+
+    // the units work after it
+    quiesce();
+    idle_write(TRAIN_CONTROL, control);
+    traffic = 1;
+    wait_training_done(data);
+    wait_capture_done(data);
+    check(data == 32'hA, $sformatf("CAPTURE_CONTROL %08h at the end of an aligned capture after the resets", data));
+    cycles(100);
+  endtask
diff -ruN a/tb/sawfish_tr_tb.sv b/tb/sawfish_tr_tb.sv
--- a/tb/sawfish_tr_tb.sv	2026-12-23 11:52:59.387939173 +0000
+++ b/tb/sawfish_tr_tb.sv	2026-12-23 13:53:53.756532463 +0000
@@ -166,6 +166,8 @@
   bit pattern_on = 0;             // constant levels in place of the leaf
   int pattern_level[2] = '{0, 0}; // samples 0 and 2, samples 1 and 3
   longint hold_until_edge = 0;    // no word before this edge
+  longint skip_edge = -1;         // no word at this edge
+  longint words_sent = 0;
   int edges_in_reset = 0;
   bit release_pending = 0;
   bit core_compare = 0;
@@ -247,7 +249,8 @@
         irq_level_seen = level;
 
       // next input word
-      valid_applied = traffic && core_edges + 1 >= hold_until_edge && $urandom_range(99) >= gap_percent;
+      valid_applied = traffic && core_edges + 1 >= hold_until_edge && core_edges + 1 != skip_edge &&
+                      $urandom_range(99) >= gap_percent;
       if (valid_applied && pattern_on) begin
         for (int r = 0; r < 4; r++)
           for (int j = 0; j < 4; j++)
@@ -264,6 +267,7 @@
       chn_yi <= pack(x_applied[2]);
       chn_yq <= pack(x_applied[3]);
       chn_valid <= valid_applied;
+      words_sent += valid_applied;
     end
     -> tick_done;
   end
@@ -614,11 +618,14 @@
       "reset_apb": test_reset_apb();
       "reset_both": test_reset_both();
       "apb_errors": test_apb_errors();
+      "aligned_capture": test_aligned_capture();
+      "aligned_meet": test_aligned_meet();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
   end
 
   `include "sawfish_tr_tests.svh"
+  `include "sawfish_tr_aligned_tests.svh"
 
 endmodule
diff -ruN a/tb/sawfish_tr_tb_pkg.sv b/tb/sawfish_tr_tb_pkg.sv
--- a/tb/sawfish_tr_tb_pkg.sv	2026-12-23 11:52:59.387991281 +0000
+++ b/tb/sawfish_tr_tb_pkg.sv	2026-12-23 15:34:45.395518432 +0000
@@ -146,11 +146,25 @@
     int unsigned read_values[$];
     realtime read_times[$];
 
+    // edges of the last training arm, capture end and arm from training
+    realtime train_arm_time;
+    realtime capture_end_time;
+    realtime aligned_time;
+    realtime aligned_capture_end; // end of the capture before the arm from training
+    int aligned_outcome;         // 1 taken, 2 ignored
+    bit [1:0] aligned_slots;     // slots that the output register drove at that edge
+
     function new(sawfish_tr_model m);
       model = m;
       pending = 0;
       dropping = 0;
       landed_at = 0;
+      train_arm_time = -1;
+      capture_end_time = -1;
+      aligned_time = -1;
+      aligned_capture_end = -1;
+      aligned_outcome = 0;
+      aligned_slots = 0;
     endfunction
 
     function candidate copy();
@@ -162,6 +176,12 @@
       other.landed_latest = landed_latest;
       other.read_values = read_values;
       other.read_times = read_times;
+      other.train_arm_time = train_arm_time;
+      other.capture_end_time = capture_end_time;
+      other.aligned_time = aligned_time;
+      other.aligned_capture_end = aligned_capture_end;
+      other.aligned_outcome = aligned_outcome;
+      other.aligned_slots = aligned_slots;
       return other;
     endfunction
   endclass
@@ -426,8 +446,20 @@
         fail($sformatf("%0d model copies: the bench keeps too many landings open", copies.size()));
     endfunction
 
+    // A capture arm that meets the end of a capture is taken in one copy and ignored in the other.
     function void step_one(candidate c, int x[4][4], bit valid, bit may_drop, access_kind_t kind,
                            realtime now, ref candidate next[$]);
+      if (c.model.capture_arm_open(kind, access_address, access_data)) begin
+        candidate taken;
+        taken = c.copy();
+        taken.model.arm_take = 1;
+        step_dropping(taken, x, valid, may_drop, kind, now, next);
+      end
+      step_dropping(c, x, valid, may_drop, kind, now, next);
+    endfunction
+
+    function void step_dropping(candidate c, int x[4][4], bit valid, bit may_drop, access_kind_t kind,
+                                realtime now, ref candidate next[$]);
       if (may_drop && c.dropping) begin
         candidate kept;
         kept = c.copy();
@@ -444,6 +476,16 @@
 
     function void advance(candidate c, int x[4][4], bit valid, access_kind_t kind, realtime now);
       c.model.step(x, valid, kind, access_address, access_data);
+      if (c.model.train_armed_now)
+        c.train_arm_time = now;
+      if (c.model.capture_ended_now)
+        c.capture_end_time = now;
+      if (c.model.aligned_now != 0) begin
+        c.aligned_time = now;
+        c.aligned_capture_end = c.capture_end_time;
+        c.aligned_outcome = c.model.aligned_now;
+        c.aligned_slots = c.model.eq_sym_valid;
+      end
       if (kind == ACCESS_REGISTER_READ || kind == ACCESS_REFERENCE_READ ||
           kind == ACCESS_CAPTURE_READ || kind == ACCESS_TAP_READ) begin
         if (c.model.read_allowed) begin
diff -ruN a/tb/sawfish_tr_tests.svh b/tb/sawfish_tr_tests.svh
--- a/tb/sawfish_tr_tests.svh	2026-12-23 11:52:59.388100646 +0000
+++ b/tb/sawfish_tr_tests.svh	2026-12-23 12:41:15.112264786 +0000
@@ -933,7 +933,7 @@
     apb_write(IRQ_ENABLE, 32'hFFFF_FFF8);
     read_expect(IRQ_ENABLE, 0, "IRQ_ENABLE fields");
     apb_write(TRAIN_CONTROL, 32'h7FFF_FFFF);
-    read_expect(TRAIN_CONTROL, 32'hFF3F, "TRAIN_CONTROL fields");
+    read_expect(TRAIN_CONTROL, 32'h4000_FF3F, "TRAIN_CONTROL fields");
     apb_write(CONTROL, 32'hFFFF_FFFD);
     read_expect(CONTROL, 1, "CONTROL fields");
     apb_write(IRQ_STATUS, 32'hFFFF_FFFF);
