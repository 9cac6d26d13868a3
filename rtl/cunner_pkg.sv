// Cunner-ILM shared constants

package cunner_pkg;

  // table geometry
  localparam int PORTS = 4;
  localparam int LABELS = 2048;
  localparam int OFFSET_W = 11;
  localparam int POINTER_W = 11;
  localparam int ENTRY_W = 32;
  localparam int WORD_W = 39;
  localparam int BASE_W = 9;

  // batch size, the sizing parameter of the block (64 to 128)
  localparam int CAM_DEPTH = 128;
  localparam int SLOT_W = $clog2(CAM_DEPTH);
  localparam int COUNT_W = SLOT_W + 1;
  localparam int TABLE_CAP = LABELS - CAM_DEPTH;

  // lookup pipeline, input register to output register
  localparam int LOOKUP_LATENCY = 8;

  // drain after a commit, longer than any lookup in flight
  localparam int DRAIN_CYCLES = 12;

  // free list and retire list macros
  localparam int FREE_ADDRESS_W = 8;
  localparam int FREE_RECORDS = 8;
  localparam int FREE_RECORD_W = 16;
  localparam int RETIRE_ADDRESS_W = 8;
  localparam int RETIRE_W = 32;

  // command opcodes
  localparam logic [1:0] OP_INSTALL = 2'd0;
  localparam logic [1:0] OP_REMOVE = 2'd1;
  localparam logic [1:0] OP_COMMIT = 2'd2;

  // status codes
  localparam logic [3:0] STATUS_DONE = 4'd0;
  localparam logic [3:0] STATUS_COMMITTED = 4'd1;
  localparam logic [3:0] STATUS_REJECT_RANGE = 4'd2;
  localparam logic [3:0] STATUS_REJECT_REPEAT = 4'd3;
  localparam logic [3:0] STATUS_REJECT_BATCH_FULL = 4'd4;
  localparam logic [3:0] STATUS_REJECT_TABLE_FULL = 4'd5;
  localparam logic [3:0] STATUS_REJECT_ECC = 4'd6;
  localparam logic [3:0] STATUS_REJECT_NO_ENTRY = 4'd7;
  localparam logic [3:0] STATUS_REJECT_OPCODE = 4'd8;
  localparam logic [3:0] STATUS_REJECT_ABSENT = 4'd9;

  // index word, 32 data bits ahead of its 7 check bits
  typedef struct packed {
    logic [6:0] spare;
    logic generation;
    logic previous_valid;
    logic live_valid;
    logic [POINTER_W-1:0] previous_pointer;
    logic [POINTER_W-1:0] live_pointer;
  } index_word_t;

  // command word as received
  typedef struct packed {
    logic [1:0] opcode;
    logic [7:0] tag;
    logic [1:0] reserved;
    logic [19:0] label;
    logic [ENTRY_W-1:0] entry;
  } command_t;

  // retire record, 22 data bits ahead of 6 check bits
  typedef struct packed {
    logic [OFFSET_W-1:0] offset;
    logic [POINTER_W-1:0] pointer;
  } retire_record_t;

  // check bits of an extended Hamming code over width data bits
  function automatic int secded_check_width(input int width);
    int hamming;
    hamming = 1;
    while ((1 << hamming) < width + hamming + 1) begin
      hamming = hamming + 1;
    end
    return hamming + 1;
  endfunction

  // column of data bit index: the index-th number that is not a power of two, from 3
  function automatic int secded_column(input int index);
    int column;
    int found;
    column = 2;
    found = -1;
    while (found < index) begin
      column = column + 1;
      if ((column & (column - 1)) != 0) begin
        found = found + 1;
      end
    end
    return column;
  endfunction

endpackage
