  // COUNTS
  // Each test counts the hazards that it reached and fails where one stays under its least number.
  localparam int GAP_LONGEST = 16;
  int reached[string];
  int reached_by_length[string][int];

  function automatic void count(string what);
    if (!reached.exists(what))
      reached[what] = 0;
    reached[what]++;
  endfunction

  function automatic int counted(string what);
    return reached.exists(what) ? reached[what] : 0;
  endfunction

  function automatic void count_length(string what, int g);
    if (!reached_by_length.exists(what) || !reached_by_length[what].exists(g))
      reached_by_length[what][g] = 0;
    reached_by_length[what][g]++;
  endfunction

  task automatic require(string what, int least);
    check(counted(what) >= least, $sformatf("%s reached %0d times, at least %0d expected", what, counted(what), least));
  endtask

  task automatic report_reached();
    foreach (reached[what])
      $display("REACHED %s: %0d", what, reached[what]);
  endtask

  // One line for the counts of every gap length
  task automatic require_lengths(string what, int least);
    string line;
    int lowest;
    line = "";
    lowest = 1 << 30;
    for (int g = 1; g <= GAP_LONGEST; g++) begin
      int n;
      n = reached_by_length.exists(what) && reached_by_length[what].exists(g) ? reached_by_length[what][g] : 0;
      line = {line, $sformatf(" %0d", n)};
      if (n < lowest)
        lowest = n;
    end
    $display("REACHED %s 1 to %0d:%s", what, GAP_LONGEST, line);
    check(lowest >= least, $sformatf("%s: a gap length reached %0d times, at least %0d expected", what, lowest, least));
  endtask

  // PLACEMENT
  // Set by a test around an access whose words it places once the access's edge is known
  bit placing_steal = 0;
  bit placing_write = 0;
  bit placing_read = 0;
  bit placing_slip = 0;
  bit placing_status = 0;

  task automatic access_planned(access_kind_t kind, int unsigned address, int unsigned data);
    if (placing_steal && (kind == ACCESS_TAP_READ || kind == ACCESS_TAP_WRITE))
      place_steal(address, kind == ACCESS_TAP_WRITE);
    if (placing_read && kind == ACCESS_REGISTER_READ)
      place_read_words();
    if (placing_status && kind == ACCESS_REGISTER_READ)
      place_slip_word();
    if (placing_write && kind == ACCESS_REGISTER_WRITE)
      watch_write(address, data);
    if (placing_slip && kind == ACCESS_REGISTER_WRITE)
      place_slip_word();
  endtask

  task automatic place_after(longint first, string what);
    if (first <= decided_edge)
      fail($sformatf("%s placed from edge %0d, but edge %0d is already driven", what, first, decided_edge));
  endtask

  // COMMON STEPS
  task automatic set_skews(int xi, int xq, int yi, int yq);
    idle_write(SKEW_XI, xi & 1023);
    idle_write(SKEW_XI + 4, xq & 1023);
    idle_write(SKEW_XI + 8, yi & 1023);
    idle_write(SKEW_XI + 12, yq & 1023);
  endtask

  task automatic open_loop(int step);
    idle_write(FREQ_OVERRIDE, step & 32'hFFFF);
    idle_write(CONTROL, 1);
  endtask

  // With the loop open, the count of words from the next one not yet driven up to the one that slips, or 0
  // while a word already taken or driven slips
  function automatic int words_to_slip();
    sawfish_tr_model m;
    int step;
    int phase;
    int pending;
    m = lead();
    step = m.loop_open ? m.freq_override : m.loop_step;
    phase = m.phase;
    pending = m.in_valid + valid_applied;
    for (int n = 1 - pending; n < 4096; n++) begin
      phase = phase + step;
      if (phase >= (1 << 21) || phase < -(1 << 21))
        return n < 1 ? 0 : n;
    end
    return 4096;
  endfunction

  task automatic wait_slip_ahead(int words);
    int waited;
    traffic = TRAFFIC_ON;
    waited = 0;
    while (words_to_slip() != words) begin
      cycles(1);
      waited++;
      if (waited > 400)
        fail($sformatf("no slip %0d words ahead within 400 cycles", words));
    end
  endtask

  // WATCHES
  // A test asks for the state at a later edge, and the edge hook hands it to the classifier then.
  typedef enum int {WATCH_STEAL, WATCH_WRITE, WATCH_SLIP} watch_kind_t;
  typedef struct {
    longint edge_number;
    watch_kind_t kind;
    int rail;
    int unsigned address;
    int unsigned data;
    int unsigned previous;
    bit write;
    int write_kind;
    string label;
  } watch_t;
  watch_t watches[$];
  bit classify_slips = 0;

  function automatic void edge_watch(longint n);
    for (int i = watches.size() - 1; i >= 0; i--)
      if (watches[i].edge_number == n) begin
        case (watches[i].kind)
          WATCH_STEAL: classify_steal(watches[i]);
          WATCH_WRITE: classify_write(watches[i]);
          WATCH_SLIP: classify_slip(watches[i]);
        endcase
        watches.delete(i);
      end
    if (classify_slips)
      classify_gaps(n);
  endfunction

  // GAPS AND SLIPS
  // Looked at 20 edges late, when the gap after the word is known: each slip word with the gap before it
  // and after it, and each first word after a gap whose NCO step changed during the gap.
  function automatic void classify_gaps(longint n);
    longint word;
    snapshot_t nco;
    word = n - 20;
    if (word < 30)
      return;
    nco = at(word + 1);
    if (nco.insert || nco.discard) begin
      int gap_ahead;
      int gap_behind;
      string kind;
      kind = pick(nco.insert, "insert", "discard");
      gap_ahead = gap_before(word);
      gap_behind = 0;
      while (gap_behind < 19 && !at(word + 1 + gap_behind).valid)
        gap_behind++;
      if (gap_ahead >= 1 && gap_ahead <= GAP_LONGEST)
        count_length($sformatf("%s word after a gap of", kind), gap_ahead);
      if (gap_behind >= 1 && gap_behind <= GAP_LONGEST)
        count_length($sformatf("%s word before a gap of", kind), gap_behind);
      if (!lead().loop_open)
        count("slip in closed loop");
    end
    if (nco.nco_valid && !lead().loop_open) begin
      int gap_ahead;
      gap_ahead = gap_before(word);
      if (gap_ahead >= 1 && gap_ahead <= GAP_LONGEST && at(word + 1).step_used != at(word - gap_ahead).step_used)
        count_length("closed-loop step changed across a gap of", gap_ahead);
    end
  endfunction

  // A slip word and a gap of g edges: just before it (side 0), just after it (1), on both sides (2), or a
  // number of words away (3, from 13 before to 14 after, in turn).
  int distance_turn = 0;

  task automatic slip_with_gap(int g, int side);
    int leading;
    int position;
    longint edge_number;
    leading = $urandom_range(6, 1);
    position = 0;
    if (side == 3) begin
      position = distance_turn % 26 - 13;
      if (position >= -1)
        position += 3;
      distance_turn++;
      leading = 14;
    end
    wait_slip_ahead(leading + 1);
    edge_number = decided_edge + 1;
    place_after(edge_number, "slip pattern");
    for (int w = -leading; w <= 16; w++) begin
      if ((side == 0 || side == 2) && w == 0 || side == 3 && w == position) begin
        place_gap(edge_number, g);
        edge_number += g;
      end
      plan[edge_number++] = 1;
      if ((side == 1 || side == 2) && w == 0) begin
        place_gap(edge_number, g);
        edge_number += g;
      end
    end
    cycles(int'(edge_number - core_edges) + 2);
  endtask

  // A slip word whose accumulate comes one edge before, at or after the first one that uses a new
  // FREQ_OVERRIDE, a step 12,000 larger than the old one. The phase is first brought within the old step of
  // the wrap, so that the word slips with either step.
  int slip_offset;

  task automatic place_slip_word();
    longint word;
    watch_t w;
    word = access_edge + slip_offset;
    place_after(word, "slip word");
    place_gap(decided_edge + 1, int'(word - decided_edge - 1));
    plan[word] = 1;
    traffic = TRAFFIC_ON;
    if (placing_slip) begin
      w.edge_number = word + 1;
      w.kind = WATCH_SLIP;
      w.rail = slip_offset;
      watches.push_back(w);
    end
  endtask

  function automatic void classify_slip(watch_t w);
    snapshot_t nco;
    nco = at(w.edge_number);
    if (nco.insert || nco.discard)
      count($sformatf("%s accumulated %s the first edge that uses a new FREQ_OVERRIDE", pick(nco.insert, "insert", "discard"),
                      pick(w.rail < 0, "one edge before", pick(w.rail == 0, "at", "one edge after"))));
  endfunction

  task automatic slip_with_override(int offset, int sign);
    int old_step;
    int phase;
    int waited;
    old_step = sign * (STEP_MAX - 12000);
    idle_write(FREQ_OVERRIDE, old_step & 32'hFFFF);
    traffic = TRAFFIC_ON;
    waited = 0;
    do begin
      cycles(1);
      waited++;
      phase = lead().phase + (lead().in_valid + valid_applied) * old_step;
    end while (waited < 200 && !(sign > 0 ? phase + old_step >= (1 << 21) && phase < (1 << 21) :
                                          phase + old_step < -(1 << 21) && phase >= -(1 << 21)));
    traffic = TRAFFIC_OFF;
    slip_offset = offset;
    placing_slip = 1;
    apb_write(FREQ_OVERRIDE, (sign * STEP_MAX) & 32'hFFFF);
    placing_slip = 0;
    cycles(20);
  endtask

  // A SLIP_COUNT or IRQ_STATUS read whose edge is that of the slip, or one after it, so that the read tells
  // its edge from a neighbour. The interrupt bit is cleared first, with the words held back.
  task automatic status_at_slip(int unsigned address, int offset);
    int unsigned data;
    wait_slip_ahead(1);
    traffic = TRAFFIC_OFF;
    if (address == IRQ_STATUS)
      apb_write(IRQ_STATUS, 15);
    slip_offset = offset - 2;
    placing_status = 1;
    apb_read(address, data);
    placing_status = 0;
    if (last_read_values[0] != last_read_values[1] || last_read_values[2] != last_read_values[1])
      count($sformatf("read of %s at the edge of a slip", pick(address == SLIP_COUNT, "SLIP_COUNT", "IRQ_STATUS")));
    traffic = TRAFFIC_ON;
  endtask

  // Register reads, each at its own edge, while the words run, with a new gain now and then
  task automatic reads_in_traffic(int edges);
    int unsigned addresses[4] = '{PHASE, FREQUENCY, SLIP_COUNT, IRQ_STATUS};
    string names[4] = '{"PHASE", "FREQUENCY", "SLIP_COUNT", "IRQ_STATUS"};
    int unsigned gains[3] = '{32'h0502, 32'h0603, 32'h0401};
    int unsigned data;
    longint last;
    int k;
    k = 0;
    last = core_edges + edges;
    while (core_edges < last) begin
      if (k % 40 == 39)
        apb_write(LOOP_GAIN, gains[(k / 40) % 3]);
      apb_read(addresses[k % 4], data);
      if (last_read_known[0] && last_read_known[2] && last_read_values[0] != last_read_values[1] &&
          last_read_values[2] != last_read_values[1])
        count($sformatf("read of %s at an edge where it changes", names[k % 4]));
      k++;
    end
  endtask

  task automatic test_gaps_slips();
    string sides[3] = '{"one edge before", "at", "one edge after"};
    traffic_run();
    set_skews(11, 75, 139, 203);
    traffic = TRAFFIC_ON;
    cycles(100);
    classify_slips = 1;

    // open loop, a slip every 64 words, each with a gap of every length around it
    for (int direction = 0; direction < 2; direction++) begin
      open_loop(direction == 0 ? STEP_MAX : -STEP_MAX);
      traffic = TRAFFIC_ON;
      for (int g = 1; g <= GAP_LONGEST; g++)
        for (int side = 0; side < 4; side++)
          slip_with_gap(g, side);
    end
    cycles(40);

    // slips accumulated just before, at and just after a new step
    for (int n = 0; n < 36; n++)
      slip_with_override(n % 3 - 1, n < 18 ? 1 : -1);

    // status reads at slips
    for (int n = 0; n < 16; n++)
      status_at_slip(n % 2 == 0 ? SLIP_COUNT : IRQ_STATUS, n / 2 % 2);

    // closed loop at a high gain in bursts and gaps, with register reads alongside; the leaf runs 1000 ppm
    // slow, so the loop slips too
    quiesce();
    leaf.ppm = 1000.0;
    idle_write(CONTROL, 2);
    idle_write(LOOP_GAIN, 32'h0502);
    traffic = TRAFFIC_BURSTS;
    burst_longest = 12;
    gap_longest = GAP_LONGEST;
    reads_in_traffic(18000);
    traffic = TRAFFIC_ON;
    cycles(40);
    classify_slips = 0;

    require_lengths("insert word after a gap of", 2);
    require_lengths("insert word before a gap of", 2);
    require_lengths("discard word after a gap of", 2);
    require_lengths("discard word before a gap of", 2);
    require_lengths("closed-loop step changed across a gap of", 4);
    report_reached();
    foreach (sides[k]) begin
      require($sformatf("insert accumulated %s the first edge that uses a new FREQ_OVERRIDE", sides[k]), 4);
      require($sformatf("discard accumulated %s the first edge that uses a new FREQ_OVERRIDE", sides[k]), 4);
    end
    require("read of SLIP_COUNT at the edge of a slip", 6);
    require("read of IRQ_STATUS at the edge of a slip", 6);
    require("read of PHASE at an edge where it changes", 10);
    require("read of FREQUENCY at an edge where it changes", 5);
    $display("CHECK slips with gaps of 1 to %0d edges around them, and closed-loop bursts, output matched at every edge",
             GAP_LONGEST);
  endtask

  // TABLE ACCESSES
  // Each access is placed by its kind from the edge at which it takes the table: the word that it steals is
  // the one whose table read falls at that edge, three edges after the word enters.
  typedef enum int {STEAL_PLAIN, STEAL_AFTER_GAP, STEAL_LONG_GAP, STEAL_ON_GAP, STEAL_BEFORE_GAP, STEAL_BEFORE_LONG_GAP,
                    STEAL_SLIP, STEAL_BEFORE_SLIP, STEAL_AFTER_SLIP, STEAL_SLIP_AFTER_GAP} steal_t;
  steal_t steal_kind;
  int steal_gap;
  int steal_words;                // with a slip: the word ahead that slips
  bit pair_open = 0;              // the last steal was before a long gap
  int pair_rail;
  int unsigned pair_coefficient;

  function automatic string steal_label(steal_t kind, int g);
    case (kind)
      STEAL_PLAIN: return "a word between two words";
      STEAL_AFTER_GAP: return $sformatf("the first word after a gap of %0d", g);
      STEAL_LONG_GAP: return "the first word after a long gap";
      STEAL_ON_GAP: return "a gap word";
      STEAL_BEFORE_GAP: return "the last word before a gap";
      STEAL_BEFORE_LONG_GAP: return "the last word before a long gap";
      STEAL_SLIP: return "a slip word";
      STEAL_BEFORE_SLIP: return "the word before a slip word";
      STEAL_AFTER_SLIP: return "the word after a slip word";
      STEAL_SLIP_AFTER_GAP: return "a slip word after a gap";
      default: return "";
    endcase
  endfunction

  task automatic place_steal(int unsigned address, bit write);
    watch_t w;
    longint word;
    longint slip_word;
    word = access_edge - 3;
    case (steal_kind)
      STEAL_AFTER_GAP: begin
        place_after(word - steal_gap, "gap before a stolen word");
        place_gap(word - steal_gap, steal_gap);
        plan[word] = 1;
      end
      STEAL_LONG_GAP: begin
        place_gap(decided_edge + 1, int'(word - decided_edge - 1));
        plan[word] = 1;
      end
      STEAL_ON_GAP: begin
        place_after(word - 1, "gap at a stolen word");
        plan[word - 1] = 1;
        place_gap(word, steal_gap);
      end
      STEAL_BEFORE_GAP: begin
        place_after(word, "gap after a stolen word");
        plan[word] = 1;
        place_gap(word + 1, steal_gap);
      end
      STEAL_BEFORE_LONG_GAP: begin
        place_after(word, "words up to a stolen word");
        place(decided_edge + 1, int'(word - decided_edge), 64'hFFFF_FFFF_FFFF_FFFF);
      end
      STEAL_SLIP, STEAL_BEFORE_SLIP, STEAL_AFTER_SLIP, STEAL_SLIP_AFTER_GAP: begin
        // the words that were held back arrive so that the slip falls where the kind asks
        slip_word = steal_kind == STEAL_BEFORE_SLIP ? word + 1 : steal_kind == STEAL_AFTER_SLIP ? word - 1 : word;
        place_gap(decided_edge + 1, int'(slip_word - decided_edge));
        if (steal_kind == STEAL_SLIP_AFTER_GAP) begin
          place_after(slip_word - steal_gap - steal_words + 1, "words before a gap and a slip");
          place(slip_word - steal_gap - steal_words + 1, steal_words - 1, 64'hFFFF);
        end else begin
          place_after(slip_word - steal_words + 1, "words before a slip");
          place(slip_word - steal_words + 1, steal_words, 64'hFFFF);
        end
        plan[slip_word] = 1;
      end
      default: ;
    endcase
    traffic = steal_kind == STEAL_BEFORE_LONG_GAP ? TRAFFIC_OFF : TRAFFIC_ON;
    w.edge_number = access_edge + 1;
    w.kind = WATCH_STEAL;
    w.rail = (address - TAP_TABLE) / 32'h400;
    w.address = address;
    w.write = write;
    w.label = steal_label(steal_kind, steal_gap);
    watches.push_back(w);
  endtask

  // One edge after the steal, the stolen word's coefficient register has kept its value. The steal shows at
  // the outputs where that value differs from the word that a read would have given.
  function automatic void classify_steal(watch_t w);
    sawfish_tr_model m;
    longint steal;
    longint word;
    int r;
    bit slip;
    bit insert;
    bit kept_differs;
    string label;
    m = lead();
    steal = w.edge_number - 1;
    word = steal - 3;
    r = w.rail;
    label = w.label;
    kept_differs = m.coefficient[r] != table_contents[r][at(steal - 1).address[r]] ||
                   m.offset_used[r] != at(steal - 1).offset[r];

    // the slip that the placement aimed at
    if (steal_kind inside {STEAL_SLIP, STEAL_BEFORE_SLIP, STEAL_AFTER_SLIP, STEAL_SLIP_AFTER_GAP}) begin
      if (steal_kind == STEAL_BEFORE_SLIP) begin
        slip = m.r3_insert || m.r3_discard;
        insert = m.r3_insert;
      end else if (steal_kind == STEAL_AFTER_SLIP) begin
        slip = at(steal - 1).r3_insert || at(steal - 1).r3_discard;
        insert = at(steal - 1).r3_insert;
      end else begin
        slip = m.c4_insert || m.c4_discard;
        insert = m.c4_insert;
      end
      label = {label, pick(!slip, " (missed)", pick(insert, ", insert", ", discard"))};
    end
    if (steal_kind == STEAL_ON_GAP) begin
      count($sformatf("steal of %s%s", label, pick(at(word).valid, " (missed)", "")));
      return;
    end
    if (!at(word).valid) begin
      count($sformatf("steal of %s (missed)", label));
      return;
    end
    count($sformatf("steal of %s", label));
    if (kept_differs)
      count($sformatf("steal of %s, seen at the outputs", label));
    if (kept_differs && !w.write && table_contents[r][(w.address % 32'h400) / 4] != m.coefficient[r])
      count("read steal whose read word differs from the kept coefficients");
    if (kept_differs && at(steal - 1).offset[r] != at(steal - 2).offset[r])
      count("steal of a word whose integer offset moves, seen at the outputs");
    if (kept_differs && !m.loop_open)
      count("steal in closed loop, seen at the outputs");

    // Around a long gap the gap words' reads replace the first steal's kept coefficients, so the second
    // word keeps those and not the first one's.
    if (steal_kind == STEAL_LONG_GAP && pair_open && pair_rail == r && m.coefficient[r] != pair_coefficient)
      count("steal after a long gap that followed a steal of the same rail, seen at the outputs");
    pair_open = steal_kind == STEAL_BEFORE_LONG_GAP;
    pair_rail = r;
    pair_coefficient = m.coefficient[r];
  endfunction

  task automatic steal(steal_t kind, int g, int rail, bit write);
    int unsigned address;
    int unsigned word;
    int unsigned data;
    int outcome;
    int phase_index;
    steal_kind = kind;
    steal_gap = g;
    steal_words = 0;
    case (kind)
      STEAL_SLIP, STEAL_AFTER_SLIP: begin
        steal_words = $urandom_range(3, 1);
        wait_slip_ahead(steal_words);
        traffic = TRAFFIC_OFF;
      end
      STEAL_BEFORE_SLIP, STEAL_SLIP_AFTER_GAP: begin
        steal_words = $urandom_range(3, 2);
        wait_slip_ahead(steal_words);
        traffic = TRAFFIC_OFF;
      end
      STEAL_LONG_GAP: traffic = TRAFFIC_OFF;
      default: traffic = TRAFFIC_ON;
    endcase

    // a read of any word, or a new word written at any phase, now and then the one that the rail reads
    phase_index = $urandom_range(3) == 0 ? lead().a2_address[rail] : $urandom_range(255);
    address = TAP_TABLE + 32'h400 * rail + 4 * phase_index;
    word = table_word(phase_index);
    placing_steal = 1;
    apb_transfer(write, address, word, data, outcome);
    placing_steal = 0;
    if (write)
      table_contents[rail][phase_index] = word;
    else
      check(data == table_contents[rail][phase_index],
            $sformatf("tap table %0d word %0d reads %08h, written %08h", rail, phase_index, data, table_contents[rail][phase_index]));
    if (kind != STEAL_BEFORE_LONG_GAP) begin
      traffic = TRAFFIC_ON;
      cycles($urandom_range(12));
    end
  endtask

  task automatic steal_round(int n);
    for (int k = 0; k < 3; k++)
      steal(STEAL_PLAIN, 0, (n + k) % 4, (n + k) % 2);
    for (int g = 1; g <= 10; g++)
      steal(STEAL_AFTER_GAP, g, (n + g) % 4, (n + g / 2) % 2);
    steal(STEAL_LONG_GAP, 0, (n + 1) % 4, n % 2);
    steal(STEAL_BEFORE_LONG_GAP, 0, n % 4, n % 2);
    steal(STEAL_LONG_GAP, 0, n % 4, (n + 1) % 2);
    steal(STEAL_ON_GAP, $urandom_range(3, 1), (n + 2) % 4, (n + 1) % 2);
    steal(STEAL_BEFORE_GAP, $urandom_range(3, 1), (n + 3) % 4, n % 2);
    steal(STEAL_SLIP, 0, n % 4, (n + 1) % 2);
    steal(STEAL_BEFORE_SLIP, 0, (n + 1) % 4, n % 2);
    steal(STEAL_AFTER_SLIP, 0, (n + 2) % 4, (n + 1) % 2);
    steal(STEAL_SLIP_AFTER_GAP, $urandom_range(4, 1), (n + 3) % 4, n % 2);
  endtask

  task automatic test_table_steals();
    traffic_run();
    set_skews(11, 75, 139, 203);

    // open loop at nearly the largest step, so that every word has its own phase and slips come every
    // 64 words
    for (int direction = 0; direction < 2; direction++) begin
      quiesce();
      open_loop(direction == 0 ? STEP_MAX - $urandom_range(500) : -STEP_MAX + $urandom_range(500));
      traffic = TRAFFIC_ON;
      cycles(40);
      for (int n = 0; n < 4; n++)
        steal_round(n + 4 * direction);
    end

    // closed loop at a high gain
    quiesce();
    idle_write(CONTROL, 2);
    idle_write(LOOP_GAIN, 32'h0502);
    traffic = TRAFFIC_ON;
    cycles(300);
    for (int n = 0; n < 24; n++) begin
      steal_t kind;
      kind = n % 4 == 0 ? STEAL_PLAIN : n % 4 == 1 ? STEAL_AFTER_GAP : n % 4 == 2 ? STEAL_BEFORE_GAP : STEAL_ON_GAP;
      steal(kind, $urandom_range(4, 1), n % 4, n % 2);
    end
    traffic = TRAFFIC_ON;
    cycles(60);

    report_reached();
    require("steal of a word between two words, seen at the outputs", 6);
    for (int g = 1; g <= 10; g++)
      require($sformatf("steal of the first word after a gap of %0d, seen at the outputs", g), 4);
    require("steal of the first word after a long gap, seen at the outputs", 4);
    require("steal after a long gap that followed a steal of the same rail, seen at the outputs", 4);
    require("steal of a gap word", 6);
    require("steal of the last word before a gap, seen at the outputs", 6);
    require("steal of a slip word, insert, seen at the outputs", 3);
    require("steal of a slip word, discard, seen at the outputs", 3);
    require("steal of the word before a slip word, insert, seen at the outputs", 3);
    require("steal of the word before a slip word, discard, seen at the outputs", 3);
    require("steal of the word after a slip word, insert, seen at the outputs", 3);
    require("steal of the word after a slip word, discard, seen at the outputs", 3);
    require("steal of a slip word after a gap, insert, seen at the outputs", 3);
    require("steal of a slip word after a gap, discard, seen at the outputs", 3);
    require("read steal whose read word differs from the kept coefficients", 20);
    require("steal of a word whose integer offset moves, seen at the outputs", 3);
    require("steal in closed loop, seen at the outputs", 4);
    $display("CHECK tap-table reads and writes on stolen words around gaps, slips and offset moves, output matched at every edge");
  endtask

  // LOOP REGISTERS IN TRAFFIC
  // Every write lands at its own edge. With a word every seven edges, a write's position counts the edges
  // from the filter update before it, so each of the seven cycles of the loop is met: at position 6 the
  // error stage takes the word whose update will use the new LOOP_GAIN, and at position 3 the NCO's next
  // accumulate will use the new FREQ_OVERRIDE, loop_open or clear.
  typedef enum int {WRITE_GAIN, WRITE_OVERRIDE, WRITE_OPEN, WRITE_CLOSE, WRITE_CLEAR, WRITE_SKEW, WRITE_KINDS} write_t;
  write_t write_kind;
  int gain_now = 32'h0402;

  function automatic string write_name(int kind);
    case (write_t'(kind))
      WRITE_GAIN: return "LOOP_GAIN";
      WRITE_OVERRIDE: return "FREQ_OVERRIDE";
      WRITE_OPEN: return "loop_open set";
      WRITE_CLOSE: return "loop_open cleared";
      WRITE_CLEAR: return "clear";
      default: return "SKEW";
    endcase
  endfunction

  function automatic int loop_position(longint landing);
    return int'(((landing - 11 - period_phase) % period_words + period_words) % period_words);
  endfunction

  function automatic void watch_write(int unsigned address, int unsigned data);
    watch_t w;
    w.edge_number = access_edge;
    w.kind = WATCH_WRITE;
    w.address = address;
    w.data = data;
    w.write_kind = int'(write_kind);
    case (write_kind)
      WRITE_GAIN: w.previous = (lead().ki_shift << 8) | lead().kp_shift;
      WRITE_OVERRIDE: w.previous = lead().freq_override;
      default: w.previous = lead().loop_open;
    endcase
    w.label = pick(traffic == TRAFFIC_PERIODIC, $sformatf("at position %0d", loop_position(access_edge)),
                   pick(traffic == TRAFFIC_ON, "in continuous words", "in bursts"));
    watches.push_back(w);
  endfunction

  // At the landing edge: whether the write changes what the next filter update or accumulate uses
  function automatic void classify_write(watch_t w);
    sawfish_tr_model m;
    bit seen;
    string name;
    string target;
    m = lead();
    name = write_name(w.write_kind);
    target = pick(w.write_kind == WRITE_GAIN, "filter update", "accumulate");
    case (write_t'(w.write_kind))
      WRITE_GAIN: begin
        int kp_old;
        int ki_old;
        kp_old = w.previous & 15;
        ki_old = (w.previous >> 8) & 15;
        seen = m.e10_valid && ((m.err >>> kp_old) != (m.err >>> m.kp_shift) || (m.err >>> ki_old) != (m.err >>> m.ki_shift));
      end
      WRITE_OVERRIDE: seen = m.in_valid && m.loop_open && m.freq_override != int'(w.previous);
      WRITE_OPEN, WRITE_CLOSE: seen = m.in_valid && m.loop_open != w.previous[0] && m.freq_override != m.loop_step;
      WRITE_CLEAR: seen = m.in_valid && !m.loop_open && (at(w.edge_number - 1).loop_step != 0 || at(w.edge_number).filter_valid);
      default: seen = 0;
    endcase
    count($sformatf("%s write %s", name, w.label));
    if (seen) begin
      count($sformatf("%s write %s, changing the next %s", name, w.label, target));
      count($sformatf("%s write changing the next %s", name, target));
    end
  endfunction

  task automatic loop_write(write_t kind, int clear_data = 0);
    int unsigned address;
    int unsigned data;
    write_kind = kind;
    case (kind)
      WRITE_GAIN: begin
        do
          data = ($urandom_range(9, 4) << 8) | $urandom_range(6, 2);
        while (data == gain_now);
        gain_now = data;
        address = LOOP_GAIN;
      end
      WRITE_OVERRIDE: begin
        data = (($urandom_range(1) ? 1 : -1) * int'($urandom_range(STEP_MAX, 2000))) & 32'hFFFF;
        address = FREQ_OVERRIDE;
      end
      WRITE_OPEN: begin
        address = CONTROL;
        data = 1;
      end
      WRITE_CLOSE: begin
        address = CONTROL;
        data = 0;
      end
      WRITE_CLEAR: begin
        address = CONTROL;
        data = clear_data != 0 ? clear_data : 2 | $urandom_range(1);
      end
      default: begin
        address = SKEW_XI + 4 * $urandom_range(3);
        data = $urandom_range(1023);
      end
    endcase
    placing_write = 1;
    apb_write(address, data);
    placing_write = 0;
  endtask

  // Waits for a setup slot whose write lands at the given position
  task automatic slot_at_position(write_t kind, int position);
    int offset;
    offset = kind == WRITE_CLEAR ? PULSE_EDGE : WRITE_EDGE;
    first_slot();
    while (loop_position(request_edge + offset) != position)
      next_slot();
  endtask

  task automatic test_loop_writes();
    int unsigned data;
    write_t order[6] = '{WRITE_GAIN, WRITE_CLEAR, WRITE_OPEN, WRITE_OVERRIDE, WRITE_CLOSE, WRITE_SKEW};
    write_t rotation[8] = '{WRITE_GAIN, WRITE_CLEAR, WRITE_OPEN, WRITE_OVERRIDE, WRITE_CLEAR, WRITE_OVERRIDE, WRITE_CLOSE,
                            WRITE_SKEW};
    traffic_run();
    set_skews(11, 75, 139, 203);
    idle_write(LOOP_GAIN, gain_now);
    idle_write(FREQ_OVERRIDE, 12000);
    idle_write(CONTROL, 2);

    // A word every seven edges, each kind of write at each position. The order keeps the loop closed for
    // the gain and the clear and open for the override, so that each can change the next update.
    traffic = TRAFFIC_PERIODIC;
    period_words = 7;
    period_phase = 3;
    cycles(200);
    for (int round = 0; round < 3; round++)
      for (int position = 0; position < 7; position++)
        foreach (order[k]) begin
          slot_at_position(order[k], position);
          loop_write(order[k], 2);
        end
    cycles(40);

    // a word at every edge, so that every write meets both loads, then bursts; a clear leaves the loop
    // closed or open
    for (int pass = 0; pass < 2; pass++) begin
      traffic = pass == 0 ? TRAFFIC_ON : TRAFFIC_BURSTS;
      burst_longest = 8;
      gap_longest = 8;
      for (int n = 0; n < 88; n++) begin
        loop_write(rotation[n % 8], n % 8 == 1 ? 2 : 3);
        if (n % 8 == 7) begin
          apb_read(PHASE, data);
          apb_read(FREQUENCY, data);
        end
      end
    end
    traffic = TRAFFIC_ON;
    cycles(60);

    report_reached();
    for (int kind = 0; kind < WRITE_KINDS; kind++)
      for (int position = 0; position < 7; position++)
        require($sformatf("%s write at position %0d", write_name(kind), position), 2);
    require("LOOP_GAIN write at position 6, changing the next filter update", 2);
    require("FREQ_OVERRIDE write at position 3, changing the next accumulate", 2);
    require("clear write at position 3, changing the next accumulate", 2);
    require("LOOP_GAIN write changing the next filter update", 12);
    require("FREQ_OVERRIDE write changing the next accumulate", 16);
    require("loop_open set write changing the next accumulate", 10);
    require("loop_open cleared write changing the next accumulate", 10);
    require("clear write changing the next accumulate", 10);
    $display("CHECK LOOP_GAIN, FREQ_OVERRIDE, loop_open and clear written in traffic at their own edges, output matched at every edge");
  endtask

  // ACCUMULATOR READS
  // The words are placed so that the correlator adds symbols on both sides of the read's edge, and the
  // read then tells that edge apart from its neighbours. With the loop open, one read in a run is aimed at
  // the slip word.
  bit aim_at_slip = 0;
  longint unsigned reference_words[4][2][4];

  task automatic place_read_words();
    longint words;
    int ahead;
    words = access_edge - 9;
    if (words - 1 <= decided_edge)
      return;
    if (aim_at_slip) begin
      ahead = words_to_slip();
      if (ahead >= 1 && words - ahead + 1 > decided_edge) begin
        place_gap(decided_edge + 1, int'(words - decided_edge));
        place(words - ahead + 1, ahead, 64'hFFFF);
      end
    end
    plan[words] = 1;
    plan[words + 1] = 1;
    if (!aim_at_slip && $urandom_range(1))
      plan[words - 1] = $urandom_range(1);
  endtask

  task automatic load_reference();
    for (int leaf_index = 0; leaf_index < 4; leaf_index++)
      for (int p = 0; p < 2; p++)
        for (int w = 0; w < 4; w++) begin
          reference_words[leaf_index][p][w] = {$urandom, $urandom};
          idle_write(REFERENCE + 32'h800 * p + 8 * (4 * leaf_index + w), reference_words[leaf_index][p][w][31:0]);
          idle_write(REFERENCE + 32'h800 * p + 8 * (4 * leaf_index + w) + 4, reference_words[leaf_index][p][w][63:32]);
        end
  endtask

  // The read's edge and its neighbours, by the words that the output register held
  task automatic classify_read();
    snapshot_t previous;
    snapshot_t current;
    if (!(last_read_known[0] && last_read_known[2]))
      return;
    if (!(last_read_values[0] != last_read_values[1] && last_read_values[2] != last_read_values[1]))
      return;
    count("ACCUMULATOR read at an edge where the sum changes on both sides");
    previous = at(access_edge - 2);
    current = at(access_edge - 1);
    if (current.eq_valid == 2'b10)
      count("ACCUMULATOR read just after a one-symbol (insert) word");
    if (previous.y7_discard && current.eq_valid != 0)
      count("ACCUMULATOR read just after a discard word");
    if (previous.eq_valid == 0)
      count("ACCUMULATOR read just after the first word after a gap");
    if (previous.train_count % 2 == 1)
      count("ACCUMULATOR read with an odd count of symbols before the last word");
    count($sformatf("ACCUMULATOR read at clk_apb phase %0d of 7", int'(slot_phase_ps * 7 / period_ps)));
  endtask

  task automatic training_run(int n);
    int unsigned data;
    int unsigned control;
    int reads;
    traffic_t pattern;
    bit aimed;
    quiesce();
    case (n % 5)
      0, 1: open_loop(STEP_MAX - $urandom_range(300));
      2, 3: open_loop(-STEP_MAX + $urandom_range(300));
      default: idle_write(CONTROL, 0);
    endcase
    case (n % 4)
      0: begin
        traffic = TRAFFIC_PERIODIC;
        period_words = 6 + n % 4;
        period_phase = n % 6;
      end
      1: begin
        traffic = TRAFFIC_BURSTS;
        burst_longest = 3;
        gap_longest = 20;
      end
      2: begin
        traffic = TRAFFIC_RANDOM;
        gap_percent = 85;
      end
      default: traffic = TRAFFIC_ON;
    endcase
    pattern = traffic;
    cycles(30);

    // with the loop open, the run starts some 20 to 30 words before a slip
    if (lead().loop_open) begin
      wait_slip_ahead(20 + n % 10);
      traffic = pattern;
    end
    control = 32'h8000_0000 | (n % 4);
    for (int r = 0; r < 4; r++)
      control = control | ($urandom_range(3) << (8 + 2 * r));
    apb_write(TRAIN_CONTROL, control);

    // reads while the correlator counts, and a few after it is done
    reads = 0;
    aimed = 0;
    placing_read = 1;
    while ((lead().train_busy || reads < 2) && reads < 80) begin
      if (lead().loop_open && lead().train_busy && !aimed &&
          words_to_slip() + 6 < (TRAIN_SYMBOLS - lead().train_count) / 2) begin
        wait_slip_ahead(2);
        traffic = TRAFFIC_OFF;
        aim_at_slip = 1;
        aimed = 1;
      end
      apb_read(ACCUMULATOR + 32'h80 * $urandom_range(3) + 4 * $urandom_range(31), data);
      aim_at_slip = 0;
      traffic = pattern;
      if (lead().train_busy)
        count("ACCUMULATOR read during a run");
      classify_read();
      reads++;
    end
    placing_read = 0;
    check(!lead().train_busy, "training still busy after 80 reads");
    do
      apb_read(TRAIN_STATUS, data);
    while (!data[1]);
    for (int r = 0; r < 4; r++)
      apb_read(TRAIN_PEAK + 4 * r, data);
    for (int k = 0; k < 12; k++)
      apb_read(ACCUMULATOR + 32'h80 * $urandom_range(3) + 4 * $urandom_range(31), data);
  endtask

  task automatic test_accumulator_reads();
    int unsigned data;
    traffic_run();
    set_skews(11, 75, 139, 203);
    load_reference();
    traffic = TRAFFIC_ON;
    cycles(200);
    for (int n = 0; n < 20; n++)
      training_run(n);
    quiesce();
    for (int r = 0; r < 4; r++)
      for (int b = 0; b < 32; b++)
        apb_read(ACCUMULATOR + 32'h80 * r + 4 * b, data);

    report_reached();
    require("ACCUMULATOR read during a run", 40);
    require("ACCUMULATOR read at an edge where the sum changes on both sides", 40);
    require("ACCUMULATOR read just after a one-symbol (insert) word", 2);
    require("ACCUMULATOR read just after a discard word", 2);
    require("ACCUMULATOR read just after the first word after a gap", 5);
    require("ACCUMULATOR read with an odd count of symbols before the last word", 2);
    for (int k = 0; k < 7; k++)
      require($sformatf("ACCUMULATOR read at clk_apb phase %0d of 7", k), 1);
    $display("CHECK ACCUMULATOR reads during training runs matched the model at their own edges, peaks and all 128 sums after");
  endtask
