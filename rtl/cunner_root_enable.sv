// Root gate enable

module cunner_root_enable #(
  parameter int LOCAL_TERMS = 1,
  parameter int REMOTE_TERMS = 1
) (
  input  logic clock,
  input  logic reset_n_synced,
  input  logic [LOCAL_TERMS-1:0] local_terms,
  input  logic [REMOTE_TERMS-1:0] remote_terms,
  output logic enable
);

  // Hold the gate open for 16 cycles after its last term falls, so that a port busy 7 cycles in 8 does not toggle it.
  localparam int HOLD_CYCLES = 16;
  localparam int HOLD_W = $clog2(HOLD_CYCLES + 1);

  logic reset_copy;
  logic remote_seen;
  logic wake;
  logic [HOLD_W-1:0] hold;

  // Copy the internal core reset beside the gate. The copy is the same kit flop as those of the
  // reset synchronizer, so it agrees with them from the first edge and every synchronous reset finds
  // the gate open.
  DFFHQNx1_ASAP7_75t_R u_reset_copy (
    .CLK (clock),
    .D   (reset_n_synced),
    .QN  (reset_copy)
  );

  // Register the terms from other groups here, so that no enable path crosses the die in one cycle.
  always_ff @(posedge clock) begin
    remote_seen <= |remote_terms;
  end

  assign wake = reset_copy || (|local_terms) || remote_seen;

  // Count the hold-off. The reset copy loads the counter, so it needs no reset of its own.
  always_ff @(posedge clock) begin
    if (wake) begin
      hold <= HOLD_W'(HOLD_CYCLES);
    end else if (hold != '0) begin
      hold <= hold - 1'b1;
    end
  end

  assign enable = wake || (hold != '0);

endmodule
