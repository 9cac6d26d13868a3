// fakeregfile_128x64 wrapper

module cunner_regfile_128x64 (
  input  logic clock,
  input  logic scan_mode,
  input  logic read_enable,
  input  logic [6:0] read_address,
  output logic [63:0] read_data,
  input  logic write_enable,
  input  logic [6:0] write_address,
  input  logic [63:0] write_data
);

  logic macro_clock;

  // stop the macro clock in scan mode
  cunner_clock_gate u_clock_gate (
    .clock(clock),
    .enable(!scan_mode),
    .test_enable(1'b0),
    .gated_clock(macro_clock)
  );

  fakeregfile_128x64 u_macro (
    .rclk(macro_clock),
    .ren_in(read_enable && !scan_mode),
    .raddr_in(read_address),
    .rdata_out(read_data),
    .wclk(macro_clock),
    .wen_in(write_enable && !scan_mode),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}})
  );

endmodule
