// Scan shift check: every chain of the stitched netlist passes a pattern from scan_in to scan_out.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int LONGEST = 2000;

  logic scan_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [31:0] eq_xi;
  logic [31:0] eq_xq;
  logic [31:0] eq_yi;
  logic [31:0] eq_yq;
  logic [1:0] eq_sym_valid;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  int length [CHAINS];
  int expected [CHAINS];
  int failures = 0;

  always #5 scan_clk = ~scan_clk;

  sawfish_tr dut (
    .clk_core     (1'b0),
    .core_rst_n   (1'b1),
    .chn_xi       (28'h0),
    .chn_xq       (28'h0),
    .chn_yi       (28'h0),
    .chn_yq       (28'h0),
    .chn_valid    (1'b0),
    .eq_xi        (eq_xi),
    .eq_xq        (eq_xq),
    .eq_yi        (eq_yi),
    .eq_yq        (eq_yq),
    .eq_sym_valid (eq_sym_valid),
    .clk_apb      (1'b0),
    .apb_presetn  (1'b1),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (14'h0),
    .apb_pwdata   (32'h0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .scan_clk     (scan_clk),
    .scan_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // SHIFT ONE CYCLE
  // New data goes in after the falling edge, and scan_out is read just before the rising edge.
  task automatic shift(input logic [7:0] data, output logic [7:0] seen);
    @(negedge scan_clk);
    scan_in = data;
    #4.9;
    seen = scan_out;
    @(posedge scan_clk);
  endtask

  logic [7:0] seen;
  logic [7:0] settled;
  logic [7:0] pattern [3 * LONGEST];
  logic [7:0] output_trace [3 * LONGEST];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected[chain] = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), expected[chain]));
      length[chain] = -1;
    end

    // FLUSH
    repeat (LONGEST + 10) shift(8'h00, seen);
    settled = seen;
    if ($isunknown(settled)) begin
      failures++;
      $display("scan_out unknown after a flush of %0d zeros: %b", LONGEST + 10, settled);
    end

    // LENGTH
    // Every stage inverts, so the flushed output is the chain's length parity, and a single one
    // appears at the output after exactly as many cycles as the chain has flops.
    shift(8'hff, seen);
    for (int cycle = 1; cycle <= LONGEST + 1; cycle++) begin
      shift(8'h00, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0 && seen[chain] !== settled[chain])
          length[chain] = cycle;
      end
    end

    // PATTERN
    for (int cycle = 0; cycle < 3 * LONGEST; cycle++) begin
      pattern[cycle] = 8'($urandom());
      shift(pattern[cycle], seen);
      output_trace[cycle] = seen;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int mismatches = 0;
      if (length[chain] < 0) begin
        failures++;
        $display("chain %0d: no pulse came out within %0d cycles", chain, LONGEST + 1);
        continue;
      end
      for (int cycle = length[chain]; cycle < 3 * LONGEST; cycle++) begin
        if (output_trace[cycle][chain] !== (pattern[cycle - length[chain]][chain] ^ length[chain][0]))
          mismatches++;
      end
      if (mismatches != 0)
        failures++;
      if (expected[chain] != 0 && expected[chain] != length[chain])
        failures++;
      $display("chain %0d: %0d flops (stitched %0d), %0d pattern mismatches", chain, length[chain], expected[chain], mismatches);
    end

    if (failures == 0)
      $display("SCAN SHIFT CHECK PASS");
    else
      $error("SCAN SHIFT CHECK FAIL: %0d faults", failures);
    $finish;
  end

endmodule
