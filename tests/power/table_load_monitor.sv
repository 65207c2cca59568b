module table_load_monitor (
  input logic       clock,
  input logic       reset,
  input logic [3:0] table_write_enable,
  input logic       channel_valid
);

  real     window_start = -1.0;   // no window unless +power_from_ns is given
  longint  edge_number = 0;
  longint  writes = 0;
  longint  last_write_edge = 0;
  realtime last_write_time = 0;
  longint  traffic_edge = 0;
  realtime traffic_time = 0;
  longint  window_writes = 0;

  initial begin
    void'($value$plusargs("power_from_ns=%f", window_start));
  end

  // LAST TABLE WRITE AND FIRST CHANNEL WORD
  // Both are sampled at the core edge that takes them. A write after the first channel word starts the
  // search for the next one again, so the report always gives the last load.
  always @(posedge clock) begin
    edge_number++;
    if (!reset && table_write_enable != '0) begin
      writes += $countones(table_write_enable);
      last_write_edge = edge_number;
      last_write_time = $realtime;
      traffic_edge = 0;
      if (window_start >= 0.0 && $realtime > window_start)
        window_writes++;
    end
    if (!reset && channel_valid && writes > 0 && traffic_edge == 0) begin
      traffic_edge = edge_number;
      traffic_time = $realtime;
    end
  end

  // REPORT
  final begin
    $display("TABLE LOAD: %0d table writes, the last at %0.3f ns (core edge %0d)", writes, last_write_time, last_write_edge);
    $display("TRAFFIC: first channel word after it at %0.3f ns (core edge %0d)", traffic_time, traffic_edge);
    $display("RUN END: %0.3f ns (core edge %0d)", $realtime, edge_number);
    if (writes == 0)
      $error("POWER WINDOW CHECK FAIL: no tap-table write was seen");
    else if (traffic_edge == 0)
      $error("POWER WINDOW CHECK FAIL: no channel word after the last tap-table write");
    else if (window_start >= 0.0 && window_writes > 0)
      $error("POWER WINDOW CHECK FAIL: %0d table write edges after the window start at %0.3f ns, the last at %0.3f ns",
             window_writes, window_start, last_write_time);
    else if (window_start >= 0.0 && window_start > traffic_time)
      $error("POWER WINDOW CHECK FAIL: the window starts at %0.3f ns, after the first channel word at %0.3f ns",
             window_start, traffic_time);
    else if (window_start >= 0.0)
      $display("POWER WINDOW CHECK PASS: the window from %0.3f ns holds no table write and every channel word",
               window_start);
  end

endmodule

// The names are the RTL's own, so the monitor is bound only in the project's own runs on the RTL.
bind sawfish_tr table_load_monitor u_table_load_monitor (
  .clock              (core_clock),
  .reset              (core_reset),
  .table_write_enable (table_write_enable),
  .channel_valid      (chn_valid)
);
