// MBIST slice for one macro

module cunner_mbist_slice
  import cunner_pkg::*;
#(
  parameter int ADDRESS_W = 11,
  parameter int DATA_W = 39,
  parameter int DEPTH = 2048,
  parameter bit SPLIT_PORTS = 0
) (
  input  logic clock,
  input  logic test_enable,
  input  logic rst,

  // broadcast from the controller
  input  logic test_active,
  input  logic test_valid,
  input  logic test_write,
  input  logic [OFFSET_W-1:0] test_address,
  input  logic test_data,

  // functional unit side
  input  logic unit_chip_enable,
  input  logic unit_write_enable,
  input  logic [ADDRESS_W-1:0] unit_address,
  input  logic [DATA_W-1:0] unit_write_data,
  input  logic unit_read_enable,
  input  logic [ADDRESS_W-1:0] unit_read_address,

  // macro side
  output logic macro_chip_enable,
  output logic macro_write_enable,
  output logic [ADDRESS_W-1:0] macro_address,
  output logic [DATA_W-1:0] macro_write_data,
  output logic macro_read_enable,
  output logic [ADDRESS_W-1:0] macro_read_address,
  input  logic [DATA_W-1:0] macro_read_data,

  output logic fail
);

  logic gated_clock;
  logic active;
  logic operation_valid;
  logic operation_write;
  logic [ADDRESS_W-1:0] operation_address;
  logic operation_data;
  logic compare_pending;
  logic expected;
  logic in_range;

  // branch gate, open while a test runs or a compare is due
  cunner_clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (test_active || active || compare_pending || rst),
    .test_enable (test_enable),
    .gated_clock (gated_clock)
  );

  assign in_range = ({1'b0, test_address} < (OFFSET_W + 1)'(DEPTH));

  // register the broadcast operation
  always_ff @(posedge gated_clock) begin
    if (rst) begin
      active <= 1'b0;
      operation_valid <= 1'b0;
      operation_write <= 1'b0;
      operation_address <= '0;
      operation_data <= 1'b0;
    end else begin
      active <= test_active;
      operation_valid <= test_valid && in_range;
      operation_write <= test_write;
      operation_address <= test_address[ADDRESS_W-1:0];
      operation_data <= test_data;
    end
  end

  // compare each read one cycle after the macro performs it
  always_ff @(posedge gated_clock) begin
    if (rst) begin
      compare_pending <= 1'b0;
      expected <= 1'b0;
      fail <= 1'b0;
    end else begin
      compare_pending <= active && operation_valid && !operation_write;
      expected <= operation_data;
      if (test_active && !active) begin
        fail <= 1'b0;
      end else if (compare_pending && (macro_read_data != {DATA_W{expected}})) begin
        fail <= 1'b1;
      end
    end
  end

  // take the macro pins while the test runs
  always_comb begin
    if (!active) begin
      macro_chip_enable = unit_chip_enable;
      macro_write_enable = unit_write_enable;
      macro_address = unit_address;
      macro_write_data = unit_write_data;
      macro_read_enable = unit_read_enable;
      macro_read_address = unit_read_address;
    end else if (SPLIT_PORTS) begin
      macro_chip_enable = 1'b0;
      macro_write_enable = operation_valid && operation_write;
      macro_address = operation_address;
      macro_write_data = {DATA_W{operation_data}};
      macro_read_enable = operation_valid && !operation_write;
      macro_read_address = operation_address;
    end else begin
      macro_chip_enable = operation_valid;
      macro_write_enable = operation_write;
      macro_address = operation_address;
      macro_write_data = {DATA_W{operation_data}};
      macro_read_enable = 1'b0;
      macro_read_address = '0;
    end
  end

endmodule
