// SEC-DED encoder

module cunner_secded_encoder
  import cunner_pkg::*;
#(
  parameter int DATA_W = 32,
  parameter int CHECK_W = secded_check_width(DATA_W)
) (
  input  logic [DATA_W-1:0] data,
  output logic [DATA_W+CHECK_W-1:0] codeword
);

  logic [CHECK_W-2:0] hamming;

  // form each Hamming bit from the data columns that carry it
  always_comb begin
    hamming = '0;
    for (int bit_index = 0; bit_index < DATA_W; bit_index++) begin
      for (int check = 0; check < CHECK_W - 1; check++) begin
        if (((secded_column(bit_index) >> check) & 1) == 1) begin
          hamming[check] = hamming[check] ^ data[bit_index];
        end
      end
    end
  end

  // append overall parity over data and Hamming bits
  assign codeword = {^{data, hamming}, hamming, data};

endmodule
