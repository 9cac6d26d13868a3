// Lookup port pipeline

module cunner_lookup_port
  import cunner_pkg::*;
(
  input  logic clock,
  input  logic always_clock,
  input  logic test_enable,
  input  logic rst,
  input  logic force_miss,

  input  logic lookup_valid,
  input  logic [OFFSET_W-1:0] lookup_offset,
  output logic result_valid,
  output logic [ENTRY_W-1:0] result_entry,
  output logic result_hit,
  output logic result_corrected,
  output logic result_error,

  output logic search_valid,
  input  logic search_pending,

  input  logic index_request_valid,
  input  logic index_request_write,
  input  logic index_request_mark,
  input  logic [OFFSET_W-1:0] index_request_address,
  input  logic [WORD_W-1:0] index_request_word,
  input  logic [SLOT_W-1:0] index_request_slot,
  output logic index_request_ready,
  output logic index_read_valid,
  output logic [ENTRY_W-1:0] index_read_data,
  output logic index_read_uncorrectable,
  output logic index_write_done,
  output logic index_write_mark,
  output logic [SLOT_W-1:0] index_write_slot,

  input  logic pool_request_valid,
  input  logic [POINTER_W-1:0] pool_request_address,
  input  logic [WORD_W-1:0] pool_request_word,
  output logic pool_request_ready,

  input  logic inject_index,
  input  logic inject_pool,
  input  logic inject_double,
  output logic inject_index_done,
  output logic inject_pool_done,

  output logic corrected_event,
  output logic uncorrectable_event,

  // root gate terms
  output logic arrival,
  output logic in_flight,
  output logic access_busy,
  output logic ecc_event_ahead,

  output logic index_chip_enable,
  output logic index_write_enable,
  output logic [OFFSET_W-1:0] index_address,
  output logic [WORD_W-1:0] index_write_data,
  input  logic [WORD_W-1:0] index_read_word,

  output logic pool_chip_enable,
  output logic pool_write_enable,
  output logic [POINTER_W-1:0] pool_address,
  output logic [WORD_W-1:0] pool_write_data,
  input  logic [WORD_W-1:0] pool_read_data
);

  localparam int CHECK_W = WORD_W - ENTRY_W;
  // a power of two, so that the queue pointers wrap by themselves
  localparam int QUEUE_DEPTH = 2;
  localparam int QUEUE_COUNT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int QUEUE_INDEX_W = $clog2(QUEUE_DEPTH);

  typedef struct packed {
    logic write;
    logic mark;
    logic [OFFSET_W-1:0] address;
    logic [WORD_W-1:0] word;
    logic [SLOT_W-1:0] slot;
  } index_entry_t;

  typedef struct packed {
    logic [POINTER_W-1:0] address;
    logic [WORD_W-1:0] word;
  } pool_entry_t;

  logic gated_clock;
  logic clock_enable;
  logic always_branch_clock;

  // stage 0, always clocked
  logic input_valid;
  logic input_force;
  logic [OFFSET_W-1:0] input_offset;
  logic request_seen;
  logic input_read;

  // stage 1, index read
  logic stage1_lookup;
  logic stage1_read;
  logic stage1_engine;

  // stage 2, index syndrome
  logic stage2_lookup;
  logic stage2_read;
  logic stage2_engine;
  logic stage2_pending;
  logic [ENTRY_W-1:0] stage2_data;
  logic [CHECK_W-1:0] stage2_syndrome;

  // stage 3, index correction and pointer select
  logic stage3_lookup;
  logic stage3_engine;
  logic stage3_pool_read;
  logic stage3_index_corrected;
  logic stage3_index_error;
  logic [POINTER_W-1:0] stage3_pointer;
  logic [ENTRY_W-1:0] stage3_data;
  logic stage3_data_error;

  // stage 4, pool read
  logic stage4_lookup;
  logic stage4_pool_read;
  logic stage4_index_corrected;
  logic stage4_index_error;

  // stage 5, pool syndrome
  logic stage5_lookup;
  logic stage5_pool_read;
  logic stage5_index_corrected;
  logic stage5_index_error;
  logic [ENTRY_W-1:0] stage5_data;
  logic [CHECK_W-1:0] stage5_syndrome;

  // stage 6, pool correction
  logic stage6_valid;
  logic stage6_hit;
  logic stage6_corrected;
  logic stage6_error;
  logic [ENTRY_W-1:0] stage6_entry;

  // stage 7, wire to the north edge
  logic stage7_valid;
  logic stage7_hit;
  logic stage7_corrected;
  logic stage7_error;
  logic [ENTRY_W-1:0] stage7_entry;

  // request queues
  index_entry_t index_queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0][QUEUE_COUNT_W-1:0] index_pool_before;
  index_entry_t index_head;
  index_entry_t index_arrival;
  logic [QUEUE_INDEX_W-1:0] index_read_pointer;
  logic [QUEUE_INDEX_W-1:0] index_write_pointer;
  logic [QUEUE_COUNT_W-1:0] index_count;
  pool_entry_t pool_queue [QUEUE_DEPTH];
  pool_entry_t pool_head;
  pool_entry_t pool_arrival;
  logic [QUEUE_INDEX_W-1:0] pool_read_pointer;
  logic [QUEUE_INDEX_W-1:0] pool_write_pointer;
  logic [QUEUE_COUNT_W-1:0] pool_count;
  logic [QUEUE_COUNT_W-1:0] pool_count_next;
  logic index_push;
  logic index_issue;
  logic index_head_ready;
  logic pool_push;
  logic pool_issue;

  // decoders
  logic [CHECK_W-1:0] index_syndrome;
  logic [ENTRY_W-1:0] index_corrected_data;
  logic index_corrected;
  logic index_uncorrectable;
  index_word_t index_word;
  logic selected_valid;
  logic [POINTER_W-1:0] selected_pointer;
  logic [CHECK_W-1:0] pool_syndrome;
  logic [ENTRY_W-1:0] pool_corrected_data;
  logic pool_corrected;
  logic pool_uncorrectable;
  logic pool_hit;

  // Gather the root gate terms
  assign arrival = input_valid;

  assign in_flight = stage1_lookup
    || stage2_lookup
    || stage3_lookup
    || stage4_lookup
    || stage5_lookup
    || stage6_valid
    || stage7_valid
    || result_valid;

  assign access_busy = request_seen
    || stage1_engine
    || stage2_engine
    || stage3_engine
    || (index_count != '0)
    || (pool_count != '0);

  // The register core counts ECC events from the result register, one edge after stage 7.
  assign ecc_event_ahead = stage7_corrected || stage7_error;

  // Open the branch gate one cycle ahead from registered state only.
  // A request from the engine wakes the gate through request_seen, so ready
  // stays low for one cycle after an idle period.
  assign clock_enable = rst || arrival || in_flight || access_busy;

  cunner_clock_gate u_clock_gate (
    .clock(clock),
    .enable(clock_enable),
    .test_enable(test_enable),
    .gated_clock(gated_clock)
  );

  // Stage 0: input register

  cunner_clock_gate u_always_gate (
    .clock       (always_clock),
    .enable      (1'b1),
    .test_enable (test_enable),
    .gated_clock (always_branch_clock)
  );

  always_ff @(posedge always_branch_clock) begin
    if (rst) begin
      input_valid <= 1'b0;
      input_force <= 1'b0;
      input_offset <= '0;
      request_seen <= 1'b0;
    end else begin
      input_valid <= lookup_valid;
      input_force <= force_miss;
      request_seen <= index_request_valid || pool_request_valid;
      if (lookup_valid) begin
        input_offset <= lookup_offset;
      end
    end
  end

  assign input_read = input_valid && !input_force;
  assign search_valid = input_read;

  // Index macro: lookups first, engine accesses in free cycles

  assign index_head = index_queue[index_read_pointer];

  // Hold an index write behind every pool write that arrived before it.
  assign index_head_ready = (index_count != '0)
    && (!index_head.write || (index_pool_before[index_read_pointer] == '0));
  assign index_issue = !input_read && index_head_ready;

  assign index_chip_enable = input_read || index_issue;
  assign index_write_enable = index_issue && index_head.write;
  assign index_address = input_read ? input_offset : index_head.address;

  // flip stored bit 0, and bit 1 for a double error
  assign index_write_data = index_head.word
    ^ {{(WORD_W - 2){1'b0}}, inject_index && inject_double, inject_index};

  assign index_write_done = index_write_enable;
  assign index_write_mark = index_write_enable && index_head.mark;
  assign index_write_slot = index_head.slot;
  assign inject_index_done = index_write_enable && inject_index;

  // Pool macro: lookup reads first, engine writes in free cycles

  assign pool_head = pool_queue[pool_read_pointer];
  assign pool_issue = !stage3_pool_read && (pool_count != '0);

  assign pool_chip_enable = stage3_pool_read || pool_issue;
  assign pool_write_enable = pool_issue;
  assign pool_address = stage3_pool_read ? stage3_pointer : pool_head.address;
  assign pool_write_data = pool_head.word
    ^ {{(WORD_W - 2){1'b0}}, inject_pool && inject_double, inject_pool};
  assign inject_pool_done = pool_issue && inject_pool;

  // Request queues

  assign index_request_ready = clock_enable && !rst && (index_count < QUEUE_COUNT_W'(QUEUE_DEPTH));
  assign pool_request_ready = clock_enable && !rst && (pool_count < QUEUE_COUNT_W'(QUEUE_DEPTH));
  assign index_push = index_request_valid && index_request_ready;
  assign pool_push = pool_request_valid && pool_request_ready;

  assign pool_arrival.address = pool_request_address;
  assign pool_arrival.word = pool_request_word;
  assign index_arrival.write = index_request_write;
  assign index_arrival.mark = index_request_mark;
  assign index_arrival.address = index_request_address;
  assign index_arrival.word = index_request_word;
  assign index_arrival.slot = index_request_slot;

  // count pool writes accepted with or before each index request
  assign pool_count_next = pool_count + QUEUE_COUNT_W'(pool_push) - QUEUE_COUNT_W'(pool_issue);

  always_ff @(posedge gated_clock) begin
    if (rst) begin
      pool_read_pointer <= '0;
      pool_write_pointer <= '0;
      pool_count <= '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        pool_queue[i] <= '0;
      end
    end else begin
      pool_count <= pool_count_next;
      if (pool_issue) begin
        pool_read_pointer <= pool_read_pointer + 1'b1;
      end
      if (pool_push) begin
        pool_queue[pool_write_pointer] <= pool_arrival;
        pool_write_pointer <= pool_write_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (rst) begin
      index_read_pointer <= '0;
      index_write_pointer <= '0;
      index_count <= '0;
      index_pool_before <= '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        index_queue[i] <= '0;
      end
    end else begin
      index_count <= index_count + QUEUE_COUNT_W'(index_push) - QUEUE_COUNT_W'(index_issue);
      if (index_issue) begin
        index_read_pointer <= index_read_pointer + 1'b1;
      end
      if (index_push) begin
        index_queue[index_write_pointer] <= index_arrival;
        index_write_pointer <= index_write_pointer + 1'b1;
      end
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (index_push && (index_write_pointer == QUEUE_INDEX_W'(i))) begin
          index_pool_before[i] <= pool_count_next;
        end else if (pool_issue && (index_pool_before[i] != '0)) begin
          index_pool_before[i] <= index_pool_before[i] - 1'b1;
        end
      end
    end
  end

  // Stage 1: index read edge

  always_ff @(posedge gated_clock) begin
    if (rst) begin
      stage1_lookup <= 1'b0;
      stage1_read <= 1'b0;
      stage1_engine <= 1'b0;
    end else begin
      stage1_lookup <= input_valid;
      stage1_read <= input_read;
      stage1_engine <= index_issue && !index_head.write;
    end
  end

  // Stage 2: index syndrome, with the CAM result of the read edge

  cunner_secded_syndrome #(
    .DATA_W(ENTRY_W)
  ) u_index_syndrome (
    .codeword(index_read_word),
    .syndrome(index_syndrome)
  );

  always_ff @(posedge gated_clock) begin
    if (rst) begin
      stage2_lookup <= 1'b0;
      stage2_read <= 1'b0;
      stage2_engine <= 1'b0;
      stage2_pending <= 1'b0;
      stage2_data <= '0;
      stage2_syndrome <= '0;
    end else begin
      stage2_lookup <= stage1_lookup;
      stage2_read <= stage1_read;
      stage2_engine <= stage1_engine;
      stage2_pending <= search_pending;
      stage2_data <= index_read_word[ENTRY_W-1:0];
      stage2_syndrome <= index_syndrome;
    end
  end

  // Stage 3: index correction and pointer select

  cunner_secded_corrector #(
    .DATA_W(ENTRY_W)
  ) u_index_corrector (
    .data(stage2_data),
    .syndrome(stage2_syndrome),
    .corrected_data(index_corrected_data),
    .corrected(index_corrected),
    .uncorrectable(index_uncorrectable)
  );

  // a pending label reads its previous entry until the commit
  assign index_word = index_word_t'(index_corrected_data);
  assign selected_valid = stage2_pending ? index_word.previous_valid : index_word.live_valid;
  assign selected_pointer = stage2_pending ? index_word.previous_pointer : index_word.live_pointer;

  always_ff @(posedge gated_clock) begin
    if (rst) begin
      stage3_lookup <= 1'b0;
      stage3_engine <= 1'b0;
      stage3_pool_read <= 1'b0;
      stage3_index_corrected <= 1'b0;
      stage3_index_error <= 1'b0;
      stage3_pointer <= '0;
      stage3_data <= '0;
      stage3_data_error <= 1'b0;
    end else begin
      stage3_lookup <= stage2_lookup;
      stage3_engine <= stage2_engine;
      stage3_pool_read <= stage2_read && selected_valid && !index_uncorrectable;
      stage3_index_corrected <= stage2_read && index_corrected;
      stage3_index_error <= stage2_read && index_uncorrectable;
      stage3_pointer <= selected_pointer;
      if (stage2_engine) begin
        stage3_data <= index_corrected_data;
        stage3_data_error <= index_uncorrectable;
      end
    end
  end

  // Engine read response. A forced miss reads no macro, so its slot can carry
  // an engine read, and the two keep separate flags.
  assign index_read_valid = stage3_engine;
  assign index_read_data = stage3_data;
  assign index_read_uncorrectable = stage3_data_error;

  // Stage 4: pool read edge

  always_ff @(posedge gated_clock) begin
    if (rst) begin
      stage4_lookup <= 1'b0;
      stage4_pool_read <= 1'b0;
      stage4_index_corrected <= 1'b0;
      stage4_index_error <= 1'b0;
    end else begin
      stage4_lookup <= stage3_lookup;
      stage4_pool_read <= stage3_pool_read;
      stage4_index_corrected <= stage3_index_corrected;
      stage4_index_error <= stage3_index_error;
    end
  end

  // Stage 5: pool syndrome

  cunner_secded_syndrome #(
    .DATA_W(ENTRY_W)
  ) u_pool_syndrome (
    .codeword(pool_read_data),
    .syndrome(pool_syndrome)
  );

  always_ff @(posedge gated_clock) begin
    if (rst) begin
      stage5_lookup <= 1'b0;
      stage5_pool_read <= 1'b0;
      stage5_index_corrected <= 1'b0;
      stage5_index_error <= 1'b0;
      stage5_data <= '0;
      stage5_syndrome <= '0;
    end else begin
      stage5_lookup <= stage4_lookup;
      stage5_pool_read <= stage4_pool_read;
      stage5_index_corrected <= stage4_index_corrected;
      stage5_index_error <= stage4_index_error;
      stage5_data <= pool_read_data[ENTRY_W-1:0];
      stage5_syndrome <= pool_syndrome;
    end
  end

  // Stage 6: pool correction and result

  cunner_secded_corrector #(
    .DATA_W(ENTRY_W)
  ) u_pool_corrector (
    .data(stage5_data),
    .syndrome(stage5_syndrome),
    .corrected_data(pool_corrected_data),
    .corrected(pool_corrected),
    .uncorrectable(pool_uncorrectable)
  );

  assign pool_hit = stage5_pool_read && !pool_uncorrectable;

  always_ff @(posedge gated_clock) begin
    if (rst) begin
      stage6_valid <= 1'b0;
      stage6_hit <= 1'b0;
      stage6_corrected <= 1'b0;
      stage6_error <= 1'b0;
      stage6_entry <= '0;
    end else begin
      stage6_valid <= stage5_lookup;
      stage6_hit <= pool_hit;
      stage6_corrected <= stage5_index_corrected || (stage5_pool_read && pool_corrected);
      stage6_error <= stage5_index_error || (stage5_pool_read && pool_uncorrectable);
      stage6_entry <= pool_hit ? pool_corrected_data : '0;
    end
  end

  // Stages 7 and 8: wire to the north edge and output register

  always_ff @(posedge gated_clock) begin
    if (rst) begin
      stage7_valid <= 1'b0;
      stage7_hit <= 1'b0;
      stage7_corrected <= 1'b0;
      stage7_error <= 1'b0;
      stage7_entry <= '0;
      result_valid <= 1'b0;
      result_hit <= 1'b0;
      result_corrected <= 1'b0;
      result_error <= 1'b0;
      result_entry <= '0;
    end else begin
      stage7_valid <= stage6_valid;
      stage7_hit <= stage6_hit;
      stage7_corrected <= stage6_corrected;
      stage7_error <= stage6_error;
      stage7_entry <= stage6_entry;
      result_valid <= stage7_valid;
      result_hit <= stage7_hit;
      result_corrected <= stage7_corrected;
      result_error <= stage7_error;
      result_entry <= stage7_entry;
    end
  end

  assign corrected_event = result_corrected;
  assign uncorrectable_event = result_error;

endmodule
