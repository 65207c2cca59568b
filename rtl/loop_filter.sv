// Proportional and integral loop filter with power-of-two gains.
module loop_filter (
  input  logic               clock,
  input  logic               reset,
  input  logic               clear,
  input  logic               error_valid,
  input  logic signed [19:0] error,
  input  logic [3:0]         kp_shift,
  input  logic [3:0]         ki_shift,
  output logic signed [23:0] integrator,
  output logic signed [15:0] step
);

  // INTEGRAL PATH
  logic signed [19:0] integral_error;
  logic signed [24:0] integral_sum;
  logic signed [23:0] integral_next;

  assign integral_error = error >>> ki_shift;
  assign integral_sum = 25'(integrator) + 25'(integral_error);

  always_comb begin
    if (integral_sum[24] == integral_sum[23])
      integral_next = integral_sum[23:0];
    else
      integral_next = {integral_sum[24], {23{~integral_sum[24]}}};
  end

  // STEP
  // The step takes the top 16 bits of the new integrator. To keep one adder on this path, they are
  // formed from the top bits of both addends and the carry out of their low bytes. When the integrator
  // saturates, the proportional term has the sign of the overflow, so the unsaturated sum saturates the
  // step the same way.
  logic signed [19:0] proportional_error;
  logic               low_carry;
  logic signed [20:0] step_sum;
  logic signed [15:0] step_next;

  assign proportional_error = error >>> kp_shift;
  assign low_carry = integrator[7:0] > ~integral_error[7:0];  // a + b overflows 8 bits when a > 255 - b
  assign step_sum = 21'(proportional_error) + 21'(signed'(integrator[23:8])) + 21'(signed'(integral_error[19:8])) + 21'(low_carry);

  always_comb begin
    if (step_sum[20:15] == {6{step_sum[15]}})
      step_next = step_sum[15:0];
    else
      step_next = {step_sum[20], {15{~step_sum[20]}}};
  end

  always_ff @(posedge clock) begin
    if (reset || clear) begin
      integrator <= '0;
      step <= '0;
    end else if (error_valid) begin
      integrator <= integral_next;
      step <= step_next;
    end
  end

endmodule
