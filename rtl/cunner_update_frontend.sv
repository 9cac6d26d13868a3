// Update front end

module cunner_update_frontend
  import cunner_pkg::*;
(
  input  logic clock,
  input  logic always_clock,
  input  logic test_enable,
  input  logic rst,
  input  logic ready_kill,
  input  logic accept_enable,

  input  logic update_valid,
  input  logic [63:0] update_data,
  output logic update_ready,

  input  logic [BASE_W-1:0] label_base,

  output logic [OFFSET_W-1:0] arrival_offset,
  input  logic arrival_match,

  output logic insert_valid,
  output logic [SLOT_W-1:0] insert_slot,
  output logic [OFFSET_W-1:0] insert_offset,

  output logic buffer_write,
  output logic [SLOT_W-1:0] buffer_address,
  output logic [63:0] buffer_data,

  output logic [COUNT_W-1:0] batch_count,

  output logic commit_request,
  output logic [7:0] commit_tag,
  input  logic commit_done,

  output logic reject_valid,
  output logic [3:0] reject_code,
  output logic [7:0] reject_tag,
  input  logic reject_taken,

  output logic busy,
  output logic arrival,
  input  logic table_reset
);

  logic gated_clock;
  logic always_branch_clock;
  logic clock_enable;

  // always-on registers
  logic ready_register;
  logic input_valid;
  command_t input_command;

  // gated registers
  logic skid_valid;
  command_t skid_command;
  logic accept_valid;
  logic [SLOT_W-1:0] accept_slot;
  command_t accept_command;

  // check
  logic transfer;
  logic stall;
  logic check;
  logic input_free;
  logic opcode_bad;
  logic is_commit;
  logic range_bad;
  logic repeated;
  logic batch_full;
  logic accept;
  logic reject;
  logic [3:0] code;
  logic skid_next;
  logic commit_next;
  logic incoming_commit;
  logic skid_commit;
  logic input_commit_next;
  logic skid_commit_next;

  // Gate the branch clock
  assign clock_enable = rst
    || table_reset
    || commit_done
    || input_valid
    || skid_valid
    || accept_valid
    || commit_request
    || reject_valid;

  cunner_clock_gate u_clock_gate (
    .clock(clock),
    .enable(clock_enable),
    .test_enable(test_enable),
    .gated_clock(gated_clock)
  );

  // The input and ready registers stay clocked while the root gate is closed.
  cunner_clock_gate u_always_gate (
    .clock       (always_clock),
    .enable      (1'b1),
    .test_enable (test_enable),
    .gated_clock (always_branch_clock)
  );

  // Check the input command

  assign transfer = update_valid && update_ready;

  // Stall on any waiting reject, not only on a new one, to keep the CAM search out of the stall path.
  assign stall = reject_valid && !reject_taken;
  assign check = input_valid && !commit_request && !stall;
  assign input_free = check || !input_valid;

  assign arrival_offset = input_command.label[OFFSET_W-1:0];

  // Compare with the previous accept as well, because it reaches the CAM only at the end of this cycle.
  assign opcode_bad = input_command.opcode == 2'd3;
  assign is_commit = input_command.opcode == OP_COMMIT;
  // Release 1.2: an install of a reserved label (label[19:4] is 0, labels 0 to 15) is out of range as
  // well. A remove is checked against the base alone, so that an entry relabelled by a later write of
  // LABEL_BASE can still be removed; the low opcode bit is 0 for an install and 1 for a remove.
  assign range_bad = (input_command.label[19:OFFSET_W] != label_base)
    || ((input_command.label[19:4] == 16'd0) && !input_command.opcode[0]);
  assign repeated = arrival_match
    || (accept_valid && (accept_command.label[OFFSET_W-1:0] == arrival_offset));
  assign batch_full = batch_count == COUNT_W'(CAM_DEPTH);

  // pick the first failing check
  always_comb begin
    code = STATUS_DONE;
    if (opcode_bad) begin
      code = STATUS_REJECT_OPCODE;
    end else if (range_bad) begin
      code = STATUS_REJECT_RANGE;
    end else if (repeated) begin
      code = STATUS_REJECT_REPEAT;
    end else if (batch_full) begin
      code = STATUS_REJECT_BATCH_FULL;
    end
  end

  assign reject = check && !is_commit && (code != STATUS_DONE);
  assign accept = check && !is_commit && (code == STATUS_DONE);

  // Compute the ready register

  assign skid_next = skid_valid ? !input_free : (transfer && !input_free);
  assign commit_next = commit_request ? !commit_done : (check && is_commit);

  // Keep ready low while an unchecked commit sits in the input or skid register, so that no command is taken until it has taken effect.
  assign incoming_commit = transfer && (update_data[63:62] == OP_COMMIT);
  assign skid_commit = skid_valid && (skid_command.opcode == OP_COMMIT);
  assign input_commit_next = input_free ? (skid_valid ? skid_commit : incoming_commit) : (input_valid && is_commit);
  assign skid_commit_next = skid_valid ? (skid_commit && !input_free) : (incoming_commit && !input_free);

  always_ff @(posedge always_branch_clock) begin
    if (rst) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= accept_enable && !skid_next && !commit_next && !input_commit_next && !skid_commit_next;
    end
  end

  // Apply ready_kill after the register, because it leads the internal reset by one edge.
  assign update_ready = ready_register && !ready_kill;

  // Load the input register

  always_ff @(posedge always_branch_clock) begin
    if (rst || table_reset) begin
      input_valid <= 1'b0;
      input_command <= '0;
    end else if (input_free) begin
      if (skid_valid) begin
        input_valid <= 1'b1;
        input_command <= skid_command;
      end else begin
        input_valid <= transfer;
        input_command <= command_t'(update_data);
      end
    end
  end

  // Load the skid register

  always_ff @(posedge gated_clock) begin
    if (rst || table_reset) begin
      skid_valid <= 1'b0;
      skid_command <= '0;
    end else begin
      skid_valid <= skid_next;
      if (transfer && !input_free) begin
        skid_command <= command_t'(update_data);
      end
    end
  end

  // Register the CAM insert and buffer write

  always_ff @(posedge gated_clock) begin
    if (rst || table_reset) begin
      accept_valid <= 1'b0;
      accept_slot <= '0;
      accept_command <= '0;
      batch_count <= '0;
    end else begin
      accept_valid <= accept;
      if (accept) begin
        accept_slot <= batch_count[SLOT_W-1:0];
        accept_command <= input_command;
      end
      if (commit_done) begin
        batch_count <= '0;
      end else if (accept) begin
        batch_count <= batch_count + 1'b1;
      end
    end
  end

  assign insert_valid = accept_valid;
  assign insert_slot = accept_slot;
  assign insert_offset = accept_command.label[OFFSET_W-1:0];
  assign buffer_write = accept_valid;
  assign buffer_address = accept_slot;
  assign buffer_data = accept_command;

  // Hold the commit

  always_ff @(posedge gated_clock) begin
    if (rst || table_reset) begin
      commit_request <= 1'b0;
      commit_tag <= '0;
    end else begin
      commit_request <= commit_next;
      if (check && is_commit) begin
        commit_tag <= input_command.tag;
      end
    end
  end

  // Hold the arrival reject

  always_ff @(posedge gated_clock) begin
    if (rst || table_reset) begin
      reject_valid <= 1'b0;
      reject_code <= '0;
      reject_tag <= '0;
    end else if (reject) begin
      reject_valid <= 1'b1;
      reject_code <= code;
      reject_tag <= input_command.tag;
    end else if (reject_taken) begin
      reject_valid <= 1'b0;
    end
  end

  assign arrival = input_valid;

  assign busy = input_valid
    || skid_valid
    || accept_valid
    || commit_request
    || reject_valid;

endmodule
