// Shared NCO phase with its slip decision, and the tap-table address and offset of each rail.
module nco (
  input  logic               clock,
  input  logic               reset,
  input  logic               input_valid,
  input  logic               clear,
  input  logic               loop_open,
  input  logic signed [15:0] loop_step,
  input  logic signed [15:0] frequency_override,
  input  logic [3:0][9:0]    skew,
  input  logic [3:0]         table_select,          // APB takes the rail's table port next
  input  logic               table_write,
  input  logic [7:0]         table_access_address,
  output logic signed [22:0] phase,
  output logic               slip_insert,
  output logic               slip_discard,
  output logic               word_valid,
  output logic               word_insert,
  output logic               word_discard,
  output logic [3:0][7:0]    table_address,
  output logic [3:0]         table_write_enable,
  output logic [3:0][2:0]    offset,
  output logic [3:0]         coefficient_hold
);

  localparam logic signed [23:0] SLIP_SPAN = 24'sd2097152;  // two samples

  // PHASE ACCUMULATE AND SLIP
  logic signed [15:0] step_used;
  logic signed [23:0] sum;
  logic signed [22:0] wrapped;
  logic               insert;
  logic               discard;
  logic               phase_valid;

  assign step_used = loop_open ? frequency_override : loop_step;
  assign sum = 24'(phase) + 24'(step_used);
  assign insert = sum >= SLIP_SPAN;
  assign discard = sum < -SLIP_SPAN;

  always_comb begin
    if (insert)
      wrapped = 23'(sum - SLIP_SPAN);
    else if (discard)
      wrapped = 23'(sum + SLIP_SPAN);
    else
      wrapped = 23'(sum);
  end

  always_ff @(posedge clock) begin
    if (reset || clear) begin
      phase <= '0;
      slip_insert <= 1'b0;
      slip_discard <= 1'b0;
    end else if (input_valid) begin
      phase <= wrapped;
      slip_insert <= insert;
      slip_discard <= discard;
    end else begin
      slip_insert <= 1'b0;
      slip_discard <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset)
      phase_valid <= 1'b0;
    else
      phase_valid <= input_valid;
  end

  // TABLE ADDRESS
  // Phase and skew both stay within two samples, so the position fits 11 bits and its
  // bits 10 to 8 are the offset.
  logic [3:0][10:0] position;
  logic [3:0][2:0]  address_offset;
  logic [3:0]       table_steal;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      position[r] = phase[22:12] + {skew[r][9], skew[r]};
    end
  end

  always_ff @(posedge clock) begin
    for (int r = 0; r < 4; r++) begin
      if (table_select[r])
        table_address[r] <= table_access_address;
      else
        table_address[r] <= position[r][7:0];
      address_offset[r] <= position[r][10:8];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      table_steal <= '0;
      table_write_enable <= '0;
      word_valid <= 1'b0;
      word_insert <= 1'b0;
      word_discard <= 1'b0;
    end else begin
      table_steal <= table_select;
      table_write_enable <= table_select & {4{table_write}};
      word_valid <= phase_valid;
      word_insert <= slip_insert;
      word_discard <= slip_discard;
    end
  end

  // OFFSET AT THE TABLE READ
  // A word whose read was taken by APB keeps the previous coefficients, so it keeps their
  // offset, moved by its own slip.
  logic [2:0] slip_step;

  always_comb begin
    if (word_insert)
      slip_step = 3'b110;
    else if (word_discard)
      slip_step = 3'b010;
    else
      slip_step = 3'b000;
  end

  always_ff @(posedge clock) begin
    for (int r = 0; r < 4; r++) begin
      if (table_steal[r])
        offset[r] <= offset[r] + slip_step;
      else
        offset[r] <= address_offset[r];
    end
  end

  always_ff @(posedge clock) begin
    if (reset)
      coefficient_hold <= '0;
    else
      coefficient_hold <= table_steal;
  end

endmodule
