module loop_latency_check (
  input logic       clock,
  input logic       reset,
  input logic       clear,
  input logic       loop_open,
  input logic       sample_valid,         // interpolator sample register holds a valid word
  input logic       difference_valid,
  input logic       product_valid,
  input logic       error_valid,
  input logic       input_valid,          // the NCO updates its phase at this edge
  input logic [3:0] table_select,         // APB takes the rail's next table read
  input logic [3:0] table_write_enable
);

  localparam int SPECIFIED = 7;

  int limit = 11;

  initial begin
    void'($value$plusargs("loop_limit=%d", limit));
  end

  // TRACKER
  // One sample at a time is followed through the detector, the loop filter, the NCO and the tap-table
  // address to the first read that its error reaches. Cycles in which the NCO waits for a valid word
  // are left out, because no word is there to take the new step.
  typedef enum logic [2:0] {IDLE, DIFFERENCE, PRODUCT, ERROR, STEP, PHASE, ADDRESS} stage_t;

  stage_t      stage = IDLE;
  longint      edge_number = 0;
  longint      load_edge = 0;
  int          waits = 0;
  logic [3:0]  rails = '0;
  logic [3:0]  read_rails = '0;
  logic        measured = 1'b0;
  int          interval = 0;
  int          count = 0;
  int          longest = 0;
  int          most_waits = 0;

  always @(posedge clock) begin
    edge_number <= edge_number + 1;
    measured <= 1'b0;

    if (reset || clear) begin
      stage <= IDLE;
    end else begin
      case (stage)
        // The sample register loaded at the edge before the one that first sees its valid flag.
        IDLE:
          if (sample_valid) begin
            load_edge <= edge_number - 1;
            waits <= 0;
            stage <= DIFFERENCE;
          end
        DIFFERENCE:
          if (difference_valid)
            stage <= PRODUCT;
        PRODUCT:
          if (product_valid)
            stage <= ERROR;
        ERROR:
          if (error_valid)
            stage <= STEP;
        // In open loop the NCO adds FREQ_OVERRIDE, so the error reaches no read and the sample is dropped.
        STEP:
          if (input_valid && loop_open)
            stage <= IDLE;
          else if (input_valid)
            stage <= PHASE;
          else
            waits <= waits + 1;
        PHASE:
          if (table_select != 4'b1111) begin
            rails <= ~table_select;
            stage <= ADDRESS;
          end
        ADDRESS: begin
          read_rails <= rails & ~table_write_enable;
          interval <= int'(edge_number - load_edge) - waits;
          measured <= 1'b1;
          stage <= IDLE;
        end
        default:
          stage <= IDLE;
      endcase
    end
  end

  // CHECKS
  always @(posedge clock) begin
    if (measured) begin
      if (count == 0)
        $display("LOOP LATENCY %0d cycles from the interpolator sample register to the next tap-table read (limit %0d)",
                 interval, limit);
      count <= count + 1;
      if (interval > longest)
        longest <= interval;
      if (waits > most_waits)
        most_waits <= waits;
    end
  end

  read_on_loop_rail: assert property (@(posedge clock) measured |-> read_rails != '0)
    else $error("LOOP LATENCY CHECK FAIL: no rail read the address that the loop formed");

  within_limit: assert property (@(posedge clock) measured |-> interval <= limit)
    else $error("LOOP LATENCY CHECK FAIL: %0d cycles from the interpolator sample register to the next tap-table read, limit %0d",
                interval, limit);

  as_specified: assert property (@(posedge clock) measured |-> interval == SPECIFIED)
    else $error("LOOP LATENCY CHECK FAIL: %0d cycles from the interpolator sample register to the next tap-table read, specified %0d",
                interval, SPECIFIED);

  final begin
    if (count == 0)
      $error("LOOP LATENCY CHECK FAIL: no sample reached a tap-table read");
    else
      $display("LOOP LATENCY CHECK PASS: %0d intervals, longest %0d cycles, at most %0d cycles waiting for a word",
               count, longest, most_waits);
  end

endmodule

// The names are the RTL's own, so the checker is bound only in the project's own runs on the RTL.
bind sawfish_tr loop_latency_check u_loop_latency_check (
  .clock              (core_clock),
  .reset              (core_reset),
  .clear              (loop_clear),
  .loop_open          (loop_open),
  .sample_valid       (stage_valid[7]),
  .difference_valid   (u_timing_detector.difference_valid),
  .product_valid      (u_timing_detector.product_valid),
  .error_valid        (timing_error_valid),
  .input_valid        (input_valid),
  .table_select       (table_select),
  .table_write_enable (table_write_enable)
);
