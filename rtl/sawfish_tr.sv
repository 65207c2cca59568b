// Sawfish-TR timing recovery and skew acquisition for one subcarrier.
module sawfish_tr (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic [27:0] chn_xi,
  input  logic [27:0] chn_xq,
  input  logic [27:0] chn_yi,
  input  logic [27:0] chn_yq,
  input  logic        chn_valid,
  output logic [31:0] eq_xi,
  output logic [31:0] eq_xq,
  output logic [31:0] eq_yi,
  output logic [31:0] eq_yq,
  output logic [1:0]  eq_sym_valid,
  input  logic        clk_apb,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [13:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,             // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int TAPS = 4;

  assign scan_out = '0;

  // CLOCKS
  logic core_clock;
  logic apb_clock;

  clock_mux u_core_clock_mux (
    .functional_clock (clk_core),
    .test_clock       (scan_clk),
    .select           (scan_mode),
    .clock_out        (core_clock)
  );

  clock_mux u_apb_clock_mux (
    .functional_clock (clk_apb),
    .test_clock       (scan_clk),
    .select           (scan_mode),
    .clock_out        (apb_clock)
  );

  // RESETS
  logic core_reset_level;    // asserts asynchronously from core_rst_n
  logic core_reset_stage;
  logic core_reset;
  logic apb_reset_level;
  logic apb_reset_stage;
  logic apb_reset;
  logic core_reset_seen;

  reset_sync u_core_reset (
    .clock      (core_clock),
    .reset_n_in (core_rst_n),
    .test_mode  (scan_mode),
    .reset_out  (core_reset_level)
  );

  reset_sync u_apb_reset (
    .clock      (apb_clock),
    .reset_n_in (apb_presetn),
    .test_mode  (scan_mode),
    .reset_out  (apb_reset_level)
  );

  always_ff @(posedge core_clock) begin
    core_reset_stage <= core_reset_level;
    core_reset <= core_reset_stage;
  end

  always_ff @(posedge apb_clock) begin
    apb_reset_stage <= apb_reset_level;
    apb_reset <= apb_reset_stage;
  end

  sync_cell u_core_reset_flag_sync (
    .clock    (apb_clock),
    .data_in  (core_reset_level),
    .data_out (core_reset_seen)
  );

  // INPUT WINDOW
  logic                      input_valid;
  logic                      word_valid;
  logic                      word_insert;
  logic                      word_discard;
  logic [3:0][2:0]           offset;
  logic [3:0][TAPS+2:0][6:0] selected_samples;

  input_window #(
    .TAPS (TAPS)
  ) u_input_window (
    .clock       (core_clock),
    .reset       (core_reset),
    .chn_xi      (chn_xi),
    .chn_xq      (chn_xq),
    .chn_yi      (chn_yi),
    .chn_yq      (chn_yq),
    .chn_valid   (chn_valid),
    .input_valid (input_valid),
    .shift       (word_valid),
    .offset      (offset),
    .samples     (selected_samples)
  );

  // NCO
  logic                      loop_clear;
  logic                      loop_open;
  logic [15:0]               loop_step;
  logic [15:0]               frequency_override;
  logic [3:0][9:0]           skew;
  logic [3:0]                table_select;
  logic                      table_write;
  logic [7:0]                table_access_address;
  logic [31:0]               table_write_data;
  logic [22:0]               phase;
  logic                      slip_insert;
  logic                      slip_discard;
  logic [3:0][7:0]           table_address;
  logic [3:0]                table_write_enable;
  logic [3:0]                coefficient_hold;

  nco u_nco (
    .clock                (core_clock),
    .reset                (core_reset),
    .input_valid          (input_valid),
    .clear                (loop_clear),
    .loop_open            (loop_open),
    .loop_step            (loop_step),
    .frequency_override   (frequency_override),
    .skew                 (skew),
    .table_select         (table_select),
    .table_write          (table_write),
    .table_access_address (table_access_address),
    .phase                (phase),
    .slip_insert          (slip_insert),
    .slip_discard         (slip_discard),
    .word_valid           (word_valid),
    .word_insert          (word_insert),
    .word_discard         (word_discard),
    .table_address        (table_address),
    .table_write_enable   (table_write_enable),
    .offset               (offset),
    .coefficient_hold     (coefficient_hold)
  );

  // TAP TABLES
  logic [3:0][31:0] table_read_data;

  tap_table u_tap_table_xi (
    .clock        (core_clock),
    .chip_enable  (1'b1),
    .write_enable (table_write_enable[0]),
    .address      (table_address[0]),
    .write_data   (table_write_data),
    .read_data    (table_read_data[0])
  );

  tap_table u_tap_table_xq (
    .clock        (core_clock),
    .chip_enable  (1'b1),
    .write_enable (table_write_enable[1]),
    .address      (table_address[1]),
    .write_data   (table_write_data),
    .read_data    (table_read_data[1])
  );

  tap_table u_tap_table_yi (
    .clock        (core_clock),
    .chip_enable  (1'b1),
    .write_enable (table_write_enable[2]),
    .address      (table_address[2]),
    .write_data   (table_write_data),
    .read_data    (table_read_data[2])
  );

  tap_table u_tap_table_yq (
    .clock        (core_clock),
    .chip_enable  (1'b1),
    .write_enable (table_write_enable[3]),
    .address      (table_address[3]),
    .write_data   (table_write_data),
    .read_data    (table_read_data[3])
  );

  // INTERPOLATORS
  logic [3:0][31:0] interpolated;

  interpolator #(
    .TAPS (TAPS)
  ) u_interpolator_xi (
    .clock            (core_clock),
    .samples          (selected_samples[0]),
    .read_data        (table_read_data[0]),
    .coefficient_hold (coefficient_hold[0]),
    .interpolated     (interpolated[0])
  );

  interpolator #(
    .TAPS (TAPS)
  ) u_interpolator_xq (
    .clock            (core_clock),
    .samples          (selected_samples[1]),
    .read_data        (table_read_data[1]),
    .coefficient_hold (coefficient_hold[1]),
    .interpolated     (interpolated[1])
  );

  interpolator #(
    .TAPS (TAPS)
  ) u_interpolator_yi (
    .clock            (core_clock),
    .samples          (selected_samples[2]),
    .read_data        (table_read_data[2]),
    .coefficient_hold (coefficient_hold[2]),
    .interpolated     (interpolated[2])
  );

  interpolator #(
    .TAPS (TAPS)
  ) u_interpolator_yq (
    .clock            (core_clock),
    .samples          (selected_samples[3]),
    .read_data        (table_read_data[3]),
    .coefficient_hold (coefficient_hold[3]),
    .interpolated     (interpolated[3])
  );

  // WORD FLAGS
  // Valid, insert and discard of each word, from the table read (edge 3) to the sample
  // register (edge 7).
  logic [7:3] stage_valid;
  logic [7:3] stage_insert;
  logic [7:3] stage_discard;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      stage_valid <= '0;
      stage_insert <= '0;
      stage_discard <= '0;
    end else begin
      stage_valid <= {stage_valid[6:3], word_valid};
      stage_insert <= {stage_insert[6:3], word_insert};
      stage_discard <= {stage_discard[6:3], word_discard};
    end
  end

  // OUTPUT REGISTER
  // Slot 0 of an insert repeats the previous symbol and is sent invalid, with zero samples.
  logic [1:0]       slot_valid;
  logic [3:0][31:0] output_sample;
  logic             output_discard;

  assign slot_valid = {stage_valid[7], stage_valid[7] && !stage_insert[7]};

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      output_sample <= '0;
      eq_sym_valid <= '0;
      output_discard <= 1'b0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        output_sample[r][15:0] <= slot_valid[0] ? interpolated[r][15:0] : 16'h0000;
        output_sample[r][31:16] <= slot_valid[1] ? interpolated[r][31:16] : 16'h0000;
      end
      eq_sym_valid <= slot_valid;
      output_discard <= stage_discard[7];
    end
  end

  assign eq_xi = output_sample[0];
  assign eq_xq = output_sample[1];
  assign eq_yi = output_sample[2];
  assign eq_yq = output_sample[3];

  // TIMING DETECTOR AND LOOP FILTER
  logic [19:0] timing_error;
  logic        timing_error_valid;
  logic [3:0]  kp_shift;
  logic [3:0]  ki_shift;
  logic [23:0] integrator;

  timing_detector u_timing_detector (
    .clock       (core_clock),
    .reset       (core_reset),
    .word_valid  (stage_valid[7]),
    .samples     (interpolated),
    .error       (timing_error),
    .error_valid (timing_error_valid)
  );

  loop_filter u_loop_filter (
    .clock       (core_clock),
    .reset       (core_reset),
    .clear       (loop_clear),
    .error_valid (timing_error_valid),
    .error       (timing_error),
    .kp_shift    (kp_shift),
    .ki_shift    (ki_shift),
    .integrator  (integrator),
    .step        (loop_step)
  );

  // TRAINING CORRELATOR AND REFERENCE BANKS
  logic        correlator_clock;
  logic        correlator_clock_enable;
  logic        training_arm;
  logic [5:0]  training_leaf;
  logic [7:0]  component_select;
  logic        training_busy;
  logic        training_done;
  logic        training_invalid;
  logic        training_done_pulse;
  logic [19:0] peak_bin;
  logic [63:0] peak_value;
  logic [6:0]  accumulator_index;
  logic [15:0] accumulator_value;
  logic        reference_request;
  logic        reference_write;
  logic        reference_polarization;
  logic [7:0]  reference_address;
  logic [63:0] reference_write_data;
  logic        reference_done;
  logic [63:0] reference_read_data;
  logic        reference_x_enable;
  logic        reference_x_write;
  logic [7:0]  reference_x_address;
  logic [63:0] reference_x_write_data;
  logic [63:0] reference_x_read_data;
  logic        reference_y_enable;
  logic        reference_y_write;
  logic [7:0]  reference_y_address;
  logic [63:0] reference_y_write_data;
  logic [63:0] reference_y_read_data;

  clock_gate u_correlator_clock_gate (
    .clock       (core_clock),
    .enable      (correlator_clock_enable),
    .test_enable (scan_en),
    .gated_clock (correlator_clock)
  );

  training_correlator u_training_correlator (
    .clock                  (core_clock),
    .gated_clock            (correlator_clock),
    .reset                  (core_reset),
    .sample_xi              (eq_xi),
    .sample_xq              (eq_xq),
    .sample_yi              (eq_yi),
    .sample_yq              (eq_yq),
    .symbol_valid           (eq_sym_valid),
    .discard_flag           (output_discard),
    .arm                    (training_arm),
    .leaf                   (training_leaf),
    .component_select       (component_select),
    .busy                   (training_busy),
    .done                   (training_done),
    .invalid                (training_invalid),
    .done_pulse             (training_done_pulse),
    .peak_bin               (peak_bin),
    .peak_value             (peak_value),
    .accumulator_index      (accumulator_index),
    .accumulator_value      (accumulator_value),
    .clock_enable           (correlator_clock_enable),
    .reference_request      (reference_request),
    .reference_write        (reference_write),
    .reference_polarization (reference_polarization),
    .reference_address      (reference_address),
    .reference_write_data   (reference_write_data),
    .reference_done         (reference_done),
    .reference_read_data    (reference_read_data),
    .reference_x_enable     (reference_x_enable),
    .reference_x_write      (reference_x_write),
    .reference_x_address    (reference_x_address),
    .reference_x_write_data (reference_x_write_data),
    .reference_x_read_data  (reference_x_read_data),
    .reference_y_enable     (reference_y_enable),
    .reference_y_write      (reference_y_write),
    .reference_y_address    (reference_y_address),
    .reference_y_write_data (reference_y_write_data),
    .reference_y_read_data  (reference_y_read_data)
  );

  reference_bank u_reference_bank_x (
    .clock        (core_clock),
    .chip_enable  (reference_x_enable),
    .write_enable (reference_x_write),
    .address      (reference_x_address),
    .write_data   (reference_x_write_data),
    .read_data    (reference_x_read_data)
  );

  reference_bank u_reference_bank_y (
    .clock        (core_clock),
    .chip_enable  (reference_y_enable),
    .write_enable (reference_y_write),
    .address      (reference_y_address),
    .write_data   (reference_y_write_data),
    .read_data    (reference_y_read_data)
  );

  // CAPTURE
  logic        capture_clock;
  logic        capture_clock_enable;
  logic        capture_arm;
  logic        capture_busy;
  logic        capture_done;
  logic        capture_invalid;
  logic        capture_done_pulse;
  logic        capture_read_request;
  logic        capture_read_polarization;
  logic [6:0]  capture_read_word;
  logic        capture_read_half;
  logic        capture_read_done;
  logic [31:0] capture_read_data;
  logic        buffer_x_enable;
  logic        buffer_x_write;
  logic [6:0]  buffer_x_address;
  logic [63:0] buffer_x_write_data;
  logic [63:0] buffer_x_read_data;
  logic        buffer_y_enable;
  logic        buffer_y_write;
  logic [6:0]  buffer_y_address;
  logic [63:0] buffer_y_write_data;
  logic [63:0] buffer_y_read_data;

  clock_gate u_capture_clock_gate (
    .clock       (core_clock),
    .enable      (capture_clock_enable),
    .test_enable (scan_en),
    .gated_clock (capture_clock)
  );

  capture_control u_capture_control (
    .clock               (core_clock),
    .gated_clock         (capture_clock),
    .reset               (core_reset),
    .sample_xi           (eq_xi),
    .sample_xq           (eq_xq),
    .sample_yi           (eq_yi),
    .sample_yq           (eq_yq),
    .symbol_valid        (eq_sym_valid),
    .discard_flag        (output_discard),
    .arm                 (capture_arm),
    .busy                (capture_busy),
    .done                (capture_done),
    .invalid             (capture_invalid),
    .done_pulse          (capture_done_pulse),
    .clock_enable        (capture_clock_enable),
    .read_request        (capture_read_request),
    .read_polarization   (capture_read_polarization),
    .read_word           (capture_read_word),
    .read_half           (capture_read_half),
    .read_done           (capture_read_done),
    .read_data           (capture_read_data),
    .buffer_x_enable     (buffer_x_enable),
    .buffer_x_write      (buffer_x_write),
    .buffer_x_address    (buffer_x_address),
    .buffer_x_write_data (buffer_x_write_data),
    .buffer_x_read_data  (buffer_x_read_data),
    .buffer_y_enable     (buffer_y_enable),
    .buffer_y_write      (buffer_y_write),
    .buffer_y_address    (buffer_y_address),
    .buffer_y_write_data (buffer_y_write_data),
    .buffer_y_read_data  (buffer_y_read_data)
  );

  capture_buffer u_capture_buffer_x (
    .clock        (core_clock),
    .chip_enable  (buffer_x_enable),
    .write_enable (buffer_x_write),
    .address      (buffer_x_address),
    .write_data   (buffer_x_write_data),
    .read_data    (buffer_x_read_data)
  );

  capture_buffer u_capture_buffer_y (
    .clock        (core_clock),
    .chip_enable  (buffer_y_enable),
    .write_enable (buffer_y_write),
    .address      (buffer_y_address),
    .write_data   (buffer_y_write_data),
    .read_data    (buffer_y_read_data)
  );

  // APB BRIDGE AND REGISTERS
  logic        core_request;
  logic        core_write;
  logic [13:0] core_address;
  logic [31:0] core_write_data;
  logic        core_done;
  logic [31:0] core_read_data;
  logic        core_error;
  logic        interrupt;
  logic        interrupt_seen;

  apb_bridge u_apb_bridge (
    .clk_apb         (apb_clock),
    .apb_reset       (apb_reset),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_reset_seen (core_reset_seen),
    .clk_core        (core_clock),
    .core_reset      (core_reset),
    .core_request    (core_request),
    .core_write      (core_write),
    .core_address    (core_address),
    .core_write_data (core_write_data),
    .core_done       (core_done),
    .core_read_data  (core_read_data),
    .core_error      (core_error)
  );

  register_file u_register_file (
    .clock                     (core_clock),
    .reset                     (core_reset),
    .core_request              (core_request),
    .core_write                (core_write),
    .core_address              (core_address),
    .core_write_data           (core_write_data),
    .core_done                 (core_done),
    .core_read_data            (core_read_data),
    .core_error                (core_error),
    .loop_open                 (loop_open),
    .loop_clear                (loop_clear),
    .kp_shift                  (kp_shift),
    .ki_shift                  (ki_shift),
    .frequency_override        (frequency_override),
    .skew                      (skew),
    .phase                     (phase),
    .integrator                (integrator),
    .slip_insert               (slip_insert),
    .slip_discard              (slip_discard),
    .table_select              (table_select),
    .table_write               (table_write),
    .table_access_address      (table_access_address),
    .table_write_data          (table_write_data),
    .table_read_data           (table_read_data),
    .training_arm              (training_arm),
    .training_leaf             (training_leaf),
    .component_select          (component_select),
    .training_busy             (training_busy),
    .training_done             (training_done),
    .training_invalid          (training_invalid),
    .training_done_pulse       (training_done_pulse),
    .peak_bin                  (peak_bin),
    .peak_value                (peak_value),
    .accumulator_index         (accumulator_index),
    .accumulator_value         (accumulator_value),
    .reference_request         (reference_request),
    .reference_write           (reference_write),
    .reference_polarization    (reference_polarization),
    .reference_address         (reference_address),
    .reference_write_data      (reference_write_data),
    .reference_done            (reference_done),
    .reference_read_data       (reference_read_data),
    .capture_arm               (capture_arm),
    .capture_busy              (capture_busy),
    .capture_done              (capture_done),
    .capture_invalid           (capture_invalid),
    .capture_done_pulse        (capture_done_pulse),
    .capture_read_request      (capture_read_request),
    .capture_read_polarization (capture_read_polarization),
    .capture_read_word         (capture_read_word),
    .capture_read_half         (capture_read_half),
    .capture_read_done         (capture_read_done),
    .capture_read_data         (capture_read_data),
    .interrupt                 (interrupt)
  );

  // INTERRUPT
  // The pending level crosses to clk_apb, and an APB reset holds the pin low.
  sync_cell u_irq_sync (
    .clock    (apb_clock),
    .data_in  (interrupt),
    .data_out (interrupt_seen)
  );

  always_ff @(posedge apb_clock) begin
    if (apb_reset)
      apb_irq <= 1'b0;
    else
      apb_irq <= interrupt_seen;
  end

endmodule
