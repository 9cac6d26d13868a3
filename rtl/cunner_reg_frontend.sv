// Register port front end

module cunner_reg_frontend (
  input  logic clock,
  input  logic test_enable,
  input  logic rst,
  input  logic ready_kill,

  // outside handshake
  input  logic reg_request,
  input  logic reg_write,
  input  logic [11:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic reg_acknowledge,
  output logic [31:0] reg_read_data,

  // crossing to the register core
  output logic core_request,
  output logic core_write,
  output logic [9:0] core_address,
  output logic [31:0] core_write_data,
  input  logic core_acknowledge,
  input  logic [31:0] core_read_data
);

  logic request_input;
  logic acknowledge_sync;
  logic accept;
  logic capture;
  logic gated_clock;

  // synchronize the core acknowledge
  cunner_sync u_acknowledge_sync (
    .clock    (clock),
    .data_in  (core_acknowledge),
    .data_out (acknowledge_sync)
  );

  // register the request pin
  always_ff @(posedge clock) begin
    if (rst) begin
      request_input <= 1'b0;
    end else begin
      request_input <= reg_request;
    end
  end

  // A new access starts only once the core has dropped its acknowledge, which
  // also covers an access that the core was still performing when this side
  // was reset. The synchronized reset stops both steps a cycle before the
  // registers clear, to keep the acknowledge low once the reset is seen.
  assign accept = request_input && !core_request && !reg_acknowledge && !acknowledge_sync && !ready_kill;
  assign capture = core_request && acknowledge_sync && !ready_kill;

  // handshake state
  always_ff @(posedge clock) begin
    if (rst) begin
      core_request <= 1'b0;
      reg_acknowledge <= 1'b0;
    end else begin
      if (accept) begin
        core_request <= 1'b1;
      end else if (capture) begin
        core_request <= 1'b0;
      end

      if (capture) begin
        reg_acknowledge <= 1'b1;
      end else if (!request_input || ready_kill) begin
        reg_acknowledge <= 1'b0;
      end
    end
  end

  // branch gate for the held access and the read data
  cunner_clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (accept || capture || rst),
    .test_enable (test_enable),
    .gated_clock (gated_clock)
  );

  // Hold the access for the core, sampled from the pins as it starts. These
  // registers have no reset: a register reset can drop core_request while the
  // core's synchronized copy is still high, and the core may then perform the
  // access once, so the bus must not change under it.
  always_ff @(posedge gated_clock) begin
    if (accept) begin
      core_write <= reg_write;
      core_address <= reg_address[11:2];
      core_write_data <= reg_write_data;
    end
  end

  // capture the read data with the acknowledge
  always_ff @(posedge gated_clock) begin
    if (rst) begin
      reg_read_data <= '0;
    end else if (capture) begin
      reg_read_data <= core_read_data;
    end
  end

endmodule
