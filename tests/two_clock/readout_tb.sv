`timescale 1ns / 1ps

module readout_tb;

  localparam real CORE_PERIOD = 0.833;
  localparam real APB_PERIOD = 5.0;
  localparam int unsigned ID = 32'h000;
  localparam int unsigned CONTROL = 32'h004;
  localparam int unsigned CAPTURE_CONTROL = 32'h060;
  localparam int unsigned TAP_TABLE = 32'h1000;
  localparam int unsigned CAPTURE = 32'h3000;
  localparam int READS = 512;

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

  // CLOCKS
  initial begin
    longint half_cycles;
    half_cycles = 0;
    forever begin
      half_cycles++;
      #(half_cycles * CORE_PERIOD / 2.0 - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #1.3;
    forever #(APB_PERIOD / 2.0) clk_apb = ~clk_apb;
  end

  realtime apb_edge_time = 0;

  always @(posedge clk_apb)
    apb_edge_time = $realtime;

  // Random samples on every edge while words flow
  always @(negedge clk_core) begin
    chn_xi <= {$urandom, $urandom};
    chn_xq <= {$urandom, $urandom};
    chn_yi <= {$urandom, $urandom};
    chn_yq <= {$urandom, $urandom};
  end

  // APB TRANSFER
  // A chained transfer is set up in the cycle after the one before completes. setup_edge is the rising
  // edge that samples the setup phase, complete_edge the one that completes the transfer.
  realtime setup_edge;
  realtime complete_edge;

  task automatic apb_transfer(input bit write, input int unsigned address, input int unsigned data,
                              output int unsigned read_data, output bit error, input bit chained = 0);
    int waits;
    if (!chained)
      @(negedge clk_apb);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address[13:0];
    apb_pwdata <= data;
    setup_edge = $realtime + APB_PERIOD / 2.0;
    @(negedge clk_apb);
    apb_penable <= 1;
    waits = 0;
    while (apb_pready !== 1) begin
      @(negedge clk_apb);
      waits++;
      if (waits > 1000) begin
        $display("CHECK FAILED: transfer to %04h never completed", address);
        $error("read-out bench failed");
        $finish;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr === 1;
    @(negedge clk_apb);
    complete_edge = apb_edge_time;
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  task automatic apb_write(int unsigned address, int unsigned data);
    int unsigned ignored;
    bit error;
    apb_transfer(1, address, data, ignored, error);
  endtask

  task automatic apb_read(int unsigned address, output int unsigned data);
    bit error;
    apb_transfer(0, address, 0, data, error);
  endtask

  // READ-OUT
  // The loop is held open at phase 0, so word 0 of each tap table is the only one read.
  initial begin
    int unsigned data;
    int unsigned identifier;
    bit error;
    int errors;
    realtime first_setup;
    int readout_cycles;
    #0.2;
    core_rst_n = 0;
    apb_presetn = 0;
    #40.0;
    core_rst_n = 1;
    apb_presetn = 1;
    #60.0;
    apb_read(ID, identifier);
    apb_write(CONTROL, 1);
    for (int r = 0; r < 4; r++)
      apb_write(TAP_TABLE + 32'h400 * r, 32'h0000_4000);

    chn_valid = 1;
    apb_write(CAPTURE_CONTROL, 1);
    do
      apb_read(CAPTURE_CONTROL, data);
    while (!data[1]);
    chn_valid = 0;

    errors = 0;
    for (int n = 0; n < READS; n++) begin
      apb_transfer(0, CAPTURE + 32'h400 * (n / 256) + 8 * ((n / 2) % 128) + 4 * (n % 2), 0, data, error, n > 0);
      errors += error;
      if (n == 0)
        first_setup = setup_edge;
    end
    readout_cycles = int'((complete_edge - first_setup) / APB_PERIOD) + 1;
    if (errors > 0) begin
      $display("CHECK FAILED: %0d of the read-out's reads ended with apb_pslverr", errors);
      $error("read-out bench failed");
    end
    $display("read-out of both capture buffers, ID %08h: %0d reads in %0d clk_apb cycles", identifier, READS,
             readout_cycles);
    $display("FIGURE readout_cycles %0d", readout_cycles);
    $finish;
  end

  initial begin
    #200000.0;
    $display("CHECK FAILED: watchdog");
    $error("read-out bench failed");
    $finish;
  end

endmodule
