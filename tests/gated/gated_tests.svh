  // COMMON STEPS
  // Open loop at a step of 0 holds the phase at 0, so each rail reads the address of its own skew.
  localparam int HOLD_SKEW[4] = '{37, 101, 165, 229};

  function automatic int unsigned table_address(int rail, int address);
    return TAP_TABLE + 32'h400 * rail + 4 * (address & 255);
  endfunction

  task automatic hold_run(int skew_xi, int skew_xq, int skew_yi, int skew_yq);
    start_run();
    read_expect(ID, IDENTIFIER, "ID after both resets");
    load_tap_tables();
    idle_write(SKEW_XI, skew_xi);
    idle_write(SKEW_XI + 4, skew_xq);
    idle_write(SKEW_XI + 8, skew_yi);
    idle_write(SKEW_XI + 12, skew_yq);
    idle_write(FREQ_OVERRIDE, 0);
    idle_write(CONTROL, 1);
    traffic = 1;
    cycles(200);
  endtask

  function automatic longint table_reads();
    longint total;
    total = 0;
    for (int r = 0; r < gated_probe_pkg::TABLES; r++)
      total += gated_probe_pkg::read_edges[r];
    return total;
  endfunction

  // WRITE AT THE HELD ADDRESS
  // The output still holds the word of the last read, so the next word of the rail must read again.
  task automatic test_write_held();
    hold_run(HOLD_SKEW[0], HOLD_SKEW[1], HOLD_SKEW[2], HOLD_SKEW[3]);
    for (int r = 0; r < 4; r++) begin
      int unsigned address;
      int unsigned stored;
      int unsigned other;
      address = table_address(r, HOLD_SKEW[r]);
      stored = table_word(r, HOLD_SKEW[r]);
      other = table_word(r, HOLD_SKEW[r], 40);
      check(other != stored, "the new word equals the stored one");
      apb_write(address, other);
      cycles(60);
      read_expect(address, other, $sformatf("table %0d word %0d after a write in traffic", r, HOLD_SKEW[r]));
      cycles(30);
      apb_write(address, stored);
      cycles(60);
      $display("CHECK tap table %0d: new word written at held address %0d in traffic and written back, output matched",
               r, HOLD_SKEW[r]);
    end

    // every table written at its held address, one write after another
    for (int r = 0; r < 4; r++)
      apb_write(table_address(r, HOLD_SKEW[r]), table_word(r, HOLD_SKEW[r], 48));
    cycles(80);
    for (int r = 0; r < 4; r++)
      apb_write(table_address(r, HOLD_SKEW[r]), table_word(r, HOLD_SKEW[r]));
    cycles(80);
    $display("CHECK four tables written at their held addresses back to back, output matched");
  endtask

  // READ OF ANOTHER ADDRESS
  // The read leaves the other address's word on the output, and the rail must read its own again.
  task automatic test_read_other();
    int unsigned data;
    hold_run(HOLD_SKEW[0], HOLD_SKEW[1], HOLD_SKEW[2], HOLD_SKEW[3]);
    for (int r = 0; r < 4; r++) begin
      int held;
      held = HOLD_SKEW[r];
      for (int k = 0; k < 3; k++) begin
        int other;
        other = held + (k == 0 ? 1 : k == 1 ? 128 : 255);
        apb_read(table_address(r, other), data);
        check(data == table_word(r, other & 255), $sformatf("table %0d word %0d reads %08h", r, other & 255, data));
        cycles(30);
      end
      read_expect(table_address(r, held), table_word(r, held), $sformatf("table %0d held word", r));
      cycles(30);

      // a write elsewhere leaves the last read's word, which is the held one
      apb_write(table_address(r, held + 2), table_word(r, held + 2));
      cycles(30);
      $display("CHECK tap table %0d: reads of three other addresses, the held one and a write elsewhere at held address %0d, output matched",
               r, held);
    end

    // another table's read changes nothing on this one
    apb_read(table_address(1, HOLD_SKEW[0]), data);
    cycles(40);
    $display("CHECK a read of table 1 at table 0's held address, output matched");
  endtask

  // CORE RESET WHILE THE ADDRESS HOLDS
  task automatic test_reset_hold();
    int unsigned data;
    int outcome;
    hold_run(HOLD_SKEW[0], HOLD_SKEW[1], HOLD_SKEW[2], HOLD_SKEW[3]);
    cycles(300);

    // The skews reset to 0, so after the reset each rail reads address 0 in closed loop at a step of 0.
    core_reset_pulse();
    apb_transfer(0, ID, 0, data, outcome);
    check(outcome == 1 || data == IDENTIFIER, $sformatf("first access after a core reset read %08h", data));
    cycles(200);
    $display("CHECK core reset while every rail held its address, first access %s, first words at address 0 matched",
             pick(outcome == 0, "completed", "ended with apb_pslverr"));

    // back to the held addresses, which the tables last read before the reset
    quiesce();
    idle_write(FREQ_OVERRIDE, 0);
    idle_write(CONTROL, 1);
    for (int r = 0; r < 4; r++)
      idle_write(SKEW_XI + 4 * r, HOLD_SKEW[r]);
    traffic = 1;
    cycles(200);
    $display("CHECK rails back at the addresses held before the reset, output matched");

    // a reset right after each table's output was left with another address's word
    for (int r = 0; r < 4; r++)
      apb_read(table_address(r, HOLD_SKEW[r] + 7), data);
    core_reset_pulse();
    apb_transfer(0, table_address(0, 7), 0, data, outcome);
    check(outcome == 1 || data == table_word(0, 7), $sformatf("first access after a core reset read %08h", data));
    cycles(100);
    quiesce();
    idle_write(CONTROL, 1);
    for (int r = 0; r < 4; r++)
      idle_write(SKEW_XI + 4 * r, HOLD_SKEW[r]);
    traffic = 1;
    cycles(200);
    $display("CHECK core reset after reads of other addresses, first words after it and at the held addresses matched");

    // a reset that ends with the rails at the address held before it
    quiesce();
    for (int r = 0; r < 4; r++)
      idle_write(SKEW_XI + 4 * r, 0);
    traffic = 1;
    cycles(100);
    apb_write(table_address(2, 0), table_word(2, 0, 40));
    core_reset_pulse();
    apb_transfer(0, ID, 0, data, outcome);
    check(outcome == 1 || data == IDENTIFIER, $sformatf("first access after a core reset read %08h", data));
    cycles(150);
    apb_write(table_address(2, 0), table_word(2, 0));
    cycles(100);
    $display("CHECK core reset after a write at the held address 0, which the rails read again after it, output matched");
  endtask

  // STEPS AND SLIPS
  task automatic wait_slip(int inserts, int discards, int limit);
    int waited;
    waited = 0;
    while ((lead().insert_count < inserts || lead().discard_count < discards) && waited < limit) begin
      cycles(1);
      waited++;
    end
    check(waited < limit, $sformatf("no slip within %0d cycles", limit));
  endtask

  // Runs at the largest step until the phase is near the wrap, then crosses it slowly
  task automatic slip_slowly(int direction);
    int limit;
    quiesce();
    idle_write(FREQ_OVERRIDE, direction > 0 ? STEP_MAX : -STEP_MAX);
    traffic = 1;
    limit = 0;
    while ((direction > 0 ? lead().phase < (1 << 21) - 6 * STEP_MAX : lead().phase > -(1 << 21) + 6 * STEP_MAX) &&
           limit < 400) begin
      cycles(1);
      limit++;
    end
    quiesce();
    idle_write(FREQ_OVERRIDE, direction > 0 ? 256 : -256);
    traffic = 1;
  endtask

  task automatic test_steps();
    longint reads_before;
    longint edges_before;
    hold_run(50, 50, 50, 50);

    // a long hold takes no read
    reads_before = table_reads();
    cycles(2000);
    check(table_reads() == reads_before, $sformatf("%0d table reads during a hold of 2000 cycles", table_reads() - reads_before));
    $display("CHECK hold of 2000 words at address 50: no table read, output matched");

    // one table step at a time, up and then down
    for (int k = 0; k < 2; k++) begin
      int step;
      step = k == 0 ? 8 : -8;
      quiesce();
      idle_write(FREQ_OVERRIDE, step);
      traffic = 1;
      reads_before = table_reads();
      cycles(1300);
      $display("CHECK phase step %0d: %0d table reads over 1300 words, address now %0d, output matched",
               step, table_reads() - reads_before, lead().a2_address[0]);
    end

    // each rail leaves the address that the others keep, and comes back
    quiesce();
    idle_write(FREQ_OVERRIDE, 0);
    for (int r = 0; r < 4; r++)
      idle_write(SKEW_XI + 4 * r, 50);
    traffic = 1;
    cycles(50);
    for (int r = 0; r < 4; r++) begin
      for (int k = 0; k < 3; k++) begin
        apb_write(SKEW_XI + 4 * r, k == 0 ? 51 : k == 1 ? 49 : 50);
        cycles(40);
      end
    end
    $display("CHECK each rail stepped one address up and down from the address that the other three hold, output matched");

    // slips cross the wrap, where the address steps by one and the offset by two
    slip_slowly(1);
    wait_slip(1, 0, 1200);
    cycles(100);
    slip_slowly(-1);
    wait_slip(1, 1, 2400);
    cycles(100);
    $display("CHECK an insert and a discard crossed slowly, output matched");

    // closed loop, whose phase wanders across table steps in both directions
    quiesce();
    idle_write(CONTROL, 2);
    traffic = 1;
    cycles(1000);
    reads_before = table_reads();
    edges_before = core_edges;
    cycles(3000);
    $display("CHECK closed loop for 4000 words at 0 ppm, output matched, %0.1f table reads per 1000 cycles over the four tables",
             1000.0 * (table_reads() - reads_before) / (core_edges - edges_before));
  endtask

  // TRAINING AND CAPTURE
  longint unsigned reference_word[2][4];

  function automatic longint macro_edges(int slot);
    return gated_probe_pkg::clock_edges[slot];
  endfunction

  task automatic test_training_capture();
    int unsigned data;
    longint edges_before[gated_probe_pkg::SLOTS];
    int polls;
    int inserts_before;
    start_run();
    read_expect(ID, IDENTIFIER, "ID after both resets");
    load_tap_tables();
    for (int p = 0; p < 2; p++)
      for (int w = 0; w < 4; w++) begin
        reference_word[p][w] = {$urandom, $urandom};
        idle_write(REFERENCE + 32'h800 * p + 8 * (4 * 9 + w), reference_word[p][w][31:0]);
        idle_write(REFERENCE + 32'h800 * p + 8 * (4 * 9 + w) + 4, reference_word[p][w][63:32]);
      end
    traffic = 1;
    cycles(1500);

    // long idle: no word and no access, so no macro takes an edge
    quiesce();
    cycles(20);
    foreach (edges_before[s])
      edges_before[s] = macro_edges(s);
    cycles(3000);
    for (int s = 0; s < gated_probe_pkg::SLOTS; s++)
      check(macro_edges(s) == edges_before[s], $sformatf("%s took %0d edges in an idle of 3000 cycles",
                                                         gated_probe_pkg::SLOT_NAME[s], macro_edges(s) - edges_before[s]));
    $display("CHECK idle of 3000 cycles: none of the eight macros took an edge");

    // training armed with capture after the idle
    foreach (edges_before[s])
      edges_before[s] = macro_edges(s);
    leaf.training_armed = 1;
    leaf.training_start = leaf.generated + 12;
    for (int p = 0; p < 2; p++)
      for (int w = 0; w < 4; w++)
        leaf.training_word[p][w] = reference_word[p][w];
    idle_write(TRAIN_CONTROL, 32'hC000_E400 | 9);
    traffic = 1;
    polls = 0;
    do begin
      apb_read(TRAIN_STATUS, data);
      polls++;
    end while (!data[1] && polls < 200);
    check(data[1], "training never reported done");
    leaf.training_armed = 0;
    for (int r = 0; r < 4; r++)
      apb_read(TRAIN_PEAK + 4 * r, data);
    for (int p = 0; p < 2; p++)
      check(macro_edges(4 + p) > edges_before[4 + p],
            $sformatf("reference bank %0d took no edge in a training run", p));
    $display("CHECK training after the idle: reference banks took %0d and %0d edges, peaks matched",
             macro_edges(4) - edges_before[4], macro_edges(5) - edges_before[5]);

    polls = 0;
    do begin
      apb_read(CAPTURE_CONTROL, data);
      polls++;
    end while (!data[1] && polls < 200);
    check(data[1] && data[3], $sformatf("CAPTURE_CONTROL %08h after a capture armed from training", data));
    for (int p = 0; p < 2; p++)
      check(macro_edges(6 + p) - edges_before[6 + p] == 128,
            $sformatf("capture buffer %0d took %0d edges for its 128 words", p, macro_edges(6 + p) - edges_before[6 + p]));
    $display("CHECK capture from training: buffers took %0d and %0d edges",
             macro_edges(6) - edges_before[6], macro_edges(7) - edges_before[7]);

    // capture and reference reads over APB, each one edge of its own macro
    quiesce();
    cycles(20);
    foreach (edges_before[s])
      edges_before[s] = macro_edges(s);
    for (int m = 0; m < 128; m += 17)
      for (int h = 0; h < 2; h++) begin
        apb_read(CAPTURE + 8 * m + 4 * h, data);
        apb_read(CAPTURE + 32'h400 + 8 * m + 4 * h, data);
      end
    apb_read(REFERENCE + 32'h800 + 8 * (4 * 9 + 2) + 4, data);
    check(data == reference_word[1][2][63:32], $sformatf("reference word read back %08h", data));
    for (int p = 0; p < 2; p++)
      check(macro_edges(6 + p) - edges_before[6 + p] == 16,
            $sformatf("capture buffer %0d took %0d edges for 16 reads", p, macro_edges(6 + p) - edges_before[6 + p]));
    check(macro_edges(4) == edges_before[4] && macro_edges(5) == edges_before[5] + 1,
          $sformatf("reference banks took %0d and %0d edges for one read of bank 1",
                    macro_edges(4) - edges_before[4], macro_edges(5) - edges_before[5]));
    $display("CHECK 32 capture reads and a reference read: one edge of their own macro each, words matched");

    // Counted from an insert word. Inserts come at least 64 words apart, so the next one carries symbol 127,
    // where a reference word ends on a word of one symbol.
    idle_write(FREQ_OVERRIDE, STEP_MAX);
    idle_write(CONTROL, 1);
    traffic = 1;
    while (lead().phase < (1 << 21) - 4 * STEP_MAX)
      cycles(1);
    quiesce();
    while (lead().phase + STEP_MAX < (1 << 21)) begin
      traffic = 1;
      cycles(1);
      quiesce();
    end
    inserts_before = lead().insert_count;
    idle_write(TRAIN_CONTROL, 32'h8000_E400 | 9);
    traffic = 1;
    polls = 0;
    do begin
      apb_read(TRAIN_STATUS, data);
      polls++;
    end while (!data[1] && polls < 200);
    check(data[1], "training never reported done");
    check(lead().insert_count - inserts_before >= 2, "fewer than two inserts in the training block");
    for (int r = 0; r < 4; r++)
      apb_read(TRAIN_PEAK + 4 * r, data);
    for (int r = 0; r < 4; r++)
      for (int b = 0; b < 32; b += 5)
        apb_read(ACCUMULATOR + 32'h80 * r + 4 * b, data);
    $display("CHECK training counted from an insert word, with the next insert at symbol 127: peaks and accumulators matched");
  endtask

  // HANDSHAKE
  // clk_core runs at exactly three times clk_apb, with its edges midway between those of clk_apb. A transfer
  // set up right after the one before then waits one clk_apb cycle for the four-phase return to zero and no
  // more: the request falls at the completing edge, and the core side drops its acknowledge at its first
  // edge after its synchronizer shows the request low, before the next clk_apb edge. An acknowledge that
  // falls later costs a second cycle, which the nominal clocks hide.
  task automatic test_handshake();
    int unsigned data;
    int outcome;
    int from_idle[2];
    int taken;
    start_run();
    cycles(40);

    from_idle = '{-1, -1};
    for (int n = 0; n < 6; n++) begin
      bit write;
      write = n % 2;
      repeat (6) @(negedge clk_apb);
      apb_transfer(write, write ? FREQ_OVERRIDE : ID, 32'h80 + n, data, outcome);
      taken = finish_edge - setup_edge;
      if (from_idle[write] < 0)
        from_idle[write] = taken;
      check(taken == from_idle[write], $sformatf("%ss from idle took %0d and %0d clk_apb cycles",
                                                 pick(write, "write", "read"), from_idle[write], taken));
    end

    for (int n = 0; n < 8; n++) begin
      bit write;
      write = n % 2;
      apb_transfer(write, write ? FREQ_OVERRIDE : ID, 32'h100 + n, data, outcome, 0, n > 0, n < 7);
      taken = finish_edge - setup_edge;
      if (n > 0)
        check(taken == from_idle[write] + 1,
              $sformatf("%s %0d, set up right after the transfer before it, took %0d clk_apb cycles against %0d from idle",
                        pick(write, "write", "read"), n, taken, from_idle[write]));
    end
    read_expect(FREQ_OVERRIDE, 32'h107, "FREQ_OVERRIDE after the chained writes");
    $display("CHECK a read from idle took %0d clk_apb cycles and a write %0d, each one more when set up right after the transfer before",
             from_idle[0], from_idle[1]);
  endtask
