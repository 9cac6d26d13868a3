// fakeram7_2048x39 behavioural model

module fakeram7_2048x39 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [10:0] addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);

  logic [38:0] memory [0:2047];

  // Replace the word on a write and leave rd_out as it was.
  // A read drives rd_out after the edge and holds it until the next read.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

  // Every clock edge must come with an access, because each macro's clock
  // gate takes the chip enable as its enable.
  always @(posedge clk) begin
    assert (ce_in) else $error("%m: clock edge with the chip enable low");
  end

endmodule
