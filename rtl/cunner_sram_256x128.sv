// fakeram_256x128 wrapper

module cunner_sram_256x128 (
  input  logic clock,
  input  logic scan_mode,
  input  logic chip_enable,
  input  logic write_enable,
  input  logic [7:0] address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic macro_enable;
  logic macro_clock;

  // Clock the macro only in a cycle that accesses it. The test enable stays
  // low, so scan_mode keeps the macro clock stopped in shift.
  assign macro_enable = chip_enable && !scan_mode;

  cunner_clock_gate u_clock_gate (
    .clock(clock),
    .enable(macro_enable),
    .test_enable(1'b0),
    .gated_clock(macro_clock)
  );

  fakeram_256x128 u_macro (
    .clk(macro_clock),
    .ce_in(macro_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
