package sawfish_tr_model_pkg;

  // ACCESS KINDS
  typedef enum int {
    ACCESS_NONE,
    ACCESS_REGISTER_WRITE,
    ACCESS_REGISTER_READ,
    ACCESS_TAP_WRITE,
    ACCESS_TAP_READ,
    ACCESS_REFERENCE_WRITE,
    ACCESS_REFERENCE_READ,
    ACCESS_CAPTURE_READ
  } access_kind_t;

  localparam int TRAIN_SYMBOLS = 143;
  localparam int CAPTURE_SYMBOLS = 256;

  // Training done and capture done may show this many cycles after the last symbol,
  // because the peak search and the last buffer write take cycles that the
  // specification does not count.
  localparam int DONE_SLACK = 64;

  function automatic int sign_extend(longint value, int bits);
    longint mask;
    mask = (longint'(1) << bits) - 1;
    value = value & mask;
    if (value[bits-1])
      value = value - (longint'(1) << bits);
    return int'(value);
  endfunction

  function automatic int saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) << (bits - 1)) - 1;
    low = -(longint'(1) << (bits - 1));
    if (value > high)
      return int'(high);
    if (value < low)
      return int'(low);
    return int'(value);
  endfunction

  // Decodes an APB byte address: 0 unmapped, 1 read-only, 2 read-write
  function automatic int address_access(int unsigned address);
    if (address[1:0] != 2'b00)
      return 0;
    if (address <= 32'h030)
      return (address == 32'h000 || address == 32'h020 || address == 32'h024) ? 1 : 2;
    if (address >= 32'h040 && address <= 32'h054)
      return (address == 32'h040) ? 2 : 1;
    if (address == 32'h060)
      return 2;
    if (address >= 32'h800 && address <= 32'h9FC)
      return 1;
    if (address >= 32'h1000 && address <= 32'h1FFC)
      return 2;
    if (address >= 32'h2000 && address <= 32'h2FFC)
      return 2;
    if (address >= 32'h3000 && address <= 32'h37FC)
      return 1;
    return 0;
  endfunction

  function automatic access_kind_t access_kind(int unsigned address, bit write);
    if (address >= 32'h1000 && address <= 32'h1FFC)
      return write ? ACCESS_TAP_WRITE : ACCESS_TAP_READ;
    if (address >= 32'h2000 && address <= 32'h2FFC)
      return write ? ACCESS_REFERENCE_WRITE : ACCESS_REFERENCE_READ;
    if (address >= 32'h3000 && address <= 32'h37FC)
      return ACCESS_CAPTURE_READ;
    return write ? ACCESS_REGISTER_WRITE : ACCESS_REGISTER_READ;
  endfunction

  class sawfish_tr_model;

    // VARIANT
    int loop_latency = 11;

    // MEMORIES
    int unsigned tap_table[4][256];
    bit tap_known[4][256];
    longint unsigned reference_bank[2][256];
    bit reference_known[2][256];
    longint unsigned capture_buffer[2][128];
    bit capture_known[2][128];
    int unsigned reference_staging[2];
    int memory_generation;

    // REGISTERS
    bit loop_open;
    int kp_shift;
    int ki_shift;
    int freq_override;
    int skew[4];
    int insert_count;
    int discard_count;
    int irq_status;
    int irq_enable;
    int train_control;

    // INPUT REGISTER
    bit in_valid;
    int in_x[4][4];

    // NCO STAGE
    int phase;
    bit n1_valid;
    bit n1_insert;
    bit n1_discard;
    int n1_x[4][4];

    // ADDRESS STAGE
    bit a2_valid;
    bit a2_insert;
    bit a2_discard;
    int a2_x[4][4];
    int a2_address[4];
    int a2_offset[4];

    // READ STAGE AND WINDOW
    bit r3_valid;
    bit r3_insert;
    bit r3_discard;
    int r3_offset[4];
    int unsigned r3_word[4];
    bit r3_stolen[4];
    bit r3_known[4];
    int window[4][20];

    // COEFFICIENT AND SELECTED SAMPLES
    bit c4_valid;
    bit c4_insert;
    bit c4_discard;
    int unsigned coefficient[4];
    bit coefficient_known[4];
    int offset_used[4];
    int selected[4][4][4];

    // PRODUCTS, SUMS, SAMPLES
    bit p5_valid;
    bit p5_insert;
    bit p5_discard;
    int product[4][4][4];
    bit s6_valid;
    bit s6_insert;
    bit s6_discard;
    int tap_sum[4][4];
    bit y7_valid;
    bit y7_insert;
    bit y7_discard;
    int sample[4][4];

    // OUTPUT REGISTER
    int eq[4][4];
    bit [1:0] eq_sym_valid;

    // DETECTOR
    bit d8_valid;
    int difference_a[4];
    int middle_a[4];
    int difference_b[4];
    int middle_b[4];
    int previous2[4];
    int previous3[4];
    bit d9_valid;
    int product_a[4];
    int product_b[4];
    bit e10_valid;
    int err;

    // LOOP FILTER
    int integ;
    int loop_step;
    int loop_step_delayed;

    // TRAINING CORRELATOR
    bit train_busy;
    bit train_done;
    bit train_invalid;
    int train_leaf;
    int train_select[4];
    int train_count;
    int train_reference[4][128];
    int accumulator[4][32];
    int peak_bin[4];
    int peak_value[4];
    int train_done_age;
    int train_wait;                  // edges before counting starts

    // CAPTURE
    bit capture_busy;
    bit capture_done;
    bit capture_invalid;
    int capture_count;
    int unsigned capture_low[2];
    bit capture_wrote_now;
    int capture_done_age;

    // STATUS OF THE LAST STEP
    int unsigned read_data;
    int unsigned read_data_early;
    bit read_has_early;
    bit read_allowed;
    int irq_set_now;                  // interrupt bits set by this edge
    string fault;

    function new(int latency = 11);
      loop_latency = latency;
      for (int r = 0; r < 4; r++)
        for (int a = 0; a < 256; a++)
          tap_known[r][a] = 0;
      for (int p = 0; p < 2; p++) begin
        for (int w = 0; w < 256; w++)
          reference_known[p][w] = 0;
        for (int m = 0; m < 128; m++)
          capture_known[p][m] = 0;
        reference_staging[p] = 0;
      end
      memory_generation = 0;
      fault = "";
      reset_core();
    endfunction

    // CORE RESET
    // Clears every register and pipeline stage; the memories keep their contents.
    function void reset_core();
      loop_open = 0;
      kp_shift = 2;
      ki_shift = 4;
      freq_override = 0;
      insert_count = 0;
      discard_count = 0;
      irq_status = 0;
      irq_enable = 1;
      train_control = 32'hE400;
      phase = 0;
      integ = 0;
      loop_step = 0;
      loop_step_delayed = 0;
      err = 0;
      in_valid = 0;
      n1_valid = 0;
      n1_insert = 0;
      n1_discard = 0;
      a2_valid = 0;
      a2_insert = 0;
      a2_discard = 0;
      r3_valid = 0;
      r3_insert = 0;
      r3_discard = 0;
      c4_valid = 0;
      c4_insert = 0;
      c4_discard = 0;
      p5_valid = 0;
      p5_insert = 0;
      p5_discard = 0;
      s6_valid = 0;
      s6_insert = 0;
      s6_discard = 0;
      y7_valid = 0;
      y7_insert = 0;
      y7_discard = 0;
      d8_valid = 0;
      d9_valid = 0;
      e10_valid = 0;
      eq_sym_valid = 0;
      for (int r = 0; r < 4; r++) begin
        skew[r] = 0;
        previous2[r] = 0;
        previous3[r] = 0;
        difference_a[r] = 0;
        middle_a[r] = 0;
        difference_b[r] = 0;
        middle_b[r] = 0;
        product_a[r] = 0;
        product_b[r] = 0;
        a2_address[r] = 0;
        a2_offset[r] = 0;
        r3_offset[r] = 0;
        r3_word[r] = 0;
        r3_stolen[r] = 0;
        r3_known[r] = 0;
        coefficient[r] = 0;
        coefficient_known[r] = 0;
        offset_used[r] = 0;
        for (int i = 0; i < 20; i++)
          window[r][i] = 0;
        for (int j = 0; j < 4; j++) begin
          in_x[r][j] = 0;
          n1_x[r][j] = 0;
          a2_x[r][j] = 0;
          eq[r][j] = 0;
          tap_sum[r][j] = 0;
          sample[r][j] = 0;
          for (int t = 0; t < 4; t++) begin
            selected[r][j][t] = 0;
            product[r][j][t] = 0;
          end
        end
      end
      train_busy = 0;
      train_done = 0;
      train_invalid = 0;
      train_leaf = 0;
      train_count = 0;
      train_done_age = 0;
      train_wait = 0;
      for (int r = 0; r < 4; r++) begin
        train_select[r] = r;
        peak_bin[r] = 0;
        peak_value[r] = 0;
        for (int b = 0; b < 32; b++)
          accumulator[r][b] = 0;
        for (int m = 0; m < 128; m++)
          train_reference[r][m] = 0;
      end
      capture_busy = 0;
      capture_done = 0;
      capture_invalid = 0;
      capture_count = 0;
      capture_low[0] = 0;
      capture_low[1] = 0;
      capture_wrote_now = 0;
      capture_done_age = 0;
      read_data = 0;
      read_data_early = 0;
      read_has_early = 0;
      read_allowed = 1;
      irq_set_now = 0;
    endfunction

    // COPY
    function sawfish_tr_model copy();
      sawfish_tr_model other;
      other = new(loop_latency);
      other.tap_table = tap_table;
      other.tap_known = tap_known;
      other.reference_bank = reference_bank;
      other.reference_known = reference_known;
      other.capture_buffer = capture_buffer;
      other.capture_known = capture_known;
      other.copy_state_from(this);
      return other;
    endfunction

    // Copies everything but the memory arrays.
    function void copy_state_from(sawfish_tr_model from);
      loop_latency = from.loop_latency;
      reference_staging = from.reference_staging;
      memory_generation = from.memory_generation;
      loop_open = from.loop_open;
      kp_shift = from.kp_shift;
      ki_shift = from.ki_shift;
      freq_override = from.freq_override;
      skew = from.skew;
      insert_count = from.insert_count;
      discard_count = from.discard_count;
      irq_status = from.irq_status;
      irq_enable = from.irq_enable;
      train_control = from.train_control;
      in_valid = from.in_valid;
      in_x = from.in_x;
      phase = from.phase;
      n1_valid = from.n1_valid;
      n1_insert = from.n1_insert;
      n1_discard = from.n1_discard;
      n1_x = from.n1_x;
      a2_valid = from.a2_valid;
      a2_insert = from.a2_insert;
      a2_discard = from.a2_discard;
      a2_x = from.a2_x;
      a2_address = from.a2_address;
      a2_offset = from.a2_offset;
      r3_valid = from.r3_valid;
      r3_insert = from.r3_insert;
      r3_discard = from.r3_discard;
      r3_offset = from.r3_offset;
      r3_word = from.r3_word;
      r3_stolen = from.r3_stolen;
      r3_known = from.r3_known;
      window = from.window;
      c4_valid = from.c4_valid;
      c4_insert = from.c4_insert;
      c4_discard = from.c4_discard;
      coefficient = from.coefficient;
      coefficient_known = from.coefficient_known;
      offset_used = from.offset_used;
      selected = from.selected;
      p5_valid = from.p5_valid;
      p5_insert = from.p5_insert;
      p5_discard = from.p5_discard;
      product = from.product;
      s6_valid = from.s6_valid;
      s6_insert = from.s6_insert;
      s6_discard = from.s6_discard;
      tap_sum = from.tap_sum;
      y7_valid = from.y7_valid;
      y7_insert = from.y7_insert;
      y7_discard = from.y7_discard;
      sample = from.sample;
      eq = from.eq;
      eq_sym_valid = from.eq_sym_valid;
      d8_valid = from.d8_valid;
      difference_a = from.difference_a;
      middle_a = from.middle_a;
      difference_b = from.difference_b;
      middle_b = from.middle_b;
      previous2 = from.previous2;
      previous3 = from.previous3;
      d9_valid = from.d9_valid;
      product_a = from.product_a;
      product_b = from.product_b;
      e10_valid = from.e10_valid;
      err = from.err;
      integ = from.integ;
      loop_step = from.loop_step;
      loop_step_delayed = from.loop_step_delayed;
      train_busy = from.train_busy;
      train_done = from.train_done;
      train_invalid = from.train_invalid;
      train_leaf = from.train_leaf;
      train_select = from.train_select;
      train_count = from.train_count;
      train_reference = from.train_reference;
      accumulator = from.accumulator;
      peak_bin = from.peak_bin;
      peak_value = from.peak_value;
      train_done_age = from.train_done_age;
      train_wait = from.train_wait;
      capture_busy = from.capture_busy;
      capture_done = from.capture_done;
      capture_invalid = from.capture_invalid;
      capture_count = from.capture_count;
      capture_low = from.capture_low;
      capture_wrote_now = from.capture_wrote_now;
      capture_done_age = from.capture_done_age;
      read_data = from.read_data;
      read_data_early = from.read_data_early;
      read_has_early = from.read_has_early;
      read_allowed = from.read_allowed;
      irq_set_now = from.irq_set_now;
      fault = from.fault;
    endfunction

    // SAME STATE
    // Two copies that applied the same memory writes and agree here behave alike
    // from now on. Data of a stage that holds no valid word reaches no output, so
    // it is not compared, but the coefficient, read and address registers are,
    // because a stolen cycle reuses them.
    // Names the first group of fields in which two copies differ
    function string difference(sawfish_tr_model other);
      if (memory_generation != other.memory_generation) return "memory_generation != other.memory_generation";
      if (phase != other.phase || integ != other.integ || loop_step != other.loop_step) return "phase != other.phase || integ != other.integ || loop_step != other.loop_step";
      if (loop_step_delayed != other.loop_step_delayed || err != other.err) return "loop_step_delayed != other.loop_step_delayed || err != other.err";
      if (in_valid != other.in_valid || n1_valid != other.n1_valid || a2_valid != other.a2_valid) return "in_valid != other.in_valid || n1_valid != other.n1_valid || a2_valid != other.a2_valid";
      if (r3_valid != other.r3_valid || c4_valid != other.c4_valid || p5_valid != other.p5_valid) return "r3_valid != other.r3_valid || c4_valid != other.c4_valid || p5_valid != other.p5_valid";
      if (s6_valid != other.s6_valid || y7_valid != other.y7_valid || d8_valid != other.d8_valid) return "s6_valid != other.s6_valid || y7_valid != other.y7_valid || d8_valid != other.d8_valid";
      if (d9_valid != other.d9_valid || e10_valid != other.e10_valid) return "d9_valid != other.d9_valid || e10_valid != other.e10_valid";
      if (n1_insert != other.n1_insert || n1_discard != other.n1_discard) return "n1_insert != other.n1_insert || n1_discard != other.n1_discard";
      if (a2_insert != other.a2_insert || a2_discard != other.a2_discard) return "a2_insert != other.a2_insert || a2_discard != other.a2_discard";
      if (r3_insert != other.r3_insert || r3_discard != other.r3_discard) return "r3_insert != other.r3_insert || r3_discard != other.r3_discard";
      if (c4_insert != other.c4_insert || c4_discard != other.c4_discard) return "c4_insert != other.c4_insert || c4_discard != other.c4_discard";
      if (p5_insert != other.p5_insert || p5_discard != other.p5_discard) return "p5_insert != other.p5_insert || p5_discard != other.p5_discard";
      if (s6_insert != other.s6_insert || s6_discard != other.s6_discard) return "s6_insert != other.s6_insert || s6_discard != other.s6_discard";
      if (y7_insert != other.y7_insert || y7_discard != other.y7_discard) return "y7_insert != other.y7_insert || y7_discard != other.y7_discard";
      if (eq_sym_valid != other.eq_sym_valid) return "eq_sym_valid != other.eq_sym_valid";
      if (coefficient != other.coefficient || coefficient_known != other.coefficient_known) return "coefficient != other.coefficient || coefficient_known != other.coefficient_known";
      if (offset_used != other.offset_used || r3_word != other.r3_word) return "offset_used != other.offset_used || r3_word != other.r3_word";
      if (r3_stolen != other.r3_stolen || r3_known != other.r3_known || r3_offset != other.r3_offset) return "r3_stolen != other.r3_stolen || r3_known != other.r3_known || r3_offset != other.r3_offset";
      if (a2_address != other.a2_address || a2_offset != other.a2_offset) return "a2_address != other.a2_address || a2_offset != other.a2_offset";
      if (eq != other.eq || window != other.window) return "eq != other.eq || window != other.window";
      if (c4_valid && selected != other.selected) return "c4_valid && selected != other.selected";
      if (p5_valid && product != other.product) return "p5_valid && product != other.product";
      if (s6_valid && tap_sum != other.tap_sum) return "s6_valid && tap_sum != other.tap_sum";
      if (y7_valid && sample != other.sample) return "y7_valid && sample != other.sample";
      if (in_valid && in_x != other.in_x) return "in_valid && in_x != other.in_x";
      if (n1_valid && n1_x != other.n1_x) return "n1_valid && n1_x != other.n1_x";
      if (a2_valid && a2_x != other.a2_x) return "a2_valid && a2_x != other.a2_x";
      if (difference_a != other.difference_a || middle_a != other.middle_a) return "difference_a != other.difference_a || middle_a != other.middle_a";
      if (difference_b != other.difference_b || middle_b != other.middle_b) return "difference_b != other.difference_b || middle_b != other.middle_b";
      if (previous2 != other.previous2 || previous3 != other.previous3) return "previous2 != other.previous2 || previous3 != other.previous3";
      if (product_a != other.product_a || product_b != other.product_b) return "product_a != other.product_a || product_b != other.product_b";
      if (loop_open != other.loop_open || kp_shift != other.kp_shift || ki_shift != other.ki_shift) return "loop_open != other.loop_open || kp_shift != other.kp_shift || ki_shift != other.ki_shift";
      if (freq_override != other.freq_override || skew != other.skew) return "freq_override != other.freq_override || skew != other.skew";
      if (insert_count != other.insert_count || discard_count != other.discard_count) return "insert_count != other.insert_count || discard_count != other.discard_count";
      if (irq_status != other.irq_status || irq_enable != other.irq_enable) return "irq_status != other.irq_status || irq_enable != other.irq_enable";
      if (train_control != other.train_control || reference_staging != other.reference_staging) return "train_control != other.train_control || reference_staging != other.reference_staging";
      if (train_busy != other.train_busy || train_done != other.train_done) return "train_busy != other.train_busy || train_done != other.train_done";
      if (train_invalid != other.train_invalid || train_count != other.train_count) return "train_invalid != other.train_invalid || train_count != other.train_count";
      if (train_leaf != other.train_leaf || train_select != other.train_select) return "train_leaf != other.train_leaf || train_select != other.train_select";
      if (train_done_age != other.train_done_age) return "train_done_age != other.train_done_age";
      if (accumulator != other.accumulator || peak_bin != other.peak_bin) return "accumulator != other.accumulator || peak_bin != other.peak_bin";
      if (peak_value != other.peak_value || train_reference != other.train_reference) return "peak_value != other.peak_value || train_reference != other.train_reference";
      if (capture_busy != other.capture_busy || capture_done != other.capture_done) return "capture_busy != other.capture_busy || capture_done != other.capture_done";
      if (capture_invalid != other.capture_invalid || capture_count != other.capture_count) return "capture_invalid != other.capture_invalid || capture_count != other.capture_count";
      if (capture_low != other.capture_low || capture_done_age != other.capture_done_age) return "capture_low != other.capture_low || capture_done_age != other.capture_done_age";
      return "";
    endfunction

    function bit same_state(sawfish_tr_model other);
      if (memory_generation != other.memory_generation) return 0;
      if (phase != other.phase || integ != other.integ || loop_step != other.loop_step) return 0;
      if (loop_step_delayed != other.loop_step_delayed || err != other.err) return 0;
      if (in_valid != other.in_valid || n1_valid != other.n1_valid || a2_valid != other.a2_valid) return 0;
      if (r3_valid != other.r3_valid || c4_valid != other.c4_valid || p5_valid != other.p5_valid) return 0;
      if (s6_valid != other.s6_valid || y7_valid != other.y7_valid || d8_valid != other.d8_valid) return 0;
      if (d9_valid != other.d9_valid || e10_valid != other.e10_valid) return 0;
      if (n1_insert != other.n1_insert || n1_discard != other.n1_discard) return 0;
      if (a2_insert != other.a2_insert || a2_discard != other.a2_discard) return 0;
      if (r3_insert != other.r3_insert || r3_discard != other.r3_discard) return 0;
      if (c4_insert != other.c4_insert || c4_discard != other.c4_discard) return 0;
      if (p5_insert != other.p5_insert || p5_discard != other.p5_discard) return 0;
      if (s6_insert != other.s6_insert || s6_discard != other.s6_discard) return 0;
      if (y7_insert != other.y7_insert || y7_discard != other.y7_discard) return 0;
      if (eq_sym_valid != other.eq_sym_valid) return 0;
      if (coefficient != other.coefficient || coefficient_known != other.coefficient_known) return 0;
      if (offset_used != other.offset_used || r3_word != other.r3_word) return 0;
      if (r3_stolen != other.r3_stolen || r3_known != other.r3_known || r3_offset != other.r3_offset) return 0;
      if (a2_address != other.a2_address || a2_offset != other.a2_offset) return 0;
      if (eq != other.eq || window != other.window) return 0;
      if (c4_valid && selected != other.selected) return 0;
      if (p5_valid && product != other.product) return 0;
      if (s6_valid && tap_sum != other.tap_sum) return 0;
      if (y7_valid && sample != other.sample) return 0;
      if (in_valid && in_x != other.in_x) return 0;
      if (n1_valid && n1_x != other.n1_x) return 0;
      if (a2_valid && a2_x != other.a2_x) return 0;
      if (difference_a != other.difference_a || middle_a != other.middle_a) return 0;
      if (difference_b != other.difference_b || middle_b != other.middle_b) return 0;
      if (previous2 != other.previous2 || previous3 != other.previous3) return 0;
      if (product_a != other.product_a || product_b != other.product_b) return 0;
      if (loop_open != other.loop_open || kp_shift != other.kp_shift || ki_shift != other.ki_shift) return 0;
      if (freq_override != other.freq_override || skew != other.skew) return 0;
      if (insert_count != other.insert_count || discard_count != other.discard_count) return 0;
      if (irq_status != other.irq_status || irq_enable != other.irq_enable) return 0;
      if (train_control != other.train_control || reference_staging != other.reference_staging) return 0;
      if (train_busy != other.train_busy || train_done != other.train_done) return 0;
      if (train_invalid != other.train_invalid || train_count != other.train_count) return 0;
      if (train_leaf != other.train_leaf || train_select != other.train_select) return 0;
      if (train_done_age != other.train_done_age || train_wait != other.train_wait) return 0;
      if (accumulator != other.accumulator || peak_bin != other.peak_bin) return 0;
      if (peak_value != other.peak_value || train_reference != other.train_reference) return 0;
      if (capture_busy != other.capture_busy || capture_done != other.capture_done) return 0;
      if (capture_invalid != other.capture_invalid || capture_count != other.capture_count) return 0;
      if (capture_low != other.capture_low || capture_done_age != other.capture_done_age) return 0;
      return 1;
    endfunction

    // QUIET
    // No valid word in flight, so an access lands alike at any edge.
    function bit quiet();
      return !(in_valid || n1_valid || a2_valid || r3_valid || c4_valid || p5_valid ||
               s6_valid || y7_valid || d8_valid || d9_valid || e10_valid);
    endfunction

    function int irq_level();
      return (irq_status & irq_enable & 7) != 0;
    endfunction

    function int tap(int unsigned word, int t);
      return sign_extend(longint'(word >> (8 * t)), 8);
    endfunction

    function int reference_value(int component, int symbol);
      longint unsigned word;
      int bank;
      int index;
      if (symbol < 0 || symbol > 127)
        return 0;
      bank = component / 2;
      word = reference_bank[bank][4 * train_leaf + symbol / 32];
      index = 2 * (symbol % 32) + (component % 2);
      return word[index] ? -1 : 1;
    endfunction

    // REGISTER READ
    function int unsigned register_value(int unsigned address);
      int rail;
      int bin;
      case (address)
        32'h000: return 32'h53540001;
        32'h004: return {31'b0, loop_open};
        32'h008: return (ki_shift << 8) | kp_shift;
        32'h00C: return freq_override & 32'hFFFF;
        32'h010, 32'h014, 32'h018, 32'h01C: return skew[(address - 32'h010) / 4] & 32'h3FF;
        32'h020: return phase;
        32'h024: return integ;
        32'h028: return (discard_count << 16) | insert_count;
        32'h02C: return irq_status;
        32'h030: return irq_enable;
        32'h040: return train_control & 32'hFF3F;
        32'h044: return {29'b0, train_invalid, train_done, train_busy};
        32'h048, 32'h04C, 32'h050, 32'h054: begin
          rail = (address - 32'h048) / 4;
          return (int'(peak_value[rail]) << 16) | peak_bin[rail];
        end
        32'h060: return {29'b0, capture_invalid, capture_done, capture_busy};
        default: begin
          if (address >= 32'h800 && address <= 32'h9FC) begin
            rail = (address - 32'h800) / 32'h80;
            bin = ((address - 32'h800) % 32'h80) / 4;
            return accumulator[rail][bin];
          end
          return 0;
        end
      endcase
    endfunction

    // The value of a status register while the unit has not yet reported done.
    function int unsigned register_value_early(int unsigned address, output bit has_early);
      has_early = 0;
      if (train_done && train_done_age < DONE_SLACK) begin
        if (address == 32'h044) begin
          has_early = 1;
          return {29'b0, 1'b0, 1'b0, 1'b1};
        end
        if (address == 32'h02C) begin
          has_early = 1;
          return irq_status & ~2;
        end
      end
      if (capture_done && capture_done_age < DONE_SLACK) begin
        if (address == 32'h060) begin
          has_early = 1;
          return {29'b0, 1'b0, 1'b0, 1'b1};
        end
        if (address == 32'h02C) begin
          has_early = 1;
          return irq_status & ~4;
        end
      end
      return 0;
    endfunction

    // REGISTER WRITE
    function void register_write(int unsigned address, int unsigned data);
      case (address)
        32'h004: begin
          loop_open = data[0];
          if (data[1]) begin
            phase = 0;
            integ = 0;
            loop_step = 0;
            loop_step_delayed = 0;
          end
        end
        32'h008: begin
          kp_shift = data[3:0];
          ki_shift = data[11:8];
        end
        32'h00C: freq_override = sign_extend(data, 16);
        32'h010, 32'h014, 32'h018, 32'h01C: skew[(address - 32'h010) / 4] = sign_extend(data, 10);
        32'h028: begin
          insert_count = 0;
          discard_count = 0;
        end
        32'h02C: irq_status = irq_status & ~(data & 7 & ~irq_set_now);
        32'h030: irq_enable = data & 7;
        32'h040: begin
          train_control = data & 32'hFF3F;
          if (data[31] && !train_busy)
            arm_training();
        end
        32'h060: arm_capture(data);
        default: ;
      endcase
    endfunction

    function void arm_capture(int unsigned data);
      if (data[0] && !capture_busy) begin
        capture_busy = 1;
        capture_done = 0;
        capture_invalid = 0;
        capture_count = 0;
        capture_done_age = 0;
      end
    endfunction

    function void arm_training();
      train_leaf = train_control & 63;
      for (int r = 0; r < 4; r++)
        train_select[r] = (train_control >> (8 + 2 * r)) & 3;
      for (int r = 0; r < 4; r++) begin
        for (int m = 0; m < 128; m++) begin
          if (!reference_known[train_select[r] / 2][4 * train_leaf + m / 32])
            fault = "training reads a reference word that was never written";
          train_reference[r][m] = reference_value(train_select[r], m);
        end
        for (int b = 0; b < 32; b++)
          accumulator[r][b] = 0;
        peak_bin[r] = 0;
        peak_value[r] = 0;
      end
      train_wait = 1;
      train_busy = 1;
      train_done = 0;
      train_invalid = 0;
      train_count = 0;
      train_done_age = 0;
    endfunction

    // TRAINING SYMBOL
    function void train_symbol(int slot, bit discard_word);
      int n;
      n = train_count;
      if (discard_word)
        train_invalid = 1;
      for (int r = 0; r < 4; r++)
        for (int lag = 0; lag < 16; lag++) begin
          int m;
          m = n - lag;
          if (m >= 0 && m <= 127)
            for (int p = 0; p < 2; p++)
              accumulator[r][2 * lag + p] = accumulator[r][2 * lag + p] +
                train_reference[r][m] * eq[r][2 * slot + p];
        end
      train_count = n + 1;
      if (train_count == TRAIN_SYMBOLS) begin
        for (int r = 0; r < 4; r++) begin
          int best;
          best = 0;
          for (int b = 1; b < 32; b++) begin
            int size_b;
            int size_best;
            size_b = accumulator[r][b] < 0 ? -accumulator[r][b] : accumulator[r][b];
            size_best = accumulator[r][best] < 0 ? -accumulator[r][best] : accumulator[r][best];
            if (size_b > size_best)
              best = b;
          end
          peak_bin[r] = best;
          peak_value[r] = accumulator[r][best];
        end
        train_busy = 0;
        train_done = 1;
        train_done_age = 0;
        irq_set_now = irq_set_now | 2;
        irq_status = irq_status | 2;
      end
    endfunction

    // CAPTURE SYMBOL
    function void capture_symbol(int slot, bit discard_word);
      int unsigned symbol[2];
      if (discard_word)
        capture_invalid = 1;
      for (int p = 0; p < 2; p++)
        symbol[p] = ((eq[2 * p][2 * slot] & 255)) |
                    ((eq[2 * p][2 * slot + 1] & 255) << 8) |
                    ((eq[2 * p + 1][2 * slot] & 255) << 16) |
                    ((eq[2 * p + 1][2 * slot + 1] & 255) << 24);
      if (capture_count % 2 == 0) begin
        capture_low = symbol;
      end else begin
        for (int p = 0; p < 2; p++) begin
          capture_buffer[p][capture_count / 2] = {symbol[p], capture_low[p]};
          capture_known[p][capture_count / 2] = 1;
        end
        capture_wrote_now = 1;
        memory_generation++;
      end
      capture_count++;
      if (capture_count == CAPTURE_SYMBOLS) begin
        capture_busy = 0;
        capture_done = 1;
        capture_done_age = 0;
        irq_set_now = irq_set_now | 4;
        irq_status = irq_status | 4;
      end
    endfunction

    // STEP
    // One clk_core edge. The access, when there is one, lands at this edge:
    // reads see the state before it, writes take effect after it.
    function void step(int x[4][4], bit valid, access_kind_t kind = ACCESS_NONE,
                       int unsigned address = 0, int unsigned data = 0);
      int step_used;
      int old_step;
      int steal_rail;
      int bank;
      int word;
      bit has_early;
      bit clear_now;

      irq_set_now = 0;
      capture_wrote_now = 0;
      read_allowed = 1;
      read_has_early = 0;
      steal_rail = -1;
      if (kind == ACCESS_TAP_WRITE || kind == ACCESS_TAP_READ)
        steal_rail = (address - 32'h1000) / 32'h400;

      // reads see the state before the edge
      case (kind)
        ACCESS_REGISTER_READ: begin
          read_data = register_value(address);
          read_data_early = register_value_early(address, has_early);
          read_has_early = has_early;
        end
        ACCESS_TAP_READ: begin
          word = ((address - 32'h1000) % 32'h400) / 4;
          read_data = tap_table[steal_rail][word];
          if (!tap_known[steal_rail][word])
            fault = "tap table read before it was written";
        end
        ACCESS_REFERENCE_READ: begin
          bank = (address - 32'h2000) / 32'h800;
          word = ((address - 32'h2000) % 32'h800) / 8;
          read_data = address[2] ? reference_bank[bank][word][63:32] : reference_bank[bank][word][31:0];
          if (!reference_known[bank][word])
            fault = "reference read before it was written";
        end
        ACCESS_CAPTURE_READ: begin
          bank = (address - 32'h3000) / 32'h400;
          word = ((address - 32'h3000) % 32'h400) / 8;
          read_data = address[2] ? capture_buffer[bank][word][63:32] : capture_buffer[bank][word][31:0];
          if (!capture_known[bank][word])
            fault = "capture buffer read before it was written";
        end
        default: ;
      endcase

      old_step = loop_step;
      clear_now = kind == ACCESS_REGISTER_WRITE && address == 32'h004 && data[1];

      // loop filter, edge k+11; a clear replaces the update
      if (clear_now) begin
        integ = 0;
        loop_step = 0;
      end else if (e10_valid) begin
        integ = saturate(longint'(integ) + (err >>> ki_shift), 24);
        loop_step = saturate(longint'(err >>> kp_shift) + (integ >>> 8), 16);
      end

      // error sum, edge k+10
      e10_valid = d9_valid;
      if (d9_valid) begin
        err = 0;
        for (int r = 0; r < 4; r++)
          err = err + product_a[r] + product_b[r];
      end

      // detector products, edge k+9
      d9_valid = d8_valid;
      if (d8_valid)
        for (int r = 0; r < 4; r++) begin
          product_a[r] = middle_a[r] * difference_a[r];
          product_b[r] = middle_b[r] * difference_b[r];
        end

      // output register and detector differences, edge k+8
      d8_valid = y7_valid;
      eq_sym_valid[0] = y7_valid && !y7_insert;
      eq_sym_valid[1] = y7_valid;
      for (int r = 0; r < 4; r++)
        for (int j = 0; j < 4; j++)
          eq[r][j] = eq_sym_valid[j / 2] ? sample[r][j] : 0;
      if (y7_valid)
        for (int r = 0; r < 4; r++) begin
          difference_a[r] = previous2[r] - sample[r][0];
          middle_a[r] = previous3[r];
          difference_b[r] = sample[r][0] - sample[r][2];
          middle_b[r] = sample[r][1];
          previous2[r] = sample[r][2];
          previous3[r] = sample[r][3];
        end

      // Correlator and capture take the symbols of the output register. Capture
      // starts with the slots of the edge that takes its arm, training two edges later.
      if (kind == ACCESS_REGISTER_WRITE && address == 32'h060)
        arm_capture(data);
      if (train_done && train_done_age < DONE_SLACK)
        train_done_age++;
      if (capture_done && capture_done_age < DONE_SLACK)
        capture_done_age++;
      if (train_busy && train_wait > 0)
        train_wait--;
      else
        for (int slot = 0; slot < 2; slot++)
          if (eq_sym_valid[slot] && train_busy)
            train_symbol(slot, y7_discard);
      for (int slot = 0; slot < 2; slot++)
        if (eq_sym_valid[slot]) begin
          if (capture_busy)
            capture_symbol(slot, y7_discard);
        end

      // interpolator sample register, edge k+7
      y7_valid = s6_valid;
      y7_insert = s6_insert;
      y7_discard = s6_discard;
      for (int r = 0; r < 4; r++)
        for (int j = 0; j < 4; j++)
          sample[r][j] = saturate((longint'(tap_sum[r][j]) + 16) >>> 5, 8);

      // tap sums, edge k+6
      s6_valid = p5_valid;
      s6_insert = p5_insert;
      s6_discard = p5_discard;
      for (int r = 0; r < 4; r++)
        for (int j = 0; j < 4; j++)
          tap_sum[r][j] = product[r][j][0] + product[r][j][1] + product[r][j][2] + product[r][j][3];

      // products, edge k+5
      p5_valid = c4_valid;
      p5_insert = c4_insert;
      p5_discard = c4_discard;
      for (int r = 0; r < 4; r++)
        for (int j = 0; j < 4; j++)
          for (int t = 0; t < 4; t++)
            product[r][j][t] = selected[r][j][t] * tap(coefficient[r], t);

      // coefficient and selected-sample registers, edge k+4
      c4_valid = r3_valid;
      c4_insert = r3_insert;
      c4_discard = r3_discard;
      for (int r = 0; r < 4; r++) begin
        if (r3_stolen[r]) begin
          offset_used[r] = offset_used[r] + (r3_insert ? -2 : 0) + (r3_discard ? 2 : 0);
        end else begin
          coefficient[r] = r3_word[r];
          coefficient_known[r] = r3_known[r];
          offset_used[r] = r3_offset[r];
        end
        if (r3_valid && !coefficient_known[r])
          fault = "a valid word uses a tap word that was never written";
        if (offset_used[r] < -7 || offset_used[r] > 5)
          fault = "selected samples fall outside the window";
        for (int j = 0; j < 4; j++)
          for (int t = 0; t < 4; t++)
            selected[r][j][t] = window[r][(7 + offset_used[r] + j + t) % 20];
      end

      // table read and window shift, edge k+3
      r3_valid = a2_valid;
      r3_insert = a2_insert;
      r3_discard = a2_discard;
      for (int r = 0; r < 4; r++) begin
        r3_offset[r] = a2_offset[r];
        r3_stolen[r] = (r == steal_rail);
        if (r != steal_rail) begin
          r3_word[r] = tap_table[r][a2_address[r]];
          r3_known[r] = tap_known[r][a2_address[r]];
        end
        if (a2_valid) begin
          for (int i = 0; i < 16; i++)
            window[r][i] = window[r][i + 4];
          for (int j = 0; j < 4; j++)
            window[r][16 + j] = a2_x[r][j];
        end
      end

      // tap-table address, edge k+2
      a2_valid = n1_valid;
      a2_insert = n1_insert;
      a2_discard = n1_discard;
      a2_x = n1_x;
      for (int r = 0; r < 4; r++) begin
        int position;
        position = sign_extend((phase >>> 12) + skew[r], 12);
        a2_address[r] = position & 255;
        a2_offset[r] = position >>> 8;
      end

      // NCO and slip, edge k+1
      case (loop_latency)
        10: step_used = loop_step;
        12: step_used = loop_step_delayed;
        default: step_used = old_step;
      endcase
      if (loop_open)
        step_used = freq_override;
      loop_step_delayed = old_step;
      n1_valid = in_valid;
      n1_x = in_x;
      n1_insert = 0;
      n1_discard = 0;
      if (clear_now) begin
        phase = 0;
        loop_step_delayed = 0;
      end else if (in_valid) begin
        int sum;
        sum = phase + step_used;
        if (sum >= (1 << 21)) begin
          phase = sum - (1 << 21);
          n1_insert = 1;
          if (insert_count < 16'hFFFF)
            insert_count++;
        end else if (sum < -(1 << 21)) begin
          phase = sum + (1 << 21);
          n1_discard = 1;
          if (discard_count < 16'hFFFF)
            discard_count++;
          irq_set_now = irq_set_now | 1;
          irq_status = irq_status | 1;
        end else begin
          phase = sum;
        end
      end

      // input register, edge k
      in_valid = valid;
      in_x = x;

      // writes take effect after the edge
      land_write(kind, address, data);
      if (kind == ACCESS_CAPTURE_READ && capture_wrote_now)
        read_allowed = 0;
    endfunction

    // WRITE LANDING
    function void land_write(access_kind_t kind, int unsigned address, int unsigned data);
      int rail;
      int bank;
      int word;
      case (kind)
        ACCESS_REGISTER_WRITE: register_write(address, data);
        ACCESS_TAP_WRITE: begin
          rail = (address - 32'h1000) / 32'h400;
          word = ((address - 32'h1000) % 32'h400) / 4;
          tap_table[rail][word] = data;
          tap_known[rail][word] = 1;
          memory_generation++;
        end
        ACCESS_REFERENCE_WRITE: begin
          bank = (address - 32'h2000) / 32'h800;
          word = ((address - 32'h2000) % 32'h800) / 8;
          if (!address[2]) begin
            reference_staging[bank] = data;
          end else begin
            reference_bank[bank][word] = {data, reference_staging[bank]};
            reference_known[bank][word] = 1;
            memory_generation++;
          end
        end
        default: ;
      endcase
    endfunction

  endclass

endpackage
