// fakeram7_256x32 wrapper

module cunner_sram_256x32 (
  input  logic clock,
  input  logic scan_mode,
  input  logic chip_enable,
  input  logic write_enable,
  input  logic [7:0] address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic macro_clock;

  // stop the macro clock in scan mode
  cunner_clock_gate u_clock_gate (
    .clock(clock),
    .enable(!scan_mode),
    .test_enable(1'b0),
    .gated_clock(macro_clock)
  );

  fakeram7_256x32 u_macro (
    .clk(macro_clock),
    .ce_in(chip_enable && !scan_mode),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
