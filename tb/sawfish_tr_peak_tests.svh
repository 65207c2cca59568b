  // PEAK SEARCH
  // With constant samples every even bin of a rail holds S y0 and every odd bin S y1, where S is the sum
  // of the rail's 128 reference symbols. The levels and sums below are chosen so that bit 12 of the
  // negated value alone decides between bins 0 and 1: -5120 wins over +4608, and +4000 over -3600.
  localparam int PEAK_LEAF = 21;
  localparam int PEAK_SUM[2] = '{-128, 100};   // components 0 and 2, components 1 and 3
  localparam int PEAK_LEVEL[2] = '{20, -18};    // on time, midpoint

  function automatic longint unsigned peak_reference_word(int w);
    // every I symbol -1, and the Q symbols 0 to 13
    return w == 0 ? 64'h5555_5555_5FFF_FFFF : 64'h5555_5555_5555_5555;
  endfunction

  task automatic test_peak_search();
    int unsigned data;
    int unsigned selection[2];

    // This test runs after training in the same simulation. Both resets clear the open loop and the
    // interrupts that training leaves. The tap tables and reference banks keep their words, and only
    // tap word 0 and leaf 21, both written below, are read.
    start_run();

    // phase held at zero, so only tap word 0 is read
    idle_write(FREQ_OVERRIDE, 0);
    idle_write(CONTROL, 3);
    for (int r = 0; r < 4; r++)
      idle_write(TAP_TABLE + 32'h400 * r, lagrange_word(0, 64));
    for (int p = 0; p < 2; p++)
      for (int w = 0; w < 4; w++) begin
        longint unsigned word;
        word = peak_reference_word(w);
        idle_write(REFERENCE + 32'h800 * p + 8 * (4 * PEAK_LEAF + w), word[31:0]);
        idle_write(REFERENCE + 32'h800 * p + 8 * (4 * PEAK_LEAF + w) + 4, word[63:32]);
      end

    // fill the window with the pattern
    pattern_level[0] = PEAK_LEVEL[0];
    pattern_level[1] = PEAK_LEVEL[1];
    pattern_on = 1;
    traffic = 1;
    cycles(30);

    // own components, then each rail's partner
    selection[0] = 32'hE400;
    selection[1] = 32'hB100;
    foreach (selection[k]) begin
      quiesce();
      idle_write(TRAIN_CONTROL, 32'h8000_0000 | selection[k] | PEAK_LEAF);
      traffic = 1;
      do
        apb_read(TRAIN_STATUS, data);
      while (!data[1]);
      check(data[2:0] == 3'b010, $sformatf("TRAIN_STATUS %08h after a block of constant samples", data));
      for (int r = 0; r < 4; r++) begin
        int component;
        int even;
        int odd;
        component = (selection[k] >> (8 + 2 * r)) & 3;
        even = PEAK_SUM[component % 2] * 2 * PEAK_LEVEL[0];
        odd = PEAK_SUM[component % 2] * 2 * PEAK_LEVEL[1];
        read_expect(ACCUMULATOR + 32'h80 * r, even, $sformatf("rail %0d bin 0", r));
        read_expect(ACCUMULATOR + 32'h80 * r + 4, odd, $sformatf("rail %0d bin 1", r));
        read_expect(TRAIN_PEAK + 4 * r, (even & 32'hFFFF) << 16,
                    $sformatf("rail %0d peak of %0d against %0d", r, even, odd));
      end
    end
    pattern_on = 0;
    $display("CHECK peak search on every rail: -5120 beats +4608 and +4000 beats -3600, bin 0 and its value reported");
  endtask
