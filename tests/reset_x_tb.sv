// Four-state reset check: every control output is known after both resets.
`timescale 1ns/1ps
module reset_x_tb;

  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic [27:0] chn_xi = '0;
  logic [27:0] chn_xq = '0;
  logic [27:0] chn_yi = '0;
  logic [27:0] chn_yq = '0;
  logic chn_valid = 1'b0;
  logic [31:0] eq_xi;
  logic [31:0] eq_xq;
  logic [31:0] eq_yi;
  logic [31:0] eq_yq;
  logic [1:0] eq_sym_valid;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [13:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic [7:0] scan_out;
  int failures = 0;

  always #0.4445 clk_core = ~clk_core;
  always #2.5 clk_apb = ~clk_apb;

  sawfish_tr dut (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .chn_xi       (chn_xi),
    .chn_xq       (chn_xq),
    .chn_yi       (chn_yi),
    .chn_yq       (chn_yq),
    .chn_valid    (chn_valid),
    .eq_xi        (eq_xi),
    .eq_xq        (eq_xq),
    .eq_yi        (eq_yi),
    .eq_yq        (eq_yq),
    .eq_sym_valid (eq_sym_valid),
    .clk_apb      (clk_apb),
    .apb_presetn  (apb_presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .scan_clk     (1'b0),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // CONTROL OUTPUTS
  task automatic check_known(input string where);
    if ($isunknown({eq_sym_valid, apb_pready, apb_pslverr, apb_irq, scan_out})) begin
      failures++;
      if (failures < 10)
        $display("unknown control output %s at %0t: sym_valid=%b pready=%b pslverr=%b irq=%b scan_out=%b",
                 where, $time, eq_sym_valid, apb_pready, apb_pslverr, apb_irq, scan_out);
    end
    if (eq_sym_valid == 2'b00 && $isunknown({eq_xi, eq_xq, eq_yi, eq_yq})) begin
      failures++;
      if (failures < 10)
        $display("unknown samples in an invalid slot %s at %0t", where, $time);
    end
  endtask

  task automatic apb_access(input logic write, input logic [13:0] address, input logic [31:0] data);
    @(posedge clk_apb);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge clk_apb);
    apb_penable <= 1'b1;
    do begin
      @(posedge clk_apb);
      check_known("during an access");
    end while (apb_pready !== 1'b1);
    if (!write && $isunknown(apb_prdata)) begin
      failures++;
      $display("unknown read data from 0x%h", address);
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

`ifdef TAP_READ_FILTER
  // TAP-TABLE VALID BITS
  // Core reset must clear every valid bit, whatever shift left in them, so that the first read after reset
  // is a fresh one.
  int valid_checks = 0;
  always @(negedge clk_core) begin
    if (dut.core_reset === 1'b1 && $time > 5) begin
      valid_checks++;
      if (dut.u_tap_read_filter.last_valid !== 4'b0000) begin
        failures++;
        if (failures < 10)
          $display("tap-table valid bits %b under core reset at %0t", dut.u_tap_read_filter.last_valid, $time);
      end
    end
  end

`endif

  initial begin
    // minimum lengths: core 3 clk_apb + 4 clk_core, APB 4 clk_apb
    #18.6 core_rst_n = 1'b1;
    #1.4 apb_presetn = 1'b1;
    repeat (8) @(posedge clk_apb);

    repeat (200) begin
      @(negedge clk_core);
      check_known("after reset");
    end

    apb_access(1'b0, 14'h000, '0);
    apb_access(1'b1, 14'h030, 32'h7);
    apb_access(1'b0, 14'h030, '0);
    apb_access(1'b0, 14'h3ffc, '0);

    repeat (100) begin
      @(negedge clk_core);
      check_known("after accesses");
    end

`ifdef TAP_READ_FILTER
    $display("tap-table valid bits checked in %0d cycles under core reset", valid_checks);
    if (valid_checks == 0)
      failures++;
`endif
    if (failures == 0)
      $display("RESET X CHECK PASS");
    else
      $error("RESET X CHECK FAIL: %0d unknown outputs", failures);
    $finish;
  end

  initial begin
    #20000;
    $error("RESET X CHECK FAIL: watchdog");
    $finish;
  end

endmodule
