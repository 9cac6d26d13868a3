// fakeregfile_128x64 behavioural model

module fakeregfile_128x64 (
  input  logic rclk,
  input  logic ren_in,
  input  logic [6:0] raddr_in,
  output logic [63:0] rdata_out,
  input  logic wclk,
  input  logic wen_in,
  input  logic [6:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [0:127];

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

  // replace the masked bits on a write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (int'(waddr_in) == stuck_address) memory[waddr_in][stuck_bit] <= 1'(stuck_value);
    end
  end

  // A read at the same edge as a write of its address returns the old word.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Every clock edge must come with an access, because each clock pin has
  // its own gate enabled by the pin's enable.
  always @(posedge wclk) begin
    assert (wen_in) else $error("%m: wclk edge with the write enable low");
  end

  always @(posedge rclk) begin
    assert (ren_in) else $error("%m: rclk edge with the read enable low");
  end

endmodule
