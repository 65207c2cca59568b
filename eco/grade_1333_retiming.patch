Release 4.0: the 1,333 MHz grade, release 3.2 retimed within its stages, over the four earlier patches.
Every port and every register that the locked checks reach by name keeps its value at every edge.
- interpolator: each tap recoded into radix-4 digits ahead of the coefficient registers, the sixteen
  products, tap sums and rounding constant compressed to three carry-save rows in the product stage, the
  final add in the tap-sum stage and saturation after it
- timing_detector, loop_filter: each difference recoded into radix-4 digits in the difference stage, and
  the two gain shifts taken in the error stage from LOOP_GAIN's next value
- nco: step_used a register loaded from the next values of loop_open, FREQ_OVERRIDE and the loop step
- register_file: next values of loop_open, the gains and FREQ_OVERRIDE; the APB-to-core read taken from
  clk_core registers loaded with the held address at the edge that accepts the request
- training_correlator: each rail's and phase's two-symbol sum and difference registered a stage earlier,
  so the accumulate is a one-hot choice of one term and a two-operand add; the accumulator read registered,
  with its index taken at that edge

diff -ruN a/rtl/interpolator.sv b/rtl/interpolator.sv
--- a/rtl/interpolator.sv
+++ b/rtl/interpolator.sv
@@ -9,61 +9,186 @@
   output logic [3:0][7:0]        interpolated
 );
 
