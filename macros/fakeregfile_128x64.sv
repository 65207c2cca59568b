// Simulation model of the 128x64 two-port register file, with the pins of its abstract.
module fakeregfile_128x64 (
  input  logic wclk,
  input  logic wen_in,
  input  logic [6:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic rclk,
  input  logic ren_in,
  input  logic [6:0] raddr_in,
  output logic [63:0] rdata_out
);

  timeunit 1ps;
  timeprecision 1ps;

  // The kit gives no timing between the two ports, so a read within this long of a write to the same word,
  // before or after it, returns all X. +regfile_collisions_off turns the check off for scan shift.
  parameter realtime COLLISION_WINDOW = 833.0;

  logic [63:0] memory [128];
  realtime last_write [128];
  realtime last_read [128];
  realtime read_time;
  realtime spoiled_read;          // the last read that a later write spoiled
  logic [63:0] read_word;
  logic read_collision;
  bit collisions_off;

  initial begin
    collisions_off = $test$plusargs("regfile_collisions_off");
    for (int word = 0; word < 128; word++) begin
      last_write[word] = -1.0e12;
      last_read[word] = -1.0e12;
    end
    read_time = -1.0e12;
    spoiled_read = -2.0e12;
    read_collision = 1'b0;
  end

  // WRITE
  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      last_write[waddr_in] = $realtime;
      if (!collisions_off && $realtime - last_read[waddr_in] < COLLISION_WINDOW) begin
        $error("fakeregfile_128x64 %m: write of word %0d %0.0f ps after its read", waddr_in, $realtime - last_read[waddr_in]);
        spoiled_read = last_read[waddr_in];
      end
    end
  end

  // READ
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      last_read[raddr_in] = $realtime;
      read_time = $realtime;
      read_collision = !collisions_off && $realtime - last_write[raddr_in] < COLLISION_WINDOW;
      if (read_collision) begin
        $error("fakeregfile_128x64 %m: read of word %0d %0.0f ps after its write", raddr_in, $realtime - last_write[raddr_in]);
      end
      read_word <= memory[raddr_in];
    end
  end

  assign rdata_out = (read_collision || spoiled_read == read_time) ? 'x : read_word;

endmodule
