// Update engine

module cunner_update_engine
  import cunner_pkg::*;
(
  input  logic clock,
  input  logic test_enable,
  input  logic rst,
  input  logic table_reset,

  output logic buffer_read,
  output logic [SLOT_W-1:0] buffer_read_address,
  input  logic [63:0] buffer_read_data,

  input  logic [COUNT_W-1:0] batch_count,
  input  logic commit_request,
  input  logic [7:0] commit_tag,
  output logic commit_done,

  output logic cam_clear,
  output logic release_valid,
  output logic [SLOT_W-1:0] release_slot,

  output logic [PORTS-1:0] index_request_valid,
  output logic [PORTS-1:0] index_request_write,
  output logic [PORTS-1:0] index_request_mark,
  output logic [PORTS-1:0][OFFSET_W-1:0] index_request_address,
  output logic [PORTS-1:0][WORD_W-1:0] index_request_word,
  output logic [PORTS-1:0][SLOT_W-1:0] index_request_slot,
  input  logic [PORTS-1:0] index_request_ready,
  input  logic [PORTS-1:0] index_read_valid,
  input  logic [PORTS-1:0][ENTRY_W-1:0] index_read_data,
  input  logic [PORTS-1:0] index_read_uncorrectable,
  input  logic [PORTS-1:0] index_write_done,
  output logic [PORTS-1:0] pool_request_valid,
  output logic [PORTS-1:0][POINTER_W-1:0] pool_request_address,
  output logic [PORTS-1:0][WORD_W-1:0] pool_request_word,
  input  logic [PORTS-1:0] pool_request_ready,

  output logic pop,
  output logic decide_ready,
  input  logic pop_valid,
  input  logic [POINTER_W-1:0] pop_pointer,
  input  logic draining,

  output logic retire_valid,
  output logic [POINTER_W-1:0] retire_pointer,
  output logic [OFFSET_W-1:0] retire_offset,
  input  logic retire_ready,

  output logic allocator_commit,
  input  logic drain_busy,

  input  logic reject_valid,
  input  logic [3:0] reject_code,
  input  logic [7:0] reject_tag,
  output logic reject_taken,

  output logic update_status_valid,
  output logic [15:0] update_status,

  output logic [7:0] generation,
  output logic [11:0] valid_count,
  output logic sweep_busy,
  output logic command_active,
  output logic busy
);

  // read window, the head command and two reads ahead
  localparam int WINDOW = 4;
  localparam int WINDOW_W = 2;
  localparam int WINDOW_LIMIT = 3;

  // decided writes and in-order statuses
  localparam int WRITES = 4;
  localparam int WRITE_W = 2;
  localparam int ORDER = 8;
  localparam int ORDER_W = 3;
  localparam int CREDIT_W = ORDER_W + 1;
  localparam int SWEEP_W = OFFSET_W + 1;

  // index word fields below the spare bits, which are always written as zero
  localparam int INDEX_USED_W = 2 * POINTER_W + 3;

  localparam logic [1:0] READ_WAIT = 2'd0;
  localparam logic [1:0] READ_BUSY = 2'd1;
  localparam logic [1:0] READ_DONE = 2'd2;

  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic remove;
    logic [7:0] tag;
    logic [OFFSET_W-1:0] offset;
    logic [ENTRY_W-1:0] entry;
  } window_command_t;

  logic gated_clock;
  logic clock_enable;
  logic activity;

  // batch position
  logic [COUNT_W-1:0] batch_known;
  logic [COUNT_W-1:0] fetch_slot;
  logic fetch_pending;
  logic [SLOT_W-1:0] fetch_pending_slot;
  logic fetch;
  command_t fetched;

  // read window
  window_command_t window_command [WINDOW];
  window_command_t appended_command;
  logic [1:0] window_state [WINDOW];
  logic [1:0] window_port [WINDOW];
  logic [1:0] window_tries [WINDOW];
  logic [ENTRY_W-1:0] window_word [WINDOW];
  logic window_ecc [WINDOW];
  logic [WINDOW_W-1:0] window_head;
  logic [WINDOW_W:0] window_count;
  logic [WINDOW_W-1:0] window_tail;

  // read routing
  logic [WINDOW_W-1:0] response_list [PORTS][WINDOW];
  logic [WINDOW_W:0] response_head [PORTS];
  logic [WINDOW_W:0] response_tail [PORTS];
  logic [WINDOW_W-1:0] response_id [PORTS];
  logic [PORTS-1:0] read_found;
  logic [WINDOW_W-1:0] read_id [PORTS];
  logic [OFFSET_W-1:0] read_offset [PORTS];
  logic [SLOT_W-1:0] read_slot [PORTS];

  // decision
  window_command_t head_command;
  index_word_t head_word;
  index_word_t new_word;
  logic head_ready;
  logic head_ecc;
  logic [3:0] decide_code;
  logic wait_pointer;
  logic room;
  logic decide;
  logic decide_accept;
  logic retire_now;

  // write stage and buffer
  logic stage_valid;
  logic [OFFSET_W-1:0] stage_address;
  logic [SLOT_W-1:0] stage_slot;
  logic [POINTER_W-1:0] stage_pointer;
  logic [INDEX_USED_W-1:0] stage_index;
  logic [ENTRY_W-1:0] stage_entry;
  logic [WORD_W-1:0] stage_index_word;
  logic [WORD_W-1:0] stage_pool_word;
  logic stage_move;

  logic [OFFSET_W-1:0] write_address [WRITES];
  logic [SLOT_W-1:0] write_slot [WRITES];
  logic [POINTER_W-1:0] write_pool_address [WRITES];
  logic [WORD_W-1:0] write_index_word [WRITES];
  logic [WORD_W-1:0] write_pool_word [WRITES];
  logic [WRITE_W:0] write_head;
  logic [WRITE_W:0] write_tail;
  logic [WRITE_W:0] write_position [PORTS];
  logic [PORTS-1:0] pool_sent;
  logic [WRITE_W:0] write_count;
  logic write_release;

  // port requests
  logic [PORTS-1:0] index_free;
  logic [PORTS-1:0] pool_free;
  logic [PORTS-1:0] sweep_issue;
  logic [PORTS-1:0] read_issue;
  logic [PORTS-1:0] write_ready;
  logic [PORTS-1:0] write_issue;
  logic [PORTS-1:0] pool_issue;
  logic [PORTS-1:0] write_pending;
  logic [PORTS-1:0] position_has_pool;

  // order list
  logic [7:0] order_tag [ORDER];
  logic [3:0] order_code [ORDER];
  logic order_accept [ORDER];
  logic [OFFSET_W-1:0] order_address [ORDER];
  logic [ORDER_W:0] order_head;
  logic [ORDER_W:0] order_tail;
  logic [ORDER_W:0] order_count;
  logic [ORDER_W-1:0] order_first;
  logic [CREDIT_W-1:0] done_credit [PORTS];
  logic credits_present;
  logic order_ready;

  // status output
  logic engine_ready;
  logic take_reject;
  logic take_engine;
  logic take_order;
  logic prefer_reject;

  // commit
  logic commit_pulse;
  logic committed_pending;
  logic [7:0] committed_tag;
  logic batch_finished;
  logic commit_go;

  // init sweep
  logic sweep_active;
  logic [SWEEP_W-1:0] sweep_address [PORTS];
  logic [SWEEP_W-1:0] sweep_done [PORTS];
  logic sweep_finished;

  // Gate the branch clock

  // Wake on registered inputs only, because the gate samples its enable before the edge.
  assign clock_enable = rst
    || table_reset
    || sweep_active
    || activity
    || reject_valid
    || commit_request
    || update_status_valid;

  cunner_clock_gate u_clock_gate (
    .clock(clock),
    .enable(clock_enable),
    .test_enable(test_enable),
    .gated_clock(gated_clock)
  );

  // Fetch commands from the batch buffer

  assign window_tail = window_head + window_count[WINDOW_W-1:0];
  assign fetch = !sweep_active
    && !commit_pulse
    && !fetch_pending
    && (fetch_slot != batch_known)
    && (window_count < (WINDOW_W + 1)'(WINDOW_LIMIT));
  assign buffer_read = fetch;
  assign buffer_read_address = fetch_slot[SLOT_W-1:0];
  assign fetched = command_t'(buffer_read_data);

  // Copy batch_count one edge late. The front end writes a slot one edge after counting it,
  // and the copy keeps the read of that slot off the write edge.
  always_ff @(posedge gated_clock) begin
    if (rst || table_reset || commit_pulse) begin
      batch_known <= '0;
      fetch_slot <= '0;
      fetch_pending <= 1'b0;
      fetch_pending_slot <= '0;
    end else begin
      batch_known <= batch_count;
      fetch_pending <= fetch;
      if (fetch) begin
        fetch_slot <= fetch_slot + 1'b1;
        fetch_pending_slot <= fetch_slot[SLOT_W-1:0];
      end
    end
  end

  // Select the oldest waiting read of each port

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      read_found[port] = 1'b0;
      read_id[port] = '0;
      for (int k = WINDOW_LIMIT - 1; k >= 0; k--) begin
        if (((WINDOW_W + 1)'(k) < window_count)
            && (window_state[window_head + WINDOW_W'(k)] == READ_WAIT)
            && (window_port[window_head + WINDOW_W'(k)] == 2'(port))) begin
          read_found[port] = 1'b1;
          read_id[port] = window_head + WINDOW_W'(k);
        end
      end
      response_id[port] = response_list[port][response_head[port][WINDOW_W-1:0]];
    end
  end

  // Icarus refuses a member select on an element of window_command, so every access to
  // the array moves a whole word and the fields are taken from a plain struct.
  always_comb begin
    window_command_t selected;
    for (int port = 0; port < PORTS; port++) begin
      selected = window_command[read_id[port]];
      read_offset[port] = selected.offset;
      read_slot[port] = selected.slot;
    end
  end

  // Decide the head command

  assign head_command = window_command[window_head];
  assign head_word = index_word_t'(window_word[window_head]);
  assign head_ecc = window_ecc[window_head];
  assign head_ready = (window_count != '0) && (window_state[window_head] == READ_DONE);

  // A pop can only happen while the head has its read. The allocator's gate
  // takes this flag, because pop itself is too deep for a gate enable.
  assign decide_ready = head_ready;

  always_comb begin
    decide_code = STATUS_DONE;
    wait_pointer = 1'b0;
    if (head_ecc) begin
      decide_code = STATUS_REJECT_ECC;
    end else if (head_command.remove) begin
      if (!head_word.live_valid) begin
        decide_code = STATUS_REJECT_ABSENT;
      end
    end else if (!head_word.live_valid && (valid_count == 12'(TABLE_CAP))) begin
      decide_code = STATUS_REJECT_TABLE_FULL;
    end else if (!pop_valid) begin
      if (draining) begin
        wait_pointer = 1'b1;
      end else begin
        decide_code = STATUS_REJECT_NO_ENTRY;
      end
    end
  end

  assign room = (order_count != (ORDER_W + 1)'(ORDER))
    && (!stage_valid || stage_move)
    && (!retire_valid || retire_ready);
  assign decide = head_ready && room && !wait_pointer && !sweep_active;
  assign decide_accept = decide && (decide_code == STATUS_DONE);
  assign pop = decide_accept && !head_command.remove;
  assign retire_now = decide_accept && head_word.live_valid;

  // build the new index word
  always_comb begin
    new_word = '0;
    new_word.generation = !generation[0];
    new_word.previous_valid = head_word.live_valid;
    new_word.previous_pointer = head_word.live_pointer;
    new_word.live_valid = !head_command.remove;
    new_word.live_pointer = head_command.remove ? '0 : pop_pointer;
  end

  // Update window entries

  // build the appended command
  always_comb begin
    appended_command.slot = fetch_pending_slot;
    appended_command.remove = fetched.opcode == OP_REMOVE;
    appended_command.tag = fetched.tag;
    appended_command.offset = fetched.label[OFFSET_W-1:0];
    appended_command.entry = fetched.entry;
  end

  always_ff @(posedge gated_clock) begin
    if (rst || table_reset) begin
      window_head <= '0;
      window_count <= '0;
      for (int i = 0; i < WINDOW; i++) begin
        window_command[i] <= '0;
        window_state[i] <= READ_WAIT;
        window_port[i] <= '0;
        window_tries[i] <= '0;
        window_word[i] <= '0;
        window_ecc[i] <= 1'b0;
      end
    end else begin
      window_count <= window_count + fetch_pending - decide;
      if (decide) begin
        window_head <= window_head + 1'b1;
      end

      // append the fetched command
      if (fetch_pending) begin
        window_command[window_tail] <= appended_command;
        window_state[window_tail] <= READ_WAIT;
        window_port[window_tail] <= fetch_pending_slot[1:0];
        window_tries[window_tail] <= '0;
        window_ecc[window_tail] <= 1'b0;
      end

      // track reads and retry on the next copy
      for (int port = 0; port < PORTS; port++) begin
        if (read_issue[port]) begin
          window_state[read_id[port]] <= READ_BUSY;
        end
        if (index_read_valid[port]) begin
          if (!index_read_uncorrectable[port]) begin
            window_state[response_id[port]] <= READ_DONE;
            window_word[response_id[port]] <= index_read_data[port];
          end else if (window_tries[response_id[port]] == 2'd3) begin
            window_state[response_id[port]] <= READ_DONE;
            window_ecc[response_id[port]] <= 1'b1;
          end else begin
            window_state[response_id[port]] <= READ_WAIT;
            window_tries[response_id[port]] <= window_tries[response_id[port]] + 1'b1;
            window_port[response_id[port]] <= window_port[response_id[port]] + 1'b1;
          end
        end
      end
    end
  end

  // Route responses back to window entries

  always_ff @(posedge gated_clock) begin
    if (rst || table_reset) begin
      for (int port = 0; port < PORTS; port++) begin
        response_head[port] <= '0;
        response_tail[port] <= '0;
        for (int i = 0; i < WINDOW; i++) begin
          response_list[port][i] <= '0;
        end
      end
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (read_issue[port]) begin
          response_list[port][response_tail[port][WINDOW_W-1:0]] <= read_id[port];
          response_tail[port] <= response_tail[port] + 1'b1;
        end
        if (index_read_valid[port]) begin
          response_head[port] <= response_head[port] + 1'b1;
        end
      end
    end
  end

  // Register decided outcomes

  always_ff @(posedge gated_clock) begin
    if (rst || table_reset) begin
      release_valid <= 1'b0;
      release_slot <= '0;
      retire_valid <= 1'b0;
      retire_pointer <= '0;
      retire_offset <= '0;
      valid_count <= '0;
    end else begin
      release_valid <= decide && !decide_accept;
      if (decide) begin
        release_slot <= head_command.slot;
      end

      if (retire_now) begin
        retire_valid <= 1'b1;
        retire_pointer <= head_word.live_pointer;
        retire_offset <= head_command.offset;
      end else if (retire_ready) begin
        retire_valid <= 1'b0;
      end

      // count labels valid after the commit
      if (decide_accept && head_command.remove) begin
        valid_count <= valid_count - 1'b1;
      end else if (decide_accept && !head_word.live_valid) begin
        valid_count <= valid_count + 1'b1;
      end
    end
  end

  // Encode the write stage into the buffer

  assign write_count = write_tail - write_head;
  assign stage_move = stage_valid && (write_count != (WRITE_W + 1)'(WRITES));

  cunner_secded_encoder #(
    .DATA_W(ENTRY_W)
  ) u_index_encoder (
    .data(ENTRY_W'(stage_index)),
    .codeword(stage_index_word)
  );

  cunner_secded_encoder #(
    .DATA_W(ENTRY_W)
  ) u_pool_encoder (
    .data(stage_entry),
    .codeword(stage_pool_word)
  );

  always_ff @(posedge gated_clock) begin
    if (rst || table_reset) begin
      stage_valid <= 1'b0;
      stage_address <= '0;
      stage_slot <= '0;
      stage_pointer <= '0;
      stage_index <= '0;
      stage_entry <= '0;
    end else begin
      if (decide_accept) begin
        stage_valid <= 1'b1;
        stage_address <= head_command.offset;
        stage_slot <= head_command.slot;
        stage_pointer <= pop_pointer;
        stage_index <= new_word[INDEX_USED_W-1:0];
        stage_entry <= head_command.entry;
      end else if (stage_move) begin
        stage_valid <= 1'b0;
      end
    end
  end

  // free an entry taken by every port
  always_comb begin
    write_release = write_count != '0;
    for (int port = 0; port < PORTS; port++) begin
      if (write_position[port] == write_head) begin
        write_release = 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (rst || table_reset) begin
      write_head <= '0;
      write_tail <= '0;
      for (int i = 0; i < WRITES; i++) begin
        write_address[i] <= '0;
        write_slot[i] <= '0;
        write_pool_address[i] <= '0;
        write_index_word[i] <= '0;
        write_pool_word[i] <= '0;
      end
    end else begin
      if (stage_move) begin
        write_address[write_tail[WRITE_W-1:0]] <= stage_address;
        write_slot[write_tail[WRITE_W-1:0]] <= stage_slot;
        write_pool_address[write_tail[WRITE_W-1:0]] <= stage_pointer;
        write_index_word[write_tail[WRITE_W-1:0]] <= stage_index_word;
        write_pool_word[write_tail[WRITE_W-1:0]] <= stage_pool_word;
        write_tail <= write_tail + 1'b1;
      end
      if (write_release) begin
        write_head <= write_head + 1'b1;
      end
    end
  end

  // Select port requests

  always_comb begin
    index_word_t position_word;
    for (int port = 0; port < PORTS; port++) begin
      // An install leaves a live pointer in its index word and is the only command that writes the pool.
      position_word = index_word_t'(write_index_word[write_position[port][WRITE_W-1:0]][ENTRY_W-1:0]);
      position_has_pool[port] = position_word.live_valid;

      index_free[port] = !index_request_valid[port] || index_request_ready[port];
      pool_free[port] = !pool_request_valid[port] || pool_request_ready[port];
      sweep_issue[port] = sweep_active
        && index_free[port]
        && (sweep_address[port] != SWEEP_W'(LABELS));
      read_issue[port] = !sweep_active && index_free[port] && read_found[port];

      // Hold the index write until the port has taken the pool write of the same command.
      // The port then performs the pool write first, before the commit can expose it.
      write_ready[port] = (write_position[port] != write_tail)
        && (!position_has_pool[port]
            || (pool_sent[port] && !pool_request_valid[port]));
      write_issue[port] = !sweep_active && index_free[port] && !read_found[port] && write_ready[port];
      pool_issue[port] = !sweep_active
        && pool_free[port]
        && (write_position[port] != write_tail)
        && position_has_pool[port]
        && !pool_sent[port];
    end
  end

  // Load port request registers

  always_ff @(posedge gated_clock) begin
    if (rst || table_reset) begin
      index_request_valid <= '0;
      index_request_write <= '0;
      index_request_mark <= '0;
      index_request_address <= '0;
      index_request_word <= '0;
      index_request_slot <= '0;
      pool_request_valid <= '0;
      pool_request_address <= '0;
      pool_request_word <= '0;
      pool_sent <= '0;
      for (int port = 0; port < PORTS; port++) begin
        write_position[port] <= '0;
      end
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (sweep_issue[port]) begin
          index_request_valid[port] <= 1'b1;
          index_request_write[port] <= 1'b1;
          index_request_mark[port] <= 1'b0;
          index_request_address[port] <= sweep_address[port][OFFSET_W-1:0];
          index_request_word[port] <= '0;
          index_request_slot[port] <= '0;
        end else if (read_issue[port]) begin
          index_request_valid[port] <= 1'b1;
          index_request_write[port] <= 1'b0;
          index_request_mark[port] <= 1'b0;
          index_request_address[port] <= read_offset[port];
          index_request_slot[port] <= read_slot[port];
        end else if (write_issue[port]) begin
          index_request_valid[port] <= 1'b1;
          index_request_write[port] <= 1'b1;
          index_request_mark[port] <= 1'b1;
          index_request_address[port] <= write_address[write_position[port][WRITE_W-1:0]];
          index_request_word[port] <= write_index_word[write_position[port][WRITE_W-1:0]];
          index_request_slot[port] <= write_slot[write_position[port][WRITE_W-1:0]];
        end else if (index_request_ready[port]) begin
          index_request_valid[port] <= 1'b0;
        end

        if (pool_issue[port]) begin
          pool_request_valid[port] <= 1'b1;
          pool_request_address[port] <= write_pool_address[write_position[port][WRITE_W-1:0]];
          pool_request_word[port] <= write_pool_word[write_position[port][WRITE_W-1:0]];
        end else if (pool_request_ready[port]) begin
          pool_request_valid[port] <= 1'b0;
        end

        // step to the next buffered command
        if (write_issue[port]) begin
          write_position[port] <= write_position[port] + 1'b1;
          pool_sent[port] <= 1'b0;
        end else if (pool_issue[port]) begin
          pool_sent[port] <= 1'b1;
        end
      end
    end
  end

  // Check reads against outstanding writes

  // Compare each read address with the accepted commands in the order list.
  // The logic feeds only the assertion and is removed in synthesis.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      write_pending[port] = 1'b0;
      for (int k = 0; k < ORDER; k++) begin
        if (((ORDER_W + 1)'(k) < order_count)
            && order_accept[order_head[ORDER_W-1:0] + ORDER_W'(k)]
            && (order_address[order_head[ORDER_W-1:0] + ORDER_W'(k)]
                == read_offset[port])) begin
          write_pending[port] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (!rst) begin
      for (int port = 0; port < PORTS; port++) begin
        if (read_issue[port]) begin
          assert (!write_pending[port]);
        end
      end
    end
  end

  // Track order and write credits

  assign order_count = order_tail - order_head;
  assign order_first = order_head[ORDER_W-1:0];

  always_comb begin
    credits_present = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      if (done_credit[port] == '0) begin
        credits_present = 1'b0;
      end
    end
  end

  assign order_ready = (order_count != '0) && (!order_accept[order_first] || credits_present);

  always_ff @(posedge gated_clock) begin
    if (rst || table_reset) begin
      order_head <= '0;
      order_tail <= '0;
      for (int i = 0; i < ORDER; i++) begin
        order_tag[i] <= '0;
        order_code[i] <= '0;
        order_accept[i] <= 1'b0;
        order_address[i] <= '0;
      end
      for (int port = 0; port < PORTS; port++) begin
        done_credit[port] <= '0;
      end
    end else begin
      if (decide) begin
        order_tag[order_tail[ORDER_W-1:0]] <= head_command.tag;
        order_code[order_tail[ORDER_W-1:0]] <= decide_code;
        order_accept[order_tail[ORDER_W-1:0]] <= decide_accept;
        order_address[order_tail[ORDER_W-1:0]] <= head_command.offset;
        order_tail <= order_tail + 1'b1;
      end
      if (take_order) begin
        order_head <= order_head + 1'b1;
      end

      // Count done pulses outside the sweep as command writes.
      // Sweep and command writes never overlap, so no mark flag is needed.
      for (int port = 0; port < PORTS; port++) begin
        done_credit[port] <= done_credit[port]
          + (index_write_done[port] && !sweep_active)
          - (take_order && order_accept[order_first]);
      end
    end
  end

  // Drive the status output

  assign engine_ready = committed_pending || order_ready;
  assign take_reject = reject_valid && (!engine_ready || prefer_reject);
  assign take_engine = engine_ready && !take_reject;
  assign take_order = take_engine && !committed_pending;
  assign reject_taken = take_reject;

  always_ff @(posedge gated_clock) begin
    if (rst) begin
      update_status_valid <= 1'b0;
      update_status <= '0;
      prefer_reject <= 1'b0;
    end else begin
      update_status_valid <= take_reject || take_engine;
      if (take_reject) begin
        update_status <= {reject_code, 4'd0, reject_tag};
        prefer_reject <= 1'b0;
      end else if (take_engine) begin
        prefer_reject <= 1'b1;
        if (committed_pending) begin
          update_status <= {STATUS_COMMITTED, generation[3:0], committed_tag};
        end else begin
          update_status <= {order_code[order_first], 4'd0, order_tag[order_first]};
        end
      end
    end
  end

  // Perform the commit

  assign batch_finished = (fetch_slot == batch_known)
    && (batch_known == batch_count)
    && !fetch_pending
    && (window_count == '0)
    && !stage_valid
    && (write_count == '0)
    && (order_count == '0)
    && !retire_valid;

  assign commit_go = commit_request
    && !commit_pulse
    && !committed_pending
    && batch_finished
    && !drain_busy
    && !sweep_active;

  assign commit_done = commit_pulse;
  assign cam_clear = commit_pulse;
  assign allocator_commit = commit_pulse;

  always_ff @(posedge gated_clock) begin
    if (rst) begin
      commit_pulse <= 1'b0;
      committed_pending <= 1'b0;
      committed_tag <= '0;
      generation <= '0;
    end else if (table_reset) begin
      commit_pulse <= 1'b0;
      committed_pending <= 1'b0;
    end else begin
      commit_pulse <= commit_go;
      if (commit_pulse) begin
        generation <= generation + 1'b1;
        committed_pending <= 1'b1;
        committed_tag <= commit_tag;
      end else if (take_engine) begin
        committed_pending <= 1'b0;
      end
    end
  end

  // Run the init sweep

  always_comb begin
    sweep_finished = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      if (sweep_done[port] != SWEEP_W'(LABELS)) begin
        sweep_finished = 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (rst || table_reset) begin
      sweep_active <= 1'b1;
      for (int port = 0; port < PORTS; port++) begin
        sweep_address[port] <= '0;
        sweep_done[port] <= '0;
      end
    end else begin
      if (sweep_active && sweep_finished) begin
        sweep_active <= 1'b0;
      end
      for (int port = 0; port < PORTS; port++) begin
        if (sweep_issue[port]) begin
          sweep_address[port] <= sweep_address[port] + 1'b1;
        end
        if (sweep_active && index_write_done[port]) begin
          sweep_done[port] <= sweep_done[port] + 1'b1;
        end
      end
    end
  end

  assign sweep_busy = sweep_active;

  // Report activity

  // Leave out the compare with the front end's batch_count, because the root gate takes this term directly.
  assign command_active = fetch_pending
    || (fetch_slot != batch_known)
    || (window_count != '0)
    || stage_valid
    || (write_count != '0)
    || (order_count != '0)
    || retire_valid
    || release_valid
    || commit_pulse
    || committed_pending
    || (index_request_valid != '0)
    || (pool_request_valid != '0);

  assign activity = command_active || (batch_known != batch_count);
  assign busy = activity;

endmodule