+  // The adder tree below is grouped for four taps, the width of a 256x32 table word.
+  if (TAPS != 4) begin : taps_check
+    $error("interpolator: the adder tree is laid out for four taps");
+  end
+
+  // BOOTH RECODING
+  // Each tap is held as four radix-4 digits in plus_one, minus_one, plus_two and minus_two. A negative
+  // digit adds the complement of its multiple and every row has its sign bit inverted, so the missing
+  // ones, the rows' bias and the rounding constant (16) sum to one value per table word. Only its low 9
+  // bits depend on the word, and they are formed here with the digits. The digit 111 (minus zero) sets
+  // plus_two and minus_two together, which makes its row all ones, so every digit whose top bit is set
+  // counts as negative and the correction takes the table bits directly.
+  localparam logic [16:0] ROW_BIAS = 17'(-TAPS * 128 * 85);   // -128 a row, at digit weights 1, 4, 16, 64
+
+  logic [TAPS-1:0][3:0] next_plus_one;
+  logic [TAPS-1:0][3:0] next_minus_one;
+  logic [TAPS-1:0][3:0] next_plus_two;
+  logic [TAPS-1:0][3:0] next_minus_two;
+  logic [8:0]           next_correction;
+  logic [6:0]           tap_negative;      // negative digits of one tap at weights 1, 4, 16, 64
+  logic                 digit_high;
+  logic                 digit_middle;
+  logic                 digit_low;
+
+  always_comb begin
+    next_correction = 9'd16;
+    for (int t = 0; t < TAPS; t++) begin
+      for (int k = 0; k < 4; k++) begin
+        digit_high = read_data[8*t + 2*k + 1];
+        digit_middle = read_data[8*t + 2*k];
+        digit_low = (k == 0) ? 1'b0 : read_data[8*t + 2*k - 1];
+        next_plus_one[t][k] = !digit_high && (digit_middle ^ digit_low);
+        next_minus_one[t][k] = digit_high && (digit_middle ^ digit_low);
+        next_plus_two[t][k] = digit_middle && digit_low;
+        next_minus_two[t][k] = digit_high && !(digit_middle ^ digit_low);
+      end
+      tap_negative = {read_data[8*t + 7], 1'b0, read_data[8*t + 5], 1'b0, read_data[8*t + 3], 1'b0, read_data[8*t + 1]};
+      next_correction = next_correction + 9'(tap_negative);
+    end
+  end
+
   // COEFFICIENTS
-  logic [TAPS-1:0][7:0] coefficient;
+  // The lowest digit has no bit below it, so it is never +2 and has no plus_two register.
+  logic [TAPS-1:0][3:0] plus_one;
+  logic [TAPS-1:0][3:0] minus_one;
+  logic [TAPS-1:0][3:1] plus_two;
+  logic [TAPS-1:0][3:0] minus_two;
+  logic [8:0]           correction;
 
   always_ff @(posedge clock) begin
-    if (!coefficient_hold)
-      coefficient <= read_data;
+    if (!coefficient_hold) begin
+      plus_one <= next_plus_one;
+      minus_one <= next_minus_one;
+      for (int t = 0; t < TAPS; t++) begin
+        plus_two[t] <= next_plus_two[t][3:1];
+      end
+      minus_two <= next_minus_two;
+      correction <= next_correction;
+    end
   end
 
-  // PRODUCTS
-  logic signed [14:0] product [4][TAPS];
+  // PARTIAL PRODUCTS
+  logic [TAPS-1:0][3:0] plus_two_full;   // digit 0 is never +2
+  logic [7:0]           extended [4][TAPS];
+  logic [7:0]           shifted [4][TAPS];
+  logic [7:0]           booth [4][TAPS][4];
+  logic [16:0]          row [4][TAPS][4];
+  logic [16:0]          correction_row;
+
+  always_comb begin
+    for (int t = 0; t < TAPS; t++) begin
+      plus_two_full[t] = {plus_two[t], 1'b0};
+    end
 
-  always_ff @(posedge clock) begin
     for (int j = 0; j < 4; j++) begin
       for (int t = 0; t < TAPS; t++) begin
-        product[j][t] <= signed'(samples[j + t]) * signed'(coefficient[t]);
+        extended[j][t] = {samples[j + t][6], samples[j + t]};
+        shifted[j][t] = {samples[j + t], 1'b0};
+        for (int k = 0; k < 4; k++) begin
+          booth[j][t][k] = ({8{plus_one[t][k]}} & extended[j][t]) | ({8{minus_one[t][k]}} & ~extended[j][t])
+                         | ({8{plus_two_full[t][k]}} & shifted[j][t]) | ({8{minus_two[t][k]}} & ~shifted[j][t]);
+          row[j][t][k] = 17'({~booth[j][t][k][7], booth[j][t][k][6:0]}) << (2 * k);
+        end
       end
     end
+
+    // The bias has no bits below bit 9, so it is joined to the correction, not added.
+    correction_row = {ROW_BIAS[16:9], correction};
   end
 
-  // TAP SUMS
-  logic signed [16:0] tap_total [4];
-  logic signed [16:0] tap_sum [4];
+  // CARRY-SAVE TREE
+  // Rows of one digit weight are compressed first, then the eight results and the correction row.
+  // Sums are kept modulo 2^17, which holds every sum of four products plus 16.
+  function automatic logic [16:0] sum3(logic [16:0] a, logic [16:0] b, logic [16:0] c);
+    return a ^ b ^ c;
+  endfunction
+
+  function automatic logic [16:0] carry3(logic [16:0] a, logic [16:0] b, logic [16:0] c);
+    return {(a[15:0] & b[15:0]) | (a[15:0] & c[15:0]) | (b[15:0] & c[15:0]), 1'b0};
+  endfunction
+
+  logic [16:0] sum_1 [4][4];
+  logic [16:0] carry_1 [4][4];
+  logic [16:0] sum_2 [4][4];
+  logic [16:0] carry_2 [4][4];
+  logic [16:0] sum_3 [4][3];
+  logic [16:0] carry_3 [4][3];
+  logic [16:0] sum_4 [4][2];
+  logic [16:0] carry_4 [4][2];
+  logic [16:0] sum_5 [4];
+  logic [16:0] carry_5 [4];
 
   always_comb begin
     for (int j = 0; j < 4; j++) begin
-      tap_total[j] = '0;
-      for (int t = 0; t < TAPS; t++) begin
-        tap_total[j] = tap_total[j] + 17'(product[j][t]);
+      // per digit weight
+      for (int k = 0; k < 4; k++) begin
+        sum_1[j][k] = sum3(row[j][0][k], row[j][1][k], row[j][2][k]);
+        carry_1[j][k] = carry3(row[j][0][k], row[j][1][k], row[j][2][k]);
+        sum_2[j][k] = sum3(sum_1[j][k], carry_1[j][k], row[j][3][k]);
+        carry_2[j][k] = carry3(sum_1[j][k], carry_1[j][k], row[j][3][k]);
       end
+
+      // nine rows to three
+      sum_3[j][0] = sum3(sum_2[j][0], carry_2[j][0], correction_row);
+      carry_3[j][0] = carry3(sum_2[j][0], carry_2[j][0], correction_row);
+      sum_3[j][1] = sum3(sum_2[j][1], carry_2[j][1], sum_2[j][2]);
+      carry_3[j][1] = carry3(sum_2[j][1], carry_2[j][1], sum_2[j][2]);
+      sum_3[j][2] = sum3(carry_2[j][2], sum_2[j][3], carry_2[j][3]);
+      carry_3[j][2] = carry3(carry_2[j][2], sum_2[j][3], carry_2[j][3]);
+
+      sum_4[j][0] = sum3(sum_3[j][0], carry_3[j][0], sum_3[j][1]);
+      carry_4[j][0] = carry3(sum_3[j][0], carry_3[j][0], sum_3[j][1]);
+      sum_4[j][1] = sum3(carry_3[j][1], sum_3[j][2], carry_3[j][2]);
+      carry_4[j][1] = carry3(carry_3[j][1], sum_3[j][2], carry_3[j][2]);
+
+      sum_5[j] = sum3(sum_4[j][0], carry_4[j][0], sum_4[j][1]);
+      carry_5[j] = carry3(sum_4[j][0], carry_4[j][0], sum_4[j][1]);
     end
   end
 
+  // PARTIAL SUMS
+  // Only the bits of the three rows that can change are kept. Below bit 3 only sum_5 has bits, which the
+  // rounding drops, bit 16 of sum_5 is always one and is added as a constant, and carry_4[1] is zero
+  // below bit 6.
+  logic [3:0][15:3] partial_sum;
+  logic [3:0][15:3] partial_carry;
+  logic [3:0][15:6] partial_third;
+
   always_ff @(posedge clock) begin
     for (int j = 0; j < 4; j++) begin
-      tap_sum[j] <= tap_total[j];
+      partial_sum[j] <= sum_5[j][15:3];
+      partial_carry[j] <= carry_5[j][15:3];
+      partial_third[j] <= carry_4[j][1][15:6];
     end
   end
 
-  // ROUND AND SATURATE
-  logic signed [17:0] rounded [4];
-  logic [3:0][12:0]   scaled;
+  // FINAL ADD
+  // scaled is (sum + 16) >>> 5, the rounded sum in 12 bits.
+  logic [3:0][16:3] total;
+  logic [3:0][11:0] scaled;
 
   always_comb begin
     for (int j = 0; j < 4; j++) begin
-      rounded[j] = tap_sum[j] + 18'sd16;
-      scaled[j] = rounded[j][17:5];
+      total[j] = {1'b1, partial_sum[j]} + 14'(partial_carry[j]) + {1'b0, partial_third[j], 3'b000};
+    end
+  end
+
+  always_ff @(posedge clock) begin
+    for (int j = 0; j < 4; j++) begin
+      scaled[j] <= total[j][16:5];
     end
   end
 
+  // SATURATE
   always_ff @(posedge clock) begin
     for (int j = 0; j < 4; j++) begin
-      if (scaled[j][12:7] == {6{scaled[j][7]}})
+      if (scaled[j][11:7] == {5{scaled[j][7]}})
         interpolated[j] <= scaled[j][7:0];
       else
-        interpolated[j] <= {scaled[j][12], {7{~scaled[j][12]}}};
+        interpolated[j] <= {scaled[j][11], {7{~scaled[j][11]}}};
     end
   end
 
diff -ruN a/rtl/loop_filter.sv b/rtl/loop_filter.sv
--- a/rtl/loop_filter.sv
+++ b/rtl/loop_filter.sv
@@ -4,19 +4,16 @@
   input  logic               reset,
   input  logic               clear,
   input  logic               error_valid,
-  input  logic signed [19:0] error,
-  input  logic [3:0]         kp_shift,
-  input  logic [3:0]         ki_shift,
+  input  logic signed [19:0] proportional_error,    // error already shifted by each gain
+  input  logic signed [19:0] integral_error,
   output logic signed [23:0] integrator,
-  output logic signed [15:0] step
+  output logic signed [15:0] step_next              // the step after the next edge
 );
 
   // INTEGRAL PATH
-  logic signed [19:0] integral_error;
   logic signed [24:0] integral_sum;
   logic signed [23:0] integral_next;
 
-  assign integral_error = error >>> ki_shift;
   assign integral_sum = 25'(integrator) + 25'(integral_error);
 
   always_comb begin
@@ -31,20 +28,29 @@
   // formed from the top bits of both addends and the carry out of their low bytes. When the integrator
   // saturates, the proportional term has the sign of the overflow, so the unsaturated sum saturates the
   // step the same way.
-  logic signed [19:0] proportional_error;
   logic               low_carry;
   logic signed [20:0] step_sum;
-  logic signed [15:0] step_next;
+  logic signed [15:0] step_saturated;
+  logic signed [15:0] step;
 
-  assign proportional_error = error >>> kp_shift;
   assign low_carry = integrator[7:0] > ~integral_error[7:0];  // a + b overflows 8 bits when a > 255 - b
   assign step_sum = 21'(proportional_error) + 21'(signed'(integrator[23:8])) + 21'(signed'(integral_error[19:8])) + 21'(low_carry);
 
   always_comb begin
     if (step_sum[20:15] == {6{step_sum[15]}})
-      step_next = step_sum[15:0];
+      step_saturated = step_sum[15:0];
     else
-      step_next = {step_sum[20], {15{~step_sum[20]}}};
+      step_saturated = {step_sum[20], {15{~step_sum[20]}}};
+  end
+
+  // The NCO loads its step register from this next value, so it must follow the step register below.
+  always_comb begin
+    if (reset || clear)
+      step_next = '0;
+    else if (error_valid)
+      step_next = step_saturated;
+    else
+      step_next = step;
   end
 
   always_ff @(posedge clock) begin
@@ -53,7 +59,7 @@
       step <= '0;
     end else if (error_valid) begin
       integrator <= integral_next;
-      step <= step_next;
+      step <= step_saturated;
     end
   end
 
diff -ruN a/rtl/nco.sv b/rtl/nco.sv
--- a/rtl/nco.sv
+++ b/rtl/nco.sv
@@ -4,9 +4,9 @@
   input  logic               reset,
   input  logic               input_valid,
   input  logic               clear,
-  input  logic               loop_open,
-  input  logic signed [15:0] loop_step,
-  input  logic signed [15:0] frequency_override,
+  input  logic               loop_open_next,        // settings and loop step after the next edge
+  input  logic signed [15:0] loop_step_next,
+  input  logic signed [15:0] frequency_override_next,
   input  logic [3:0][9:0]    skew,
   input  logic [3:0]         table_select,          // APB takes the rail's table port next
   input  logic               table_write,
@@ -34,7 +34,12 @@
   logic               discard;
   logic               phase_valid;
 
-  assign step_used = loop_open ? frequency_override : loop_step;
+  // The step register loads the choice that the settings and the loop step will give after the edge, so it
+  // always equals the choice of their current values and the accumulate starts at a register.
+  always_ff @(posedge clock) begin
+    step_used <= loop_open_next ? frequency_override_next : loop_step_next;
+  end
+
   assign sum = 24'(phase) + 24'(step_used);
   assign insert = sum >= SLIP_SPAN;
   assign discard = sum < -SLIP_SPAN;
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -9,15 +9,16 @@
   input  logic [13:0]       core_address,
   input  logic [31:0]       core_write_data,
   output logic              core_done,
-  output logic [31:0]       core_read_data,
+  output logic [31:0]       core_read_response,
   output logic              core_error,
 
   // Loop
   output logic              loop_open,
   output logic              loop_clear,
-  output logic [3:0]        kp_shift,
-  output logic [3:0]        ki_shift,
-  output logic [15:0]       frequency_override,
+  output logic              loop_open_next,        // settings after the next edge
+  output logic [3:0]        kp_shift_next,
+  output logic [3:0]        ki_shift_next,
+  output logic [15:0]       frequency_override_next,
   output logic [3:0][9:0]   skew,
   input  logic [22:0]       phase,
   input  logic [23:0]       integrator,
@@ -43,6 +44,7 @@
   input  logic [19:0]       peak_bin,
   input  logic [63:0]       peak_value,
   output logic [6:0]        accumulator_index,
+  output logic              accumulator_load,
   input  logic [15:0]       accumulator_value,
   output logic              reference_request,
   output logic              reference_write,
@@ -228,10 +230,38 @@
   assign reference_write_data = {core_write_data, reference_staging[core_address[11]]};
 
   // CONFIGURATION
-  logic register_write;
+  logic        register_write;
+  logic [3:0]  kp_shift;
+  logic [3:0]  ki_shift;
+  logic [15:0] frequency_override;
 
   assign register_write = state == REGISTER && core_write;
 
+  // The detector and the NCO load their own registers from these next values at the edge where the
+  // settings change, so the values must follow the writes below exactly.
+  always_comb begin
+    loop_open_next = loop_open;
+    kp_shift_next = kp_shift;
+    ki_shift_next = ki_shift;
+    frequency_override_next = frequency_override;
+    if (reset) begin
+      loop_open_next = 1'b0;
+      kp_shift_next = 4'h2;
+      ki_shift_next = 4'h4;
+      frequency_override_next = '0;
+    end else if (register_write) begin
+      case (word)
+        CONTROL: loop_open_next = core_write_data[0];
+        LOOP_GAIN: begin
+          kp_shift_next = core_write_data[3:0];
+          ki_shift_next = core_write_data[11:8];
+        end
+        FREQ_OVERRIDE: frequency_override_next = core_write_data[15:0];
+        default: ;
+      endcase
+    end
+  end
+
   always_ff @(posedge clock) begin
     if (reset) begin
       loop_open <= 1'b0;
@@ -318,57 +348,124 @@
   end
 
   // READ DATA
-  logic [31:0] register_data;
-  logic [1:0]  peak_rail;
+  // The held APB address is taken into clk_core registers when the request is accepted, so that the
+  // crossing ends at them and the read multiplexer works from clk_core registers alone. The bridge
+  // holds the payload until the access completes. The correlator takes the accumulator index into
+  // registers of its own at the same edge. The ranges are decoded as for a read, because a write
+  // leaves the read data unused.
+  typedef struct packed {
+    logic id;
+    logic control;
+    logic loop_gain;
+    logic frequency_override;
+    logic skew;
+    logic phase;
+    logic frequency;
+    logic slip_count;
+    logic irq_status;
+    logic irq_enable;
+    logic train_control;
+    logic train_status;
+    logic train_peak;
+    logic capture_control;
+  } read_select_t;
+
+  logic         read_register;
+  logic         read_accumulator;
+  logic         read_table_data;
+  logic         read_reference;
+  logic [5:0]   read_word;
+  logic [1:0]   read_table;      // address bits 11:10
+  read_select_t read_select;
+  logic [1:0]   peak_rail;
+  logic [31:0]  core_read_data;
+  logic [31:0]  read_value;
 
-  assign peak_rail = word[1:0] - 2'd2;
+  always_ff @(posedge clock) begin
+    if (accept) begin
+      read_register <= aligned && in_registers;
+      read_accumulator <= aligned && in_accumulators;
+      read_table_data <= aligned && in_tables;
+      read_reference <= aligned && in_references;
+      read_word <= word;
+      read_table <= core_address[11:10];
+    end
+  end
+
+  assign accumulator_load = accept;
 
   always_comb begin
-    register_data = '0;
-    case (word)
-      ID: register_data = IDENTIFIER;
-      CONTROL: register_data[0] = loop_open;
-      LOOP_GAIN: begin
-        register_data[3:0] = kp_shift;
-        register_data[11:8] = ki_shift;
-      end
-      FREQ_OVERRIDE: register_data[15:0] = frequency_override;
-      SKEW_XI,
-      SKEW_XQ,
-      SKEW_YI,
-      SKEW_YQ: register_data[9:0] = skew[word[1:0]];
-      PHASE: register_data = {{9{phase[22]}}, phase};
-      FREQUENCY: register_data = {{8{integrator[23]}}, integrator};
-      SLIP_COUNT: register_data = {discard_count, insert_count};
-      IRQ_STATUS: register_data[3:0] = irq_status;
-      IRQ_ENABLE: register_data[3:0] = irq_enable;
-      TRAIN_CONTROL: begin
-        register_data[30] = training_capture;
-        register_data[15:0] = {component_select, 2'b00, training_leaf};
-      end
-      TRAIN_STATUS: register_data[2:0] = {training_invalid, training_done, training_busy};
-      TRAIN_PEAK_XI,
-      TRAIN_PEAK_XQ,
-      TRAIN_PEAK_YI,
-      TRAIN_PEAK_YQ: begin
-        register_data[31:16] = peak_value[16*peak_rail +: 16];
-        register_data[4:0] = peak_bin[5*peak_rail +: 5];
-      end
-      CAPTURE_CONTROL: register_data[3:0] = {capture_from_training, capture_invalid, capture_done, capture_busy};
-      default: ;
-    endcase
+    read_select = '0;
+    if (read_register) begin
+      case (read_word)
+        ID: read_select.id = 1'b1;
+        CONTROL: read_select.control = 1'b1;
+        LOOP_GAIN: read_select.loop_gain = 1'b1;
+        FREQ_OVERRIDE: read_select.frequency_override = 1'b1;
+        SKEW_XI,
+        SKEW_XQ,
+        SKEW_YI,
+        SKEW_YQ: read_select.skew = 1'b1;
+        PHASE: read_select.phase = 1'b1;
+        FREQUENCY: read_select.frequency = 1'b1;
+        SLIP_COUNT: read_select.slip_count = 1'b1;
+        IRQ_STATUS: read_select.irq_status = 1'b1;
+        IRQ_ENABLE: read_select.irq_enable = 1'b1;
+        TRAIN_CONTROL: read_select.train_control = 1'b1;
+        TRAIN_STATUS: read_select.train_status = 1'b1;
+        TRAIN_PEAK_XI,
+        TRAIN_PEAK_XQ,
+        TRAIN_PEAK_YI,
+        TRAIN_PEAK_YQ: read_select.train_peak = 1'b1;
+        CAPTURE_CONTROL: read_select.capture_control = 1'b1;
+        default: ;
+      endcase
+    end
   end
 
-  logic [31:0] read_value;
+  assign peak_rail = read_word[1:0] - 2'd2;
 
+  // One select at most is set, so the sources are combined by OR
   always_comb begin
-    case (state)
-      REGISTER: read_value = register_data;
-      ACCUMULATOR: read_value = {{16{accumulator_value[15]}}, accumulator_value};
-      TABLE_DATA: read_value = table_read_data[core_address[11:10]];
-      REFERENCE_WAIT: read_value = core_address[2] ? reference_read_data[63:32] : reference_read_data[31:0];
-      default: read_value = '0;
-    endcase
+    read_value = '0;
+    if (read_select.id)
+      read_value |= IDENTIFIER;
+    if (read_select.control)
+      read_value[0] |= loop_open;
+    if (read_select.loop_gain) begin
+      read_value[3:0] |= kp_shift;
+      read_value[11:8] |= ki_shift;
+    end
+    if (read_select.frequency_override)
+      read_value[15:0] |= frequency_override;
+    if (read_select.skew)
+      read_value[9:0] |= skew[read_word[1:0]];
+    if (read_select.phase)
+      read_value |= {{9{phase[22]}}, phase};
+    if (read_select.frequency)
+      read_value |= {{8{integrator[23]}}, integrator};
+    if (read_select.slip_count)
+      read_value |= {discard_count, insert_count};
+    if (read_select.irq_status)
+      read_value[3:0] |= irq_status;
+    if (read_select.irq_enable)
+      read_value[3:0] |= irq_enable;
+    if (read_select.train_control) begin
+      read_value[30] |= training_capture;
+      read_value[15:0] |= {component_select, 2'b00, training_leaf};
+    end
+    if (read_select.train_status)
+      read_value[2:0] |= {training_invalid, training_done, training_busy};
+    if (read_select.train_peak) begin
+      read_value[31:16] |= peak_value[16*peak_rail +: 16];
+      read_value[4:0] |= peak_bin[5*peak_rail +: 5];
+    end
+    if (read_select.capture_control)
+      read_value[3:0] |= {capture_from_training, capture_invalid, capture_done, capture_busy};
+    if (read_table_data)
+      read_value |= table_read_data[read_table];
+    if (read_reference)
+      read_value |= read_word[0] ? reference_read_data[63:32] : reference_read_data[31:0];
   end
 
   // RESPONSE
@@ -382,11 +479,20 @@
   end
 
   always_ff @(posedge clock) begin
-    if (complete) begin
+    if (complete)
       core_error <= state == ERROR;
-      if (!core_write)
-        core_read_data <= read_value;
-    end
   end
 
+  // Read data loads in every cycle of a read, so that its enable does not wait for the completion. The
+  // bridge sees only what the completing edge loads.
+  always_ff @(posedge clock) begin
+    if (state != IDLE && !core_write)
+      core_read_data <= read_value;
+  end
+
+  // The correlator registers an accumulator at the edge that loads core_read_data, and the bridge
+  // takes the response one edge later.
+  assign core_read_response = read_accumulator ? {{16{accumulator_value[15]}}, accumulator_value}
+                                                : core_read_data;
+
 endmodule
diff -ruN a/rtl/sawfish_tr.sv b/rtl/sawfish_tr.sv
--- a/rtl/sawfish_tr.sv
+++ b/rtl/sawfish_tr.sv
@@ -119,9 +119,12 @@
 
   // NCO
   logic                      loop_clear;
-  logic                      loop_open;
-  logic [15:0]               loop_step;
-  logic [15:0]               frequency_override;
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic                      loop_open;             // the NCO reads its next value
+  /* verilator lint_on UNUSEDSIGNAL */
+  logic                      loop_open_next;
+  logic [15:0]               loop_step_next;
+  logic [15:0]               frequency_override_next;
   logic [3:0][9:0]           skew;
   logic [3:0]                table_select;
   logic                      table_write;
@@ -136,28 +139,28 @@
   logic [3:0]                coefficient_hold;
 
   nco u_nco (
-    .clock                (core_clock),
-    .reset                (core_reset),
-    .input_valid          (input_valid),
-    .clear                (loop_clear),
-    .loop_open            (loop_open),
-    .loop_step            (loop_step),
-    .frequency_override   (frequency_override),
-    .skew                 (skew),
-    .table_select         (table_select),
-    .table_write          (table_write),
-    .table_access_address (table_access_address),
-    .phase                (phase),
-    .slip_insert          (slip_insert),
-    .slip_discard         (slip_discard),
-    .word_valid           (word_valid),
-    .word_insert          (word_insert),
-    .word_discard         (word_discard),
-    .table_address        (table_address),
-    .table_write_enable   (table_write_enable),
-    .table_steal          (table_steal),
-    .offset               (offset),
-    .coefficient_hold     (coefficient_hold)
+    .clock                   (core_clock),
+    .reset                   (core_reset),
+    .input_valid             (input_valid),
+    .clear                   (loop_clear),
+    .loop_open_next          (loop_open_next),
+    .loop_step_next          (loop_step_next),
+    .frequency_override_next (frequency_override_next),
+    .skew                    (skew),
+    .table_select            (table_select),
+    .table_write             (table_write),
+    .table_access_address    (table_access_address),
+    .phase                   (phase),
+    .slip_insert             (slip_insert),
+    .slip_discard            (slip_discard),
+    .word_valid              (word_valid),
+    .word_insert             (word_insert),
+    .word_discard            (word_discard),
+    .table_address           (table_address),
+    .table_write_enable      (table_write_enable),
+    .table_steal             (table_steal),
+    .offset                  (offset),
+    .coefficient_hold        (coefficient_hold)
   );
 
   // TAP TABLES
@@ -308,31 +311,34 @@
   assign eq_yq = output_sample[3];
 
   // TIMING DETECTOR AND LOOP FILTER
-  logic [19:0] timing_error;
+  logic [19:0] proportional_error;
+  logic [19:0] integral_error;
   logic        timing_error_valid;
-  logic [3:0]  kp_shift;
-  logic [3:0]  ki_shift;
+  logic [3:0]  kp_shift_next;
+  logic [3:0]  ki_shift_next;
   logic [23:0] integrator;
 
   timing_detector u_timing_detector (
-    .clock       (core_clock),
-    .reset       (core_reset),
-    .word_valid  (stage_valid[7]),
-    .samples     (interpolated),
-    .error       (timing_error),
-    .error_valid (timing_error_valid)
+    .clock              (core_clock),
+    .reset              (core_reset),
+    .word_valid         (stage_valid[7]),
+    .samples            (interpolated),
+    .kp_shift           (kp_shift_next),
+    .ki_shift           (ki_shift_next),
+    .proportional_error (proportional_error),
+    .integral_error     (integral_error),
+    .error_valid        (timing_error_valid)
   );
 
   loop_filter u_loop_filter (
-    .clock       (core_clock),
-    .reset       (core_reset),
-    .clear       (loop_clear),
-    .error_valid (timing_error_valid),
-    .error       (timing_error),
-    .kp_shift    (kp_shift),
-    .ki_shift    (ki_shift),
-    .integrator  (integrator),
-    .step        (loop_step)
+    .clock              (core_clock),
+    .reset              (core_reset),
+    .clear              (loop_clear),
+    .error_valid        (timing_error_valid),
+    .proportional_error (proportional_error),
+    .integral_error     (integral_error),
+    .integrator         (integrator),
+    .step_next          (loop_step_next)
   );
 
   // TRAINING CORRELATOR AND REFERENCE BANKS
@@ -349,6 +355,7 @@
   logic [19:0] peak_bin;
   logic [63:0] peak_value;
   logic [6:0]  accumulator_index;
+  logic        accumulator_load;
   logic [15:0] accumulator_value;
   logic        reference_request;
   logic        reference_write;
@@ -395,6 +402,7 @@
     .peak_bin               (peak_bin),
     .peak_value             (peak_value),
     .accumulator_index      (accumulator_index),
+    .accumulator_load       (accumulator_load),
     .accumulator_value      (accumulator_value),
     .clock_enable           (correlator_clock_enable),
     .reference_request      (reference_request),
@@ -577,13 +585,14 @@
     .core_address              (core_address),
     .core_write_data           (core_write_data),
     .core_done                 (core_done),
-    .core_read_data            (core_read_data),
+    .core_read_response        (core_read_data),
     .core_error                (core_error),
     .loop_open                 (loop_open),
     .loop_clear                (loop_clear),
-    .kp_shift                  (kp_shift),
-    .ki_shift                  (ki_shift),
-    .frequency_override        (frequency_override),
+    .loop_open_next            (loop_open_next),
+    .kp_shift_next             (kp_shift_next),
+    .ki_shift_next             (ki_shift_next),
+    .frequency_override_next   (frequency_override_next),
     .skew                      (skew),
     .phase                     (phase),
     .integrator                (integrator),
@@ -605,6 +614,7 @@
     .peak_bin                  (peak_bin),
     .peak_value                (peak_value),
     .accumulator_index         (accumulator_index),
+    .accumulator_load          (accumulator_load),
     .accumulator_value         (accumulator_value),
     .reference_request         (reference_request),
     .reference_write           (reference_write),
diff -ruN a/rtl/timing_detector.sv b/rtl/timing_detector.sv
--- a/rtl/timing_detector.sv
+++ b/rtl/timing_detector.sv
@@ -1,10 +1,13 @@
-// Gardner timing error of two symbols a word, summed over the four rails.
+// Gardner timing error of two symbols a word, summed over the four rails and scaled by each loop gain.
 module timing_detector (
   input  logic               clock,
   input  logic               reset,
   input  logic               word_valid,
   input  logic [3:0][31:0]   samples,
-  output logic signed [19:0] error,
+  input  logic [3:0]         kp_shift,              // gains that the loop filter holds at the next edge
+  input  logic [3:0]         ki_shift,
+  output logic signed [19:0] proportional_error,
+  output logic signed [19:0] integral_error,
   output logic               error_valid
 );
 
@@ -18,11 +21,52 @@
     end
   end
 
+  // RADIX-4 DIGITS
+  // Each digit is -2 to 2, the top one -1 to 1. Negate is clear on a zero digit.
+  typedef struct packed {
+    logic [4:0] negate;
+    logic [4:0] once;
+    logic [3:0] twice;
+  } digits_t;
+
+  function automatic digits_t recode(input logic signed [8:0] value);
+    logic [10:0] window;   // the value with a zero below and its sign repeated above
+    digits_t     digits;
+
+    window = {value[8], value, 1'b0};
+    for (int i = 0; i < 5; i++) begin
+      digits.negate[i] = window[2*i+2] && !(window[2*i+1] && window[2*i]);
+      digits.once[i] = window[2*i+1] ^ window[2*i];
+    end
+    for (int i = 0; i < 4; i++) begin
+      digits.twice[i] = window[2*i+2] ? !window[2*i+1] && !window[2*i] : window[2*i+1] && window[2*i];
+    end
+    return digits;
+  endfunction
+
+  // Rows are inverted for a negative digit and take their one at the row's lowest bit. Each row's sign
+  // bit is inverted, and the constant 0x12B00 takes the place of every row's sign extension.
+  function automatic logic signed [16:0] multiply(input logic signed [7:0] middle, input digits_t digits);
+    logic [8:0]  row;
+    logic [7:0]  top_row;
+    logic [16:0] sum;
+
+    sum = 17'h12B00;
+    for (int i = 0; i < 4; i++) begin
+      row = ({9{digits.once[i]}} & {middle[7], middle}) | ({9{digits.twice[i]}} & {middle, 1'b0});
+      row = row ^ {9{digits.negate[i]}};
+      sum = sum + (17'({~row[8], row[7:0]}) << (2 * i)) + (17'(digits.negate[i]) << (2 * i));
+    end
+    top_row = ({8{digits.once[4]}} & middle) ^ {8{digits.negate[4]}};
+    sum = sum + (17'({~top_row[7], top_row[6:0]}) << 8) + (17'(digits.negate[4]) << 8);
+    return signed'(sum);
+  endfunction
+
   // DIFFERENCES
   logic signed [7:0] previous_2 [4];
   logic signed [7:0] previous_3 [4];
-  logic signed [8:0] difference_a [4];
-  logic signed [8:0] difference_b [4];
+  digits_t           difference_a [4];   // each difference held as its digits
+  digits_t           difference_b [4];
   logic signed [7:0] middle_a [4];
   logic signed [7:0] middle_b [4];
   logic              difference_valid;
@@ -30,8 +74,8 @@
   always_ff @(posedge clock) begin
     if (word_valid) begin
       for (int r = 0; r < 4; r++) begin
-        difference_a[r] <= previous_2[r] - y[r][0];
-        difference_b[r] <= y[r][0] - y[r][2];
+        difference_a[r] <= recode(previous_2[r] - y[r][0]);
+        difference_b[r] <= recode(y[r][0] - y[r][2]);
         middle_a[r] <= previous_3[r];
         middle_b[r] <= y[r][1];
       end
@@ -60,13 +104,15 @@
   always_ff @(posedge clock) begin
     if (difference_valid) begin
       for (int r = 0; r < 4; r++) begin
-        product_a[r] <= middle_a[r] * difference_a[r];
-        product_b[r] <= middle_b[r] * difference_b[r];
+        product_a[r] <= multiply(middle_a[r], difference_a[r]);
+        product_b[r] <= multiply(middle_b[r], difference_b[r]);
       end
     end
   end
 
-  // ERROR SUM
+  // ERROR SUM AND GAINS
+  // The shifts take the gains that the filter will hold when it reads this error, so that a LOOP_GAIN
+  // write acts at the same filter update as when the filter shifted.
   logic signed [19:0] total;
 
   always_comb begin
@@ -77,8 +123,10 @@
   end
 
   always_ff @(posedge clock) begin
-    if (product_valid)
-      error <= total;
+    if (product_valid) begin
+      proportional_error <= total >>> kp_shift;
+      integral_error <= total >>> ki_shift;
+    end
   end
 
   // VALID FLAGS
diff -ruN a/rtl/training_correlator.sv b/rtl/training_correlator.sv
--- a/rtl/training_correlator.sv
+++ b/rtl/training_correlator.sv
@@ -19,6 +19,7 @@
   output logic [19:0] peak_bin,
   output logic [63:0] peak_value,
   input  logic [6:0] accumulator_index,
+  input  logic accumulator_load,
   output logic [15:0] accumulator_value,
   output logic clock_enable,
   input  logic reference_request,
@@ -87,10 +88,11 @@
   logic [3:0] reference_now;
   logic [3:0] reference_after;
 
-  logic [7:0] first_plus [RAILS][2];
-  logic [8:0] first_minus [RAILS][2];
-  logic [7:0] second_plus [RAILS][2];
-  logic [8:0] second_minus [RAILS][2];
+  logic [7:0] first_symbol [RAILS][2];
+  logic [7:0] second_symbol [RAILS][2];
+  logic [8:0] symbol_sum [RAILS][2];
+  logic [8:0] symbol_difference [RAILS][2];
+  logic symbols_taken;
 
   logic enable_now;
   logic enable_after;
@@ -224,20 +226,34 @@
   assign second_from_slot1 = valid_in[1] & ~(valid_in[0] & last);
   assign count_next = count + {7'd0, take_first} + {7'd0, take_second};
 
-  // NEGATED SAMPLES
-  for (genvar rail = 0; rail < RAILS; rail++) begin : g_negate
-    for (genvar phase = 0; phase < 2; phase++) begin : g_phase
-      logic [7:0] first_sample;
-      logic [7:0] second_sample;
+  // SYMBOL TERMS
+  // The two symbols' sum and difference are registered beside the symbols,
+  // formed from the input register so that the late take signals only choose
+  always_ff @(posedge gated_clock) begin
+    symbols_taken <= take_second;
+  end
 
-      assign first_sample = sample_in[rail][8*phase +: 8];
-      assign second_sample = second_from_slot1 ? sample_in[rail][16 + 8*phase +: 8] : first_sample;
+  for (genvar rail = 0; rail < RAILS; rail++) begin : g_terms
+    for (genvar phase = 0; phase < 2; phase++) begin : g_phase
+      logic [8:0] slot0;
+      logic [8:0] slot1;
+      logic [8:0] pair_sum;
+      logic [8:0] pair_difference;
+      logic [8:0] single;
+      logic [8:0] single_negated;
+
+      assign slot0 = {sample_in[rail][8*phase + 7], sample_in[rail][8*phase +: 8]};
+      assign slot1 = {sample_in[rail][16 + 8*phase + 7], sample_in[rail][16 + 8*phase +: 8]};
+      assign pair_sum = slot0 + slot1;
+      assign pair_difference = slot0 - slot1;
+      assign single = second_from_slot1 ? slot1 : slot0;
+      assign single_negated = second_from_slot1 ? -slot1 : -slot0;
 
       always_ff @(posedge gated_clock) begin
-        first_plus[rail][phase] <= take_first ? first_sample : 8'd0;
-        first_minus[rail][phase] <= take_first ? -{first_sample[7], first_sample} : 9'd0;
-        second_plus[rail][phase] <= take_second ? second_sample : 8'd0;
-        second_minus[rail][phase] <= take_second ? -{second_sample[7], second_sample} : 9'd0;
+        first_symbol[rail][phase] <= take_first ? slot0[7:0] : 8'd0;
+        second_symbol[rail][phase] <= take_second ? single[7:0] : 8'd0;
+        symbol_sum[rail][phase] <= take_first ? pair_sum : take_second ? single : 9'd0;
+        symbol_difference[rail][phase] <= take_first ? pair_difference : take_second ? single_negated : 9'd0;
       end
     end
   end
@@ -305,28 +321,89 @@
 
   // ACCUMULATORS
   // The first symbol of a cycle is one place older than the second, so it
-  // meets the reference one window position further on
+  // meets the reference one window position further on. Each lag chooses one
+  // registered term, and a negative one as its complement with a carry in.
+  // A cycle without symbols does not negate, so that the window, which has no
+  // reset, stays out of the accumulators between runs.
   for (genvar rail = 0; rail < RAILS; rail++) begin : g_rail
     for (genvar lag = 0; lag < LAGS; lag++) begin : g_lag
-      for (genvar phase = 0; phase < 2; phase++) begin : g_bin
-        logic [8:0] first_term;
-        logic [8:0] second_term;
+      logic first_add;
+      logic first_subtract;
+      logic second_add;
+      logic second_subtract;
+      logic use_sum;
+      logic use_difference;
+      logic use_first;
+      logic use_second;
+      logic negate;
+
+      assign first_add = window_add[rail][lag+1];
+      assign first_subtract = window_subtract[rail][lag+1];
+      assign second_add = window_add[rail][lag];
+      assign second_subtract = window_subtract[rail][lag];
+      assign use_sum = first_add & second_add | first_subtract & second_subtract;
+      assign use_difference = first_add & second_subtract | first_subtract & second_add;
+      assign use_first = (first_add | first_subtract) & ~(second_add | second_subtract);
+      assign use_second = (second_add | second_subtract) & ~(first_add | first_subtract);
+      assign negate = symbols_taken & (first_subtract | second_subtract & ~first_add);
 
-        assign first_term = {9{window_add[rail][lag+1]}} & {first_plus[rail][phase][7], first_plus[rail][phase]} | {9{window_subtract[rail][lag+1]}} & first_minus[rail][phase];
-        assign second_term = {9{window_add[rail][lag]}} & {second_plus[rail][phase][7], second_plus[rail][phase]} | {9{window_subtract[rail][lag]}} & second_minus[rail][phase];
+      for (genvar phase = 0; phase < 2; phase++) begin : g_bin
+        logic [8:0] term;
+        logic [8:0] operand;
+        // verilator lint_off UNUSEDSIGNAL
+        logic [16:0] total;           // bit 0 carries the negation in
+        // verilator lint_on UNUSEDSIGNAL
+
+        assign term = {9{use_sum}} & symbol_sum[rail][phase]
+                    | {9{use_difference}} & symbol_difference[rail][phase]
+                    | {9{use_first}} & {first_symbol[rail][phase][7], first_symbol[rail][phase]}
+                    | {9{use_second}} & {second_symbol[rail][phase][7], second_symbol[rail][phase]};
+        assign operand = term ^ {9{negate}};
+        assign total = {accumulator[BINS*rail + 2*lag + phase], 1'b1} + {{7{operand[8]}}, operand, negate};
 
         always_ff @(posedge gated_clock) begin
           if (reset || accepted) begin
             accumulator[BINS*rail + 2*lag + phase] <= '0;
           end else begin
-            accumulator[BINS*rail + 2*lag + phase] <= accumulator[BINS*rail + 2*lag + phase] + {{7{first_term[8]}}, first_term} + {{7{second_term[8]}}, second_term};
+            accumulator[BINS*rail + 2*lag + phase] <= total[16:1];
           end
         end
       end
     end
   end
 
-  assign accumulator_value = accumulator[accumulator_index];
+  // ACCUMULATOR READ
+  // The index is taken when the register file accepts a request, and the
+  // value is registered at the edge where the register file takes its read
+  // data. Both run on the free clock.
+  logic [1:0] read_rail;
+  logic [4:0] read_bin;
+  logic [BINS-1:0] bin_select;
+  logic [15:0] rail_value [RAILS];
+
+  always_ff @(posedge clock) begin
+    if (accumulator_load) begin
+      read_rail <= accumulator_index[6:5];
+      read_bin <= accumulator_index[4:0];
+    end
+  end
+
+  assign bin_select = BINS'(1) << read_bin;
+
+  for (genvar rail = 0; rail < RAILS; rail++) begin : g_read
+    always_comb begin
+      rail_value[rail] = '0;
+      for (int bin = 0; bin < BINS; bin++) begin
+        if (bin_select[bin]) begin
+          rail_value[rail] |= accumulator[BINS*rail + bin];
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge clock) begin
+    accumulator_value <= rail_value[read_rail];
+  end
 
   // PEAK SEARCH
   // One bin per cycle and rail in ascending order, so a strict compare keeps
