// SEC-DED correction

module cunner_secded_corrector
  import cunner_pkg::*;
#(
  parameter int DATA_W = 32,
  parameter int CHECK_W = secded_check_width(DATA_W)
) (
  input  logic [DATA_W-1:0] data,
  input  logic [CHECK_W-1:0] syndrome,
  output logic [DATA_W-1:0] corrected_data,
  output logic corrected,
  output logic uncorrectable
);

  logic parity_error;
  logic [CHECK_W-2:0] position;
  logic [DATA_W-1:0] flip;

  assign parity_error = syndrome[CHECK_W-1];
  assign position = syndrome[CHECK_W-2:0];

  // decode the failing data bit, if the position names one
  always_comb begin
    for (int bit_index = 0; bit_index < DATA_W; bit_index++) begin
      flip[bit_index] = parity_error && (position == (CHECK_W - 1)'(secded_column(bit_index)));
    end
  end

  assign corrected_data = data ^ flip;

  // an odd error is corrected when it lies in a data, check or parity bit
  assign corrected = parity_error && ((|flip) || ((position & (position - 1'b1)) == '0));
  assign uncorrectable = (!parity_error && (position != '0)) || (parity_error && !corrected);

endmodule
