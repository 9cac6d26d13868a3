// MBIST March C- sequencer

module cunner_mbist_controller
  import cunner_pkg::*;
(
  input  logic clock,
  input  logic test_enable,
  input  logic rst,

  input  logic run,
  output logic done,

  output logic test_active,
  output logic test_valid,
  output logic test_write,
  output logic [OFFSET_W-1:0] test_address,
  output logic test_data
);

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    FLUSH,
    HOLD
  } state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [OFFSET_W-1:0] TOP_ADDRESS = OFFSET_W'(LABELS - 1);

  // Cover the slice register, the macro read and the compare of the last read.
  localparam int FLUSH_CYCLES = 4;

  state_t state;
  logic [2:0] element;
  logic phase;
  logic [OFFSET_W-1:0] address;
  logic [1:0] flush_count;
  logic gated_clock;

  logic two_operations;
  logic descending;
  logic address_end;
  logic [2:0] next_element;

  // branch gate, open while a test runs
  cunner_clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (run || (state != IDLE) || rst),
    .test_enable (test_enable),
    .gated_clock (gated_clock)
  );

  // decode the current element
  assign two_operations = (element != 3'd0) && (element != LAST_ELEMENT);
  assign descending = (element >= 3'd3);
  assign address_end = descending ? (address == '0) : (address == TOP_ADDRESS);
  assign next_element = element + 3'd1;

  // step through elements, addresses and operations
  always_ff @(posedge gated_clock) begin
    if (rst) begin
      state <= IDLE;
      element <= '0;
      phase <= 1'b0;
      address <= '0;
      flush_count <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (run) begin
            state <= MARCH;
            element <= '0;
            phase <= 1'b0;
            address <= '0;
          end
        end

        MARCH: begin
          if (two_operations && !phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (!address_end) begin
              address <= descending ? address - 1'b1 : address + 1'b1;
            end else if (element == LAST_ELEMENT) begin
              state <= FLUSH;
              flush_count <= '0;
            end else begin
              element <= next_element;
              address <= (next_element >= 3'd3) ? TOP_ADDRESS : '0;
            end
          end
        end

        FLUSH: begin
          flush_count <= flush_count + 1'b1;
          if (flush_count == 2'(FLUSH_CYCLES - 1)) begin
            state <= HOLD;
            done <= 1'b1;
          end
        end

        HOLD: begin
          if (!run) begin
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // broadcast the operation
  assign test_active = (state == MARCH) || (state == FLUSH);
  assign test_valid = (state == MARCH);
  assign test_write = !two_operations ? (element == 3'd0) : phase;
  assign test_address = address;

  // Elements 1 and 3 read 0 and write 1, elements 2 and 4 read 1 and write 0.
  assign test_data = two_operations && !(element[0] ^ phase);

endmodule
