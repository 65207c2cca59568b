  // COMMON STEPS
  int aim_histogram[2][16] = '{default: '{default: 0}};

  // Edge number of the clk_core edge at time t, among the last 256
  function automatic longint edge_at(realtime t);
    for (longint e = core_edges; e > core_edges - 255 && e > 0; e--)
      if (edge_times[e % 256] > t - 0.01 && edge_times[e % 256] < t + 0.01)
        return e;
    return -1;
  endfunction

  task automatic traffic_run(int scale = 64);
    start_run();
    read_expect(ID, 32'h53540001, "ID in the first access after both resets");
    load_tap_tables(scale);
    traffic = 1;
  endtask

  function automatic real symbol_time_of(int r, real sample);
    real spacing;
    spacing = 1.0 / (2.0 * (1.0 + leaf.ppm * 1.0e-6));
    return leaf.symbol_time + (sample - leaf.sample_count - leaf.rail_delay[r]) * spacing;
  endfunction

  // Transmitted symbol that the next valid word carries in slot 0 of rail r
  function automatic real first_symbol_time(int r);
    sawfish_tr_model m;
    int phase;
    int slip;
    int position;
    m = lead();
    phase = next_phase(slip);
    position = ((phase >>> 12) + m.skew[r]);
    return symbol_time_of(r, leaf.sample_count - 8 + position / 256.0);
  endfunction

  // WORKLOAD
  task automatic test_workload();
    scoreboard variant;
    int unsigned data;
    real figure;
    real phase_samples;
    int window;
    variant = new("latency10", 10);
    boards.push_back(variant);
    board_diverged.push_back(0);
    board_diverged_edge.push_back(0);
    variant = new("latency12", 12);
    boards.push_back(variant);
    board_diverged.push_back(0);
    board_diverged_edge.push_back(0);

    traffic_run();
    cycles(3000);
    apb_read(PHASE, data);
    phase_samples = int'(data);
    phase_samples = phase_samples / 1048576.0;
    $display("CHECK locked: PHASE %0d (%0.3f samples), read in traffic and matched", int'(data), phase_samples);
    window = 4000;
    symbols_counted = 0;
    counting_symbols = 1;
    cycles(window);
    counting_symbols = 0;
    apb_read(FREQUENCY, data);
    $display("CHECK FREQUENCY %0d at the end of the window, matched", int'(data));
    figure = symbols_counted / real'(window);
    $display("FIGURE symbols_per_cycle %0.3f", figure);
    check(figure >= 2.0, $sformatf("throughput %0.4f symbols per polarization per cycle, below 2", figure));
    report_latency();
  endtask

  // Loop latency measured at the ports against model variants of 10 and 12 cycles
  task automatic report_latency();
    int latency;
    if (boards.size() < 3)
      return;
    check(board_diverged[1] && board_diverged[2],
          "the loop-latency variants did not separate from the 11-cycle model, so the latency is not measured");
    latency = !board_diverged[1] ? 10 : !board_diverged[2] ? 12 : !boards[0].failed ? 11 : -1;
    $display("CHECK loop latency %0d cycles from read to read (10-cycle variant left at edge %0d, 12-cycle variant at edge %0d)",
             latency, board_diverged_edge[1], board_diverged_edge[2]);
    check(latency >= 0 && latency <= 11, $sformatf("loop latency %0d cycles, above the limit of 11", latency));
  endtask

  // SLIPS
  task automatic wait_slip(int inserts, int discards, int limit);
    int waited;
    waited = 0;
    while ((lead().insert_count < inserts || lead().discard_count < discards) && waited < limit) begin
      cycles(1);
      waited++;
    end
    check(waited < limit, $sformatf("no slip within %0d cycles", limit));
  endtask

  task automatic test_slips();
    int unsigned data;
    longint slip_edge;
    new_leaf(100.0, -0.45, 0.0, 0.15, -0.2, 0.1);
    traffic_run();
    wait_slip(1, 0, 12000);
    slip_edge = core_edges;
    $display("CHECK insert at +100 ppm near edge %0d, phase %0d", slip_edge, lead().phase);
    cycles(100);
    apb_read(SLIP_COUNT, data);
    check(data == 1, $sformatf("SLIP_COUNT %08h after one insert", data));
    $display("CHECK SLIP_COUNT %08h after the insert", data);

    // the leaf steps its timing and slows to -100 ppm
    leaf.ppm = -100.0;
    leaf.symbol_time = leaf.symbol_time + 0.45;
    check(apb_irq === 0, "apb_irq high before any discard");
    wait_slip(1, 1, 15000);
    slip_edge = core_edges;
    $display("CHECK discard at -100 ppm near edge %0d with no APB traffic", slip_edge);
    #40.0;
    check(apb_irq === 1, "apb_irq did not rise after the discard");
    $display("CHECK apb_irq rose after the discard without APB traffic");
    apb_read(IRQ_STATUS, data);
    check(data == 1, $sformatf("IRQ_STATUS %08h after the discard", data));
    apb_write(IRQ_STATUS, 1);
    #40.0;
    check(apb_irq === 0, "apb_irq did not fall after IRQ_STATUS was cleared");
    $display("CHECK apb_irq cleared by a write of 1 to IRQ_STATUS.discard");
    apb_read(SLIP_COUNT, data);
    check(data == 32'h00010001, $sformatf("SLIP_COUNT %08h after one insert and one discard", data));
    apb_write(SLIP_COUNT, 32'h1234);
    read_expect(SLIP_COUNT, 0, "SLIP_COUNT after a write");
    $display("CHECK SLIP_COUNT counts both kinds and clears on a write");
    apb_read(FREQUENCY, data);
    $display("CHECK FREQUENCY %0d at -100 ppm (model agrees)", int'(data));
    cycles(200);
  endtask

  // INSERT COUNTER SATURATION
  // Run by the extra bench only, which coverage and mutants count: four million words are too many for
  // the gate-level repeats of the ordinary runs.
  task automatic test_slip_saturation();
    int unsigned data;
    new_leaf(100.0, -0.45, 0.0, 0.15, -0.2, 0.1);
    traffic_run();
    cycles(200);

    // The model is left behind for this stretch, which ends the run. At the largest step an
    // insert comes every 64.002 words, so 4,200,000 words give 65,622 inserts.
    quiesce();
    idle_write(SLIP_COUNT, 0);
    idle_write(FREQ_OVERRIDE, STEP_MAX);
    idle_write(CONTROL, 3);
    model_attached = 0;
    watchdog_us = watchdog_us + 4000.0;
    traffic = 1;
    cycles(4200000);
    traffic = 0;
    cycles(20);
    apb_read(SLIP_COUNT, data);
    check(data == 32'h0000_FFFF, $sformatf("SLIP_COUNT %08h after 65,622 inserts, expected the insert count held at FFFF", data));
    apb_write(SLIP_COUNT, 0);
    apb_read(SLIP_COUNT, data);
    check(data == 0, $sformatf("SLIP_COUNT %08h after a write that follows saturation", data));
    $display("CHECK insert count saturates at FFFF after 65,622 inserts and clears on a write");
  endtask

  // GAPS
  // Waits until the next word that the bench decides will slip
  task automatic wait_slip_word(int limit);
    int slip;
    int waited;
    waited = 0;
    do begin
      void'(next_phase(slip));
      if (slip != 0)
        break;
      cycles(1);
      waited++;
    end while (waited < limit);
    check(waited < limit, "no slip word found");
  endtask

  function automatic int direction_kind();
    return lead().freq_override > 0 ? 1 : -1;
  endfunction

  task automatic test_gaps();
    int unsigned phase_before;
    int unsigned frequency_before;
    int unsigned data;
    int slips_before;
    new_leaf(100.0, 0.3, 0.0, 0.15, -0.2, 0.1);
    traffic_run();
    gap_percent = 5;
    cycles(3000);
    gap_percent = 0;
    $display("CHECK lock through random one-cycle gaps (5%%), output matched");

    // one-cycle gaps at slips, in open loop so that the slips come every 64 words
    for (int direction = 0; direction < 2; direction++) begin
      idle_write(FREQ_OVERRIDE, direction == 0 ? STEP_MAX : -STEP_MAX);
      idle_write(CONTROL, 1);
      traffic = 1;
      slips_before = lead().insert_count + lead().discard_count;
      for (int n = 0; n < 6; n++) begin
        wait_slip_word(200);
        if (n % 3 != 1)
          hold_until_edge = core_edges + 2;
        if (n % 3 != 0) begin
          cycles(n % 3 == 2 ? 2 : 1);
          hold_until_edge = core_edges + 2;
        end
        cycles(8);
      end
      cycles(20);
      check(lead().insert_count + lead().discard_count - slips_before >= 6, "fewer slips than gaps placed");
      $display("CHECK %s: one-cycle gaps before, after and around six slip words, output matched",
               pick(direction == 0, "inserts", "discards"));

      // a clear that lands on a slip word's NCO edge replaces its update, so no slip is decided
      begin
        int hits;
        int attempts;
        bit hit;
        hits = 0;
        attempts = 0;
        while (hits == 0 && attempts < 30) begin
          placed_access(CONTROL, 3, 1, 0, direction_kind(), 1, 1, hit);
          hits += hit;
          attempts++;
          apb_read(SLIP_COUNT, data);
        end
        check(hits > 0, $sformatf("no clear landed on a slip word's NCO edge in %0d tries", attempts));
        $display("CHECK a clear in traffic landed on %s word's edge (%0d tries): no slip decided, SLIP_COUNT and output matched",
                 pick(direction == 0, "an insert", "a discard"), attempts);
      end
    end

    // a 3,000-cycle gap in closed loop moves no phase
    idle_write(CONTROL, 0);
    idle_write(SLIP_COUNT, 0);
    traffic = 1;
    cycles(2500);
    quiesce();
    apb_read(PHASE, phase_before);
    apb_read(FREQUENCY, frequency_before);
    cycles(3000);
    apb_read(PHASE, data);
    check(data == phase_before, $sformatf("PHASE moved across a 3,000-cycle gap: %08h to %08h", phase_before, data));
    apb_read(FREQUENCY, data);
    check(data == frequency_before, "FREQUENCY moved across a 3,000-cycle gap");
    traffic = 1;
    cycles(600);
    $display("CHECK 3,000-cycle gap: PHASE %0d and FREQUENCY %0d unchanged, output matched after it",
             int'(phase_before), int'(frequency_before));
  endtask

  // TAP TABLES
  // Places a tap-table access so that its stolen cycle meets the next word of
  // the wanted kind on rail r: 1 insert, -1 discard, 2 a wrap of the rail's offset.
  function automatic int next_word_kind(int r);
    sawfish_tr_model m;
    int phase;
    int previous;
    int slip;
    int position_now;
    int position_next;
    m = lead();
    phase = next_phases(slip, previous);
    if (slip != 0)
      return slip;
    position_next = (phase >>> 12) + m.skew[r];
    position_now = (previous >>> 12) + m.skew[r];
    if ((position_next >>> 8) != (position_now >>> 8))
      return 2;
    return 0;
  endfunction

  task automatic steal_attempt(int r, int kind, bit write, output bit hit);
    int unsigned address;
    address = TAP_TABLE + 32'h400 * r + 4 * $urandom_range(255);
    placed_access(address, lead().tap_table[r][(address % 32'h400) / 4], write, r, kind, 3, 0, hit);
  endtask

  // Holds the next word of the wanted kind until the access is expected to land
  // lead edges after the word enters, which is the read edge for a tap-table
  // steal (3) and the NCO edge for a register write (1).
  task automatic placed_access(int unsigned address, int unsigned word, bit write, int r, int kind, int lead,
                               int histogram, output bit hit);
    int unsigned data;
    int outcome;
    int aim;
    longint first_edge;
    longint target;
    longint landed;
    int waited;
    realtime landing;
    bit agreed;
    hit = 0;
    waited = 0;
    while (next_word_kind(r) != kind && waited < 400) begin
      cycles(1);
      waited++;
    end
    if (waited >= 400)
      return;
    hold_until_edge = core_edges + 100000;

    aim = 11;
    for (int k = 0; k < 16; k++)
      if (aim_histogram[histogram][k] > aim_histogram[histogram][aim])
        aim = k;
    fork
      apb_transfer(write, address, word, data, outcome);
      begin
        @(transfer_started);
        // first clk_core edge after the setup edge
        first_edge = core_edges + 1;
        while (core_edge_time + (first_edge - core_edges) * core_period <= transfer_setup_time + APB_PERIOD / 2.0)
          first_edge++;
        target = first_edge + aim;
        hold_until_edge = target - lead;
      end
    join
    traffic = 1;
    hold_until_edge = 0;

    // a landing that every copy agrees on
    landing = boards[0].copies[0].landed_at;
    agreed = 1;
    foreach (boards[0].copies[i])
      if (boards[0].copies[i].landed_at != landing || boards[0].copies[i].landed_latest != landing)
        agreed = 0;
    if (agreed) begin
      landed = edge_at(landing);
      if (landed >= first_edge && landed - first_edge < 16)
        aim_histogram[histogram][landed - first_edge]++;
      hit = (landed == target);
    end
    // a stolen insert word changes only the integrator while the loop is open
    if (boards[0].copies.size() > 1)
      apb_read(FREQUENCY, data);
    if (verbose)
      $display("  steal aimed at edge %0d (first edge %0d + %0d), landed %0d, agreed %0d, hit %0d",
               target, first_edge, aim, agreed ? landed : -1, agreed, hit);
  endtask

  task automatic test_tables();
    int unsigned data;
    int hits[3][4];
    int attempts;
    bit hit;
    string kind_name[3];
    traffic_run();

    // reload with other words and read every table back
    quiesce();
    for (int r = 0; r < 4; r++)
      for (int a = 0; a < 256; a++)
        idle_write(TAP_TABLE + 32'h400 * r + 4 * a, lagrange_word(a, 56));
    for (int r = 0; r < 4; r++)
      for (int a = 0; a < 256; a++) begin
        int outcome;
        apb_transfer(0, TAP_TABLE + 32'h400 * r + 4 * a, 0, data, outcome, 1);
        check(data == lagrange_word(a, 56), $sformatf("tap table %0d word %0d reads %08h", r, a, data));
      end
    $display("CHECK every tap table reloaded with other words and read back, 1024 words");

    // distinct skews, so the rails wrap at different words, and open loop for frequent slips
    idle_write(SKEW_XI + 4, 64);
    idle_write(SKEW_XI + 8, 128);
    idle_write(SKEW_XI + 12, 192);
    idle_write(FREQ_OVERRIDE, STEP_MAX);
    idle_write(CONTROL, 1);
    traffic = 1;
    cycles(40);

    // accesses in traffic, unplaced
    for (int n = 0; n < 12; n++) begin
      int r;
      int a;
      int outcome;
      r = n % 4;
      a = $urandom_range(255);
      apb_transfer(n % 2, TAP_TABLE + 32'h400 * r + 4 * a, lagrange_word(a, 56), data, outcome);
      cycles($urandom_range(30));
    end
    $display("CHECK 12 tap-table reads and writes in traffic, output matched");

    kind_name[0] = "insert";
    kind_name[1] = "wrap";
    kind_name[2] = "discard";
    for (int k = 0; k < 3; k++) begin
      int kind;
      kind = k == 0 ? 1 : k == 1 ? 2 : -1;
      if (k == 2) begin
        idle_write(FREQ_OVERRIDE, -STEP_MAX);
        traffic = 1;
        cycles(10);
      end
      for (int r = 0; r < 4; r++) begin
        attempts = 0;
        while (hits[k][r] == 0 && attempts < 40) begin
          steal_attempt(r, kind, attempts % 2, hit);
          hits[k][r] += hit;
          attempts++;
        end
        check(hits[k][r] > 0, $sformatf("no tap-table access of rail %0d landed in a %s cycle in %0d tries",
                                        r, kind_name[k], attempts));
        $display("CHECK tap table %0d: access stole the %s word's cycle (%0d tries), output matched",
                 r, kind_name[k], attempts);
      end
    end
    cycles(50);
  endtask

  // TRAINING
  longint unsigned reference_word[64][2][4];

  task automatic load_reference(int leaf_index);
    for (int p = 0; p < 2; p++)
      for (int w = 0; w < 4; w++) begin
        longint unsigned word;
        word = {$urandom, $urandom};
        reference_word[leaf_index][p][w] = word;
        idle_write(REFERENCE + 32'h800 * p + 8 * (4 * leaf_index + w), word[31:0]);
        idle_write(REFERENCE + 32'h800 * p + 8 * (4 * leaf_index + w) + 4, word[63:32]);
      end
  endtask

  // One training block, transmitted offset symbols after the first counted symbol
  task automatic training_block(int leaf_index, int rotation, int offset, output int peak_bin_out[4],
                                output int peak_value_out[4], output real estimate[4], output real expected[4]);
    int unsigned data;
    int unsigned control;
    real first;
    real rounded;
    longint start;
    int polls;
    quiesce();
    first = first_symbol_time(0);
    rounded = $floor(first + 0.5);
    start = longint'(rounded) + offset;
    check(start >= leaf.generated, "the training block starts before symbols already sent");
    leaf.training_armed = 1;
    leaf.training_start = start;
    for (int p = 0; p < 2; p++)
      for (int w = 0; w < 4; w++)
        leaf.training_word[p][w] = reference_word[leaf_index][p][w];
    for (int r = 0; r < 4; r++) begin
      real rail_first;
      rail_first = first_symbol_time(r);
      expected[r] = 2.0 * offset - 2.0 * (rail_first - rounded);
    end
    control = 32'h8000_0000 | leaf_index;
    for (int r = 0; r < 4; r++)
      control = control | (((r + rotation) % 4) << (8 + 2 * r));
    idle_write(TRAIN_CONTROL, control);
    traffic = 1;
    cycles(20);

    // an arm while busy is ignored, and a reference read waits for the correlator
    apb_write(TRAIN_CONTROL, 32'h8000_E400 | ((leaf_index + 1) % 64));
    read_expect(TRAIN_CONTROL, 32'hE400 | ((leaf_index + 1) % 64), "TRAIN_CONTROL after a write while busy");
    apb_read(REFERENCE + 8 * (4 * leaf_index) + 4, data);
    polls = 0;
    do begin
      apb_read(TRAIN_STATUS, data);
      polls++;
    end while (!data[1] && polls < 100);
    check(data[1], "training never reported done");
    leaf.training_armed = 0;
    for (int r = 0; r < 4; r++) begin
      int bin;
      int value[3];
      apb_read(TRAIN_PEAK + 4 * r, data);
      peak_bin_out[r] = data[4:0];
      peak_value_out[r] = sawfish_tr_model_pkg::sign_extend(data >> 16, 16);
      bin = peak_bin_out[r];
      for (int k = -1; k <= 1; k++) begin
        int b;
        b = bin + k;
        if (b < 0 || b > 31) begin
          value[k + 1] = 0;
        end else begin
          apb_read(ACCUMULATOR + 32'h80 * r + 4 * b, data);
          value[k + 1] = int'(data);
        end
      end
      estimate[r] = bin + (value[2] - value[0]) / (2.0 * (2.0 * value[1] - value[0] - value[2]));
    end
  endtask

  task automatic test_training();
    int peak_bins[4][4];
    int values[4][4];
    real estimate[4];
    real expected[4];
    int unsigned data;
    int offset;
    new_leaf(0.0, 0.3, 0.25, -0.2, 0.0, -0.1);
    traffic_run();
    quiesce();
    load_reference(5);
    load_reference(6);
    read_expect(REFERENCE + 32'h800 + 8 * 21 + 4, reference_word[5][1][1][63:32], "reference word read back");
    traffic = 1;
    cycles(3000);

    // known integer offset and rail skews, all 128 accumulators read back
    leaf.training_sign[3] = -1;
    offset = 10 + $urandom_range(3);
    training_block(5, 0, offset, peak_bins[0], values[0], estimate, expected);
    for (int r = 0; r < 4; r++) begin
      $display("CHECK training rail %0d: peak bin %0d value %0d, skew estimate %0.3f against %0.3f from the leaf's timing",
               r, peak_bins[0][r], values[0][r], estimate[r], expected[r]);
      check(estimate[r] - expected[r] < 0.3 && expected[r] - estimate[r] < 0.3,
            $sformatf("rail %0d: peak and neighbours give %0.3f, the leaf's timing %0.3f", r, estimate[r], expected[r]));
    end
    for (int r = 0; r < 4; r++)
      for (int b = 0; b < 32; b++)
        apb_read(ACCUMULATOR + 32'h80 * r + 4 * b, data);
    $display("CHECK integer offset %0d symbols found, 128 accumulators matched, residual skews XQ-XI %0.3f, YQ-YI %0.3f samples",
             offset, estimate[1] - estimate[0], estimate[3] - estimate[2]);

    // selections rotated: each rail's own component gives the largest peak, with its sign
    for (int rotation = 1; rotation < 4; rotation++)
      training_block(5, rotation, 10 + $urandom_range(3), peak_bins[rotation], values[rotation], estimate, expected);
    for (int r = 0; r < 4; r++) begin
      int best;
      best = 0;
      for (int rotation = 1; rotation < 4; rotation++)
        if ((values[rotation][r] < 0 ? -values[rotation][r] : values[rotation][r]) >
            (values[best][r] < 0 ? -values[best][r] : values[best][r]))
          best = rotation;
      check(best == 0, $sformatf("rail %0d: selection rotation %0d gives the largest peak", r, best));
      check((values[0][r] < 0) == (r == 3), $sformatf("rail %0d: peak sign %0d", r, values[0][r]));
    end
    $display("CHECK component rotation over four selections: each rail's own component wins, YQ's sign is negative");

    // an arm in traffic counts from whichever edge takes it, within the write
    leaf.training_armed = 1;
    leaf.training_start = leaf.generated + 20;
    apb_write(TRAIN_CONTROL, 32'h8000_E400 | 5);
    do
      apb_read(TRAIN_STATUS, data);
    while (!data[1]);
    for (int r = 0; r < 4; r++)
      apb_read(TRAIN_PEAK + 4 * r, data);
    leaf.training_armed = 0;
    $display("CHECK training armed in traffic: result matched the copy of the landing edge");

    // silence ties every bin, and the lowest bin wins
    leaf.amplitude = 0.0;
    cycles(20);
    quiesce();
    idle_write(TRAIN_CONTROL, 32'h8000_E400 | 6);
    traffic = 1;
    do
      apb_read(TRAIN_STATUS, data);
    while (!data[1]);
    for (int r = 0; r < 4; r++)
      read_expect(TRAIN_PEAK + 4 * r, 0, "peak of a silent block");
    leaf.amplitude = 36.0;
    $display("CHECK a silent block ties every bin and reports bin 0");

    // a slip inside the block, in open loop so that it falls at word 64
    for (int direction = 0; direction < 2; direction++) begin
      int slips_before;
      quiesce();
      idle_write(FREQ_OVERRIDE, direction == 0 ? STEP_MAX : -STEP_MAX);
      idle_write(CONTROL, 3);
      traffic = 1;
      cycles(28);
      slips_before = lead().insert_count + lead().discard_count;
      training_block(6, 0, 12, peak_bins[0], values[0], estimate, expected);
      check(lead().insert_count + lead().discard_count > slips_before, "no slip inside the training block");
      apb_read(TRAIN_STATUS, data);
      check(data[2] == (direction == 1), $sformatf("TRAIN_STATUS %08h after a block with %s", data,
                                                   pick(direction == 0, "an invalid slot", "a discard")));
      $display("CHECK training block with %s: TRAIN_STATUS.invalid %0d, result matched",
               pick(direction == 0, "an invalid slot (insert)", "a discard"), data[2]);
    end

    // opposite peaks of equal size
    // Leaf 7 is all ones (every reference -1), and at phase 0 with unity taps the on-time samples
    // are +20 and the midpoints -20, so every even bin holds -2560 and every odd bin +2560.
    // The tie goes to bin 0 and its negative value.
    quiesce();
    for (int p = 0; p < 2; p++)
      for (int w = 0; w < 4; w++) begin
        idle_write(REFERENCE + 32'h800 * p + 8 * (28 + w), 32'hFFFF_FFFF);
        idle_write(REFERENCE + 32'h800 * p + 8 * (28 + w) + 4, 32'hFFFF_FFFF);
      end
    idle_write(FREQ_OVERRIDE, 0);
    idle_write(CONTROL, 3);
    pattern_level[0] = 10;
    pattern_level[1] = -10;
    pattern_on = 1;
    traffic = 1;
    cycles(30);
    quiesce();
    idle_write(TRAIN_CONTROL, 32'h8000_E400 | 7);
    traffic = 1;
    do
      apb_read(TRAIN_STATUS, data);
    while (!data[1]);
    for (int r = 0; r < 4; r++)
      read_expect(TRAIN_PEAK + 4 * r, 32'hF600_0000, "peak of equal and opposite bins");
    read_expect(ACCUMULATOR + 32'h80 * 2 + 4 * 1, 2560, "midpoint bin of a constant block");
    pattern_on = 0;
    $display("CHECK equal peaks of opposite sign: the negative one in bin 0 is reported");
  endtask

  // CAPTURE
  task automatic capture_block(int direction, int long_gap);
    int unsigned data;
    int unsigned status;
    int polls;
    int slips_before;
    quiesce();
    idle_write(FREQ_OVERRIDE, direction > 0 ? STEP_MAX : -STEP_MAX);
    idle_write(CONTROL, 3);
    traffic = 1;
    cycles(20);
    quiesce();
    slips_before = lead().insert_count + lead().discard_count;
    idle_write(CAPTURE_CONTROL, 1);
    traffic = 1;
    gap_percent = 3;
    cycles(40);
    if (long_gap > 0) begin
      traffic = 0;
      cycles(long_gap);
      traffic = 1;
    end
    apb_write(CAPTURE_CONTROL, 1);
    apb_read(CAPTURE + 8 * 1, data);
    apb_read(CAPTURE + 32'h400 + 8 * 3 + 4, data);
    polls = 0;
    do begin
      apb_read(CAPTURE_CONTROL, data);
      polls++;
    end while (!data[1] && polls < 100);
    gap_percent = 0;
    check(data[1], "capture never reported done");
    check(data[2] == (direction < 0), $sformatf("CAPTURE_CONTROL %08h after a capture across %s", data,
                                                pick(direction > 0, "inserts", "discards")));
    check(lead().insert_count + lead().discard_count > slips_before, "no slip inside the capture");
    status = data;
    quiesce();
    for (int p = 0; p < 2; p++)
      for (int m = 0; m < 128; m++)
        for (int h = 0; h < 2; h++)
          apb_read(CAPTURE + 32'h400 * p + 8 * m + 4 * h, data);
    $display("CHECK capture across %s%s: CAPTURE_CONTROL %08h, 512 buffer words read back and matched",
             pick(direction > 0, "inserts", "discards"), pick(long_gap > 0, " and a gap", ""), status);
  endtask

  task automatic test_capture();
    traffic_run();
    cycles(2000);
    capture_block(1, 60);
    capture_block(-1, 0);

    // an arm in traffic captures from the edge that takes it; word 0 settles which
    idle_write(CONTROL, 0);
    traffic = 1;
    cycles(300);
    apb_write(CAPTURE_CONTROL, 1);
    do begin
      int unsigned data;
      apb_read(CAPTURE_CONTROL, data);
      if (data[1])
        break;
    end while (1);
    for (int m = 0; m < 128; m += 9)
      for (int h = 0; h < 2; h++) begin
        int unsigned data;
        apb_read(CAPTURE + 8 * m + 4 * h, data);
        apb_read(CAPTURE + 32'h400 + 8 * m + 4 * h, data);
      end
    $display("CHECK capture armed in traffic: buffer words matched the copy of the landing edge");
    $display("CHECK capture arms while busy were ignored, buffer reads during capture waited and matched");
  endtask

  // RESETS
  // Sweeps a reset across every phase of a write and of a read. The first access
  // after each reset starts in the first APB cycle after it ends.
  task automatic reset_sweep(bit core_side, bit apb_side, int steps);
    int unsigned data;
    int outcome;
    int errors;
    int completed;
    errors = 0;
    completed = 0;
    for (int d = 0; d < steps; d++) begin
      bit write;
      int unsigned address;
      write = d % 2 == 0;
      address = (d % 8 == 4) ? TAP_TABLE + 4 * (d % 256) : FREQ_OVERRIDE;
      if (!write)
        apb_write(FREQ_OVERRIDE, 32'h3000 + d);
      fork
        apb_transfer(write, address, address == FREQ_OVERRIDE ? 32'h2000 + d : lead().tap_table[0][d % 256],
                     data, outcome);
        begin
          @(transfer_started);
          #((d / 2) * core_period * 1.5 + 0.3);
          fork
            if (core_side) core_reset_pulse(core_reset_minimum);
            if (apb_side) apb_reset_pulse(apb_reset_minimum);
          join
        end
      join
      if (outcome == 0)
        completed++;
      else
        errors++;
      if (verbose)
        $display("  sweep %0d: %s %04h, reset %0.3f ns after the setup drive, outcome %0d, data %08h",
                 d, pick(write, "write", "read"), address, (d / 2) * core_period * 1.5 + 0.3, outcome, data);
      // the first access after the reset, in the first cycle after it ends
      apb_transfer(0, d % 3 == 0 ? ID : FREQ_OVERRIDE, 0, data, outcome);
      #30.0;
      apb_read(FREQ_OVERRIDE, data);
      if (core_side)
        check(data == 0, $sformatf("FREQ_OVERRIDE %08h after a core reset", data));
      cycles(10);
    end
    $display("CHECK %0d %s resets swept across writes and reads: %0d transfers completed, %0d ended with an error or were abandoned",
             steps, pick(core_side && apb_side, "core and APB", pick(core_side, "core", "APB")), completed, errors);
  endtask

  task automatic test_reset_core();
    int unsigned data;
    int outcome;
    traffic_run();
    cycles(1500);
    core_reset_pulse(core_reset_minimum);
    apb_transfer(0, ID, 0, data, outcome);
    check(outcome == 1 || data == 32'h53540001, "first access after a core reset");
    $display("CHECK core reset in mid-traffic at %0.3f ns, first access %s", core_reset_minimum,
             pick(outcome == 0, "completed", "ended with apb_pslverr"));
    cycles(800);
    reset_sweep(1, 0, 80);
    cycles(300);
  endtask

  task automatic test_reset_apb();
    int unsigned data;
    int outcome;
    traffic_run();
    cycles(1000);

    // a pending interrupt that must show again after each APB reset
    idle_write(IRQ_ENABLE, 7);
    idle_write(CAPTURE_CONTROL, 1);
    traffic = 1;
    cycles(400);
    check(apb_irq === 1, "capture done did not raise apb_irq");
    apb_reset_pulse(apb_reset_minimum);
    read_expect(IRQ_STATUS, 4, "IRQ_STATUS after an APB reset");
    #40.0;
    check(apb_irq === 1, "apb_irq did not show the pending interrupt again after an APB reset");
    $display("CHECK APB reset in mid-traffic: registers and the pending interrupt kept");

    // an access that starts during an APB reset is answered after it
    fork
      apb_reset_pulse(apb_reset_minimum);
      begin
        #7.0;
        apb_transfer(0, IRQ_ENABLE, 0, data, outcome);
      end
    join
    check(outcome == 0 && data == 7, $sformatf("access started during an APB reset: outcome %0d, data %08h", outcome, data));
    check($realtime > apb_release_time, "access started during an APB reset was answered before the reset ended");
    $display("CHECK an access started during an APB reset was answered after it, with its data");
    reset_sweep(0, 1, 60);
    cycles(200);
    shift_mode_reset();
  endtask

  // Holds off until clk_core and clk_apb are both low, so that the root multiplexers switch without an edge
  task automatic clocks_low();
    @(negedge clk_apb);
    @(negedge clk_core);
    #0.1;
  endtask

  // In shift mode both roots take scan_clk, which stays low here, and the synchronized resets
  // are held inactive. An APB reset then clears the APB reset synchronizer, which has no edge to
  // release on until functional mode returns. It then asserts the APB reset, so the pending
  // interrupt leaves apb_irq for a few clk_apb cycles and shows again.
  task automatic shift_mode_reset();
    int unsigned data;
    int low_cycles;
    int high_cycles;
    quiesce();
    #40.0;
    check(apb_irq === 1, "apb_irq low before shift mode with the capture interrupt pending");
    apb_compare = 0;
    clocks_low();
    scan_en = 1;
    scan_mode = 1;
    #20.0;
    apb_reset_pulse(apb_reset_minimum);
    #40.0;
    check(apb_irq === 1, "apb_irq fell in shift mode, where the APB reset is held inactive");
    clocks_low();
    scan_mode = 0;
    scan_en = 0;
    apb_release_time = $realtime;
    low_cycles = 0;
    high_cycles = 0;
    repeat (10) begin
      @(negedge clk_apb);
      if (apb_irq === 0)
        low_cycles++;
      else if (low_cycles > 0)
        high_cycles++;
    end
    check(low_cycles > 0, "apb_irq stayed high after shift mode, so the APB reset synchronizer released in shift mode");
    if (low_cycles > 0)
      check(high_cycles > 0, "the pending interrupt did not show again after the APB reset that followed shift mode");
    apb_compare = 1;
    apb_read(IRQ_STATUS, data);
    check(data[2], $sformatf("IRQ_STATUS %08h after an APB reset in shift mode, capture done lost", data));
    read_expect(IRQ_ENABLE, 7, "IRQ_ENABLE after an APB reset in shift mode");
    $display("CHECK APB reset in shift mode with scan_clk stopped: held inactive, applied for %0d clk_apb cycles once functional mode returned",
             low_cycles);
  endtask

  task automatic test_reset_both();
    int unsigned data;
    int unsigned word;
    int outcome;
    start_run();

    // first access to each memory after both resets from the start state
    apb_write(REFERENCE + 8 * 7, 32'h1234_5678);
    apb_write(REFERENCE + 8 * 7 + 4, 32'h9ABC_DEF0);
    read_expect(REFERENCE + 8 * 7, 32'h1234_5678, "reference bank after both resets");
    apb_write(TAP_TABLE + 4 * 9, 32'h0A14_1E28);
    read_expect(TAP_TABLE + 4 * 9, 32'h0A14_1E28, "tap table after both resets");
    load_tap_tables(64);
    traffic = 1;
    cycles(1500);
    idle_write(CAPTURE_CONTROL, 1);
    traffic = 1;
    cycles(400);
    $display("CHECK first accesses to a reference bank and a tap table after both resets, capture filled");

    // both resets together, in each order and overlap, then every memory at once
    for (int n = 0; n < 8; n++) begin
      fork
        begin
          #((n % 4) * 3.7);
          core_reset_pulse(core_reset_minimum);
        end
        begin
          #(((n + 2) % 4) * 3.1);
          apb_reset_pulse(apb_reset_minimum);
        end
      join
      apb_transfer(0, TAP_TABLE + 32'h400 * (n % 4) + 4 * n, 0, data, outcome);
      apb_transfer(0, REFERENCE + 8 * 7, 0, data, outcome);
      #30.0;
      read_expect(REFERENCE + 8 * 7 + 4, 32'h9ABC_DEF0, "reference bank after both resets");
      read_expect(TAP_TABLE + 32'h400 * (n % 4) + 4 * n, lagrange_word(n, 64), "tap table after both resets");
      apb_read(CAPTURE + 8 * n, data);
      read_expect(IRQ_ENABLE, 1, "IRQ_ENABLE after both resets");
      cycles(100);
    end
    $display("CHECK 8 resets of both domains at minimum length in each order, first accesses to every memory");
    reset_sweep(1, 1, 24);
  endtask

  // APB ERRORS AND REGISTERS
  task automatic test_apb_errors();
    int unsigned data;
    int outcome;
    int unsigned bad[$];
    int unsigned read_only[$];
    start_run();

    // reset values
    read_expect(ID, 32'h53540001, "ID");
    read_expect(CONTROL, 0, "CONTROL reset");
    read_expect(LOOP_GAIN, 32'h402, "LOOP_GAIN reset");
    read_expect(FREQ_OVERRIDE, 0, "FREQ_OVERRIDE reset");
    for (int r = 0; r < 4; r++)
      read_expect(SKEW_XI + 4 * r, 0, "SKEW reset");
    read_expect(PHASE, 0, "PHASE reset");
    read_expect(FREQUENCY, 0, "FREQUENCY reset");
    read_expect(SLIP_COUNT, 0, "SLIP_COUNT reset");
    read_expect(IRQ_STATUS, 0, "IRQ_STATUS reset");
    read_expect(IRQ_ENABLE, 1, "IRQ_ENABLE reset");
    read_expect(TRAIN_CONTROL, 32'hE400, "TRAIN_CONTROL reset");
    read_expect(TRAIN_STATUS, 0, "TRAIN_STATUS reset");
    for (int r = 0; r < 4; r++)
      read_expect(TRAIN_PEAK + 4 * r, 0, "TRAIN_PEAK reset");
    read_expect(CAPTURE_CONTROL, 0, "CAPTURE_CONTROL reset");
    read_expect(ACCUMULATOR + 32'h80 * 3 + 4 * 31, 0, "ACCUMULATOR reset");
    $display("CHECK reset values of every register");

    // unmapped and misaligned addresses, and writes to read-only locations
    bad = '{32'h034, 32'h038, 32'h03C, 32'h058, 32'h05C, 32'h064, 32'h7FC, 32'hA00, 32'hFFC,
            32'h3800, 32'h3FFC, 32'h001, 32'h002, 32'h1003, 32'h2006, 32'h0803};
    foreach (bad[i]) begin
      apb_transfer(0, bad[i], 0, data, outcome);
      check(outcome == 1, $sformatf("read of %04h did not fail", bad[i]));
      apb_transfer(1, bad[i], 32'hFFFF_FFFF, data, outcome);
      check(outcome == 1, $sformatf("write of %04h did not fail", bad[i]));
    end
    read_only = '{ID, PHASE, FREQUENCY, TRAIN_STATUS, TRAIN_PEAK, TRAIN_PEAK + 12, ACCUMULATOR,
                  ACCUMULATOR + 32'h1FC, CAPTURE, CAPTURE + 32'h7FC};
    foreach (read_only[i]) begin
      apb_transfer(1, read_only[i], 32'h5A5A_5A5A, data, outcome);
      check(outcome == 1, $sformatf("write of read-only %04h did not fail", read_only[i]));
    end
    read_expect(ID, 32'h53540001, "ID after a write");
    read_expect(PHASE, 0, "PHASE after a write");
    $display("CHECK %0d unmapped or misaligned addresses and %0d read-only writes gave apb_pslverr without effect",
             bad.size(), read_only.size());

    // read-write fields and reserved bits
    apb_write(LOOP_GAIN, 32'hFFFF_FFFF);
    read_expect(LOOP_GAIN, 32'h0F0F, "LOOP_GAIN fields");
    apb_write(FREQ_OVERRIDE, 32'hFFFF_8001);
    read_expect(FREQ_OVERRIDE, 32'h8001, "FREQ_OVERRIDE fields");
    for (int r = 0; r < 4; r++) begin
      apb_write(SKEW_XI + 4 * r, 32'hFFFF_FE00 | (r * 37));
      read_expect(SKEW_XI + 4 * r, 32'h200 | (r * 37), "SKEW fields");
    end
    apb_write(IRQ_ENABLE, 32'hFFFF_FFF8);
    read_expect(IRQ_ENABLE, 0, "IRQ_ENABLE fields");
    apb_write(TRAIN_CONTROL, 32'h7FFF_FFFF);
    read_expect(TRAIN_CONTROL, 32'hFF3F, "TRAIN_CONTROL fields");
    apb_write(CONTROL, 32'hFFFF_FFFD);
    read_expect(CONTROL, 1, "CONTROL fields");
    apb_write(IRQ_STATUS, 32'hFFFF_FFFF);
    read_expect(IRQ_STATUS, 0, "IRQ_STATUS after a write of ones");
    $display("CHECK read-write fields keep their bits and reserved bits read zero");

    // restore, then the interrupt paths with discards
    for (int r = 0; r < 4; r++)
      apb_write(SKEW_XI + 4 * r, 0);
    apb_write(LOOP_GAIN, 32'h402);
    apb_write(TRAIN_CONTROL, 32'hE400);
    load_tap_tables(64);
    idle_write(FREQ_OVERRIDE, -STEP_MAX);
    idle_write(CONTROL, 1);
    traffic = 1;
    cycles(200);
    check(apb_irq === 0, "apb_irq high with every enable off");
    apb_read(IRQ_STATUS, data);
    check(data == 1, $sformatf("IRQ_STATUS %08h after discards", data));
    apb_write(IRQ_ENABLE, 1);
    #40.0;
    check(apb_irq === 1, "apb_irq low with a discard pending and enabled");
    for (int n = 0; n < 6; n++) begin
      apb_write(IRQ_STATUS, 1);
      apb_read(IRQ_STATUS, data);
      apb_write(SLIP_COUNT, 0);
      apb_read(SLIP_COUNT, data);
      cycles($urandom_range(40));
    end
    apb_transfer(0, 32'h034, 0, data, outcome);
    check(outcome == 1, "an unmapped read in traffic did not fail");
    $display("CHECK interrupt enable and status in traffic with discards, SLIP_COUNT clears, errors in traffic");
    cycles(100);
  endtask
