// fakeram7_256x32 behavioural model

module fakeram7_256x32 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [7:0] addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] memory [0:255];

  // stuck-at cell for the MBIST fault sweep
  string stuck_macro;
  string stuck_path;
  int stuck_address = -1;
  int stuck_bit = 0;
  int stuck_value = 0;

  // Plant the cell only in the instance whose path ends in +stuck_macro, so that the
  // other instances of this model stay whole.
  initial begin
    stuck_path = $sformatf("%m");
    if ($value$plusargs("stuck_macro=%s", stuck_macro) && stuck_path.len() >= stuck_macro.len()
        && stuck_path.substr(stuck_path.len() - stuck_macro.len(), stuck_path.len() - 1) == stuck_macro) begin
      void'($value$plusargs("stuck_address=%d", stuck_address));
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_value=%d", stuck_value));
      $display("%m: bit %0d of word %0d stuck at %0d", stuck_bit, stuck_address, stuck_value);
    end
  end

  // Replace the word on a write and leave rd_out as it was.
  // A read drives rd_out after the edge and holds it until the next read.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      if (int'(addr_in) == stuck_address) memory[addr_in][stuck_bit] <= 1'(stuck_value);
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
