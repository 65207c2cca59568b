// Input register, sample window and the samples that each rail's interpolator multiplies.
module input_window #(
  parameter int TAPS = 4
) (
  input  logic                      clock,
  input  logic                      reset,
  input  logic [27:0]               chn_xi,
  input  logic [27:0]               chn_xq,
  input  logic [27:0]               chn_yi,
  input  logic [27:0]               chn_yq,
  input  logic                      chn_valid,
  output logic                      input_valid,
  input  logic                      shift,        // word two edges behind the input register is valid
  input  logic [3:0][2:0]           offset,       // signed integer offset of each rail, -4 to +3
  output logic [3:0][TAPS+2:0][6:0] samples
);

  // INPUT REGISTER
  logic [3:0][27:0] input_word;

  always_ff @(posedge clock) begin
    input_word <= {chn_yq, chn_yi, chn_xq, chn_xi};
  end

  always_ff @(posedge clock) begin
    if (reset)
      input_valid <= 1'b0;
    else
      input_valid <= chn_valid;
  end

  // DELAY TO THE WINDOW
  // The word reaches the window two edges after the NCO has used its valid bit.
  logic [3:0][27:0] delayed_word;
  logic [3:0][27:0] window_word;

  always_ff @(posedge clock) begin
    delayed_word <= input_word;
    window_word <= delayed_word;
  end

  // WINDOW
  // Samples 0 to 2 of the oldest word are never selected, so only samples 3 to 19 are kept.
  logic [3:0][19:3][6:0] window;

  always_ff @(posedge clock) begin
    if (reset) begin
      window <= '0;
    end else if (shift) begin
      for (int r = 0; r < 4; r++) begin
        window[r][15:3] <= window[r][19:7];
        window[r][19:16] <= window_word[r];
      end
    end
  end

  // SAMPLE SELECTION
  // Output j of tap t reads window sample 7 + offset + j + t, so the first selected sample is
  // 3 + (offset + 4).
  logic [3:0][2:0] first;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      first[r] = {~offset[r][2], offset[r][1:0]};
    end
  end

  always_ff @(posedge clock) begin
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < TAPS + 3; i++) begin
        samples[r][i] <= window[r][3 + int'(first[r]) + i];
      end
    end
  end

endmodule
