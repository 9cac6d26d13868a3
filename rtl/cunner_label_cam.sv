// Label CAM

module cunner_label_cam
  import cunner_pkg::*;
(
  input  logic [PORTS-1:0] clock,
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

  input  logic [PORTS-1:0] lookup_valid,
  input  logic [PORTS-1:0][OFFSET_W-1:0] lookup_offset,
  input  logic [PORTS-1:0] search_valid,
  output logic [PORTS-1:0] search_pending,

  output logic [COUNT_W-1:0] entry_count
);

  // one bank for each root clock, interleaved by the low slot bits
  localparam int BANKS = PORTS;

  logic [BANKS-1:0] bank_arrival_match;
  logic [BANKS-1:0][PORTS-1:0] bank_search_match;
  logic [PORTS-1:0] search_match;
  logic [BANKS-1:0][PORTS-1:0][OFFSET_W-1:0] bank_search_offset;

  // Load a copy of every port's search key from the lookup input, at the same edge and enable as
  // the port's stage-0 register, so that the key starts beside the entries instead of in the port.
  // The copies of one port are equal, so keep stops synthesis from merging them into one register.
  // The copies have no reset, since the key is read only while search_valid is high.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_key
    for (genvar port = 0; port < PORTS; port++) begin : g_port
      (* keep *)
      always_ff @(posedge clock[port]) begin
        if (lookup_valid[port]) begin
          bank_search_offset[bank][port] <= lookup_offset[port];
        end
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    cunner_cam_bank #(
      .BANKS(BANKS),
      .BANK(bank),
      .DEPTH((CAM_DEPTH + BANKS - 1 - bank) / BANKS)
    ) u_bank (
      .clock(clock[bank]),
      .test_enable(test_enable),
      .rst(rst),
      .arrival_offset(arrival_offset),
      .arrival_match(bank_arrival_match[bank]),
      .insert_valid(insert_valid),
      .insert_slot(insert_slot),
      .insert_offset(insert_offset),
      .release_valid(release_valid),
      .release_slot(release_slot),
      .installed_valid(installed_valid),
      .installed_slot(installed_slot),
      .clear(clear),
      .search_offset(bank_search_offset[bank]),
      .search_match(bank_search_match[bank])
    );
  end

  assign arrival_match = |bank_arrival_match;

  // merge the banks for each lookup port
  always_comb begin
    search_match = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      search_match = search_match | bank_search_match[bank];
    end
  end

  // Register each lookup search on its port's root, so that the result pairs
  // with the index word read at the same edge.
  for (genvar port = 0; port < PORTS; port++) begin : g_search
    logic pending;

    always_ff @(posedge clock[port]) begin
      if (rst) begin
        pending <= 1'b0;
      end else begin
        pending <= search_valid[port] && search_match[port];
      end
    end

    assign search_pending[port] = pending;
  end

  // count valid entries
  always_ff @(posedge clock[0]) begin
    if (rst || clear) begin
      entry_count <= '0;
    end else if (insert_valid != release_valid) begin
      entry_count <= insert_valid ? entry_count + 1'b1 : entry_count - 1'b1;
    end
  end

endmodule
