package gated_probe_pkg;

  // MACRO SLOTS
  localparam int SLOTS = 8;
  localparam int TABLES = 4;
  localparam string SLOT_NAME[SLOTS] = '{"tap_table_xi", "tap_table_xq", "tap_table_yi", "tap_table_yq",
                                         "reference_bank_x", "reference_bank_y",
                                         "capture_buffer_x", "capture_buffer_y"};

  // SET BY THE BENCH
  logic core_clock = 0;            // copy of clk_core
  logic test_enable = 0;           // copy of scan_en
  int reset_edges = 0;             // consecutive clk_core edges with core_rst_n low
  bit checking = 0;                // the first reset has been applied

  // KEPT BY THE PROBES
  int bound[SLOTS] = '{default: 0};
  longint clock_edges[SLOTS] = '{default: 0};
  longint read_edges[SLOTS] = '{default: 0};
  longint skipped_reads[SLOTS] = '{default: 0};
  logic [31:0] table_word[TABLES][256];
  bit table_written[TABLES][256] = '{default: '{default: 0}};
  int failures = 0;
  string first_failure = "";

  // The bound instance's path holds its wrapper's instance name, flat or hierarchical.
  function automatic int slot_of(string path);
    for (int s = 0; s < SLOTS; s++) begin
      string name;
      name = SLOT_NAME[s];
      for (int i = 0; i + name.len() <= path.len(); i++)
        if (path.substr(i, i + name.len() - 1) == name)
          return s;
    end
    return -1;
  endfunction

  function automatic void report(int slot, string message);
    if (failures == 0)
      first_failure = $sformatf("%s: %s", SLOT_NAME[slot], message);
    failures++;
  endfunction

endpackage

// Bound into every instance of the three macro models. After each clk_core edge that a tap table skips, its
// output must be the stored word at the address presented, and a reference bank or capture buffer takes
// exactly the edges at which its chip enable is high.
module gated_macro_probe #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 256,
  parameter int ADDRESS_BITS = 8
) (
  input logic clk,
  input logic ce_in,
  input logic we_in,
  input logic [ADDRESS_BITS-1:0] addr_in,
  input logic [WIDTH-1:0] wd_in,
  input logic [WIDTH-1:0] rd_out,
  input logic [WIDTH-1:0] memory [DEPTH]
);

  import gated_probe_pkg::*;

  int slot;
  bit is_table;
  bit armed = 0;                   // a read has set the output
  bit took = 0;                    // the macro clock rose since the last falling clk_core edge
  bit took_write = 0;
  bit after_write = 0;             // the edge just checked was a write
  logic presented_enable;
  logic presented_write;
  logic [ADDRESS_BITS-1:0] presented_address;

  initial begin
    slot = slot_of($sformatf("%m"));
    is_table = slot >= 0 && slot < TABLES;
    if (slot >= 0)
      bound[slot]++;
  end

  // MACRO EDGES
  always @(posedge clk) begin
    took = 1;
    took_write = ce_in === 1 && we_in === 1;
    if (slot >= 0) begin
      clock_edges[slot]++;
      if (ce_in === 1 && we_in === 0)
        read_edges[slot]++;
      if (took_write && is_table) begin
        table_word[slot][addr_in] = wd_in;
        table_written[slot][addr_in] = 1;
      end
    end
  end

  // CHECKS
  // The pins come from clk_core registers, so their value at a falling edge is the one presented at the next
  // rising edge. Each falling edge judges the rising edge before it.
  always @(negedge gated_probe_pkg::core_clock) begin
    if (slot >= 0 && checking && test_enable === 0) begin
      if (is_table) begin
        if (armed) begin
          if (!took) begin
            skipped_reads[slot]++;
            if (rd_out !== memory[presented_address])
              report(slot, $sformatf("skipped the edge with address %0d presented, output %h, stored word %h",
                                     presented_address, rd_out, memory[presented_address]));
          end
          if (!took && reset_edges >= 4)
            report(slot, $sformatf("took no edge %0d cycles into a core reset", reset_edges));
          if (!took && after_write)
            report(slot, "took no edge after a write");
        end
        after_write = took && took_write;
        if (took && presented_enable === 1 && presented_write === 0)
          armed = 1;
      end else begin
        if (took !== (presented_enable === 1))
          report(slot, $sformatf("took %0d edges in a cycle with chip enable %b", took, presented_enable));
      end
      if ($isunknown(clk))
        report(slot, "macro clock unknown");
    end
    took = 0;
    took_write = 0;
    presented_enable = ce_in;
    presented_write = we_in;
    presented_address = addr_in;
  end

endmodule
