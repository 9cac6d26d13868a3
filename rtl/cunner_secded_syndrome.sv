// SEC-DED syndrome

module cunner_secded_syndrome
  import cunner_pkg::*;
#(
  parameter int DATA_W = 32,
  parameter int CHECK_W = secded_check_width(DATA_W)
) (
  input  logic [DATA_W+CHECK_W-1:0] codeword,
  output logic [CHECK_W-1:0] syndrome
);

  logic [CHECK_W-2:0] hamming;

  // recompute the Hamming bits and compare with the stored ones
  always_comb begin
    hamming = codeword[DATA_W +: CHECK_W - 1];
    for (int bit_index = 0; bit_index < DATA_W; bit_index++) begin
      for (int check = 0; check < CHECK_W - 1; check++) begin
        if (((secded_column(bit_index) >> check) & 1) == 1) begin
          hamming[check] = hamming[check] ^ codeword[bit_index];
        end
      end
    end
  end

  // top bit is the parity of the whole codeword
  assign syndrome = {^codeword, hamming};

endmodule
