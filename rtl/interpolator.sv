// One rail of the polyphase interpolator: four outputs a word, each a dot product of TAPS taps.
module interpolator #(
  parameter int TAPS = 4
) (
  input  logic                   clock,
  input  logic [TAPS+2:0][6:0]   samples,
  input  logic [8*TAPS-1:0]      read_data,
  input  logic                   coefficient_hold,   // the table read was taken by APB
  output logic [3:0][7:0]        interpolated
);

  // COEFFICIENTS
  logic [TAPS-1:0][7:0] coefficient;

  always_ff @(posedge clock) begin
    if (!coefficient_hold)
      coefficient <= read_data;
  end

  // PRODUCTS
  logic signed [14:0] product [4][TAPS];

  always_ff @(posedge clock) begin
    for (int j = 0; j < 4; j++) begin
      for (int t = 0; t < TAPS; t++) begin
        product[j][t] <= signed'(samples[j + t]) * signed'(coefficient[t]);
      end
    end
  end

  // TAP SUMS
  logic signed [16:0] tap_total [4];
  logic signed [16:0] tap_sum [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      tap_total[j] = '0;
      for (int t = 0; t < TAPS; t++) begin
        tap_total[j] = tap_total[j] + 17'(product[j][t]);
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int j = 0; j < 4; j++) begin
      tap_sum[j] <= tap_total[j];
    end
  end

  // ROUND AND SATURATE
  logic signed [17:0] rounded [4];
  logic [3:0][12:0]   scaled;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      rounded[j] = tap_sum[j] + 18'sd16;
      scaled[j] = rounded[j][17:5];
    end
  end

  always_ff @(posedge clock) begin
    for (int j = 0; j < 4; j++) begin
      if (scaled[j][12:7] == {6{scaled[j][7]}})
        interpolated[j] <= scaled[j][7:0];
      else
        interpolated[j] <= {scaled[j][12], {7{~scaled[j][12]}}};
    end
  end

endmodule
