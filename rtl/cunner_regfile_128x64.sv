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

  logic read_macro_enable;
  logic write_macro_enable;
  logic read_clock;
  logic write_clock;

  // One gate for each clock pin, because the Liberty charges every edge at
  // each pin and reads and writes fall in different cycles.
  assign read_macro_enable = read_enable && !scan_mode;
  assign write_macro_enable = write_enable && !scan_mode;

  cunner_clock_gate u_read_clock_gate (
    .clock(clock),
    .enable(read_macro_enable),
    .test_enable(1'b0),
    .gated_clock(read_clock)
  );

  cunner_clock_gate u_write_clock_gate (
    .clock(clock),
    .enable(write_macro_enable),
    .test_enable(1'b0),
    .gated_clock(write_clock)
  );

  fakeregfile_128x64 u_macro (
    .rclk(read_clock),
    .ren_in(read_macro_enable),
    .raddr_in(read_address),
    .rdata_out(read_data),
    .wclk(write_clock),
    .wen_in(write_macro_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}})
  );

endmodule
