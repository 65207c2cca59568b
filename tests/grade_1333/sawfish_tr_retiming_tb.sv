`timescale 1ns / 1ps

module sawfish_tr_retiming_tb;

  import sawfish_tr_model_pkg::*;
  import sawfish_tr_tb_pkg::*;

  // REGISTER ADDRESSES
  localparam int unsigned ID = 32'h000;
  localparam int unsigned CONTROL = 32'h004;
  localparam int unsigned LOOP_GAIN = 32'h008;
  localparam int unsigned FREQ_OVERRIDE = 32'h00C;
  localparam int unsigned SKEW_XI = 32'h010;
  localparam int unsigned PHASE = 32'h020;
  localparam int unsigned FREQUENCY = 32'h024;
  localparam int unsigned SLIP_COUNT = 32'h028;
  localparam int unsigned IRQ_STATUS = 32'h02C;
  localparam int unsigned IRQ_ENABLE = 32'h030;
  localparam int unsigned TRAIN_CONTROL = 32'h040;
  localparam int unsigned TRAIN_STATUS = 32'h044;
  localparam int unsigned TRAIN_PEAK = 32'h048;
  localparam int unsigned ACCUMULATOR = 32'h800;
  localparam int unsigned TAP_TABLE = 32'h1000;
  localparam int unsigned REFERENCE = 32'h2000;

  localparam real APB_PERIOD = 5.0;
  localparam int APB_PERIOD_PS = 5000;
  localparam int STEP_MAX = 32767;
  localparam int unsigned IDENTIFIER = 32'h5354_0003;

  // FIXED EDGES
  // An access of core-side state may take effect at any edge within its transfer, so a register that the
  // retiming loads from a stale value would pass as an access that lands an edge later. Release 3.2 takes
  // every access at a fixed clk_core edge counted from the request edge, the first clk_core edge after the
  // access-phase clk_apb edge. In the model's pipeline that is edge 4 for a register write, 5 for a write
  // that acts through a pulse register (CONTROL.clear, the TRAIN_CONTROL arm) and 5 for a tap-table
  // access. A register read is edge 4, except SLIP_COUNT and IRQ_STATUS at 3, which load an edge after the
  // slip that the model counts at once, and ACCUMULATOR at 1, since the model adds each symbol three edges
  // before the correlator does. The grade keeps every register's value at every edge, so each access is
  // held to its edge here, and one edge off in either direction fails.
  localparam int WRITE_EDGE = 4;
  localparam int PULSE_EDGE = 5;
  localparam int READ_EDGE = 4;
  localparam int STATUS_EDGE = 3;
  localparam int ACCUMULATOR_EDGE = 1;
  localparam int TABLE_EDGE = 5;

  // PORTS
  logic clk_core = 0;
  logic core_rst_n = 1;
  logic [27:0] chn_xi = 0;
  logic [27:0] chn_xq = 0;
  logic [27:0] chn_yi = 0;
  logic [27:0] chn_yq = 0;
  logic chn_valid = 0;
  logic [31:0] eq_xi;
  logic [31:0] eq_xq;
  logic [31:0] eq_yi;
  logic [31:0] eq_yq;
  logic [1:0] eq_sym_valid;
  logic clk_apb = 0;
  logic apb_presetn = 1;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [13:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic scan_clk = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  sawfish_tr dut (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .chn_xi(chn_xi),
    .chn_xq(chn_xq),
    .chn_yi(chn_yi),
    .chn_yq(chn_yq),
    .chn_valid(chn_valid),
    .eq_xi(eq_xi),
    .eq_xq(eq_xq),
    .eq_yi(eq_yi),
    .eq_yq(eq_yq),
    .eq_sym_valid(eq_sym_valid),
    .clk_apb(clk_apb),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name;
  int seed = 1;
  real core_period = 0.749;
  longint period_ps = 749;
  longint apb_offset_ps = 0;
  real core_reset_minimum;
  real apb_reset_minimum;
  leaf_transmitter leaf;
  scoreboard board;
  int failures = 0;
  int checks = 0;
  bit verbose = 0;
  real watchdog_us = 200.0;
  longint core_edges = 0;
  realtime core_edge_time = 0;
  bit core_low_at_edge = 0;
  int x_applied[4][4] = '{default: '{default: 0}};
  bit valid_applied = 0;
  bit core_compare = 0;
  bit release_pending = 0;
  int edges_in_reset = 0;
  event tick_done;

  // CLOCKS
  // Every edge is placed on the picosecond grid from time zero: clk_core rises at n periods, so a period
  // such as 0.749 ns neither drifts nor rounds to another, and no clk_core edge meets a clk_apb edge unseen.
  initial begin
    longint n;
    void'($value$plusargs("period_ns=%f", core_period));
    period_ps = longint'(core_period * 1000.0);
    core_reset_minimum = 3 * APB_PERIOD + 4 * core_period;
    apb_reset_minimum = 4 * APB_PERIOD;
    port_window = core_period;
    n = 0;
    forever begin
      n++;
      #((n * period_ps) / 1000.0 - $realtime);
      clk_core = 1;
      #((n * period_ps + period_ps / 2) / 1000.0 - $realtime);
      clk_core = 0;
    end
  end

  initial begin
    longint m;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    apb_offset_ps = $urandom_range(4999);
    m = 0;
    forever begin
      #((apb_offset_ps + m * APB_PERIOD_PS) / 1000.0 - $realtime);
      clk_apb = 1;
      #((apb_offset_ps + m * APB_PERIOD_PS + APB_PERIOD_PS / 2) / 1000.0 - $realtime);
      clk_apb = 0;
      m++;
    end
  end

  function automatic realtime edge_time(longint n);
    return (n * period_ps) / 1000.0;
  endfunction

  // First clk_core edge after a time on the grid
  function automatic longint edge_after_ps(longint t_ps);
    return t_ps / period_ps + 1;
  endfunction

  // The clk_core edge at a time that the bench took at one
  function automatic longint edge_at(realtime t);
    return (longint'(t * 1000.0) + period_ps / 2) / period_ps;
  endfunction

  // REPORTING
  task automatic finish_run();
    $display("SUMMARY test %s: %0d core edges, %0d output words compared bit-exactly, %0d checks, %0d failures",
             test_name, core_edges, board.compared_words, checks, failures);
    if (failures == 0 && !board.failed) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  task automatic fail(string message);
    failures++;
    $display("%0.3f ns edge %0d: CHECK FAILED in test %s: %s", $realtime, core_edges, test_name, message);
    finish_run();
  endtask

  task automatic check(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endtask

  function automatic string pick(bit condition, string chosen, string other);
    return condition ? chosen : other;
  endfunction

  // CORE SIDE
  always @(posedge clk_core) begin
    core_edge_time = $realtime;
    core_low_at_edge = !core_rst_n;
    core_edges++;
  end

  // TRAFFIC
  // The word at each edge comes from a plan where a test has placed one, else from the running pattern.
  typedef enum int {TRAFFIC_OFF, TRAFFIC_ON, TRAFFIC_RANDOM, TRAFFIC_PERIODIC, TRAFFIC_BURSTS} traffic_t;
  traffic_t traffic = TRAFFIC_OFF;
  int gap_percent = 0;
  int period_words = 7;
  int period_phase = 0;
  int burst_longest = 12;
  int gap_longest = 16;
  int burst_left = 0;
  int gap_left = 0;
  bit plan[longint];
  longint decided_edge = 0;      // the last edge whose word is driven

  function automatic bit pattern_word(longint n);
    case (traffic)
      TRAFFIC_ON: return 1;
      TRAFFIC_RANDOM: return $urandom_range(99) >= gap_percent;
      TRAFFIC_PERIODIC: return (n % period_words) == period_phase;
      TRAFFIC_BURSTS: begin
        if (burst_left == 0 && gap_left == 0) begin
          burst_left = $urandom_range(burst_longest, 1);
          gap_left = $urandom_range(gap_longest, 1);
        end
        if (burst_left > 0) begin
          burst_left--;
          return 1;
        end
        gap_left--;
        return 0;
      end
      default: return 0;
    endcase
  endfunction

  // Places words from edge first on: a pattern of 1 and 0 from bit 0 up
  function automatic void place(longint first, int length, longint unsigned words);
    for (int i = 0; i < length; i++)
      plan[first + i] = words[i];
  endfunction

  function automatic void place_gap(longint first, int length);
    for (int i = 0; i < length; i++)
      plan[first + i] = 0;
  endfunction

  // HISTORY
  // The first model copy's state after each edge, for the tests' counts
  typedef struct {
    bit valid;                   // word taken by the input register at this edge
    bit nco_valid;               // the NCO accumulated at this edge
    bit insert;                  // slip decided at this edge
    bit discard;
    bit filter_valid;            // the filter updated at this edge
    bit r3_insert;
    bit r3_discard;
    bit y7_discard;
    bit [1:0] eq_valid;
    int train_count;
    int loop_step;
    int step_used;
    int address[4];
    int offset[4];
  } snapshot_t;
  localparam int HISTORY = 256;
  snapshot_t history[HISTORY];

  function automatic sawfish_tr_model lead();
    return board.copies[0].model;
  endfunction

  function automatic void record_edge(longint n, bit valid, bit nco_valid, bit filter_valid, int step_used);
    sawfish_tr_model m;
    snapshot_t s;
    m = lead();
    s.valid = valid;
    s.nco_valid = nco_valid;
    s.insert = m.n1_insert;
    s.discard = m.n1_discard;
    s.filter_valid = filter_valid;
    s.r3_insert = m.r3_insert;
    s.r3_discard = m.r3_discard;
    s.y7_discard = m.y7_discard;
    s.eq_valid = m.eq_sym_valid;
    s.train_count = m.train_count;
    s.loop_step = m.loop_step;
    s.step_used = step_used;
    for (int r = 0; r < 4; r++) begin
      s.address[r] = m.a2_address[r];
      s.offset[r] = m.a2_offset[r];
    end
    history[n % HISTORY] = s;
  endfunction

  function automatic snapshot_t at(longint n);
    return history[n % HISTORY];
  endfunction

  // Input edges before edge n without a word, back to the last one with a word
  function automatic int gap_before(longint n);
    int length;
    length = 0;
    while (length < HISTORY - 8 && n - 1 - length > 0 && !at(n - 1 - length).valid)
      length++;
    return length;
  endfunction

  function automatic int rail_sample(logic [31:0] word, int j);
    return sawfish_tr_model_pkg::sign_extend(longint'(word >> (8 * j)), 8);
  endfunction

  function automatic logic [27:0] pack(int x[4]);
    logic [27:0] word;
    for (int j = 0; j < 4; j++)
      word[7 * j +: 7] = x[j][6:0];
    return word;
  endfunction

  // Steps the model for the edge just taken, compares the outputs after it, and drives the next word.
  // Every process draws its own random numbers, so each one is seeded from the run's seed.
  bit edge_seeded = 0;

  always @(negedge clk_core) begin
    int dut_eq[4][4];
    bit known;
    bit nco_valid;
    bit filter_valid;
    int step_used;
    logic [31:0] rails[4];
    if (!edge_seeded) begin
      void'($urandom(seed + 1));
      edge_seeded = 1;
    end
    rails[0] = eq_xi;
    rails[1] = eq_xq;
    rails[2] = eq_yi;
    rails[3] = eq_yq;
    known = !$isunknown({eq_xi, eq_xq, eq_yi, eq_yq, eq_sym_valid});
    for (int r = 0; r < 4; r++)
      for (int j = 0; j < 4; j++)
        dut_eq[r][j] = rail_sample(rails[r], j);

    nco_valid = lead().in_valid;
    filter_valid = lead().e10_valid;
    step_used = lead().loop_open ? lead().freq_override : lead().loop_step;
    if (core_low_at_edge) begin
      edges_in_reset++;
      board.core_reset(core_edge_time);
      board.close_window(core_edge_time);
      if (edges_in_reset >= 3 && core_compare && {eq_xi, eq_xq, eq_yi, eq_yq, eq_sym_valid} !== 0)
        fail("eq outputs are not zero during a core reset");
      release_pending = 1;
    end else begin
      if (release_pending) begin
        board.core_released();
        release_pending = 0;
      end
      edges_in_reset = 0;
      board.edge_step(x_applied, valid_applied, core_edge_time, dut_eq, eq_sym_valid, known, core_compare);
      if (board.failed)
        fail(board.failure);
    end
    record_edge(core_edges, valid_applied, nco_valid, filter_valid, step_used);
    edge_watch(core_edges);

    // next word
    decided_edge = core_edges + 1;
    if (plan.exists(decided_edge)) begin
      valid_applied = plan[decided_edge];
      plan.delete(decided_edge);
    end else begin
      valid_applied = pattern_word(decided_edge);
    end
    if (valid_applied) begin
      leaf.next_word(x_applied);
    end else begin
      for (int r = 0; r < 4; r++)
        for (int j = 0; j < 4; j++)
          x_applied[r][j] = int'($urandom_range(127)) - 64;
    end
    chn_xi <= pack(x_applied[0]);
    chn_xq <= pack(x_applied[1]);
    chn_yi <= pack(x_applied[2]);
    chn_yq <= pack(x_applied[3]);
    chn_valid <= valid_applied;
    -> tick_done;
  end

  task automatic cycles(int n);
    repeat (n) @(tick_done);
  endtask

  function automatic bit quiet();
    foreach (board.copies[k])
      if (!board.copies[k].model.quiet())
        return 0;
    return 1;
  endfunction

  // Stops the words and waits until none is in flight
  task automatic quiesce();
    traffic = TRAFFIC_OFF;
    plan.delete();
    do
      @(tick_done);
    while (!quiet());
  endtask

  // APB SIDE
  realtime apb_edge_time = 0;
  longint apb_edges = 0;
  bit apb_compare = 0;
  bit previous_pready = 0;
  realtime last_irq_change = 0;
  int irq_level_seen = 0;

  always @(posedge clk_apb) begin
    apb_edge_time = $realtime;
    apb_edges++;
  end

  always @(negedge clk_core) begin
    int level;
    bit agree;
    agree = board.agree_irq(level);
    if (!agree || level != irq_level_seen)
      last_irq_change = $realtime;
    if (agree)
      irq_level_seen = level;
  end

  // Checked after the master's drive at the falling edge, against the outputs of the rising edge before
  always @(negedge clk_apb) begin
    #1.0;
    if (apb_compare && apb_presetn) begin
      if ($isunknown({apb_pready, apb_pslverr, apb_irq}))
        fail("an APB control output is unknown");
      if (apb_pready === 1 && !(apb_psel && apb_penable))
        fail("apb_pready outside an access phase");
      if (apb_pready === 1 && previous_pready)
        fail("apb_pready high in two consecutive cycles");
      if (apb_pslverr === 1 && apb_pready !== 1)
        fail("apb_pslverr without apb_pready");
      if (apb_prdata !== 0 && !(apb_pready === 1 && !apb_pwrite))
        fail($sformatf("apb_prdata %08h outside the completing cycle of a read", apb_prdata));
      if ($realtime - last_irq_change > 30.0 && apb_irq !== irq_level_seen[0])
        fail($sformatf("apb_irq is %b, the model's interrupt level has been %0d for %0.1f ns",
                       apb_irq, irq_level_seen, $realtime - last_irq_change));
    end
    previous_pready = apb_pready === 1;
  end

  // APB TRANSFER
  // placement: FREE lands anywhere within the transfer, IDLE with no word in flight, FIXED only at the
  // access's own edge. A fixed read is compared with the model at that edge alone.
  typedef enum int {FREE, IDLE, FIXED} placement_t;
  longint request_edge = 0;       // of the slot below
  longint slot_phase_ps = 0;      // its access-phase edge after the clk_core edge before it
  longint access_edge = 0;        // of the last fixed access
  bit slot_ready = 0;
  int unsigned last_read_values[3];
  bit last_read_known[3];

  function automatic int fixed_offset(access_kind_t kind, int unsigned address, int unsigned data);
    case (kind)
      ACCESS_REGISTER_WRITE: return (address == CONTROL && data[1] || address == TRAIN_CONTROL && data[31]) ? PULSE_EDGE : WRITE_EDGE;
      ACCESS_REGISTER_READ: begin
        if (address >= ACCUMULATOR && address < TAP_TABLE)
          return ACCUMULATOR_EDGE;
        return (address == SLIP_COUNT || address == IRQ_STATUS) ? STATUS_EDGE : READ_EDGE;
      end
      ACCESS_TAP_WRITE, ACCESS_TAP_READ: return TABLE_EDGE;
      default: return -1;
    endcase
  endfunction

  // A setup slot is a falling clk_apb edge at which the master may drive the setup phase. Three idle cycles
  // after a transfer let its acknowledge fall, so the request of the next one rises at its access-phase
  // edge. An access-phase edge within 5 ps of a clk_core edge is passed over.
  task automatic slot_check();
    longint access_ps;
    longint phase_ps;
    forever begin
      access_ps = apb_offset_ps + (apb_edges + 1) * APB_PERIOD_PS;
      phase_ps = access_ps % period_ps;
      if (phase_ps >= 5 && phase_ps <= period_ps - 5)
        break;
      @(negedge clk_apb);
    end
    request_edge = edge_after_ps(access_ps);
    slot_phase_ps = phase_ps;
    slot_ready = 1;
  endtask

  task automatic first_slot();
    repeat (3) @(negedge clk_apb);
    slot_check();
  endtask

  task automatic next_slot();
    @(negedge clk_apb);
    slot_check();
  endtask

  task automatic apb_transfer(input bit write, input int unsigned address, input int unsigned data,
                              output int unsigned read_data, output int outcome,
                              input placement_t placement = FIXED);
    access_kind_t kind;
    bit expect_error;
    int legal;
    int waits;
    int offset;
    realtime drive;
    legal = address_access(address);
    expect_error = legal == 0 || (write && legal == 1);
    kind = access_kind(address, write);
    offset = fixed_offset(kind, address, data);
    if (offset < 0 && placement == FIXED)
      placement = FREE;
    read_data = 0;
    outcome = 0;

    if (!slot_ready)
      first_slot();
    slot_ready = 0;
    access_edge = request_edge + offset;
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address[13:0];
    apb_pwdata <= write ? data : $urandom;
    drive = $realtime;
    if (!expect_error) begin
      board.begin_access(kind, address, data, drive, drive + APB_PERIOD / 2.0, placement == IDLE);
      if (placement == FIXED) begin
        // a register read keeps the edges on either side for the counts
        board.access_start = edge_time(access_edge - (kind == ACCESS_REGISTER_READ ? 1 : 0)) - 0.1;
        board.access_close_at = edge_time(access_edge + (kind == ACCESS_REGISTER_READ ? 1 : 0)) + 0.1;
        access_planned(kind, address, data);
      end
    end
    @(negedge clk_apb);
    apb_penable <= 1;
    waits = 0;
    while (apb_pready !== 1) begin
      @(negedge clk_apb);
      waits++;
      if (waits > 2000)
        fail($sformatf("APB transfer to %04h never completed", address));
    end
    read_data = apb_prdata;
    if (apb_pslverr === 1) begin
      outcome = 1;
      if (!expect_error)
        fail($sformatf("unexpected apb_pslverr on %s of %04h", pick(write, "write", "read"), address));
    end else begin
      if (expect_error)
        fail($sformatf("%s of %04h completed without apb_pslverr", pick(write, "write", "read"), address));
      if (!expect_error && placement == FIXED && !write && kind == ACCESS_REGISTER_READ)
        judge_fixed_read(address, read_data);
      if (!expect_error && placement == FIXED && kind != ACCESS_REGISTER_READ)
        judge_fixed_landing(address, write);
      if (!expect_error)
        board.end_access(apb_edge_time, 0, read_data, !write);
      if (board.failed)
        fail(board.failure);
    end
    if (verbose)
      $display("%0.3f ns: %s %04h data %08h, request edge %0d, access edge %0d, %0d clk_apb cycles, %0d model copies",
               $realtime, pick(write, "write", "read"), address, write ? data : read_data, request_edge,
               access_edge, waits + 2, board.copies.size());
    @(negedge clk_apb);
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  // The read must return the value that the model's register held at the access edge. The values one edge
  // before and after are kept for the tests' counts.
  task automatic judge_fixed_read(int unsigned address, int unsigned data);
    bit matched;
    bit seen;
    for (int k = 0; k < 3; k++)
      last_read_known[k] = 0;
    matched = 0;
    seen = 0;
    foreach (board.copies[i])
      foreach (board.copies[i].read_values[v]) begin
        longint n;
        n = edge_at(board.copies[i].read_times[v]);
        if (n < access_edge - 1 || n > access_edge + 1)
          continue;
        if (i == 0 && !last_read_known[n - access_edge + 1]) begin
          last_read_values[n - access_edge + 1] = board.copies[i].read_values[v];
          last_read_known[n - access_edge + 1] = 1;
        end
        if (n == access_edge) begin
          seen = 1;
          if (board.copies[i].read_values[v] == data)
            matched = 1;
        end
      end
    check(seen, $sformatf("read of %04h: the model has no value at the access edge %0d", address, access_edge));
    check(matched, $sformatf("read of %04h returned %08h, the model holds %08h at the access edge %0d (%08h one edge before, %08h one edge after)",
                             address, data, last_read_values[1], access_edge, last_read_values[0], last_read_values[2]));
  endtask

  // The design's outputs so far must follow a copy in which the access took effect at its edge.
  task automatic judge_fixed_landing(int unsigned address, bit write);
    bit landed;
    landed = 0;
    foreach (board.copies[i])
      if (!board.copies[i].pending)
        landed = 1;
    check(landed, $sformatf("%s of %04h: the outputs follow no model copy in which it took effect at its edge %0d (request edge %0d)",
                            pick(write, "write", "read"), address, access_edge, request_edge));
  endtask

  task automatic apb_write(int unsigned address, int unsigned data, placement_t placement = FIXED);
    int unsigned ignored;
    int outcome;
    apb_transfer(1, address, data, ignored, outcome, placement);
  endtask

  task automatic apb_read(int unsigned address, output int unsigned data, input placement_t placement = FIXED);
    int outcome;
    apb_transfer(0, address, 0, data, outcome, placement);
  endtask

  task automatic read_expect(int unsigned address, int unsigned expected, string what);
    int unsigned data;
    apb_read(address, data);
    check(data == expected, $sformatf("%s: read %08h, expected %08h", what, data, expected));
  endtask

  // Writes with no word in flight, so that the write lands alike at any edge
  task automatic idle_write(int unsigned address, int unsigned data);
    traffic_t was;
    was = traffic;
    if (!quiet() || traffic != TRAFFIC_OFF)
      quiesce();
    apb_write(address, data, IDLE);
    traffic = was;
  endtask

  // RESETS
  task automatic start_run();
    traffic = TRAFFIC_OFF;
    core_compare = 1;
    apb_compare = 0;
    #0.2;
    core_rst_n = 0;
    apb_presetn = 0;
    fork
      begin
        #(core_reset_minimum);
        core_rst_n = 1;
      end
      begin
        #(apb_reset_minimum);
        apb_presetn = 1;
      end
    join
    apb_compare = 1;
  endtask

  // TABLES AND LEAF
  // Cubic taps, each moved by up to 6/64 at random for every rail and phase, so that neighbouring phases
  // and rails seldom share a word, and a coefficient kept one word too long or too short shows at the
  // outputs.
  int unsigned table_contents[4][256];

  function automatic int unsigned table_word(int phase_index);
    int unsigned word;
    int unsigned base;
    base = lagrange_word(phase_index, 64);
    word = 0;
    for (int t = 0; t < 4; t++) begin
      int c;
      c = sawfish_tr_model_pkg::sign_extend(longint'(base >> (8 * t)), 8) + int'($urandom_range(12)) - 6;
      if (c > 127) c = 127;
      if (c < -128) c = -128;
      word = word | ((c & 255) << (8 * t));
    end
    return word;
  endfunction

  task automatic load_tap_tables();
    for (int r = 0; r < 4; r++)
      for (int a = 0; a < 256; a++) begin
        table_contents[r][a] = table_word(a);
        idle_write(TAP_TABLE + 32'h400 * r + 4 * a, table_contents[r][a]);
      end
  endtask

  task automatic new_leaf(real ppm, real start);
    leaf = new(start);
    leaf.ppm = ppm;
    leaf.rail_delay[0] = 0.0;
    leaf.rail_delay[1] = 0.15;
    leaf.rail_delay[2] = -0.2;
    leaf.rail_delay[3] = 0.1;
  endtask

  task automatic traffic_run();
    start_run();
    read_expect(ID, IDENTIFIER, "ID after both resets");
    load_tap_tables();
  endtask

  // WATCHDOG
  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    while ($realtime < watchdog_us * 1000.0)
      #(watchdog_us * 1000.0 - $realtime);
    fail($sformatf("watchdog: the run did not finish in %0.0f us", watchdog_us));
  end

  // TESTS
  initial begin
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "gaps_slips";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed + 2));
    board = new("main", 11);
    new_leaf(0.0, 0.3);
    #0.1;
    $display("RUN %s seed %0d clk_core %0.3f ns clk_apb offset %0.3f ns", test_name, seed, core_period,
             apb_offset_ps / 1000.0);
    case (test_name)
      "gaps_slips": test_gaps_slips();
      "table_steals": test_table_steals();
      "loop_writes": test_loop_writes();
      "accumulator_reads": test_accumulator_reads();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  `include "retiming_tests.svh"

endmodule
