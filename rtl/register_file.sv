// Control and status registers, and the core side of every APB access to the block.
module register_file (
  input  logic              clock,
  input  logic              reset,

  // APB bridge, core side
  input  logic              core_request,
  input  logic              core_write,
  input  logic [13:0]       core_address,
  input  logic [31:0]       core_write_data,
  output logic              core_done,
  output logic [31:0]       core_read_data,
  output logic              core_error,

  // Loop
  output logic              loop_open,
  output logic              loop_clear,
  output logic [3:0]        kp_shift,
  output logic [3:0]        ki_shift,
  output logic [15:0]       frequency_override,
  output logic [3:0][9:0]   skew,
  input  logic [22:0]       phase,
  input  logic [23:0]       integrator,
  input  logic              slip_insert,
  input  logic              slip_discard,

  // Tap tables
  output logic [3:0]        table_select,
  output logic              table_write,
  output logic [7:0]        table_access_address,
  output logic [31:0]       table_write_data,
  input  logic [3:0][31:0]  table_read_data,

  // Training correlator
  output logic              training_arm,
  output logic [5:0]        training_leaf,
  output logic [7:0]        component_select,
  input  logic              training_busy,
  input  logic              training_done,
  input  logic              training_invalid,
  input  logic              training_done_pulse,
  input  logic [19:0]       peak_bin,
  input  logic [63:0]       peak_value,
  output logic [6:0]        accumulator_index,
  input  logic [15:0]       accumulator_value,
  output logic              reference_request,
  output logic              reference_write,
  output logic              reference_polarization,
  output logic [7:0]        reference_address,
  output logic [63:0]       reference_write_data,
  input  logic              reference_done,
  input  logic [63:0]       reference_read_data,

  // Capture
  output logic              capture_arm,
  input  logic              capture_busy,
  input  logic              capture_done,
  input  logic              capture_invalid,
  input  logic              capture_done_pulse,
  output logic              capture_read_request,
  output logic              capture_read_polarization,
  output logic [6:0]        capture_read_word,
  output logic              capture_read_half,
  input  logic              capture_read_done,
  input  logic [31:0]       capture_read_data,

  output logic              interrupt
);

  localparam logic [31:0] IDENTIFIER = 32'h5354_0001;

  // Register words, byte address divided by four
  localparam logic [5:0] ID = 6'h00;
  localparam logic [5:0] CONTROL = 6'h01;
  localparam logic [5:0] LOOP_GAIN = 6'h02;
  localparam logic [5:0] FREQ_OVERRIDE = 6'h03;
  localparam logic [5:0] SKEW_XI = 6'h04;
  localparam logic [5:0] SKEW_XQ = 6'h05;
  localparam logic [5:0] SKEW_YI = 6'h06;
  localparam logic [5:0] SKEW_YQ = 6'h07;
  localparam logic [5:0] PHASE = 6'h08;
  localparam logic [5:0] FREQUENCY = 6'h09;
  localparam logic [5:0] SLIP_COUNT = 6'h0A;
  localparam logic [5:0] IRQ_STATUS = 6'h0B;
  localparam logic [5:0] IRQ_ENABLE = 6'h0C;
  localparam logic [5:0] TRAIN_CONTROL = 6'h10;
  localparam logic [5:0] TRAIN_STATUS = 6'h11;
  localparam logic [5:0] TRAIN_PEAK_XI = 6'h12;
  localparam logic [5:0] TRAIN_PEAK_XQ = 6'h13;
  localparam logic [5:0] TRAIN_PEAK_YI = 6'h14;
  localparam logic [5:0] TRAIN_PEAK_YQ = 6'h15;
  localparam logic [5:0] CAPTURE_CONTROL = 6'h18;

  typedef enum logic [3:0] {
    IDLE,
    REGISTER,
    ACCUMULATOR,
    TABLE_ADDRESS,      // the NCO loads the APB address
    TABLE_ACCESS,       // the table performs the access
    TABLE_DATA,         // read data on the table output
    REFERENCE_STAGE,
    REFERENCE_WAIT,
    CAPTURE_WAIT,
    ERROR
  } state_t;

  state_t state;

  // ADDRESS DECODE
  logic [5:0] word;
  logic       aligned;
  logic       in_registers;
  logic       in_accumulators;
  logic       in_tables;
  logic       in_references;
  logic       in_captures;
  logic       register_present;
  logic       register_writable;

  assign word = core_address[7:2];
  assign aligned = core_address[1:0] == 2'b00;
  assign in_registers = core_address[13:8] == 6'b000000;
  assign in_accumulators = core_address[13:9] == 5'b00100;
  assign in_tables = core_address[13:12] == 2'b01;
  assign in_references = core_address[13:12] == 2'b10;
  assign in_captures = core_address[13:11] == 3'b110;

  always_comb begin
    register_present = 1'b1;
    register_writable = 1'b0;
    case (word)
      CONTROL,
      LOOP_GAIN,
      FREQ_OVERRIDE,
      SKEW_XI,
      SKEW_XQ,
      SKEW_YI,
      SKEW_YQ,
      SLIP_COUNT,
      IRQ_STATUS,
      IRQ_ENABLE,
      TRAIN_CONTROL,
      CAPTURE_CONTROL: register_writable = 1'b1;
      ID,
      PHASE,
      FREQUENCY,
      TRAIN_STATUS,
      TRAIN_PEAK_XI,
      TRAIN_PEAK_XQ,
      TRAIN_PEAK_YI,
      TRAIN_PEAK_YQ: register_writable = 1'b0;
      default: register_present = 1'b0;
    endcase
  end

  state_t request_state;

  always_comb begin
    if (!aligned)
      request_state = ERROR;
    else if (in_registers && register_present && (register_writable || !core_write))
      request_state = REGISTER;
    else if (in_accumulators && !core_write)
      request_state = ACCUMULATOR;
    else if (in_tables)
      request_state = TABLE_ADDRESS;
    else if (in_references && core_write && !core_address[2])
      request_state = REFERENCE_STAGE;
    else if (in_references)
      request_state = REFERENCE_WAIT;
    else if (in_captures && !core_write)
      request_state = CAPTURE_WAIT;
    else
      request_state = ERROR;
  end

  // ACCESS SEQUENCE
  logic accept;
  logic complete;

  assign accept = state == IDLE && core_request;

  always_comb begin
    case (state)
      REGISTER,
      ACCUMULATOR,
      TABLE_DATA,
      REFERENCE_STAGE,
      ERROR: complete = 1'b1;
      REFERENCE_WAIT: complete = reference_done;
      CAPTURE_WAIT: complete = capture_read_done;
      default: complete = 1'b0;
    endcase
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: if (core_request) state <= request_state;
        TABLE_ADDRESS: state <= TABLE_ACCESS;
        TABLE_ACCESS: state <= TABLE_DATA;
        default: if (complete) state <= IDLE;
      endcase
    end
  end

  // Memory requests are pulses, with their payload held by the bridge until the access ends.
  always_ff @(posedge clock) begin
    if (reset) begin
      table_select <= '0;
      reference_request <= 1'b0;
      capture_read_request <= 1'b0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        table_select[r] <= accept && request_state == TABLE_ADDRESS && core_address[11:10] == 2'(r);
      end
      reference_request <= accept && request_state == REFERENCE_WAIT;
      capture_read_request <= accept && request_state == CAPTURE_WAIT;
    end
  end

  assign table_write = core_write;
  assign table_access_address = core_address[9:2];
  assign table_write_data = core_write_data;
  assign accumulator_index = core_address[8:2];
  assign capture_read_polarization = core_address[10];
  assign capture_read_word = core_address[9:3];
  assign capture_read_half = core_address[2];
  assign reference_write = core_write;
  assign reference_polarization = core_address[11];
  assign reference_address = core_address[10:3];

  // A low-half write of a reference word is staged, and the high-half write stores both.
  logic [1:0][31:0] reference_staging;

  always_ff @(posedge clock) begin
    if (state == REFERENCE_STAGE)
      reference_staging[core_address[11]] <= core_write_data;
  end

  assign reference_write_data = {core_write_data, reference_staging[core_address[11]]};

  // CONFIGURATION
  logic register_write;

  assign register_write = state == REGISTER && core_write;

  always_ff @(posedge clock) begin
    if (reset) begin
      loop_open <= 1'b0;
      kp_shift <= 4'h2;
      ki_shift <= 4'h4;
      frequency_override <= '0;
      skew <= '0;
      training_leaf <= '0;
      component_select <= 8'hE4;
    end else if (register_write) begin
      case (word)
        CONTROL: loop_open <= core_write_data[0];
        LOOP_GAIN: begin
          kp_shift <= core_write_data[3:0];
          ki_shift <= core_write_data[11:8];
        end
        FREQ_OVERRIDE: frequency_override <= core_write_data[15:0];
        SKEW_XI,
        SKEW_XQ,
        SKEW_YI,
        SKEW_YQ: skew[word[1:0]] <= core_write_data[9:0];
        TRAIN_CONTROL: begin
          training_leaf <= core_write_data[5:0];
          component_select <= core_write_data[15:8];
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      loop_clear <= 1'b0;
      training_arm <= 1'b0;
      capture_arm <= 1'b0;
    end else begin
      loop_clear <= register_write && word == CONTROL && core_write_data[1];
      training_arm <= register_write && word == TRAIN_CONTROL && core_write_data[31];
      capture_arm <= register_write && word == CAPTURE_CONTROL && core_write_data[0];
    end
  end

  // SLIP COUNTERS
  // A clear in the cycle of a slip wins, so that slip is not counted.
  logic        slip_count_clear;
  logic [15:0] insert_count;
  logic [15:0] discard_count;

  assign slip_count_clear = register_write && word == SLIP_COUNT;

  always_ff @(posedge clock) begin
    if (reset || slip_count_clear) begin
      insert_count <= '0;
      discard_count <= '0;
    end else begin
      if (slip_insert && insert_count != 16'hFFFF)
        insert_count <= insert_count + 16'd1;
      if (slip_discard && discard_count != 16'hFFFF)
        discard_count <= discard_count + 16'd1;
    end
  end

  // INTERRUPT
  // A bit set in the cycle of its clear stays set.
  logic [2:0] irq_status;
  logic [2:0] irq_enable;
  logic [2:0] irq_clear;

  assign irq_clear = register_write && word == IRQ_STATUS ? core_write_data[2:0] : 3'b000;

  always_ff @(posedge clock) begin
    if (reset) begin
      irq_status <= '0;
      irq_enable <= 3'b001;
      interrupt <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | {capture_done_pulse, training_done_pulse, slip_discard};
      if (register_write && word == IRQ_ENABLE)
        irq_enable <= core_write_data[2:0];
      interrupt <= |(irq_status & irq_enable);
    end
  end

  // READ DATA
  logic [31:0] register_data;
  logic [1:0]  peak_rail;

  assign peak_rail = word[1:0] - 2'd2;

  always_comb begin
    register_data = '0;
    case (word)
      ID: register_data = IDENTIFIER;
      CONTROL: register_data[0] = loop_open;
      LOOP_GAIN: begin
        register_data[3:0] = kp_shift;
        register_data[11:8] = ki_shift;
      end
      FREQ_OVERRIDE: register_data[15:0] = frequency_override;
      SKEW_XI,
      SKEW_XQ,
      SKEW_YI,
      SKEW_YQ: register_data[9:0] = skew[word[1:0]];
      PHASE: register_data = {{9{phase[22]}}, phase};
      FREQUENCY: register_data = {{8{integrator[23]}}, integrator};
      SLIP_COUNT: register_data = {discard_count, insert_count};
      IRQ_STATUS: register_data[2:0] = irq_status;
      IRQ_ENABLE: register_data[2:0] = irq_enable;
      TRAIN_CONTROL: register_data[15:0] = {component_select, 2'b00, training_leaf};
      TRAIN_STATUS: register_data[2:0] = {training_invalid, training_done, training_busy};
      TRAIN_PEAK_XI,
      TRAIN_PEAK_XQ,
      TRAIN_PEAK_YI,
      TRAIN_PEAK_YQ: begin
        register_data[31:16] = peak_value[16*peak_rail +: 16];
        register_data[4:0] = peak_bin[5*peak_rail +: 5];
      end
      CAPTURE_CONTROL: register_data[2:0] = {capture_invalid, capture_done, capture_busy};
      default: ;
    endcase
  end

  logic [31:0] read_value;

  always_comb begin
    case (state)
      REGISTER: read_value = register_data;
      ACCUMULATOR: read_value = {{16{accumulator_value[15]}}, accumulator_value};
      TABLE_DATA: read_value = table_read_data[core_address[11:10]];
      REFERENCE_WAIT: read_value = core_address[2] ? reference_read_data[63:32] : reference_read_data[31:0];
      CAPTURE_WAIT: read_value = capture_read_data;
      default: read_value = '0;
    endcase
  end

  // RESPONSE
  // Read data and error have no reset, so a response already seen by the bridge survives a
  // core reset.
  always_ff @(posedge clock) begin
    if (reset)
      core_done <= 1'b0;
    else
      core_done <= complete;
  end

  always_ff @(posedge clock) begin
    if (complete) begin
      core_error <= state == ERROR;
      if (!core_write)
        core_read_data <= read_value;
    end
  end

endmodule
