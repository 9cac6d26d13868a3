// Reset synchronizer

module cunner_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic clock,
  input  logic reset_n,
  output logic ready_kill,
  output logic [COPIES-1:0] reset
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
  // Each copy is a kit flop of its own, so that synthesis keeps one per group of units and
  // the placer can put it beside them, and each drives only its own units' registers.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    DFFHQNx1_ASAP7_75t_R u_reset (
      .CLK(clock),
      .D(reset_n_synced),
      .QN(reset[copy])
    );
  end

endmodule
