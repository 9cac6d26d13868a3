// Table control

module cunner_table_control
  import cunner_pkg::*;
(
  input  logic clock,
  input  logic rst,

  input  logic slice_enable,
  input  logic mbist_start,

  input  logic frontend_busy,
  input  logic engine_busy,
  input  logic batch_open,
  input  logic drain_busy,
  input  logic sweep_busy,

  output logic accept_enable,
  output logic force_miss,

  output logic mbist_run,
  input  logic mbist_done,

  output logic table_reset,
  output logic mbist_busy,
  output logic mbist_refused
);

  localparam int SETTLE_CYCLES = 3;
  localparam int EMPTY_CYCLES = LOOKUP_LATENCY + 2;
  localparam int TIMER_W = $clog2(EMPTY_CYCLES + 1);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    EMPTY,
    RUN,
    RESET,
    SWEEP_START,
    SWEEP
  } state_t;

  state_t state;
  state_t state_next;
  logic [TIMER_W-1:0] count;
  logic [TIMER_W-1:0] count_next;
  logic refuse;

  // Sequence the MBIST request

  // Refuse only once the update side is quiet, so that no accepted command loses its status.
  assign refuse = batch_open || drain_busy;

  always_comb begin
    state_next = state;
    count_next = count;
    case (state)
      IDLE: begin
        if (mbist_start) begin
          state_next = SETTLE;
          count_next = TIMER_W'(SETTLE_CYCLES);
        end
      end
      SETTLE: begin
        if (count != '0) begin
          count_next = count - 1'b1;
        end else if (!frontend_busy && !engine_busy && !sweep_busy) begin
          if (refuse) begin
            state_next = IDLE;
          end else begin
            state_next = EMPTY;
            count_next = TIMER_W'(EMPTY_CYCLES);
          end
        end
      end
      EMPTY: begin
        if (count != '0) begin
          count_next = count - 1'b1;
        end else begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (mbist_done) begin
          state_next = RESET;
        end
      end
      RESET: begin
        state_next = SWEEP_START;
      end
      SWEEP_START: begin
        state_next = SWEEP;
      end
      SWEEP: begin
        if (!sweep_busy) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clock) begin
    if (rst) begin
      state <= IDLE;
      count <= '0;
    end else begin
      state <= state_next;
      count <= count_next;
    end
  end

  // Register the outputs

  always_ff @(posedge clock) begin
    if (rst) begin
      accept_enable <= 1'b0;
      force_miss <= 1'b1;
      mbist_run <= 1'b0;
      table_reset <= 1'b0;
      mbist_busy <= 1'b0;
      mbist_refused <= 1'b0;
    end else begin
      accept_enable <= slice_enable && !sweep_busy && (state_next == IDLE);
      force_miss <= !slice_enable || sweep_busy || ((state_next != IDLE) && (state_next != SETTLE));
      mbist_run <= state_next == RUN;
      table_reset <= state_next == RESET;
      mbist_busy <= state_next != IDLE;
      if (state == IDLE && mbist_start) begin
        mbist_refused <= 1'b0;
      end else if (state == SETTLE && state_next == IDLE) begin
        mbist_refused <= 1'b1;
      end
    end
  end

endmodule
