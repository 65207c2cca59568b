`timescale 1ns / 1ps

module sawfish_tr_gated_tb;

  import sawfish_tr_model_pkg::*;
  import sawfish_tr_tb_pkg::*;

  // REGISTER ADDRESSES
  localparam int unsigned ID = 32'h000;
  localparam int unsigned CONTROL = 32'h004;
  localparam int unsigned FREQ_OVERRIDE = 32'h00C;
  localparam int unsigned SKEW_XI = 32'h010;
  localparam int unsigned PHASE = 32'h020;
  localparam int unsigned SLIP_COUNT = 32'h028;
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
  localparam int unsigned IDENTIFIER = 32'h5354_0002;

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

  // MACRO PROBES
  // Bound by module name, so they reach the macros of the hierarchical RTL and of a flattened copy alike.
  bind fakeram7_256x32 gated_macro_probe #(.WIDTH(32), .DEPTH(256), .ADDRESS_BITS(8)) u_gated_probe (
    .clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in), .rd_out(rd_out), .memory(memory));
  bind fakeram_256x64 gated_macro_probe #(.WIDTH(64), .DEPTH(256), .ADDRESS_BITS(8)) u_gated_probe (
    .clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in), .rd_out(rd_out), .memory(memory));
  bind fakeram7_128x64 gated_macro_probe #(.WIDTH(64), .DEPTH(128), .ADDRESS_BITS(7)) u_gated_probe (
    .clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in), .rd_out(rd_out), .memory(memory));

  always @(clk_core)
    gated_probe_pkg::core_clock = clk_core;

  always @(scan_en)
    gated_probe_pkg::test_enable = scan_en;

  // RUN STATE
  string test_name;
  int seed;
  real core_period;
  real core_reset_minimum;
  real apb_reset_minimum;
  real apb_offset;
  leaf_transmitter leaf;
  scoreboard board;
  int failures = 0;
  int checks = 0;
  bit verbose = 0;
  real watchdog_us = 150.0;
  longint core_edges = 0;
  realtime core_edge_time = 0;
  bit core_low_at_edge = 0;
  int x_applied[4][4] = '{default: '{default: 0}};
  bit valid_applied = 0;
  bit traffic = 0;
  bit release_pending = 0;
  bit core_compare = 0;
  int edges_in_reset = 0;
  event tick_done;
  realtime apb_edge_time = 0;
  longint apb_edges = 0;
  int apb_edges_since_core_rise = 100;

  // CLOCKS
  // Each edge is placed from time zero, so a period that the picosecond grid can't hold does not drift
  // against clk_apb.
  function automatic string test_plusarg();
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "write_held";
    return name;
  endfunction

  initial begin
    longint half_cycles;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.833;
    if (test_plusarg() == "handshake")
      core_period = APB_PERIOD / 3.0;
    core_reset_minimum = 3 * APB_PERIOD + 4 * core_period;
    apb_reset_minimum = 4 * APB_PERIOD;
    half_cycles = 0;
    forever begin
      half_cycles++;
      #(half_cycles * core_period / 2.0 - $realtime);
      clk_core = ~clk_core;
    end
  end

  // The handshake test puts the clk_apb edges midway between those of clk_core.
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    apb_offset = $urandom_range(2499) / 1000.0;
    if (test_plusarg() == "handshake")
      apb_offset = APB_PERIOD / 6.0;
    #(apb_offset);
    forever #(APB_PERIOD / 2.0) clk_apb = ~clk_apb;
  end

  // REPORTING
  task automatic finish_run();
    $display("SUMMARY test %s: %0d core edges, %0d output words compared bit-exactly, %0d checks, %0d skipped table reads judged, %0d failures",
             test_name, core_edges, board.compared_words, checks, skipped_total(), failures);
    if (failures == 0 && !board.failed && gated_probe_pkg::failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  function automatic longint skipped_total();
    longint total;
    total = 0;
    for (int s = 0; s < gated_probe_pkg::TABLES; s++)
      total += gated_probe_pkg::skipped_reads[s];
    return total;
  endfunction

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
    gated_probe_pkg::reset_edges = core_rst_n ? 0 : gated_probe_pkg::reset_edges + 1;
  end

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
  always @(negedge clk_core) begin
    int dut_eq[4][4];
    bit known;
    logic [31:0] rails[4];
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
    if (gated_probe_pkg::failures > 0)
      fail(gated_probe_pkg::first_failure);

    valid_applied = traffic;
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

  task automatic quiesce();
    traffic = 0;
    do
      @(tick_done);
    while (!quiet());
  endtask

  function automatic sawfish_tr_model lead();
    return board.copies[0].model;
  endfunction

  // APB SIDE
  always @(posedge clk_apb) begin
    apb_edge_time = $realtime;
    apb_edges++;
    apb_edges_since_core_rise = core_rst_n ? apb_edges_since_core_rise + 1 : 0;
  end

  // APB TRANSFER
  // The setup phase is driven at a falling clk_apb edge, and the transfer ends at the rising edge whose
  // apb_pready is seen at the falling edge after it. With chained set, the caller has just seen the
  // previous transfer complete, kept the select high, and the setup follows with no idle cycle.
  // outcome: 0 completed, 1 error; setup_edge and finish_edge count clk_apb rising edges.
  longint setup_edge;
  longint finish_edge;

  task automatic apb_transfer(input bit write, input int unsigned address, input int unsigned data,
                              output int unsigned read_data, output int outcome,
                              input bit immediate = 0, input bit chained = 0, input bit keep_selected = 0);
    access_kind_t kind;
    bit expect_error;
    bit may_fail;
    int legal;
    int waits;
    realtime drive;
    legal = address_access(address);
    expect_error = legal == 0 || (write && legal == 1);
    kind = access_kind(address, write);
    may_fail = !core_rst_n || apb_edges_since_core_rise < 4;
    read_data = 0;
    outcome = 0;

    if (!chained)
      @(negedge clk_apb);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address[13:0];
    apb_pwdata <= write ? data : $urandom;
    drive = $realtime;
    setup_edge = apb_edges + 1;
    if (!expect_error)
      board.begin_access(kind, address, data, drive, drive + APB_PERIOD / 2.0, immediate);
    @(negedge clk_apb);
    apb_penable <= 1;
    waits = 0;
    while (apb_pready !== 1) begin
      @(negedge clk_apb);
      waits++;
      if (waits > 2000)
        fail($sformatf("APB transfer to %04h never completed", address));
    end
    finish_edge = apb_edges;
    read_data = apb_prdata;
    if (apb_pslverr === 1) begin
      outcome = 1;
      if (!expect_error && !may_fail)
        fail($sformatf("unexpected apb_pslverr on %s of %04h", pick(write, "write", "read"), address));
      if (!expect_error)
        board.end_access(apb_edge_time, 1, 0, 0);
    end else begin
      if (expect_error)
        fail($sformatf("%s of %04h completed without apb_pslverr", pick(write, "write", "read"), address));
      if (!expect_error)
        board.end_access(apb_edge_time, 0, read_data, !write);
      if (board.failed)
        fail(board.failure);
    end
    if (verbose)
      $display("%0.3f ns: %s %04h in %0d clk_apb cycles, outcome %0d, data %08h, %0d model copies",
               $realtime, pick(write, "write", "read"), address, finish_edge - setup_edge, outcome, read_data,
               board.copies.size());

    // The registered apb_pready is sampled by the master at the next rising edge, so the select falls, or
    // the next setup is driven, at the falling edge after that.
    @(negedge clk_apb);
    if (!keep_selected) begin
      apb_psel <= 0;
      apb_penable <= 0;
    end
  endtask

  task automatic apb_write(int unsigned address, int unsigned data);
    int unsigned ignored;
    int outcome;
    apb_transfer(1, address, data, ignored, outcome);
  endtask

  task automatic apb_read(int unsigned address, output int unsigned data);
    int outcome;
    apb_transfer(0, address, 0, data, outcome);
  endtask

  task automatic read_expect(int unsigned address, int unsigned expected, string what);
    int unsigned data;
    apb_read(address, data);
    check(data == expected, $sformatf("%s: read %08h, expected %08h", what, data, expected));
  endtask

  // Writes with no word in flight, so that the write lands alike at any edge
  task automatic idle_write(int unsigned address, int unsigned data);
    bit was_on;
    int unsigned ignored;
    int outcome;
    was_on = traffic;
    if (traffic)
      quiesce();
    apb_transfer(1, address, data, ignored, outcome, 1);
    traffic = was_on;
  endtask

  // RESETS
  task automatic start_run();
    traffic = 0;
    core_compare = 1;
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
    gated_probe_pkg::checking = 1;
  endtask

  task automatic core_reset_pulse();
    core_rst_n = 0;
    #(core_reset_minimum);
    core_rst_n = 1;
  endtask

  // TAP TABLES
  // Neighbouring phases of the cubic taps can round to the same word, so the lowest bit of the fourth tap
  // is set to the parity of the phase and the rail. Every word then differs from both neighbours and from
  // the next rail's word at the same phase, and the tap moves by 1/64 at most.
  function automatic int unsigned table_word(int rail, int address, int scale = 64);
    int unsigned word;
    word = lagrange_word(address, scale);
    word[24] = address[0] ^ rail[0];
    return word;
  endfunction

  task automatic load_tap_tables();
    for (int r = 0; r < 4; r++)
      for (int a = 0; a < 256; a++)
        idle_write(TAP_TABLE + 32'h400 * r + 4 * a, table_word(r, a));
  endtask

  // Each table's words as the model holds them against the words that its macro was written with
  task automatic compare_tables(string when);
    int differing;
    differing = 0;
    for (int r = 0; r < 4; r++)
      for (int a = 0; a < 256; a++)
        if (lead().tap_known[r][a] && (!gated_probe_pkg::table_written[r][a] ||
                                        gated_probe_pkg::table_word[r][a] !== lead().tap_table[r][a])) begin
          if (differing == 0)
            $display("  table %0d word %0d: macro written with %h, model %h", r, a,
                     gated_probe_pkg::table_word[r][a], lead().tap_table[r][a]);
          differing++;
        end
    check(differing == 0, $sformatf("%s: %0d tap-table words differ from the writes that the model landed", when, differing));
  endtask

  task automatic new_leaf(real ppm, real start);
    leaf = new(start);
    leaf.ppm = ppm;
    leaf.rail_delay[0] = 0.0;
    leaf.rail_delay[1] = 0.15;
    leaf.rail_delay[2] = -0.2;
    leaf.rail_delay[3] = 0.1;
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
    test_name = test_plusarg();
    board = new("main", 11);
    new_leaf(0.0, 0.3);
    #0.1;
    for (int s = 0; s < gated_probe_pkg::SLOTS; s++)
      if (gated_probe_pkg::bound[s] != 1)
        fail($sformatf("%0d probes bound to %s, expected one", gated_probe_pkg::bound[s], gated_probe_pkg::SLOT_NAME[s]));
    $display("RUN %s seed %0d clk_core %0.3f ns clk_apb offset %0.3f ns", test_name, seed, core_period, apb_offset);
    case (test_name)
      "write_held": test_write_held();
      "read_other": test_read_other();
      "reset_hold": test_reset_hold();
      "steps": test_steps();
      "training_capture": test_training_capture();
      "handshake": test_handshake();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    compare_tables("end of run");
    finish_run();
  end

  `include "gated_tests.svh"

endmodule
