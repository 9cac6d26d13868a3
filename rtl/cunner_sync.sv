// Two-flop synchronizer

module cunner_sync (
  input  logic clock,
  input  logic data_in,
  output logic data_out
);

  logic stage1_inverted;

  // Instantiate kit flops so that the instance names survive synthesis.
  // Each flop drives its inverted output, so the pair passes data_in unchanged.
  DFFHQNx1_ASAP7_75t_R stage1 (
    .CLK(clock),
    .D(data_in),
    .QN(stage1_inverted)
  );

  DFFHQNx1_ASAP7_75t_R stage2 (
    .CLK(clock),
    .D(stage1_inverted),
    .QN(data_out)
  );

endmodule
