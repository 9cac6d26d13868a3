// Reset synchronizer

module cunner_reset_sync (
  input  logic clock,
  input  logic reset_n,
  output logic ready_kill,
  output logic reset
);

  logic reset_n_synced;

  // synchronize assertion and release
  cunner_sync u_sync (
    .clock(clock),
    .data_in(reset_n),
    .data_out(reset_n_synced)
  );

  assign ready_kill = !reset_n_synced;

  // Delay the internal reset by one cycle so that ready_kill leads it.
  // This flop is the last stage of the chain and has no reset of its own.
  always_ff @(posedge clock) begin
    reset <= ready_kill;
  end

endmodule
