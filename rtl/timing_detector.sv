// Gardner timing error of two symbols a word, summed over the four rails.
module timing_detector (
  input  logic               clock,
  input  logic               reset,
  input  logic               word_valid,
  input  logic [3:0][31:0]   samples,
  output logic signed [19:0] error,
  output logic               error_valid
);

  logic signed [7:0] y [4][4];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int j = 0; j < 4; j++) begin
        y[r][j] = signed'(samples[r][8*j +: 8]);
      end
    end
  end

  // DIFFERENCES
  logic signed [7:0] previous_2 [4];
  logic signed [7:0] previous_3 [4];
  logic signed [8:0] difference_a [4];
  logic signed [8:0] difference_b [4];
  logic signed [7:0] middle_a [4];
  logic signed [7:0] middle_b [4];
  logic              difference_valid;

  always_ff @(posedge clock) begin
    if (word_valid) begin
      for (int r = 0; r < 4; r++) begin
        difference_a[r] <= previous_2[r] - y[r][0];
        difference_b[r] <= y[r][0] - y[r][2];
        middle_a[r] <= previous_3[r];
        middle_b[r] <= y[r][1];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      for (int r = 0; r < 4; r++) begin
        previous_2[r] <= '0;
        previous_3[r] <= '0;
      end
    end else if (word_valid) begin
      for (int r = 0; r < 4; r++) begin
        previous_2[r] <= y[r][2];
        previous_3[r] <= y[r][3];
      end
    end
  end

  // PRODUCTS
  logic signed [16:0] product_a [4];
  logic signed [16:0] product_b [4];
  logic              product_valid;

  always_ff @(posedge clock) begin
    if (difference_valid) begin
      for (int r = 0; r < 4; r++) begin
        product_a[r] <= middle_a[r] * difference_a[r];
        product_b[r] <= middle_b[r] * difference_b[r];
      end
    end
  end

  // ERROR SUM
  logic signed [19:0] total;

  always_comb begin
    total = '0;
    for (int r = 0; r < 4; r++) begin
      total = total + 20'(product_a[r]) + 20'(product_b[r]);
    end
  end

  always_ff @(posedge clock) begin
    if (product_valid)
      error <= total;
  end

  // VALID FLAGS
  always_ff @(posedge clock) begin
    if (reset) begin
      difference_valid <= 1'b0;
      product_valid <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      difference_valid <= word_valid;
      product_valid <= difference_valid;
      error_valid <= product_valid;
    end
  end

endmodule
