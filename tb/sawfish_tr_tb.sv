`timescale 1ns / 1ps

module sawfish_tr_tb;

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
  localparam int unsigned CAPTURE_CONTROL = 32'h060;
  localparam int unsigned ACCUMULATOR = 32'h800;
  localparam int unsigned TAP_TABLE = 32'h1000;
  localparam int unsigned REFERENCE = 32'h2000;
  localparam int unsigned CAPTURE = 32'h3000;

  localparam real APB_PERIOD = 5.0;
  localparam int STEP_MAX = 32767;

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
  int seed;
  real core_period;
  real core_reset_minimum;
  real apb_reset_minimum;
  leaf_transmitter leaf;
  scoreboard boards[$];
  bit board_diverged[$];
  longint board_diverged_edge[$];
  int failures = 0;
  int checks = 0;
  bit verbose = 0;
  bit model_attached = 1;        // the model copies follow the design
  real watchdog_us = 400.0;

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.889;
    core_reset_minimum = 3 * APB_PERIOD + 4 * core_period;
    apb_reset_minimum = 4 * APB_PERIOD;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    real offset;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    offset = $urandom_range(2499) / 1000.0;
    #(offset);
    forever #(APB_PERIOD / 2.0) clk_apb = ~clk_apb;
  end

  // REPORTING
  function automatic void fail(string message);
    failures++;
    $display("%0.3f ns edge %0d: CHECK FAILED: %s", $realtime, core_edges, message);
  endfunction

  function automatic string pick(bit condition, string chosen, string other);
    return condition ? chosen : other;
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  task automatic finish_run();
    int peak;
    peak = 0;
    foreach (boards[i])
      if (boards[i].peak_copies > peak)
        peak = boards[i].peak_copies;
    $display("SUMMARY test %s: %0d core edges, %0d output words compared bit-exactly, %0d checks, at most %0d model copies, %0d failures",
             test_name, core_edges, boards[0].compared_words, checks, peak, failures);
    if (failures == 0 && !boards[0].failed)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // CORE SIDE
  longint core_edges = 0;
  realtime core_edge_time = 0;
  bit core_low_at_edge = 0;
  int x_applied[4][4] = '{default: '{default: 0}};
  bit valid_applied = 0;
  bit traffic = 0;                // words flow
  int gap_percent = 0;            // random one-cycle gaps
  bit pattern_on = 0;             // constant levels in place of the leaf
  int pattern_level[2] = '{0, 0}; // samples 0 and 2, samples 1 and 3
  longint hold_until_edge = 0;    // no word before this edge
  int edges_in_reset = 0;
  bit release_pending = 0;
  bit core_compare = 0;
  longint symbols_counted = 0;
  bit counting_symbols = 0;
  realtime last_irq_change = 0;
  int irq_level_seen = 0;
  event tick_done;
  realtime edge_times[256] = '{default: 0};

  always @(posedge clk_core) begin
    core_edge_time = $realtime;
    core_low_at_edge = !core_rst_n;
    core_edges++;
    edge_times[core_edges % 256] = $realtime;
  end

  function automatic int rail_sample(logic [31:0] word, int j);
    return sawfish_tr_model_pkg::sign_extend(longint'(word >> (8 * j)), 8);
  endfunction

  always @(negedge clk_core) begin
    int dut_eq[4][4];
    bit known;
    int level;
    bit agree;
    logic [31:0] rails[4];
    if (!model_attached) begin
      valid_applied = traffic;
      chn_valid <= valid_applied;
    end else begin
      rails[0] = eq_xi;
      rails[1] = eq_xq;
      rails[2] = eq_yi;
      rails[3] = eq_yq;
      known = !$isunknown({eq_xi, eq_xq, eq_yi, eq_yq, eq_sym_valid});
      for (int r = 0; r < 4; r++)
        for (int j = 0; j < 4; j++)
          dut_eq[r][j] = rail_sample(rails[r], j);

      if (core_low_at_edge) begin
        edges_in_reset++;
        foreach (boards[i]) begin
          boards[i].core_reset(core_edge_time);
          boards[i].close_window(core_edge_time);
        end
        if (edges_in_reset >= 3 && core_compare)
          check({eq_xi, eq_xq, eq_yi, eq_yq, eq_sym_valid} === 0, "eq outputs are not zero during a core reset");
        release_pending = 1;
      end else begin
        if (release_pending) begin
          foreach (boards[i])
            boards[i].core_released();
          release_pending = 0;
        end
        edges_in_reset = 0;
        foreach (boards[i]) begin
          if (board_diverged[i])
            continue;
          boards[i].edge_step(x_applied, valid_applied, core_edge_time, dut_eq, eq_sym_valid, known, core_compare);
          if (boards[i].failed) begin
            if (i == 0) begin
              fail(boards[0].failure);
              finish_run();
            end
            board_diverged[i] = 1;
            board_diverged_edge[i] = core_edges;
          end
        end
      end
      if (counting_symbols)
        symbols_counted += eq_sym_valid[0] + eq_sym_valid[1];

      // interrupt level that the model copies agree on
      agree = boards[0].agree_irq(level);
      if (!agree || level != irq_level_seen)
        last_irq_change = $realtime;
      if (agree)
        irq_level_seen = level;

      // next input word
      valid_applied = traffic && core_edges + 1 >= hold_until_edge && $urandom_range(99) >= gap_percent;
      if (valid_applied && pattern_on) begin
        for (int r = 0; r < 4; r++)
          for (int j = 0; j < 4; j++)
            x_applied[r][j] = pattern_level[j % 2];
      end else if (valid_applied) begin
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
    end
    -> tick_done;
  end

  function automatic logic [27:0] pack(int x[4]);
    logic [27:0] word;
    for (int j = 0; j < 4; j++)
      word[7 * j +: 7] = x[j][6:0];
    return word;
  endfunction

  task automatic cycles(int n);
    repeat (n) @(tick_done);
  endtask

  task automatic quiesce();
    traffic = 0;
    do
      @(tick_done);
    while (!all_quiet());
  endtask

  function automatic bit all_quiet();
    foreach (boards[i])
      foreach (boards[i].copies[k])
        if (!boards[i].copies[k].model.quiet())
          return 0;
    return 1;
  endfunction

  // APB SIDE
  realtime apb_edge_time = 0;
  realtime apb_release_time = 0;
  realtime core_fall_time = 0;
  realtime core_rise_time = 0;
  int apb_reset_edges = 0;         // clk_apb edges since apb_presetn fell
  int apb_edges_since_core_rise = 0;
  int apb_edges_since_apb_rise = 0;
  bit apb_compare = 0;
  bit previous_pready = 0;
  bit apb_reset_during_access = 0;
  bit abandoned_open = 0;         // an abandoned write may still land
  realtime transfer_setup_time = 0;
  event transfer_started;

  always @(posedge clk_apb) begin
    apb_edge_time = $realtime;
    apb_reset_edges = apb_presetn ? 0 : apb_reset_edges + 1;
    apb_edges_since_core_rise = core_rst_n ? apb_edges_since_core_rise + 1 : 0;
    apb_edges_since_apb_rise = apb_presetn ? apb_edges_since_apb_rise + 1 : 0;
  end

  // Checked after the master's drive at the falling edge, against the outputs of the rising edge before
  always @(negedge clk_apb) begin
    #1.0;
    if (!apb_presetn) begin
      if (apb_reset_edges >= 3 && apb_compare)
        check({apb_pready, apb_pslverr, apb_prdata, apb_irq} === 0,
              $sformatf("APB outputs are not low %0d clk_apb cycles into an APB reset: pready %b pslverr %b prdata %08h irq %b",
                        apb_reset_edges, apb_pready, apb_pslverr, apb_prdata, apb_irq));
    end else begin
      if (apb_compare) begin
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
        if ($realtime - last_irq_change > 30.0 && $realtime - apb_release_time > 30.0)
          if (apb_irq !== irq_level_seen[0])
            fail($sformatf("apb_irq is %b, the model's interrupt level has been %0d for %0.1f ns",
                           apb_irq, irq_level_seen, $realtime - last_irq_change));
      end
      previous_pready = apb_pready === 1;
    end
  end

  // APB TRANSFER
  // outcome: 0 completed, 1 error, 2 abandoned at an APB reset
  task automatic apb_transfer(input bit write, input int unsigned address, input int unsigned data,
                              output int unsigned read_data, output int outcome, input bit immediate = 0);
    int legal;
    bit expect_error;
    access_kind_t kind;
    realtime start;
    realtime finish;
    bit core_reset_before;
    bit core_reset_must_fail;
    int apb_edges_since_core_rise_at_start;
    bit core_reset_during;
    int waits;
    legal = address_access(address);
    expect_error = (legal == 0) || (write && legal == 1);
    kind = access_kind(address, write);
    read_data = 0;
    outcome = 0;

    @(negedge clk_apb);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address[13:0];
    apb_pwdata <= write ? data : $urandom;
    start = $realtime + APB_PERIOD / 2.0;
    transfer_setup_time = $realtime;
    -> transfer_started;
    if (abandoned_open) begin
      foreach (boards[i])
        boards[i].end_access(1.0e30, 2, 0, 0);
      abandoned_open = 0;
    end
    // The core-reset flag releases at the second or third clk_apb edge after core_rst_n rises.
    // An access that starts while the APB side leaves its own reset waits for it instead.
    apb_edges_since_core_rise_at_start = apb_edges_since_core_rise;
    core_reset_must_fail = (!core_rst_n || (core_rise_time > 0 && apb_edges_since_core_rise + 1 <= 2)) &&
                           apb_edges_since_apb_rise >= 5;
    core_reset_before = core_reset_must_fail || (core_rise_time > 0 && apb_edges_since_core_rise + 1 == 3);
    core_fall_time = core_rst_n ? 0 : core_fall_time;
    apb_reset_during_access = 0;
    if (!expect_error && model_attached)
      foreach (boards[i])
        if (!board_diverged[i])
          boards[i].begin_access(kind, address, data, transfer_setup_time, start, immediate);
    @(negedge clk_apb);
    apb_penable <= 1;
    waits = 0;
    // The slave may answer in the first access cycle, so pready is looked at before waiting.
    forever begin
      if (apb_pready === 1)
        break;
      @(negedge clk_apb);
      if (apb_pready === 1)
        break;
      if (apb_reset_during_access)
        break;
      waits++;
      if (waits > 4000) begin
        fail($sformatf("APB transfer to %04h never completed", address));
        finish_run();
      end
    end
    finish = apb_edge_time;
    core_reset_during = core_fall_time >= transfer_setup_time;

    // abandoned at an APB reset: a write that reached the core side may land
    if (apb_pready !== 1) begin
      apb_psel <= 0;
      apb_penable <= 0;
      outcome = 2;
      abandoned_open = !expect_error;
      return;
    end

    read_data = apb_prdata;
    if (!expect_error && core_reset_must_fail && !core_reset_during && apb_pslverr !== 1)
      fail($sformatf("%s of %04h started before the core-reset flag released and did not fail (core_rst_n rose at %0.3f ns, setup sampled at %0.3f ns, clk_apb edge %0d after the rise)",
                     pick(write, "write", "read"), address, core_rise_time, start, apb_edges_since_core_rise_at_start + 1));
    if (apb_pslverr === 1) begin
      outcome = 1;
      if (!expect_error && !core_reset_before && !core_reset_during)
        fail($sformatf("unexpected apb_pslverr on %s of %04h", pick(write, "write", "read"), address));
      if (!expect_error)
        foreach (boards[i])
          boards[i].end_access(finish, core_reset_during ? 2 : 1, 0, 0);
    end else begin
      if (expect_error)
        fail($sformatf("%s of %04h completed without apb_pslverr", pick(write, "write", "read"), address));
      else
        foreach (boards[i])
          boards[i].end_access(finish, 0, read_data, !write);
      if (!expect_error && boards[0].failed) begin
        fail(boards[0].failure);
        finish_run();
      end
    end
    if (verbose && core_rise_time > 0 && apb_edges_since_core_rise_at_start < 6)
      $display("  after core reset: setup sampled at clk_apb edge %0d after the rise (%0.3f ns), pslverr %b",
               apb_edges_since_core_rise_at_start + 1, start - core_rise_time, apb_pslverr);
    if (verbose)
      $display("%0.3f ns: %s %04h took %0d APB cycles, outcome %0d, %0d model copies, first landing %0.3f",
               $realtime, pick(write, "write", "read"), address, waits + 2, outcome, boards[0].copies.size(),
               boards[0].copies[0].landed_at);
    if (verbose && boards[0].copies.size() > 1)
      $display("  copies differ in: %s", boards[0].copies[0].model.difference(boards[0].copies[1].model));
    @(negedge clk_apb);
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  task automatic apb_write(int unsigned address, int unsigned data, bit immediate = 0);
    int unsigned ignored;
    int outcome;
    apb_transfer(1, address, data, ignored, outcome, immediate);
  endtask

  task automatic apb_read(int unsigned address, output int unsigned data);
    int outcome;
    apb_transfer(0, address, 0, data, outcome, 0);
  endtask

  // Writes while no word is in flight, so the write lands alike at any edge
  task automatic idle_write(int unsigned address, int unsigned data);
    bit was_on;
    was_on = traffic;
    if (traffic)
      quiesce();
    apb_write(address, data, 1);
    traffic = was_on;
  endtask

  task automatic read_expect(int unsigned address, int unsigned expected, string what);
    int unsigned data;
    apb_read(address, data);
    check(data == expected, $sformatf("%s: read %08h, expected %08h", what, data, expected));
  endtask

  // RESETS
  task automatic core_reset_pulse(real length);
    core_rst_n = 0;
    core_fall_time = $realtime;
    #(length);
    core_rst_n = 1;
    core_rise_time = $realtime;
  endtask

  task automatic apb_reset_pulse(real length);
    apb_presetn = 0;
    apb_reset_during_access = 1;
    #(length);
    apb_presetn = 1;
    apb_release_time = $realtime;
  endtask

  // Both resets at their minimum lengths, from whatever state the design starts in
  task automatic start_run();
    traffic = 0;
    core_compare = 1;
    apb_compare = 0;
    #0.2;
    core_rst_n = 0;
    apb_presetn = 0;
    core_fall_time = $realtime;
    fork
      begin
        #(core_reset_minimum);
        core_rst_n = 1;
        core_rise_time = $realtime;
      end
      begin
        #(apb_reset_minimum);
        apb_presetn = 1;
        apb_release_time = $realtime;
      end
    join
    apb_compare = 1;
  endtask

  task automatic load_tap_tables(int scale);
    for (int r = 0; r < 4; r++)
      for (int a = 0; a < 256; a++)
        idle_write(TAP_TABLE + 32'h400 * r + 4 * a, lagrange_word(a, scale));
  endtask

  // LEAF
  task automatic new_leaf(real ppm, real start, real delay_xi, real delay_xq, real delay_yi, real delay_yq);
    leaf = new(start);
    leaf.ppm = ppm;
    leaf.rail_delay[0] = delay_xi;
    leaf.rail_delay[1] = delay_xq;
    leaf.rail_delay[2] = delay_yi;
    leaf.rail_delay[3] = delay_yq;
  endtask

  // MODEL VIEW
  function automatic sawfish_tr_model lead();
    return boards[0].copies[0].model;
  endfunction

  // Phase after the next valid word's update, and its slip, from the first copy
  function automatic int next_phase(output int slip);
    int previous;
    return next_phases(slip, previous);
  endfunction

  function automatic int next_phases(output int slip, output int previous);
    sawfish_tr_model m;
    int phase;
    int step_used;
    int pending;
    m = lead();
    step_used = m.loop_open ? m.freq_override : m.loop_step;
    phase = m.phase;
    pending = m.in_valid + valid_applied;
    slip = 0;
    previous = phase;
    for (int k = 0; k <= pending; k++) begin
      previous = phase;
      phase = phase + step_used;
      slip = 0;
      if (phase >= (1 << 21)) begin
        phase = phase - (1 << 21);
        slip = 1;
      end else if (phase < -(1 << 21)) begin
        phase = phase + (1 << 21);
        slip = -1;
      end
    end
    return phase;
  endfunction

  // WATCHDOG
  // A test may extend the limit while it waits.
  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    while ($realtime < watchdog_us * 1000.0)
      #(watchdog_us * 1000.0 - $realtime);
    fail($sformatf("watchdog: the run did not finish in %0.0f us", watchdog_us));
    finish_run();
  end

  `include "sawfish_tr_peak_tests.svh"

  // TESTS
  initial begin
    scoreboard board;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    board = new("main", 11);
    boards.push_back(board);
    board_diverged.push_back(0);
    board_diverged_edge.push_back(0);
    new_leaf(0.0, 0.3, 0.0, 0.15, -0.2, 0.1);
    gap_percent = 0;
    hold_until_edge = 0;
    $display("RUN %s seed %0d clk_core %0.3f ns", test_name, seed, core_period);
    case (test_name)
      "workload": test_workload();
      "slips": test_slips();
      "slip_saturation": test_slip_saturation();
      "gaps": test_gaps();
      "tables": test_tables();
      "training": begin test_training(); test_peak_search(); end
      "capture": test_capture();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "apb_errors": test_apb_errors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  `include "sawfish_tr_tests.svh"

endmodule
