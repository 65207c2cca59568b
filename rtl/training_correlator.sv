// Training correlator over 16 lags and two phases on four rails, with peak search and reference-bank port.
module training_correlator (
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
  input  logic [5:0] leaf,
  input  logic [7:0] component_select,
  output logic busy,
  output logic done,
  output logic invalid,
  output logic done_pulse,
  output logic [19:0] peak_bin,
  output logic [63:0] peak_value,
  input  logic [6:0] accumulator_index,
  output logic [15:0] accumulator_value,
  output logic clock_enable,
  input  logic reference_request,
  input  logic reference_write,
  input  logic reference_polarization,
  input  logic [7:0] reference_address,
  input  logic [63:0] reference_write_data,
  output logic reference_done,
  output logic [63:0] reference_read_data,
  output logic reference_x_enable,
  output logic reference_x_write,
  output logic [7:0] reference_x_address,
  output logic [63:0] reference_x_write_data,
  input  logic [63:0] reference_x_read_data,
  output logic reference_y_enable,
  output logic reference_y_write,
  output logic [7:0] reference_y_address,
  output logic [63:0] reference_y_write_data,
  input  logic [63:0] reference_y_read_data
);

  localparam int RAILS = 4;
  localparam int LAGS = 16;
  localparam int BINS = 2 * LAGS;
  localparam int WINDOW = 143;          // symbols correlated per measurement
  localparam int BLOCK = 128;           // reference symbols per leaf
  localparam int SPAN = LAGS + 1;       // reference positions used by the two symbols of a cycle

  typedef enum logic [2:0] {
    IDLE,
    FETCH,     // waiting for the leaf's first reference word
    START,
    RUN,
    SEARCH
  } state_t;

  state_t state;

  logic accepted;
  logic running;
  logic correlator_read;
  logic [7:0] correlator_address;

  logic [5:0] leaf_held;
  logic [7:0] select_held;
  logic [2:0] words_fetched;
  logic fetch_issued;
  logic word_arriving;

  logic [63:0] current_x;
  logic [63:0] current_y;
  logic [63:0] next_x;
  logic [63:0] next_y;

  logic [31:0] sample_in [RAILS];
  logic [1:0] valid_in;
  logic discard_in;

  logic [7:0] count;
  logic [7:0] count_next;
  logic last;
  logic take_first;
  logic take_second;
  logic second_from_slot1;
  logic at_word_end;
  logic [3:0] reference_now;
  logic [3:0] reference_after;

  logic [7:0] first_plus [RAILS][2];
  logic [8:0] first_minus [RAILS][2];
  logic [7:0] second_plus [RAILS][2];
  logic [8:0] second_minus [RAILS][2];

  logic enable_now;
  logic enable_after;
  logic [SPAN-1:0] window_add [RAILS];
  logic [SPAN-1:0] window_subtract [RAILS];

  logic [15:0] accumulator [RAILS*BINS];

  logic [5:0] search_index;
  logic search_valid_1;
  logic search_valid_2;
  logic [4:0] search_bin_1;
  logic [4:0] search_bin_2;
  logic [15:0] search_value_1 [RAILS];
  logic [15:0] search_value_2 [RAILS];
  logic [15:0] search_magnitude [RAILS];
  logic [15:0] peak_magnitude [RAILS];

  logic pending;
  logic pending_write;
  logic pending_polarization;
  logic [7:0] pending_address;
  logic issue;
  logic in_flight;
  logic [7:0] bank_address;
  logic [63:0] bank_write_data;

  // CONTROL
  assign busy = state != IDLE;
  assign accepted = arm & (state == IDLE) & ~reset;
  assign running = (state == RUN) & ~reset;

  // Arm and reset open the gate so that the flops behind it see those edges,
  // and the done pulse keeps it open for the edge that ends the pulse
  assign clock_enable = busy | arm | reset | done_pulse;

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      state <= IDLE;
      done <= 1'b0;
      invalid <= 1'b0;
      done_pulse <= 1'b0;
      fetch_issued <= 1'b0;
      word_arriving <= 1'b0;
    end else begin
      done_pulse <= 1'b0;
      fetch_issued <= correlator_read;
      word_arriving <= fetch_issued;
      if (correlator_read) begin
        words_fetched <= words_fetched + 3'd1;
      end
      case (state)
        IDLE: begin
          if (arm) begin
            state <= FETCH;
            done <= 1'b0;
            invalid <= 1'b0;
            words_fetched <= 3'd1;
          end
        end
        FETCH: begin
          if (word_arriving) begin
            state <= START;
          end
        end
        START: begin
          state <= RUN;
          count <= '0;
        end
        RUN: begin
          count <= count_next;
          if (discard_in && take_second) begin
            invalid <= 1'b1;
          end
          if (count_next == 8'(WINDOW)) begin
            state <= SEARCH;
            search_index <= 6'd63;
          end
        end
        SEARCH: begin
          search_index <= search_index + 6'd1;
          if (search_index == 6'd33) begin
            state <= IDLE;
            done <= 1'b1;
            done_pulse <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gated_clock) begin
    if (accepted) begin
      leaf_held <= leaf;
      select_held <= component_select;
    end
  end

  // REFERENCE WORDS
  // Word 0 is read at the arm, and word w+1 once half of word w is consumed,
  // so each bank is read at most once per 16 symbols
  assign correlator_read = accepted | running & (words_fetched != 3'd4) & count[4] & (words_fetched[1:0] == count[6:5] + 2'd1);
  assign correlator_address = accepted ? {leaf, 2'b00} : {leaf_held, words_fetched[1:0]};

  always_ff @(posedge gated_clock) begin
    if (word_arriving) begin
      next_x <= reference_x_read_data;
      next_y <= reference_y_read_data;
    end
  end

  // INPUT REGISTER
  always_ff @(posedge gated_clock) begin
    sample_in[0] <= sample_xi;
    sample_in[1] <= sample_xq;
    sample_in[2] <= sample_yi;
    sample_in[3] <= sample_yq;
    valid_in <= symbol_valid;
    discard_in <= discard_flag;
  end

  // SYMBOL COUNT
  // Symbols of a cycle are taken in slot order, and a single one is always
  // the second, so that the second symbol lines up with window position 0
  assign last = count == 8'(WINDOW - 1);
  assign take_second = running & (valid_in[0] | valid_in[1]);
  assign take_first = running & valid_in[0] & valid_in[1] & ~last;
  assign second_from_slot1 = valid_in[1] & ~(valid_in[0] & last);
  assign count_next = count + {7'd0, take_first} + {7'd0, take_second};

  // NEGATED SAMPLES
  for (genvar rail = 0; rail < RAILS; rail++) begin : g_negate
    for (genvar phase = 0; phase < 2; phase++) begin : g_phase
      logic [7:0] first_sample;
      logic [7:0] second_sample;

      assign first_sample = sample_in[rail][8*phase +: 8];
      assign second_sample = second_from_slot1 ? sample_in[rail][16 + 8*phase +: 8] : first_sample;

      always_ff @(posedge gated_clock) begin
        first_plus[rail][phase] <= take_first ? first_sample : 8'd0;
        first_minus[rail][phase] <= take_first ? -{first_sample[7], first_sample} : 9'd0;
        second_plus[rail][phase] <= take_second ? second_sample : 8'd0;
        second_minus[rail][phase] <= take_second ? -{second_sample[7], second_sample} : 9'd0;
      end
    end
  end

  // REFERENCE STREAM
  // Bits 1:0 of the current words hold the I and Q signs of symbol count
  assign at_word_end = count[4:0] == 5'd31;
  assign reference_now = {current_y[1:0], current_x[1:0]};
  assign reference_after = at_word_end ? {next_y[1:0], next_x[1:0]} : {current_y[3:2], current_x[3:2]};

  always_ff @(posedge gated_clock) begin
    if (state == START) begin
      current_x <= next_x;
      current_y <= next_y;
    end else if (take_first && take_second) begin
      if (count[4:0] == 5'd30) begin
        current_x <= next_x;
        current_y <= next_y;
      end else if (at_word_end) begin
        current_x <= next_x >> 2;
        current_y <= next_y >> 2;
      end else begin
        current_x <= current_x >> 4;
        current_y <= current_y >> 4;
      end
    end else if (take_second) begin
      if (at_word_end) begin
        current_x <= next_x;
        current_y <= next_y;
      end else begin
        current_x <= current_x >> 2;
        current_y <= current_y >> 2;
      end
    end
  end

  // WINDOW
  // Bit k tells whether the symbol k places before the newest meets +1 or -1,
  // kept decoded so that the accumulate stage starts from flop outputs
  assign enable_now = count < 8'(BLOCK);
  assign enable_after = count < 8'(BLOCK - 1);

  for (genvar rail = 0; rail < RAILS; rail++) begin : g_window
    logic [1:0] select;
    logic sign_now;
    logic sign_after;

    assign select = select_held[2*rail +: 2];
    assign sign_now = reference_now[select];
    assign sign_after = reference_after[select];

    always_ff @(posedge gated_clock) begin
      if (state == START) begin
        window_add[rail] <= '0;
        window_subtract[rail] <= '0;
      end else if (take_first && take_second) begin
        window_add[rail] <= {window_add[rail][SPAN-3:0], enable_now & ~sign_now, enable_after & ~sign_after};
        window_subtract[rail] <= {window_subtract[rail][SPAN-3:0], enable_now & sign_now, enable_after & sign_after};
      end else if (take_second) begin
        window_add[rail] <= {window_add[rail][SPAN-2:0], enable_now & ~sign_now};
        window_subtract[rail] <= {window_subtract[rail][SPAN-2:0], enable_now & sign_now};
      end
    end
  end

  // ACCUMULATORS
  // The first symbol of a cycle is one place older than the second, so it
  // meets the reference one window position further on
  for (genvar rail = 0; rail < RAILS; rail++) begin : g_rail
    for (genvar lag = 0; lag < LAGS; lag++) begin : g_lag
      for (genvar phase = 0; phase < 2; phase++) begin : g_bin
        logic [8:0] first_term;
        logic [8:0] second_term;

        assign first_term = {9{window_add[rail][lag+1]}} & {first_plus[rail][phase][7], first_plus[rail][phase]} | {9{window_subtract[rail][lag+1]}} & first_minus[rail][phase];
        assign second_term = {9{window_add[rail][lag]}} & {second_plus[rail][phase][7], second_plus[rail][phase]} | {9{window_subtract[rail][lag]}} & second_minus[rail][phase];

        always_ff @(posedge gated_clock) begin
          if (reset || accepted) begin
            accumulator[BINS*rail + 2*lag + phase] <= '0;
          end else begin
            accumulator[BINS*rail + 2*lag + phase] <= accumulator[BINS*rail + 2*lag + phase] + {{7{first_term[8]}}, first_term} + {{7{second_term[8]}}, second_term};
          end
        end
      end
    end
  end

  assign accumulator_value = accumulator[accumulator_index];

  // PEAK SEARCH
  // One bin per cycle and rail in ascending order, so a strict compare keeps
  // the lowest bin on a tie
  always_ff @(posedge gated_clock) begin
    if (reset) begin
      search_valid_1 <= 1'b0;
      search_valid_2 <= 1'b0;
    end else begin
      search_valid_1 <= (state == SEARCH) & ~search_index[5];
      search_valid_2 <= search_valid_1;
    end
  end

  always_ff @(posedge gated_clock) begin
    search_bin_1 <= search_index[4:0];
    search_bin_2 <= search_bin_1;
  end

  for (genvar rail = 0; rail < RAILS; rail++) begin : g_search
    always_ff @(posedge gated_clock) begin
      search_value_1[rail] <= accumulator[BINS*rail + 32'(search_index[4:0])];
      search_value_2[rail] <= search_value_1[rail];
      search_magnitude[rail] <= search_value_1[rail][15] ? -search_value_1[rail] : search_value_1[rail];
    end

    always_ff @(posedge gated_clock) begin
      if (reset || accepted) begin
        peak_magnitude[rail] <= '0;
        peak_bin[5*rail +: 5] <= '0;
        peak_value[16*rail +: 16] <= '0;
      end else if (search_valid_2 && search_magnitude[rail] > peak_magnitude[rail]) begin
        peak_magnitude[rail] <= search_magnitude[rail];
        peak_bin[5*rail +: 5] <= search_bin_2;
        peak_value[16*rail +: 16] <= search_value_2[rail];
      end
    end
  end

  // REFERENCE BANK PORT
  // Runs on the free clock so that APB accesses are served while the
  // correlator is idle. The correlator reads first, and an APB access waits
  // for a cycle without a correlator read.
  assign issue = pending & ~correlator_read;

  always_ff @(posedge clock) begin
    if (reset) begin
      pending <= 1'b0;
      in_flight <= 1'b0;
      reference_done <= 1'b0;
      reference_x_enable <= 1'b0;
      reference_y_enable <= 1'b0;
      reference_x_write <= 1'b0;
      reference_y_write <= 1'b0;
    end else begin
      if (issue) begin
        pending <= 1'b0;
      end
      if (reference_request) begin
        pending <= 1'b1;
      end
      in_flight <= issue;
      reference_done <= in_flight;
      reference_x_enable <= correlator_read | issue & ~pending_polarization;
      reference_y_enable <= correlator_read | issue & pending_polarization;
      reference_x_write <= issue & ~pending_polarization & pending_write;
      reference_y_write <= issue & pending_polarization & pending_write;
    end
  end

  always_ff @(posedge clock) begin
    if (reference_request) begin
      pending_write <= reference_write;
      pending_polarization <= reference_polarization;
      pending_address <= reference_address;
      bank_write_data <= reference_write_data;
    end
    bank_address <= correlator_read ? correlator_address : pending_address;
  end

  assign reference_x_address = bank_address;
  assign reference_y_address = bank_address;
  assign reference_x_write_data = bank_write_data;
  assign reference_y_write_data = bank_write_data;
  assign reference_read_data = pending_polarization ? reference_y_read_data : reference_x_read_data;

endmodule
