// APB slave that carries each transfer to the core domain through a four-phase handshake.
module apb_bridge (
  input  logic clk_apb,
  input  logic apb_reset,
  input  logic apb_psel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic apb_penable,           // every cycle of a transfer is treated alike
  // verilator lint_on UNUSEDSIGNAL
  input  logic apb_pwrite,
  input  logic [13:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  input  logic core_reset_seen,
  input  logic clk_core,
  input  logic core_reset,
  output logic core_request,
  output logic core_write,
  output logic [13:0] core_address,
  output logic [31:0] core_write_data,
  input  logic core_done,
  input  logic [31:0] core_read_data,
  input  logic core_error
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_PENDING,     // transfer started, waiting for the acknowledge to go low
    APB_LAUNCH,      // payload loaded, request rises at the next edge
    APB_REQUEST
  } apb_state_t;

  typedef enum logic [1:0] {
    CORE_WAIT_LOW,   // waiting to see the request low
    CORE_IDLE,
    CORE_BUSY
  } core_state_t;

  apb_state_t apb_state;
  apb_state_t apb_state_next;
  core_state_t core_state;

  logic request;
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;
  logic [31:0] result_data;
  logic result_error;

  logic arrival;
  logic start;
  logic refuse;
  logic finish;

  // CROSSING
  sync_cell u_request_sync (
    .clock    (clk_core),
    .data_in  (request),
    .data_out (request_seen)
  );

  sync_cell u_acknowledge_sync (
    .clock    (clk_apb),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // APB SIDE
  // A transfer is taken up in any cycle of it, not only its setup phase, so that one
  // begun while the synchronized reset is still high is answered once that releases
  assign arrival = apb_psel & ~apb_pready;

  // A new request waits until the core side has dropped the previous acknowledge
  assign start = ~core_reset_seen & ~acknowledge_seen & ((apb_state == APB_PENDING) | (apb_state == APB_IDLE) & arrival);

  // An acknowledge seen together with the core reset flag still returns the true result
  assign finish = (apb_state == APB_REQUEST) & acknowledge_seen;

  always_comb begin
    refuse = 1'b0;
    apb_state_next = apb_state;
    case (apb_state)
      APB_IDLE: begin
        if (arrival) begin
          refuse = core_reset_seen;
          if (core_reset_seen) begin
            apb_state_next = APB_IDLE;
          end else if (start) begin
            apb_state_next = APB_LAUNCH;
          end else begin
            apb_state_next = APB_PENDING;
          end
        end
      end
      APB_PENDING: begin
        refuse = core_reset_seen;
        if (core_reset_seen) begin
          apb_state_next = APB_IDLE;
        end else if (start) begin
          apb_state_next = APB_LAUNCH;
        end
      end
      APB_LAUNCH: begin
        refuse = core_reset_seen;
        if (core_reset_seen) begin
          apb_state_next = APB_IDLE;
        end else begin
          apb_state_next = APB_REQUEST;
        end
      end
      APB_REQUEST: begin
        refuse = core_reset_seen & ~acknowledge_seen;
        if (finish | refuse) begin
          apb_state_next = APB_IDLE;
        end
      end
      default: begin
        apb_state_next = APB_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk_apb) begin
    if (apb_reset) begin
      apb_state <= APB_IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_state <= apb_state_next;
      request <= apb_state_next == APB_REQUEST;
      apb_pready <= refuse | finish;
      apb_pslverr <= refuse | finish & result_error;
      apb_prdata <= (finish & ~core_write) ? result_data : '0;
    end
  end

  // Payload registers have no reset and change only when a transfer starts
  always_ff @(posedge clk_apb) begin
    if (start) begin
      core_write <= apb_pwrite;
      core_address <= apb_paddr;
      core_write_data <= apb_pwdata;
    end
  end

  // CORE SIDE
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      core_state <= CORE_WAIT_LOW;
      acknowledge <= 1'b0;
      core_request <= 1'b0;
    end else begin
      core_request <= 1'b0;
      case (core_state)
        CORE_WAIT_LOW: begin
          if (!request_seen) begin
            core_state <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
        CORE_IDLE: begin
          if (request_seen) begin
            core_state <= CORE_BUSY;
            core_request <= 1'b1;
          end
        end
        CORE_BUSY: begin
          // A request dropped by an APB reset is answered at once, so the
          // APB side can't raise a new one before this transfer finishes
          if (core_done) begin
            core_state <= request_seen ? CORE_WAIT_LOW : CORE_IDLE;
            acknowledge <= request_seen;
          end else if (!request_seen) begin
            acknowledge <= 1'b1;
          end
        end
        default: begin
          core_state <= CORE_WAIT_LOW;
          acknowledge <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_done && core_state == CORE_BUSY) begin
      result_data <= core_read_data;
      result_error <= core_error;
    end
  end

endmodule
