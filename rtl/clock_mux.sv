// Root clock multiplexer that hands the domain to the test clock in scan mode.
module clock_mux (
  input  logic functional_clock,
  input  logic test_clock,
  input  logic select,
  output logic clock_out
);

  assign clock_out = select ? test_clock : functional_clock;

endmodule
