module macro_edge_counter (
  input logic       clock,
  input logic       reset,
  input logic       channel_valid,
  input logic [3:0] table_write_enable,
  input logic [7:0] macro_enable,   // tap tables XI, XQ, YI, YQ, reference banks X, Y, capture buffers X, Y
  input logic [7:0] macro_clock     // the same macros' gated clocks
);

  localparam int SETTLE_EDGES = 3000;   // the workload reads PHASE as locked after this many cycles
  localparam string NAMES[8] = '{"table_xi", "table_xq", "table_yi", "table_yq",
                                 "reference_x", "reference_y", "buffer_x", "buffer_y"};

  real     window_start = 0.0;
  real     window_end = 1.0e30;
  longint  window_edges = 0;
  longint  window_enabled[8] = '{default: 0};
  longint  window_gated[8] = '{default: 0};
  longint  run_edges = 0;
  longint  run_enabled[8] = '{default: 0};
  longint  run_gated[8] = '{default: 0};

  initial begin
    void'($value$plusargs("power_from_ns=%f", window_start));
    void'($value$plusargs("power_to_ns=%f", window_end));
  end

  function automatic bit in_window();
    return $realtime > window_start && $realtime <= window_end;
  endfunction

  function automatic real leaf_ppm();
    return sawfish_tr_tb.leaf == null ? 0.0 : sawfish_tr_tb.leaf.ppm;
  endfunction

  // ENABLE SAMPLED AT EACH CORE EDGE
  // The gate's latch holds the enable of the low phase, so the value ahead of the edge decides it.
  always @(posedge clock) begin
    run_edges++;
    window_edges += in_window();
    for (int m = 0; m < 8; m++) begin
      run_enabled[m] += macro_enable[m];
      if (in_window())
        window_enabled[m] += macro_enable[m];
    end
  end

  // GATE OUTPUT EDGES
  // Only a rise from a known low counts, because the gates' outputs are unknown until their latches first
  // close after time 0.
  for (genvar m = 0; m < 8; m++) begin : g_macro
    logic previous = 1'bx;

    always @(macro_clock[m]) begin
      if (previous === 1'b0 && macro_clock[m] === 1'b1) begin
        run_gated[m]++;
        if (in_window())
          window_gated[m]++;
      end
      previous = macro_clock[m];
    end
  end

  // TRAFFIC SEGMENTS
  // A segment opens at the first channel word after a tap-table write or a core reset and closes at the
  // next write, reset or change of the leaf's frequency, so each one is a stretch of traffic at one ppm.
  bit      segment_open = 0;
  bit      segment_allowed = 0;
  int      segment_number = 0;
  real     segment_ppm = 0.0;
  realtime segment_start = 0;
  longint  segment_edges = 0;
  longint  segment_gated[8];
  longint  settled_gated[8];

  function automatic real per_thousand(longint count, longint edges);
    return edges == 0 ? 0.0 : 1000.0 * count / edges;
  endfunction

  function automatic void close_segment();
    string line;
    if (!segment_open)
      return;
    segment_number++;
    line = $sformatf("SEGMENT %0d: leaf %0.1f ppm, %0.3f to %0.3f ns, %0d core edges; gate edges per 1,000:",
                     segment_number, segment_ppm, segment_start, $realtime, segment_edges);
    for (int m = 0; m < 8; m++)
      line = {line, $sformatf(" %s %0.1f", NAMES[m], per_thousand(segment_gated[m], segment_edges))};
    $display("%s", line);
    if (segment_edges > SETTLE_EDGES) begin
      line = $sformatf("SEGMENT %0d SETTLED: after its first %0d edges, %0d core edges; gate edges per 1,000:",
                       segment_number, SETTLE_EDGES, segment_edges - SETTLE_EDGES);
      for (int m = 0; m < 4; m++)
        line = {line, $sformatf(" %s %0.1f", NAMES[m], per_thousand(settled_gated[m], segment_edges - SETTLE_EDGES))};
      $display("%s", line);
    end
    segment_open = 0;
  endfunction

  always @(posedge clock) begin
    if (reset || table_write_enable != '0 || (segment_open && leaf_ppm() != segment_ppm)) begin
      close_segment();
      segment_allowed = 1;
    end else if (!segment_open && segment_allowed && channel_valid) begin
      segment_open = 1;
      segment_allowed = 0;
      segment_ppm = leaf_ppm();
      segment_start = $realtime;
      segment_edges = 0;
      segment_gated = '{default: 0};
      settled_gated = '{default: 0};
    end
    if (segment_open) begin
      segment_edges++;
      for (int m = 0; m < 8; m++) begin
        segment_gated[m] += macro_enable[m];
        if (segment_edges > SETTLE_EDGES)
          settled_gated[m] += macro_enable[m];
      end
    end
  end

  // REPORT
  final begin
    string line;
    close_segment();
    $display("WINDOW: %0.3f to %0.3f ns, %0d core edges", window_start, $realtime < window_end ? $realtime : window_end,
             window_edges);
    for (int m = 0; m < 8; m++)
      $display("MACRO %-11s gate edges %0d in the window (%0.1f per 1,000 cycles), %0d enabled edges; %0d in the run of %0d edges",
               NAMES[m], window_gated[m], per_thousand(window_gated[m], window_edges), window_enabled[m],
               run_gated[m], run_edges);
    if (window_edges == 0)
      $error("MACRO EDGE COUNT FAIL: no core edge in the window");
  end

endmodule

// The gates exist only in the release 3.1 RTL, so the counter is bound there alone.
bind sawfish_tr macro_edge_counter u_macro_edge_counter (
  .clock              (core_clock),
  .reset              (core_reset),
  .channel_valid      (chn_valid),
  .table_write_enable (table_write_enable),
  .macro_enable       ({buffer_y_enable, buffer_x_enable, reference_y_enable, reference_x_enable,
                        table_clock_enable[3], table_clock_enable[2], table_clock_enable[1], table_clock_enable[0]}),
  .macro_clock        ({u_capture_buffer_y.gated_clock, u_capture_buffer_x.gated_clock,
                        u_reference_bank_y.gated_clock, u_reference_bank_x.gated_clock,
                        u_tap_table_yq.gated_clock, u_tap_table_yi.gated_clock,
                        u_tap_table_xq.gated_clock, u_tap_table_xi.gated_clock})
);
