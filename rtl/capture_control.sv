// Capture of 256 valid symbols per polarization into the capture buffers, with their APB read port.
module capture_control (
  input  logic clock,
  input  logic gated_clock,
  input  logic reset,
  input  logic [31:0] sample_xi,
  input  logic [31:0] sample_xq,
  input  logic [31:0] sample_yi,
  input  logic [31:0] sample_yq,
  input  logic [1:0] symbol_valid,
  input  logic discard_flag,
  input  logic arm,
  output logic busy,
  output logic done,
  output logic invalid,
  output logic done_pulse,
  output logic clock_enable,
  input  logic read_request,
  input  logic read_polarization,
  input  logic [6:0] read_word,
  input  logic read_half,
  output logic read_done,
  output logic [31:0] read_data,
  output logic buffer_x_enable,
  output logic buffer_x_write,
  output logic [6:0] buffer_x_address,
  output logic [63:0] buffer_x_write_data,
  input  logic [63:0] buffer_x_read_data,
  output logic buffer_y_enable,
  output logic buffer_y_write,
  output logic [6:0] buffer_y_address,
  output logic [63:0] buffer_y_write_data,
  input  logic [63:0] buffer_y_read_data
);

  logic accepted;
  logic any_valid;
  logic both_valid;
  logic write_now;
  logic last_word;

  logic [31:0] slot0_x;
  logic [31:0] slot1_x;
  logic [31:0] slot0_y;
  logic [31:0] slot1_y;
  logic [31:0] first_x;
  logic [31:0] first_y;

  logic holding;                  // one symbol waits for its partner
  logic [31:0] held_x;
  logic [31:0] held_y;
  logic [6:0] word_count;

  logic pending;
  logic pending_polarization;
  logic pending_half;
  logic [6:0] pending_word;
  logic issue;
  logic in_flight;
  logic [6:0] buffer_address;

  // SYMBOLS
  // A symbol is the on-time and midpoint samples of I and Q, I in the low half
  assign slot0_x = {sample_xq[15:0], sample_xi[15:0]};
  assign slot1_x = {sample_xq[31:16], sample_xi[31:16]};
  assign slot0_y = {sample_yq[15:0], sample_yi[15:0]};
  assign slot1_y = {sample_yq[31:16], sample_yi[31:16]};
  assign first_x = symbol_valid[0] ? slot0_x : slot1_x;
  assign first_y = symbol_valid[0] ? slot0_y : slot1_y;

  // CONTROL
  assign accepted = arm & ~busy & ~reset;
  assign any_valid = symbol_valid[0] | symbol_valid[1];
  assign both_valid = symbol_valid[0] & symbol_valid[1];
  assign write_now = busy & (holding ? any_valid : both_valid);
  assign last_word = word_count == 7'd127;

  // Arm and reset open the gate so that the flops behind it see those edges,
  // and the done pulse keeps it open for the edge that ends the pulse
  assign clock_enable = busy | arm | reset | done_pulse;

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      busy <= 1'b0;
      done <= 1'b0;
      invalid <= 1'b0;
      done_pulse <= 1'b0;
    end else begin
      done_pulse <= 1'b0;
      if (accepted) begin
        busy <= 1'b1;
        done <= 1'b0;
        invalid <= 1'b0;
      end
      if (busy && discard_flag && any_valid) begin
        invalid <= 1'b1;
      end
      if (write_now && last_word) begin
        busy <= 1'b0;
        done <= 1'b1;
        done_pulse <= 1'b1;
      end
    end
  end

  // PACKING
  // Symbol 2m fills the low half of word m. A word is written in the cycle
  // that brings its second symbol, and a symbol left over is held.
  always_ff @(posedge gated_clock) begin
    if (accepted) begin
      holding <= 1'b0;
      word_count <= '0;
    end else if (busy) begin
      holding <= holding ^ symbol_valid[0] ^ symbol_valid[1];
      if (write_now) begin
        word_count <= word_count + 7'd1;
      end
      if (holding ? both_valid : any_valid & ~both_valid) begin
        held_x <= holding ? slot1_x : first_x;
        held_y <= holding ? slot1_y : first_y;
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (write_now) begin
      buffer_x_write_data <= holding ? {first_x, held_x} : {slot1_x, slot0_x};
      buffer_y_write_data <= holding ? {first_y, held_y} : {slot1_y, slot0_y};
    end
  end

  // BUFFER PORT
  // Runs on the free clock so that APB reads are served while capture is
  // idle. Capture writes first, and a read waits for a cycle without a write.
  assign issue = pending & ~write_now;

  always_ff @(posedge clock) begin
    if (reset) begin
      pending <= 1'b0;
      in_flight <= 1'b0;
      read_done <= 1'b0;
      buffer_x_enable <= 1'b0;
      buffer_y_enable <= 1'b0;
      buffer_x_write <= 1'b0;
      buffer_y_write <= 1'b0;
    end else begin
      if (issue) begin
        pending <= 1'b0;
      end
      if (read_request) begin
        pending <= 1'b1;
      end
      in_flight <= issue;
      read_done <= in_flight;
      buffer_x_enable <= write_now | issue & ~pending_polarization;
      buffer_y_enable <= write_now | issue & pending_polarization;
      buffer_x_write <= write_now;
      buffer_y_write <= write_now;
    end
  end

  always_ff @(posedge clock) begin
    if (read_request) begin
      pending_polarization <= read_polarization;
      pending_word <= read_word;
      pending_half <= read_half;
    end
    buffer_address <= write_now ? word_count : pending_word;
  end

  assign buffer_x_address = buffer_address;
  assign buffer_y_address = buffer_address;

  always_comb begin
    case ({pending_polarization, pending_half})
      2'b00: read_data = buffer_x_read_data[31:0];
      2'b01: read_data = buffer_x_read_data[63:32];
      2'b10: read_data = buffer_y_read_data[31:0];
      default: read_data = buffer_y_read_data[63:32];
    endcase
  end

endmodule
