// Label CAM bank

module cunner_cam_bank
  import cunner_pkg::*;
#(
  parameter int BANKS = 4,
  parameter int BANK = 0,
  parameter int DEPTH = CAM_DEPTH / BANKS
) (
  input  logic clock,
  input  logic test_enable,
  input  logic rst,

  input  logic [OFFSET_W-1:0] arrival_offset,
  output logic arrival_match,

  input  logic insert_valid,
  input  logic [SLOT_W-1:0] insert_slot,
  input  logic [OFFSET_W-1:0] insert_offset,
  input  logic release_valid,
  input  logic [SLOT_W-1:0] release_slot,
  input  logic [PORTS-1:0] installed_valid,
  input  logic [PORTS-1:0][SLOT_W-1:0] installed_slot,
  input  logic clear,

  input  logic [PORTS-1:0][OFFSET_W-1:0] search_offset,
  output logic [PORTS-1:0] search_match
);

  localparam int BANK_W = $clog2(BANKS);

  logic gated_clock;
  logic clock_enable;
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0][OFFSET_W-1:0] entry_offset;
  logic [DEPTH-1:0][PORTS-1:0] entry_installed;
  logic [DEPTH-1:0] insert_hit;
  logic [DEPTH-1:0] release_hit;
  logic [DEPTH-1:0][PORTS-1:0] installed_hit;
  logic [DEPTH-1:0] arrival_hit;
  logic [PORTS-1:0][DEPTH-1:0] search_hit;
  logic [PORTS-1:0] installed_bank;

  // decode the slot of each request
  for (genvar row = 0; row < DEPTH; row++) begin : g_decode
    assign insert_hit[row] = insert_valid && (insert_slot == SLOT_W'(BANKS * row + BANK));
    assign release_hit[row] = release_valid && (release_slot == SLOT_W'(BANKS * row + BANK));
    for (genvar port = 0; port < PORTS; port++) begin : g_port
      assign installed_hit[row][port] = installed_valid[port]
        && (installed_slot[port] == SLOT_W'(BANKS * row + BANK));
    end
  end

  // Open the gate from the bank bits alone, to keep the enable path short.
  for (genvar port = 0; port < PORTS; port++) begin : g_installed
    assign installed_bank[port] = installed_valid[port]
      && (installed_slot[port][BANK_W-1:0] == BANK_W'(BANK));
  end

  assign clock_enable = rst
    || clear
    || (insert_valid && (insert_slot[BANK_W-1:0] == BANK_W'(BANK)))
    || (release_valid && (release_slot[BANK_W-1:0] == BANK_W'(BANK)))
    || (|installed_bank);

  cunner_clock_gate u_clock_gate (
    .clock(clock),
    .enable(clock_enable),
    .test_enable(test_enable),
    .gated_clock(gated_clock)
  );

  // Update the entries. Clear takes priority over every other request.
  always_ff @(posedge gated_clock) begin
    if (rst) begin
      entry_valid <= '0;
      entry_offset <= '0;
      entry_installed <= '0;
    end else begin
      for (int row = 0; row < DEPTH; row++) begin
        if (clear) begin
          entry_valid[row] <= 1'b0;
        end else if (insert_hit[row]) begin
          entry_valid[row] <= 1'b1;
        end else if (release_hit[row]) begin
          entry_valid[row] <= 1'b0;
        end
        if (insert_hit[row]) begin
          entry_offset[row] <= insert_offset;
          entry_installed[row] <= '0;
        end else begin
          entry_installed[row] <= entry_installed[row] | installed_hit[row];
        end
      end
    end
  end

  // compare every entry with the arrival and the lookups
  for (genvar row = 0; row < DEPTH; row++) begin : g_compare
    assign arrival_hit[row] = entry_valid[row] && (entry_offset[row] == arrival_offset);
    for (genvar port = 0; port < PORTS; port++) begin : g_port
      assign search_hit[port][row] = entry_valid[row]
        && entry_installed[row][port]
        && (entry_offset[row] == search_offset[port]);
    end
  end

  assign arrival_match = |arrival_hit;

  for (genvar port = 0; port < PORTS; port++) begin : g_match
    assign search_match[port] = |search_hit[port];
  end

endmodule
