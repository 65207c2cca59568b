// Reset synchronizer with asynchronous assertion and two-stage release.
module reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_out
);

  logic first_stage;
  logic released;

  // These are the only flops with an asynchronous clear, and they stay off the scan chains
  always_ff @(posedge clock or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first_stage <= 1'b0;
      released <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      released <= first_stage;
    end
  end

  assign reset_out = ~released & ~test_mode;

endmodule
