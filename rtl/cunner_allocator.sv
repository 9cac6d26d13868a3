// Pool entry allocator

module cunner_allocator
  import cunner_pkg::*;
(
  input  logic clock,
  input  logic test_enable,
  input  logic rst,
  input  logic table_reset,

  input  logic pop,
  input  logic decide_ready,
  output logic pop_valid,
  output logic [POINTER_W-1:0] pop_pointer,
  output logic draining,

  input  logic retire_valid,
  input  logic [POINTER_W-1:0] retire_pointer,
  input  logic [OFFSET_W-1:0] retire_offset,
  output logic retire_ready,

  input  logic commit,
  output logic drain_busy,

  output logic [11:0] free_count,
  output logic [7:0] reserved_count,
  output logic [8:0] draining_count,
  output logic lost_event,
  output logic list_busy,

  input  logic inject_free,
  input  logic inject_retire,
  input  logic inject_double,
  output logic inject_free_done,
  output logic inject_retire_done,

  output logic free_chip_enable,
  output logic free_write_enable,
  output logic [FREE_ADDRESS_W-1:0] free_address,
  output logic [FREE_RECORDS*FREE_RECORD_W-1:0] free_write_data,
  input  logic [FREE_RECORDS*FREE_RECORD_W-1:0] free_read_data,

  output logic retire_chip_enable,
  output logic retire_write_enable,
  output logic [RETIRE_ADDRESS_W-1:0] retire_address,
  output logic [RETIRE_W-1:0] retire_write_data,
  input  logic [RETIRE_W-1:0] retire_read_data
);

  localparam int FREE_DATA_W = POINTER_W;
  localparam int FREE_CHECK_W = secded_check_width(FREE_DATA_W);
  localparam int RETIRE_DATA_W = OFFSET_W + POINTER_W;
  localparam int RETIRE_CHECK_W = secded_check_width(RETIRE_DATA_W);
  localparam int RETIRE_CODE_W = RETIRE_DATA_W + RETIRE_CHECK_W;
  localparam int RECORD_INDEX_W = $clog2(FREE_RECORDS);
  localparam int GATHER = FREE_RECORDS - 1;
  localparam int FREE_POINTER_W = FREE_ADDRESS_W + 1;
  localparam int RETIRE_POINTER_W = RETIRE_ADDRESS_W + 1;
  localparam int DRAIN_W = $clog2(DRAIN_CYCLES + 1);

  logic gated_clock;
  logic clock_enable;

  // pick and output registers
  logic out_valid;
  logic [POINTER_W-1:0] out_pointer;
  logic pick_valid;
  logic pick_new;
  logic pick_fresh;
  logic [FREE_RECORD_W-1:0] pick_record;
  logic [FREE_CHECK_W-1:0] pick_syndrome;
  logic [FREE_DATA_W-1:0] pick_pointer;
  logic pick_corrected;
  logic pick_uncorrectable;
  logic pick_move;
  logic pick_drop;
  logic [1:0] lost_pending;
  logic [2:0] lost_total;

  // record sources, gated clock
  logic [11:0] fresh_next;
  logic fresh_left;
  logic [FREE_RECORD_W-1:0] gather [GATHER];
  logic [RECORD_INDEX_W-1:0] gather_fill;
  logic [FREE_POINTER_W-1:0] free_write_pointer;
  logic [FREE_POINTER_W-1:0] free_read_pointer;
  logic free_words;
  logic free_read_pending;
  logic [RECORD_INDEX_W:0] read_left;
  logic [RECORD_INDEX_W-1:0] read_index;
  logic take_fresh;
  logic take_read;
  logic take_gather;
  logic free_read;
  logic free_flush;
  logic [FREE_RECORDS*FREE_RECORD_W-1:0] flush_word;
  logic free_inject_used;

  // retire list
  logic hold_valid;
  logic [RETIRE_DATA_W-1:0] hold_record;
  logic [RETIRE_ADDRESS_W-1:0] hold_address;
  logic [RETIRE_CODE_W-1:0] hold_codeword;
  logic [RETIRE_POINTER_W-1:0] retire_write_pointer;
  logic [RETIRE_POINTER_W-1:0] retire_read_pointer;
  logic [RETIRE_POINTER_W-1:0] retire_mark;
  logic retire_accept;
  logic retire_inject_used;
  logic [7:0] open_retired;

  // drain
  logic [DRAIN_W-1:0] drain_wait;
  logic drain_read;
  logic drain_read_pending;
  logic [RETIRE_CHECK_W-1:0] drain_syndrome;
  logic [RETIRE_DATA_W-1:0] drain_data;
  logic drain_corrected;
  logic drain_uncorrectable;
  logic drain_record_valid;
  logic drain_record_lost;
  logic [POINTER_W-1:0] drain_record_pointer;
  logic [FREE_RECORD_W-1:0] drain_record_code;
  logic append;

  // Gate the branch clock

  // The root gate takes this term directly, so it leaves out the engine's signals.
  assign list_busy = hold_valid
    || free_read_pending
    || drain_record_valid
    || free_inject_used
    || retire_inject_used
    || (free_words && !free_read_pending && (read_left == '0))
    || (!pick_valid && (fresh_left || (read_left != '0) || free_words || (gather_fill != '0)))
    || (pick_valid && !out_valid)
    || pick_new
    || lost_event
    || (lost_pending != '0);

  assign clock_enable = rst
    || table_reset
    || commit
    || retire_valid
    || decide_ready
    || drain_busy
    || list_busy;

  cunner_clock_gate u_clock_gate (
    .clock(clock),
    .enable(clock_enable),
    .test_enable(test_enable),
    .gated_clock(gated_clock)
  );

  // Pick records in priority order

  assign fresh_left = fresh_next != 12'(LABELS);
  assign free_words = free_write_pointer != free_read_pointer;

  // Draw on the gather register once the macro is empty, so that no record is stranded below a full word.
  assign take_fresh = !pick_valid && fresh_left;
  assign take_read = !pick_valid && !fresh_left && (read_left != '0);
  assign take_gather = !pick_valid
    && !fresh_left
    && (read_left == '0)
    && !free_words
    && !free_read_pending
    && (gather_fill != '0)
    && !append;

  // Access the free list macro

  assign free_flush = append && (gather_fill == RECORD_INDEX_W'(GATHER));
  assign free_read = !free_flush
    && free_words
    && !free_read_pending
    && (read_left == '0);

  always_comb begin
    flush_word = '0;
    for (int i = 0; i < GATHER; i++) begin
      flush_word[i*FREE_RECORD_W +: FREE_RECORD_W] = gather[i];
    end
    flush_word[GATHER*FREE_RECORD_W +: FREE_RECORD_W] = drain_record_code;
  end

  assign free_chip_enable = free_flush || free_read;
  assign free_write_enable = free_flush;
  assign free_address = free_flush
    ? free_write_pointer[FREE_ADDRESS_W-1:0]
    : free_read_pointer[FREE_ADDRESS_W-1:0];

  // flip stored bit 0, and bit 1 for a double error
  assign free_write_data = flush_word
    ^ {{(FREE_RECORDS * FREE_RECORD_W - 2){1'b0}},
       inject_free && !free_inject_used && inject_double,
       inject_free && !free_inject_used};

  always_ff @(posedge gated_clock) begin
    if (rst || table_reset) begin
      fresh_next <= '0;
      gather_fill <= '0;
      for (int i = 0; i < GATHER; i++) begin
        gather[i] <= '0;
      end
      free_write_pointer <= '0;
      free_read_pointer <= '0;
      free_read_pending <= 1'b0;
      read_left <= '0;
      read_index <= '0;
      free_inject_used <= 1'b0;
      inject_free_done <= 1'b0;
    end else begin
      if (take_fresh) begin
        fresh_next <= fresh_next + 1'b1;
      end

      // gather returned records
      if (free_flush) begin
        gather_fill <= '0;
        free_write_pointer <= free_write_pointer + 1'b1;
      end else if (append) begin
        gather[gather_fill] <= drain_record_code;
        gather_fill <= gather_fill + 1'b1;
      end else if (take_gather) begin
        gather_fill <= gather_fill - 1'b1;
      end

      // read the next word
      free_read_pending <= free_read;
      if (free_read) begin
        free_read_pointer <= free_read_pointer + 1'b1;
      end
      if (free_read_pending) begin
        read_left <= (RECORD_INDEX_W + 1)'(FREE_RECORDS);
        read_index <= '0;
      end else if (take_read) begin
        read_left <= read_left - 1'b1;
        read_index <= read_index + 1'b1;
      end

      // Inject once, then wait for the register to clear the request.
      inject_free_done <= free_flush && inject_free && !free_inject_used;
      if (free_flush && inject_free) begin
        free_inject_used <= 1'b1;
      end else if (!inject_free) begin
        free_inject_used <= 1'b0;
      end
    end
  end

  // Decode the pick into the output register

  cunner_secded_syndrome #(
    .DATA_W(FREE_DATA_W)
  ) u_pick_syndrome (
    .codeword(pick_record),
    .syndrome(pick_syndrome)
  );

  cunner_secded_corrector #(
    .DATA_W(FREE_DATA_W)
  ) u_pick_corrector (
    .data(pick_record[FREE_DATA_W-1:0]),
    .syndrome(pick_syndrome),
    .corrected_data(pick_pointer),
    .corrected(pick_corrected),
    .uncorrectable(pick_uncorrectable)
  );

  assign pick_drop = pick_valid && !pick_fresh && pick_uncorrectable;
  assign pick_move = pick_valid && !pick_drop && (!out_valid || pop);

  // Keep the gate open for the cycle after each load, in which an
  // uncorrectable record is dropped.
  always_ff @(posedge gated_clock) begin
    if (rst || table_reset) begin
      pick_new <= 1'b0;
    end else begin
      pick_new <= take_fresh || take_read || take_gather;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (rst || table_reset) begin
      pick_valid <= 1'b0;
      pick_fresh <= 1'b0;
      pick_record <= '0;
      out_valid <= 1'b0;
      out_pointer <= '0;
    end else begin
      if (take_fresh) begin
        pick_valid <= 1'b1;
        pick_fresh <= 1'b1;
        pick_record <= FREE_RECORD_W'(fresh_next);
      end else if (take_read) begin
        pick_valid <= 1'b1;
        pick_fresh <= 1'b0;
        pick_record <= free_read_data[read_index*FREE_RECORD_W +: FREE_RECORD_W];
      end else if (take_gather) begin
        pick_valid <= 1'b1;
        pick_fresh <= 1'b0;
        pick_record <= gather[gather_fill - 1'b1];
      end else if (pick_move || pick_drop) begin
        pick_valid <= 1'b0;
      end

      if (pick_move) begin
        out_valid <= 1'b1;
        out_pointer <= pick_fresh ? pick_record[POINTER_W-1:0] : pick_pointer;
      end else if (pop) begin
        out_valid <= 1'b0;
      end
    end
  end

  assign pop_valid = out_valid;
  assign pop_pointer = out_pointer;

  // Write retired pointers to the retire list

  assign retire_ready = (retire_write_pointer - retire_read_pointer) != RETIRE_POINTER_W'(1 << RETIRE_ADDRESS_W);
  assign retire_accept = retire_valid && retire_ready;

  cunner_secded_encoder #(
    .DATA_W(RETIRE_DATA_W)
  ) u_retire_encoder (
    .data(hold_record),
    .codeword(hold_codeword)
  );

  assign drain_read = !hold_valid
    && drain_busy
    && (drain_wait == '0)
    && (retire_read_pointer != retire_mark);

  assign retire_chip_enable = hold_valid || drain_read;
  assign retire_write_enable = hold_valid;
  assign retire_address = hold_valid ? hold_address : retire_read_pointer[RETIRE_ADDRESS_W-1:0];
  assign retire_write_data = RETIRE_W'(hold_codeword)
    ^ {{(RETIRE_W - 2){1'b0}},
       inject_retire && !retire_inject_used && inject_double,
       inject_retire && !retire_inject_used};

  always_ff @(posedge gated_clock) begin
    if (rst || table_reset) begin
      hold_valid <= 1'b0;
      hold_record <= '0;
      hold_address <= '0;
      retire_write_pointer <= '0;
      retire_inject_used <= 1'b0;
      inject_retire_done <= 1'b0;
    end else begin
      hold_valid <= retire_accept;
      if (retire_accept) begin
        hold_record <= {retire_offset, retire_pointer};
        hold_address <= retire_write_pointer[RETIRE_ADDRESS_W-1:0];
        retire_write_pointer <= retire_write_pointer + 1'b1;
      end

      inject_retire_done <= hold_valid && inject_retire && !retire_inject_used;
      if (hold_valid && inject_retire) begin
        retire_inject_used <= 1'b1;
      end else if (!inject_retire) begin
        retire_inject_used <= 1'b0;
      end
    end
  end

  // Drain the committed records

  cunner_secded_syndrome #(
    .DATA_W(RETIRE_DATA_W)
  ) u_drain_syndrome (
    .codeword(retire_read_data[RETIRE_CODE_W-1:0]),
    .syndrome(drain_syndrome)
  );

  cunner_secded_corrector #(
    .DATA_W(RETIRE_DATA_W)
  ) u_drain_corrector (
    .data(retire_read_data[RETIRE_DATA_W-1:0]),
    .syndrome(drain_syndrome),
    .corrected_data(drain_data),
    .corrected(drain_corrected),
    .uncorrectable(drain_uncorrectable)
  );

  cunner_secded_encoder #(
    .DATA_W(FREE_DATA_W)
  ) u_free_encoder (
    .data(drain_record_pointer),
    .codeword(drain_record_code)
  );

  assign append = drain_record_valid && !drain_record_lost;

  always_ff @(posedge gated_clock) begin
    if (rst || table_reset) begin
      drain_busy <= 1'b0;
      drain_wait <= '0;
      retire_mark <= '0;
      retire_read_pointer <= '0;
      drain_read_pending <= 1'b0;
      drain_record_valid <= 1'b0;
      drain_record_lost <= 1'b0;
      drain_record_pointer <= '0;
    end else begin
      if (commit) begin
        drain_busy <= 1'b1;
        drain_wait <= DRAIN_W'(DRAIN_CYCLES);
        retire_mark <= retire_write_pointer;
      end else if (drain_busy
                   && (drain_wait == '0)
                   && (retire_read_pointer == retire_mark)
                   && !drain_read_pending
                   && !drain_record_valid) begin
        drain_busy <= 1'b0;
      end else if (drain_wait != '0) begin
        drain_wait <= drain_wait - 1'b1;
      end

      // read and check one record a cycle
      drain_read_pending <= drain_read;
      if (drain_read) begin
        retire_read_pointer <= retire_read_pointer + 1'b1;
      end
      drain_record_valid <= drain_read_pending;
      if (drain_read_pending) begin
        drain_record_lost <= drain_uncorrectable;
        drain_record_pointer <= drain_data[POINTER_W-1:0];
      end
    end
  end

  // Update counts and lost events

  assign lost_total = 3'(lost_pending) + 3'(pick_drop) + 3'(drain_record_valid && drain_record_lost);

  always_ff @(posedge gated_clock) begin
    if (rst || table_reset) begin
      free_count <= 12'(LABELS);
      reserved_count <= '0;
      draining_count <= '0;
      open_retired <= '0;
      lost_pending <= '0;
      lost_event <= 1'b0;
    end else begin
      free_count <= free_count + 12'(append) - 12'(pop) - 12'(pick_drop);

      if (commit) begin
        reserved_count <= 8'(pop);
      end else if (pop) begin
        reserved_count <= reserved_count + 1'b1;
      end

      // move open retires to the drain
      if (commit) begin
        open_retired <= 8'(retire_accept);
        draining_count <= draining_count + 9'(open_retired) - 9'(drain_record_valid);
      end else begin
        open_retired <= open_retired + 8'(retire_accept);
        draining_count <= draining_count - 9'(drain_record_valid);
      end

      lost_event <= lost_total != '0;
      lost_pending <= 2'(lost_total - 3'(lost_total != '0));
    end
  end

  // Report draining while a pointer can still arrive without a commit.
  // An install then waits instead of being rejected.
  assign draining = drain_busy || (free_count > 12'(out_valid));

endmodule
