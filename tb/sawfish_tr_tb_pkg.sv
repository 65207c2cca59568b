package sawfish_tr_tb_pkg;

  import sawfish_tr_model_pkg::*;

  // TAP TABLE
  // Cubic Lagrange taps at -1, 0, +1 and +2 samples around the integer point, 64 for unity.
  function automatic int unsigned lagrange_word(int phase_index, int scale = 64);
    real mu;
    real weight[4];
    int unsigned word;
    mu = phase_index / 256.0;
    weight[0] = -mu * (mu - 1.0) * (mu - 2.0) / 6.0;
    weight[1] = (mu + 1.0) * (mu - 1.0) * (mu - 2.0) / 2.0;
    weight[2] = -(mu + 1.0) * mu * (mu - 2.0) / 2.0;
    weight[3] = (mu + 1.0) * mu * (mu - 1.0) / 6.0;
    word = 0;
    for (int t = 0; t < 4; t++) begin
      int c;
      c = $rtoi($floor(weight[t] * scale + 0.5));
      if (c > 127) c = 127;
      if (c < -128) c = -128;
      word = word | ((c & 255) << (8 * t));
    end
    return word;
  endfunction

  // LEAF TRANSMITTER
  // QPSK per polarization, raised-cosine pulse, sampled at 2 (1 + ppm) samples
  // per symbol with a delay of its own on each rail, quantized to 7 bits.
  class leaf_transmitter;
    localparam int SPAN = 4;                 // pulse truncated to +-4 symbols
    localparam int RESOLUTION = 512;         // table points per symbol
    localparam int HISTORY = 64;

    real rolloff = 0.3;
    real amplitude = 36.0;
    real ppm = 0.0;
    real rail_delay[4];                      // samples, positive is late
    real pulse[2 * SPAN * RESOLUTION + 1];
    real symbol_time;                        // symbol time of the next sample
    longint sample_count;
    int symbol_value[4][HISTORY];
    longint generated;                       // symbols 0 to generated-1 exist

    // training block
    bit training_armed;
    longint training_start;
    longint unsigned training_word[2][4];
    int training_sign[4];
    int training_component[4];

    function new(real start_time = 0.0);
      for (int i = 0; i <= 2 * SPAN * RESOLUTION; i++) begin
        real t;
        real denominator;
        real sinc;
        t = (i - SPAN * RESOLUTION) / real'(RESOLUTION);
        sinc = (t == 0.0) ? 1.0 : $sin(3.14159265358979 * t) / (3.14159265358979 * t);
        denominator = 1.0 - (2.0 * rolloff * t) * (2.0 * rolloff * t);
        if (denominator < 1.0e-6 && denominator > -1.0e-6)
          pulse[i] = 0.78539816339745 * sinc;
        else
          pulse[i] = sinc * $cos(3.14159265358979 * rolloff * t) / denominator;
      end
      for (int r = 0; r < 4; r++) begin
        rail_delay[r] = 0.0;
        training_sign[r] = 1;
        training_component[r] = r;
      end
      symbol_time = start_time;
      sample_count = 0;
      generated = 0;
      training_armed = 0;
    endfunction

    function real shape(real t);
      real position;
      int index;
      real fraction;
      position = (t + SPAN) * RESOLUTION;
      if (position <= 0.0 || position >= 2 * SPAN * RESOLUTION)
        return 0.0;
      index = $rtoi($floor(position));
      fraction = position - index;
      return pulse[index] * (1.0 - fraction) + pulse[index + 1] * fraction;
    endfunction

    function int training_bit(int component, longint symbol);
      longint unsigned word;
      int index;
      word = training_word[component / 2][symbol / 32];
      index = 2 * (symbol % 32) + (component % 2);
      return word[index] ? -1 : 1;
    endfunction

    function void make_symbols(longint upto);
      while (generated <= upto) begin
        bit in_training;
        in_training = training_armed && generated >= training_start && generated < training_start + 128;
        for (int r = 0; r < 4; r++) begin
          if (in_training)
            symbol_value[r][generated % HISTORY] =
              training_sign[r] * training_bit(training_component[r], generated - training_start);
          else
            symbol_value[r][generated % HISTORY] = ($urandom_range(1) == 1) ? 1 : -1;
        end
        generated++;
      end
    endfunction

    function void next_word(output int x[4][4]);
      real spacing;
      spacing = 1.0 / (2.0 * (1.0 + ppm * 1.0e-6));
      for (int j = 0; j < 4; j++) begin
        for (int r = 0; r < 4; r++) begin
          real t;
          real value;
          longint centre;
          int q;
          t = symbol_time - rail_delay[r] * spacing;
          centre = longint'($floor(t));
          make_symbols(centre + SPAN + 1);
          value = 0.0;
          for (longint m = centre - SPAN; m <= centre + SPAN + 1; m++)
            if (m >= 0)
              value = value + symbol_value[r][m % HISTORY] * shape(t - m);
          q = $rtoi($floor(value * amplitude + 0.5));
          if (q > 63) q = 63;
          if (q < -64) q = -64;
          x[r][j] = q;
        end
        symbol_time = symbol_time + spacing;
        sample_count++;
      end
    endfunction
  endclass

  // CANDIDATE
  // One copy of the model with the landing history of the access in progress.
  class candidate;
    sawfish_tr_model model;
    bit pending;                 // the access has yet to land in this copy
    bit dropping;                // words may still be dropped after a core reset
    realtime landed_at;
    realtime landed_latest;      // merged copies may have landed at different edges
    int unsigned read_values[$];
    realtime read_times[$];

    function new(sawfish_tr_model m);
      model = m;
      pending = 0;
      dropping = 0;
      landed_at = 0;
    endfunction

    function candidate copy();
      candidate other;
      other = new(model.copy());
      other.pending = pending;
      other.dropping = dropping;
      other.landed_at = landed_at;
      other.landed_latest = landed_latest;
      other.read_values = read_values;
      other.read_times = read_times;
      return other;
    endfunction
  endclass

  // SCOREBOARD
  // Keeps a copy of the model for each landing edge of an access that the
  // specification leaves free, steps them all, and drops every copy whose
  // outputs differ from the design's.
  class scoreboard;
    localparam int MAXIMUM_COPIES = 96;

    candidate copies[$];
    string name;
    bit failed;
    string failure;
    int peak_copies;
    longint edges;
    longint compared_words;
    string last_fault;

    // access in progress
    bit access_active;
    bit access_forks;
    bit access_immediate;
    bit access_window_closed;
    access_kind_t access_kind_now;
    int unsigned access_address;
    int unsigned access_data;
    realtime access_start;
    realtime access_drive;       // the master drove the setup phase
    realtime access_close_at;    // no landing at or after this time
    int drop_edges_left;

    function new(string n, int latency = 11);
      candidate c;
      sawfish_tr_model m;
      name = n;
      m = new(latency);
      c = new(m);
      copies.push_back(c);
      failed = 0;
      failure = "";
      peak_copies = 1;
      edges = 0;
      compared_words = 0;
      access_active = 0;
      drop_edges_left = 0;
    endfunction

    function sawfish_tr_model lead();
      return copies[0].model;
    endfunction

    function void fail(string message);
      if (!failed) begin
        failed = 1;
        failure = message;
      end
    endfunction

    // ACCESS
    function void begin_access(access_kind_t kind, int unsigned address, int unsigned data,
                               realtime drive, realtime start, bit immediate);
      access_active = 1;
      access_drive = drive;
      access_kind_now = kind;
      access_address = address;
      access_data = data;
      access_start = start;
      access_close_at = 1.0e30;
      access_window_closed = 0;
      access_immediate = immediate;
      access_forks = (kind == ACCESS_REGISTER_WRITE || kind == ACCESS_TAP_WRITE ||
                      kind == ACCESS_TAP_READ || kind == ACCESS_REFERENCE_WRITE);
      foreach (copies[i]) begin
        copies[i].pending = access_forks;
        copies[i].read_values.delete();
        copies[i].read_times.delete();
      end
    endfunction

    function bit value_matches(candidate c, int unsigned value, realtime finish);
      foreach (c.read_values[k])
        if (c.read_times[k] < finish && c.read_values[k] == value)
          return 1;
      return 0;
    endfunction

    // The access has ended at the APB edge at time finish.
    // outcome: 0 completed, 1 error without effect, 2 error after which a write may have landed
    function void end_access(realtime finish, int outcome, int unsigned read_data, bit check_read);
      candidate kept[$];
      string seen;
      if (!access_active || failed)
        return;
      foreach (copies[i]) begin
        candidate c;
        c = copies[i];
        if (access_forks && !c.pending && c.landed_at >= finish)
          continue;
        if (outcome == 1 && access_forks && !c.pending)
          continue;
        if (outcome == 0 && access_forks && c.pending && !access_immediate)
          continue;
        if (outcome == 0 && check_read && !value_matches(c, read_data, finish))
          continue;
        c.pending = 0;
        kept.push_back(c);
      end
      if (kept.size() == 0) begin
        $display("  end_access: %0d copies, window closed %0d, start %0.3f finish %0.3f", copies.size(), access_window_closed, access_start, finish);
        foreach (copies[i])
          $display("  copy %0d: pending %0d, %0d values, landed %0.3f", i, copies[i].pending, copies[i].read_values.size(), copies[i].landed_at);
        seen = "";
        foreach (copies[0].read_values[k])
          seen = {seen, $sformatf(" %08h", copies[0].read_values[k])};
        fail($sformatf("access to %04h (kind %0d, data %08h) ended with outcome %0d, read %08h; no model copy agrees (values of the first copy:%s)",
                       access_address, access_kind_now, access_data, outcome, read_data, seen));
        kept.push_back(copies[0]);
      end
      copies = kept;
      access_active = 0;
      merge();
    endfunction

    // A core reset ends the window of the access in progress, if it began before the reset edge.
    function void close_window(realtime edge_time);
      if (edge_time >= access_drive)
        access_window_closed = 1;
    endfunction

    // CORE RESET
    // A write in flight may have landed in a memory before the reset.
    function void core_reset(realtime edge_time);
      candidate added[$];
      foreach (copies[i]) begin
        if (access_active && copies[i].pending && access_forks && !access_window_closed &&
            edge_time >= access_drive) begin
          candidate child;
          child = copies[i].copy();
          child.pending = 0;
          added.push_back(child);
        end
      end
      foreach (added[i]) begin
        candidate c;
        c = added[i];
        c.model.land_write(access_kind_now, access_address, access_data);
        c.landed_at = 0;
        c.landed_latest = 0;
        copies.push_back(c);
      end
      foreach (copies[i]) begin
        copies[i].model.reset_core();
        copies[i].dropping = 0;
      end
      drop_edges_left = 0;
      merge();
    endfunction

    function void core_released();
      drop_edges_left = 5;
      foreach (copies[i])
        copies[i].dropping = 1;
    endfunction

    // EDGE
    // Steps every copy for the clk_core edge at time now, with the inputs that
    // the design took at that edge, and compares the outputs after it.
    function void edge_step(int x[4][4], bit valid, realtime now,
                            int dut_eq[4][4], bit [1:0] dut_valid, bit dut_known, bit compare);
      candidate next[$];
      bit window;
      bit may_drop;
      edges++;
      window = access_active && !access_window_closed && now > access_start && now < access_close_at;
      may_drop = drop_edges_left > 0 && valid;
      foreach (copies[i]) begin
        candidate c;
        c = copies[i];

        // landing now
        if (window && access_forks && c.pending) begin
          if (access_immediate) begin
            if (!c.model.quiet())
              fail("an access was declared idle while words were in flight");
            c.pending = 0;
            c.landed_at = now;
            c.landed_latest = now;
            step_one(c, x, valid, may_drop, access_kind_now, now, next);
            continue;
          end
          begin
            candidate child;
            child = c.copy();
            child.pending = 0;
            child.landed_at = now;
            child.landed_latest = now;
            step_one(child, x, valid, may_drop, access_kind_now, now, next);
          end
        end
        if (window && !access_forks) begin
          step_one(c, x, valid, may_drop, access_kind_now, now, next);
          continue;
        end
        step_one(c, x, valid, may_drop, ACCESS_NONE, now, next);
      end
      if (drop_edges_left > 0) begin
        drop_edges_left--;
        if (drop_edges_left == 0)
          foreach (next[i])
            next[i].dropping = 0;
      end

      // compare
      copies.delete();
      last_fault = "";
      foreach (next[i]) begin
        sawfish_tr_model m;
        bit same;
        m = next[i].model;
        if (m.fault != "") begin
          last_fault = m.fault;
          continue;
        end
        same = 1;
        if (compare) begin
          if (!dut_known || dut_valid !== m.eq_sym_valid)
            same = 0;
          for (int r = 0; r < 4; r++)
            for (int j = 0; j < 4; j++)
              if (dut_eq[r][j] != m.eq[r][j])
                same = 0;
        end
        if (same)
          copies.push_back(next[i]);
      end
      if (copies.size() == 0 && last_fault != "") begin
        fail($sformatf("model: %s", last_fault));
        next[0].model.fault = "";
        copies.push_back(next[0]);
      end else if (copies.size() == 0) begin
        sawfish_tr_model m;
        string text;
        m = next[0].model;
        text = $sformatf("outputs differ from every model copy (%0d): expected valid %b", next.size(), m.eq_sym_valid);
        for (int r = 0; r < 4; r++)
          text = {text, $sformatf(" [%0d %0d %0d %0d]", m.eq[r][0], m.eq[r][1], m.eq[r][2], m.eq[r][3])};
        text = {text, $sformatf(", seen valid %b", dut_valid)};
        for (int r = 0; r < 4; r++)
          text = {text, $sformatf(" [%0d %0d %0d %0d]", dut_eq[r][0], dut_eq[r][1], dut_eq[r][2], dut_eq[r][3])};
        fail(text);
        copies.push_back(next[0]);
      end else if (compare && dut_valid != 0) begin
        compared_words++;
      end
      if (copies.size() > 1)
        merge();
      if (copies.size() > peak_copies)
        peak_copies = copies.size();
      if (copies.size() > MAXIMUM_COPIES)
        fail($sformatf("%0d model copies: the bench keeps too many landings open", copies.size()));
    endfunction

    function void step_one(candidate c, int x[4][4], bit valid, bit may_drop, access_kind_t kind,
                           realtime now, ref candidate next[$]);
      if (may_drop && c.dropping) begin
        candidate kept;
        kept = c.copy();
        kept.dropping = 0;
        advance(kept, x, valid, kind, now);
        next.push_back(kept);
        advance(c, x, 0, kind, now);
        next.push_back(c);
        return;
      end
      advance(c, x, valid, kind, now);
      next.push_back(c);
    endfunction

    function void advance(candidate c, int x[4][4], bit valid, access_kind_t kind, realtime now);
      c.model.step(x, valid, kind, access_address, access_data);
      if (kind == ACCESS_REGISTER_READ || kind == ACCESS_REFERENCE_READ ||
          kind == ACCESS_CAPTURE_READ || kind == ACCESS_TAP_READ) begin
        if (c.model.read_allowed) begin
          c.read_values.push_back(c.model.read_data);
          c.read_times.push_back(now);
          if (c.model.read_has_early) begin
            c.read_values.push_back(c.model.read_data_early);
            c.read_times.push_back(now);
          end
        end
      end
    endfunction

    // MERGE
    function void merge();
      candidate kept[$];
      foreach (copies[i]) begin
        bit duplicate;
        duplicate = 0;
        foreach (kept[k])
          if (!duplicate && kept[k].pending == copies[i].pending &&
              kept[k].dropping == copies[i].dropping &&
              kept[k].model.same_state(copies[i].model)) begin
            duplicate = 1;
            foreach (copies[i].read_values[v]) begin
              kept[k].read_values.push_back(copies[i].read_values[v]);
              kept[k].read_times.push_back(copies[i].read_times[v]);
            end
            if (copies[i].landed_at < kept[k].landed_at)
              kept[k].landed_at = copies[i].landed_at;
            if (copies[i].landed_latest > kept[k].landed_latest)
              kept[k].landed_latest = copies[i].landed_latest;
          end
        if (!duplicate)
          kept.push_back(copies[i]);
      end
      copies = kept;
    endfunction

    // Every copy agrees on a figure
    function bit agree_irq(output int level);
      level = copies[0].model.irq_level();
      foreach (copies[i])
        if (copies[i].model.irq_level() != level)
          return 0;
      return 1;
    endfunction
  endclass

endpackage
