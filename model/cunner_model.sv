// Cunner-ILM reference model

package cunner_model_pkg;

  localparam int LABELS      = 2048;
  localparam int PORTS       = 4;
  localparam int BATCH_LIMIT = 128;
  localparam int TABLE_CAP   = LABELS - BATCH_LIMIT;

  // MPLS reserves labels 0 to 15
  localparam int RESERVED_LABELS = 16;

  // status codes
  localparam int DONE              = 0;
  localparam int COMMITTED         = 1;
  localparam int REJECT_RANGE      = 2;
  localparam int REJECT_REPEAT     = 3;
  localparam int REJECT_BATCH_FULL = 4;
  localparam int REJECT_TABLE_FULL = 5;
  localparam int REJECT_ECC        = 6;
  localparam int REJECT_NO_ENTRY   = 7;
  localparam int REJECT_OPCODE     = 8;
  localparam int REJECT_ABSENT     = 9;

  // opcodes
  localparam int INSTALL  = 0;
  localparam int REMOVE   = 1;
  localparam int COMMIT   = 2;
  localparam int RESERVED = 3;

  // stored word faults
  localparam int CLEAN  = 0;
  localparam int SINGLE = 1;
  localparam int DOUBLE = 2;

  localparam logic [7:0] ALL_DOUBLE = 8'hAA;

  // lookup miss modes
  localparam int ANSWER      = 0;
  localparam int FORCED_MISS = 1;
  localparam int EITHER      = 2;

  typedef struct packed {
    logic        valid;
    logic [31:0] entry;
    logic [7:0]  pool_fault;
  } record_t;

  // seeded generator, so a run repeats whatever the simulator's own seed
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return 32'(random_state >> 16);
  endfunction

  function automatic int unsigned random_range(int unsigned high, int unsigned low = 0);
    if (high <= low) return low;
    return low + random_word() % (high - low + 1);
  endfunction

  function automatic string code_name(int code);
    case (code)
      DONE:              return "DONE";
      COMMITTED:         return "COMMITTED";
      REJECT_RANGE:      return "REJECT_RANGE";
      REJECT_REPEAT:     return "REJECT_REPEAT";
      REJECT_BATCH_FULL: return "REJECT_BATCH_FULL";
      REJECT_TABLE_FULL: return "REJECT_TABLE_FULL";
      REJECT_ECC:        return "REJECT_ECC";
      REJECT_NO_ENTRY:   return "REJECT_NO_ENTRY";
      REJECT_OPCODE:     return "REJECT_OPCODE";
      REJECT_ABSENT:     return "REJECT_ABSENT";
      default:           return $sformatf("code %0d", code);
    endcase
  endfunction

  function automatic string mask_names(int mask);
    string text = "";
    for (int code = 0; code < 16; code++)
      if (mask[code]) text = (text == "") ? code_name(code) : {text, "/", code_name(code)};
    return text;
  endfunction

  function automatic bit reserved_label(logic [19:0] label);
    return label[19:4] == 0;
  endfunction

  function automatic bit arrival_code(int code);
    return code == REJECT_RANGE || code == REJECT_REPEAT || code == REJECT_BATCH_FULL || code == REJECT_OPCODE;
  endfunction

  function automatic bit engine_code(int code);
    return code == DONE || code == COMMITTED || code == REJECT_TABLE_FULL || code == REJECT_ECC ||
           code == REJECT_NO_ENTRY || code == REJECT_ABSENT;
  endfunction

  function automatic int fault_at(logic [7:0] faults, int port);
    return int'(faults[2*port +: 2]);
  endfunction

  function automatic logic [7:0] spread(logic [3:0] mask, int level);
    logic [7:0] faults = '0;
    for (int port = 0; port < PORTS; port++)
      if (mask[port]) faults[2*port +: 2] = level[1:0];
    return faults;
  endfunction

  // Errors in different bits of one word add up, and two are uncorrectable.
  function automatic logic [7:0] add_faults(logic [7:0] first, logic [7:0] second);
    logic [7:0] faults;
    for (int port = 0; port < PORTS; port++) begin
      int level = fault_at(first, port) + fault_at(second, port);
      faults[2*port +: 2] = 2'((level > DOUBLE) ? DOUBLE : level);
    end
    return faults;
  endfunction

  class table_version;
    record_t rec [LABELS];
  endclass

  class command_record;
    int     tag;
    int     opcode;
    int     offset;
    longint transfer_cycle;
    int     arrival_mask;
    bit     may_accept;
    int     late_code;
    int     late_alternate;
    int     version;
    int     generation;
    longint deadline;
    bit     writes_index;
    bit     late_reported;
    int     batch;
    int     retired;
    int     held_by;
  endclass

  class cunner_model;

    // committed versions and the table after the open batch
    table_version versions [int];
    int           latest;
    int           settled;
    record_t      pending [LABELS];
    int           pending_valid;
    int           generation;
    int           committed_generation;

    // index words, two fault bits a copy
    logic [7:0] index_fault [LABELS];
    logic [7:0] index_next [LABELS];
    logic [7:0] index_previous [LABELS];
    longint     index_done_cycle [LABELS];
    int         index_previous_version [LABELS];
    bit         index_open [LABELS];

    // stuck-at cells planted in index copies
    logic [7:0] index_stuck [LABELS];

    // injection armed while writes were queued
    bit         unknown_window;
    bit         unknown_closing;
    int         unknown_port;
    bit         index_unknown [LABELS];
    int         unknown_offsets [$];
    int         unknown_single [$];

    // open batch
    int batch_number;
    int batch_count;
    int batch_uncertain;
    int batch_reserved;
    int batch_state [LABELS];
    int batch_touched [$];
    int batch_retired [$];

    // allocator
    int fresh_used;
    int free_list [$];
    int free_written;
    int lost;
    int last_drain;

    // armed injections
    logic [3:0] arm_index;
    logic [3:0] arm_pool;
    bit         arm_free;
    bit         arm_retire;
    bit         arm_double;

    // commands without a status
    command_record outstanding [int];
    int            engine_order [$];
    int            arrival_watch [$];
    int            commit_tag;
    int            commit_batch_number;
    longint        commit_transfer;

    // statuses seen since the last reset
    int    reject_seen [16];
    string errors [$];

    // base that the bench puts on the offsets it picks
    logic [8:0] pick_base;

    function new();
      latest = 0;
      foreach (index_stuck[offset]) index_stuck[offset] = '0;
      core_reset();
    endfunction

    function void note(string rule, string text);
      errors.push_back($sformatf("[%s] %s", rule, text));
    endfunction

    // Empty every table and the allocator, keeping the version numbers rising.
    function void empty_table();
      table_version empty = new;
      for (int offset = 0; offset < LABELS; offset++) begin
        empty.rec[offset] = '0;
        pending[offset] = '0;
        index_fault[offset] = index_stuck[offset];
        index_next[offset] = index_stuck[offset];
        index_previous[offset] = index_stuck[offset];
        index_done_cycle[offset] = -1;
        index_previous_version[offset] = 0;
        index_open[offset] = 0;
        index_unknown[offset] = 0;
        batch_state[offset] = 0;
      end
      latest++;
      versions[latest] = empty;
      pending_valid = 0;
      unknown_window = 0;
      unknown_closing = 0;
      unknown_offsets.delete();
      unknown_single.delete();
      batch_count = 0;
      batch_uncertain = 0;
      batch_reserved = 0;
      batch_touched.delete();
      batch_retired.delete();
      batch_number++;
      fresh_used = 0;
      free_list.delete();
      free_written = 0;
      lost = 0;
      last_drain = 0;
    endfunction

    function void core_reset();
      versions.delete();
      empty_table();
      settled = latest;
      generation = 0;
      committed_generation = 0;
      arm_index = '0;
      arm_pool = '0;
      arm_free = 0;
      arm_retire = 0;
      arm_double = 0;
      outstanding.delete();
      engine_order.delete();
      arrival_watch.delete();
      commit_tag = -1;
      commit_batch_number = -1;
      commit_transfer = -10;
      pick_base = '0;
      for (int code = 0; code < 16; code++) reject_seen[code] = 0;
    endfunction

    // MBIST empties the table but keeps the generation. The bench settles the
    // new version once MBIST is seen busy.
    function void table_reset();
      empty_table();
    endfunction

    function void settle_latest();
      settled = latest;
    endfunction

    function void prune(int oldest_needed);
      int ids [$];
      foreach (versions[id]) if (id < oldest_needed && id != settled) ids.push_back(id);
      foreach (ids[i]) versions.delete(ids[i]);
    endfunction

    // Injection through ECC_INJECT, armed while the update stream is quiet.
    function void arm(logic [31:0] value);
      arm_index  = value[3:0];
      arm_pool   = value[7:4];
      arm_free   = value[8];
      arm_retire = value[9];
      arm_double = value[16];
    endfunction

    function logic [31:0] armed_value();
      return {15'b0, arm_double, 6'b0, arm_retire, arm_free, arm_pool, arm_index};
    endfunction

    function int armed_level();
      return arm_double ? DOUBLE : SINGLE;
    endfunction

    // Open a window in which one single-bit index injection on a port may land
    // on any index write that is queued or arrives before the acknowledge.
    function void open_unknown_injection(int port);
      unknown_window = 1;
      unknown_closing = 0;
      unknown_port = port;
      unknown_offsets.delete();
      unknown_single.delete();
      foreach (outstanding[tag])
        if (outstanding[tag].writes_index) mark_unknown(outstanding[tag].offset);
    endfunction

    function void close_unknown_injection();
      if (unknown_window) unknown_closing = 1;
    endfunction

    function void mark_unknown(int offset);
      if (!index_unknown[offset]) begin
        index_unknown[offset] = 1;
        unknown_offsets.push_back(offset);
      end
    endfunction

    // The window must end with exactly one label carrying the injected bit.
    function string unknown_result();
      int open = 0;
      foreach (unknown_offsets[i]) if (index_unknown[unknown_offsets[i]]) open++;
      if (unknown_window && !unknown_closing)
        return "injection window never closed";
      if (unknown_single.size() > 1)
        return $sformatf("injection landed on %0d index words", unknown_single.size());
      if (unknown_single.size() == 0 && open == 0)
        return $sformatf("injection landed on none of %0d candidate index writes", unknown_offsets.size());
      if (unknown_single.size() == 0)
        return $sformatf("%0d candidate index words left unresolved", open);
      return "";
    endfunction

    // Plant the cell before the first reset, whose sweep writes the word. The model
    // takes the stored bit to differ from each written one, which the test must arrange.
    function void stick_index(int offset, int port);
      index_stuck[offset][2*port +: 2] = 2'(SINGLE);
    endfunction

    function bit pointer_available();
      if (fresh_used < LABELS) return 1;
      foreach (free_list[i]) if (free_list[i] != DOUBLE) return 1;
      return 0;
    endfunction

    function void take_pointer();
      if (fresh_used < LABELS) begin
        fresh_used++;
        return;
      end
      while (free_list.size() > 0 && free_list[0] == DOUBLE) begin
        void'(free_list.pop_front());
        lost++;
      end
      void'(free_list.pop_front());
    endfunction

    function void drop_lost_records();
      while (free_list.size() > 0 && free_list[0] == DOUBLE) begin
        void'(free_list.pop_front());
        lost++;
      end
    endfunction

    function void retire();
      int fault = arm_retire ? armed_level() : CLEAN;
      arm_retire = 0;
      batch_retired.push_back(fault);
    endfunction

    function void write_index(int offset);
      index_next[offset] = add_faults(spread(arm_index, armed_level()), index_stuck[offset]);
      arm_index = '0;
      index_open[offset] = 1;
      if (unknown_window) begin
        mark_unknown(offset);
        if (unknown_closing) unknown_window = 0;
      end
    endfunction

    function logic [7:0] index_latest(int offset);
      return index_open[offset] ? index_next[offset] : index_fault[offset];
    endfunction

    // Late decision of an install or remove, in command order.
    function int decide(int opcode, int offset, logic [31:0] entry, bit apply, output int alternate);
      bit was_valid = pending[offset].valid;
      alternate = -1;
      if (index_latest(offset) == ALL_DOUBLE) return REJECT_ECC;
      if (opcode == INSTALL) begin
        bit over_cap = !was_valid && pending_valid >= TABLE_CAP;
        bit no_pointer = !pointer_available();
        if (over_cap) begin
          if (no_pointer) alternate = REJECT_NO_ENTRY;
          return REJECT_TABLE_FULL;
        end
        if (no_pointer) begin
          if (apply) drop_lost_records();
          return REJECT_NO_ENTRY;
        end
        if (apply) begin
          take_pointer();
          if (was_valid) retire();
          else pending_valid++;
          pending[offset].valid = 1;
          pending[offset].entry = entry;
          pending[offset].pool_fault = spread(arm_pool, armed_level());
          arm_pool = '0;
          batch_reserved++;
          write_index(offset);
        end
        return DONE;
      end
      if (!was_valid) return REJECT_ABSENT;
      if (apply) begin
        retire();
        pending[offset] = '0;
        pending_valid--;
        write_index(offset);
      end
      return DONE;
    endfunction

    // The commit goes live as a new version, and the records that it retired
    // join the free list behind every earlier one.
    function void commit_batch(command_record command);
      table_version next = new;
      next.rec = pending;
      latest++;
      versions[latest] = next;
      command.version = latest;
      generation++;
      command.generation = generation;
      foreach (batch_retired[i]) begin
        if (batch_retired[i] == DOUBLE) lost++;
        else begin
          int fault = CLEAN;
          if (arm_free && free_written % 8 == 0) begin
            fault = armed_level();
            arm_free = 0;
          end
          free_list.push_back(fault);
          free_written++;
        end
      end
      last_drain = batch_retired.size();
      command.retired = last_drain;
      foreach (batch_touched[i]) batch_state[batch_touched[i]] = 0;
      batch_touched.delete();
      batch_retired.delete();
      batch_count = 0;
      batch_uncertain = 0;
      batch_reserved = 0;
      batch_number++;
      commit_tag = command.tag;
      commit_batch_number = command.batch;
      commit_transfer = command.transfer_cycle;
    endfunction

    // A command crosses the update port at a rising edge.
    function command_record transfer(longint cycle, logic [63:0] data, logic [8:0] base,
                                     logic [8:0] base_alternate, bit base_window, bit behind_commit);
      command_record command = new;
      logic [19:0] label = data[51:32];
      command.tag = int'(data[61:54]);
      command.opcode = int'(data[63:62]);
      command.offset = int'(data[42:32]);
      command.transfer_cycle = cycle;
      command.deadline = behind_commit ? -1 : cycle + 5;
      command.held_by = behind_commit ? commit_tag : -1;
      command.late_alternate = -1;
      command.batch = batch_number;
      command.writes_index = 0;
      command.late_reported = 0;
      command.retired = 0;
      command.arrival_mask = 0;
      command.may_accept = 1;
      command.late_code = -1;
      if (outstanding.exists(command.tag))
        note("bench", $sformatf("tag %0d reused while outstanding", command.tag));

      if (command.opcode == COMMIT) begin
        command.late_code = COMMITTED;
        commit_batch(command);
        engine_order.push_back(command.tag);
      end else begin
        bit refused = command.opcode == INSTALL && reserved_label(label);
        bit out_old = refused || label[19:11] != base;
        bit out_new = base_window ? (refused || label[19:11] != base_alternate) : out_old;
        bit repeat_hit = batch_state[command.offset] == 1;
        bit repeat_unsure = batch_state[command.offset] == 2;
        bit full = batch_count - batch_uncertain >= BATCH_LIMIT;
        bit full_unsure = !full && batch_count >= BATCH_LIMIT;
        int mask = 0;
        bit certain = 0;

        // The first failing check gives the code, so a check that surely fails hides every later one.
        if (command.opcode == RESERVED) begin
          mask[REJECT_OPCODE] = 1;
          certain = 1;
        end
        if (!certain && (out_old || out_new)) begin
          mask[REJECT_RANGE] = 1;
          certain = out_old && out_new;
        end
        if (!certain && (repeat_hit || repeat_unsure)) begin
          mask[REJECT_REPEAT] = 1;
          certain = repeat_hit;
        end
        if (!certain && (full || full_unsure)) begin
          mask[REJECT_BATCH_FULL] = 1;
          certain = full;
        end
        command.arrival_mask = mask;
        if (certain) begin
          command.may_accept = 0;
          arrival_watch.push_back(command.tag);
        end else if (mask != 0) begin
          int alternate;
          command.late_code = decide(command.opcode, command.offset, data[31:0], 0, alternate);
          command.late_alternate = alternate;
          if (command.late_code == DONE)
            note("bench", $sformatf("tag %0d may pass or fail arrival and would change the table", command.tag));
          batch_count++;
          batch_uncertain++;
          engine_order.push_back(command.tag);
          arrival_watch.push_back(command.tag);
        end else begin
          int alternate;
          command.late_code = decide(command.opcode, command.offset, data[31:0], 1, alternate);
          command.late_alternate = alternate;
          command.writes_index = command.late_code == DONE;
          batch_count++;
          if (batch_state[command.offset] == 0) batch_touched.push_back(command.offset);
          batch_state[command.offset] = (command.late_code == DONE) ? 1 : 2;
          engine_order.push_back(command.tag);
        end
      end
      outstanding[command.tag] = command;
      return command;
    endfunction

    // The last commit surely waits while a command of its own batch has no
    // status, or while an earlier commit that retired entries has none, since
    // that commit's drain outlasts the delay of its status.
    function bit commit_waiting();
      if (commit_tag < 0) return 0;
      foreach (engine_order[i]) begin
        command_record command = outstanding[engine_order[i]];
        if (command.tag == commit_tag) return 0;
        if (command.opcode == COMMIT && command.retired > 0) return 1;
        if (command.opcode != COMMIT && command.batch == commit_batch_number && command.arrival_mask == 0) return 1;
      end
      return 0;
    endfunction

    function int predicted_rejects(int code);
      int count = 0;
      foreach (outstanding[tag])
        if ((!outstanding[tag].may_accept && outstanding[tag].arrival_mask[code]) ||
            (outstanding[tag].may_accept && (outstanding[tag].late_code == code ||
                                             outstanding[tag].late_alternate == code ||
                                             outstanding[tag].arrival_mask[code])))
          count++;
      return count;
    endfunction

    function void forget_watch(int tag);
      for (int i = arrival_watch.size() - 1; i >= 0; i--)
        if (arrival_watch[i] == tag) arrival_watch.delete(i);
    endfunction

    function void forget_order(int tag);
      for (int i = engine_order.size() - 1; i >= 0; i--)
        if (engine_order[i] == tag) engine_order.delete(i);
    endfunction

    // A status word at a rising edge.
    function void status(longint cycle, logic [15:0] word);
      int code = int'(word[15:12]);
      int field = int'(word[11:8]);
      int tag = int'(word[7:0]);
      command_record command;
      if (code >= 2) reject_seen[code]++;
      if (!outstanding.exists(tag)) begin
        note("Update stream", $sformatf("status %s for tag %0d, which has no command without a status",
                                        code_name(code), tag));
        return;
      end
      command = outstanding[tag];

      if (arrival_code(code)) begin
        if (!command.arrival_mask[code])
          note("Update stream", $sformatf("tag %0d got %s, expected %s", tag, code_name(code),
               command.may_accept ? code_name(command.late_code) : mask_names(command.arrival_mask)));
        else if (command.deadline >= 0 && cycle > command.deadline && !command.late_reported)
          note("Update stream", $sformatf("tag %0d got %s at cycle %0d, more than 4 cycles after its check at %0d",
               tag, code_name(code), cycle, command.deadline - 4));
        if (command.may_accept && command.arrival_mask != 0) begin
          forget_order(tag);
          batch_count--;
          batch_uncertain--;
        end else if (command.may_accept) begin
          // The block refused a command that the model accepted. Drop it from the engine order as well,
          // so that the run goes on to report the mismatch instead of reading a deleted record.
          forget_order(tag);
        end
        if (field != 0)
          note("Update stream", $sformatf("tag %0d: generation field %0d on a reject", tag, field));
      end else if (engine_code(code)) begin
        if (!command.may_accept) begin
          note("Update stream", $sformatf("tag %0d got %s, expected arrival reject %s", tag, code_name(code),
                                          mask_names(command.arrival_mask)));
          forget_watch(tag);
          outstanding.delete(tag);
          return;
        end
        while (engine_order.size() > 0 && engine_order[0] != tag) begin
          command_record head = outstanding[engine_order[0]];
          if (head.may_accept && head.arrival_mask != 0) begin
            head.may_accept = 0;
            batch_count--;
            batch_uncertain--;
            void'(engine_order.pop_front());
          end else begin
            note("Update stream", $sformatf("tag %0d got %s before tag %0d, which was transferred earlier",
                                            tag, code_name(code), head.tag));
            break;
          end
        end
        forget_order(tag);
        if (command.arrival_mask != 0) begin
          command.arrival_mask = 0;
          batch_uncertain--;
        end
        if (code != command.late_code && code != command.late_alternate)
          note("Update stream", $sformatf("tag %0d got %s, expected %s", tag, code_name(code),
                                          code_name(command.late_code)));
        if (code == COMMITTED) begin
          if (field != (command.generation & 15))
            note("Update stream", $sformatf("commit tag %0d: generation field %0d, expected %0d", tag, field,
                                            command.generation & 15));
          if (command.version > settled) settled = command.version;
          committed_generation = command.generation;
          if (commit_tag == tag) commit_tag = -1;
          foreach (outstanding[other])
            if (outstanding[other].held_by == tag) outstanding[other].deadline = cycle + 5;
        end else if (field != 0)
          note("Update stream", $sformatf("tag %0d: generation field %0d on %s", tag, field, code_name(code)));
        if (code == DONE && command.writes_index) begin
          index_previous[command.offset] = index_fault[command.offset];
          index_done_cycle[command.offset] = cycle;
          index_previous_version[command.offset] = settled;
          index_fault[command.offset] = index_next[command.offset];
          index_open[command.offset] = 0;
        end
        if (code != DONE && code != COMMITTED && command.batch == batch_number &&
            batch_state[command.offset] == 2)
          batch_state[command.offset] = 0;
      end else
        note("Update stream", $sformatf("tag %0d: undefined status code %0d", tag, code));
      forget_watch(tag);
      outstanding.delete(tag);
    endfunction

    // Arrival rejects that did not come in time.
    function void tick(longint cycle);
      for (int i = arrival_watch.size() - 1; i >= 0; i--) begin
        command_record command;
        if (!outstanding.exists(arrival_watch[i])) begin
          arrival_watch.delete(i);
          continue;
        end
        command = outstanding[arrival_watch[i]];
        if (command.deadline < 0 || cycle <= command.deadline || command.arrival_mask == 0) continue;
        if (command.may_accept) begin
          command.arrival_mask = 0;
          batch_uncertain--;
        end else if (!command.late_reported) begin
          note("Update stream", $sformatf("tag %0d: no %s by cycle %0d, 4 cycles after its check",
                                          command.tag, mask_names(command.arrival_mask), command.deadline));
          command.late_reported = 1;
        end
        arrival_watch.delete(i);
      end
    endfunction

    // One stored state at one index fault level. A miss takes its flags from the
    // index word alone, and after an uncorrectable index word the pointer is
    // unknown, so the corrected flag is not judged there.
    function bit result_matches(record_t rec, int index_level, int port, logic hit, logic [31:0] entry,
                                logic corrected, logic error);
      int pool_level = fault_at(rec.pool_fault, port);
      if (index_level == DOUBLE) return !hit && entry == 0 && error;
      if (!rec.valid) return !hit && entry == 0 && !error && corrected == (index_level == SINGLE);
      if (pool_level == DOUBLE) return !hit && entry == 0 && error && corrected == (index_level == SINGLE);
      return hit && entry == rec.entry && !error && corrected == (index_level == SINGLE || pool_level == SINGLE);
    endfunction

    function string describe(record_t rec, int index_level, int port);
      int pool_level = fault_at(rec.pool_fault, port);
      string text;
      if (index_level == DOUBLE) return "error (index)";
      if (!rec.valid) begin
        text = "miss";
        if (index_level == SINGLE) text = {text, " corrected"};
        return text;
      end
      if (pool_level == DOUBLE) return "error (entry)";
      text = $sformatf("hit %08h", rec.entry);
      if (index_level == SINGLE || pool_level == SINGLE) text = {text, " corrected"};
      return text;
    endfunction

    function string result_text(logic hit, logic [31:0] entry, logic corrected, logic error);
      string text;
      if (hit) text = $sformatf("hit %08h", entry);
      else text = $sformatf("miss entry %08h", entry);
      if (corrected) text = {text, " corrected"};
      if (error) text = {text, " error"};
      return text;
    endfunction

    // Check one lookup result against every state it may show, and move the
    // port's floor up once it has shown a newer version.
    function string check_lookup(int port, int offset, longint sample, int low, int high, int miss_mode,
                                 inout int floor, input logic hit, logic [31:0] entry, logic corrected,
                                 logic error);
      int levels [$];
      int level_top [$];
      int first = -1;
      int start = (floor > low) ? floor : low;
      bit plain_miss = !hit && entry == 0 && !corrected && !error;
      bit miss_ok = miss_mode != ANSWER && plain_miss;
      bit seen_single = 0;
      bit seen_clean = 0;
      int current = fault_at(index_fault[offset], port);
      string expected = "";

      levels.push_back(current);
      if (index_open[offset]) levels.push_back(fault_at(index_next[offset], port));
      if (index_unknown[offset] && port == unknown_port) begin
        levels.push_back(CLEAN);
        levels.push_back(SINGLE);
      end
      foreach (levels[i]) level_top.push_back(high);

      // A lookup sampled before the DONE of its label may still read the old
      // index word, which pairs only with the versions settled before it.
      if (sample <= index_done_cycle[offset]) begin
        levels.push_back(fault_at(index_previous[offset], port));
        level_top.push_back(index_previous_version[offset]);
      end

      if (miss_mode != FORCED_MISS) begin
        for (int version = start; version <= high; version++) begin
          if (!versions.exists(version)) continue;
          foreach (levels[i]) begin
            if (version <= level_top[i] && result_matches(versions[version].rec[offset], levels[i], port, hit, entry, corrected, error)) begin
              if (first < 0) first = version;
              if (levels[i] == SINGLE) seen_single = 1;
              else seen_clean = 1;
            end
          end
        end
      end

      if (first < 0 && !miss_ok) begin
        if (miss_mode == FORCED_MISS) expected = "miss";
        else begin
          for (int version = start; version <= high; version++)
            if (versions.exists(version))
              expected = {expected, (expected == "") ? "" : " or ",
                          describe(versions[version].rec[offset], levels[0], port)};
          if (miss_mode == EITHER) expected = {expected, " or miss"};
        end
        return $sformatf("port %0d offset %03h: got %s, expected %s (versions %0d to %0d)",
                         port, offset, result_text(hit, entry, corrected, error), expected, start, high);
      end

      if (first >= 0 && !miss_ok && first > floor) floor = first;

      // resolve the injection window from a settled index word
      if (index_unknown[offset] && port == unknown_port && !index_open[offset] && first >= 0 && !miss_ok &&
          seen_single != seen_clean) begin
        index_unknown[offset] = 0;
        if (seen_single) begin
          index_fault[offset][2*port +: 2] = SINGLE;
          unknown_single.push_back(offset);
          if (unknown_single.size() == 1 && !unknown_window)
            foreach (unknown_offsets[i]) begin
              if (unknown_offsets[i] != offset && index_unknown[unknown_offsets[i]])
                index_unknown[unknown_offsets[i]] = 0;
            end
        end
      end
      return "";
    endfunction

    // Counts read back from the register map.
    function int free_doubles();
      int count = 0;
      foreach (free_list[i]) if (free_list[i] == DOUBLE) count++;
      return count;
    endfunction

    function int free_high();
      return (LABELS - fresh_used) + free_list.size();
    endfunction

    function int free_low();
      return free_high() - free_doubles();
    endfunction

    function int live_count();
      int count = 0;
      for (int offset = 0; offset < LABELS; offset++) if (versions[settled].rec[offset].valid) count++;
      return count;
    endfunction

    // Selection helpers for the traffic generators.
    function bit label_free_for_command(int offset);
      return batch_state[offset] == 0 && !index_unknown[offset] && index_latest(offset) != ALL_DOUBLE;
    endfunction

    // At base 0 the offsets below 16 are the reserved labels. Picks skip them, because the directed
    // cases that install a picked offset expect it to pass.
    function bit offset_reserved(int offset);
      return pick_base == 0 && offset < RESERVED_LABELS;
    endfunction

    function int pick_offset(bit want_valid, bit avoid_faults);
      for (int attempt = 0; attempt < 64; attempt++) begin
        int offset = random_range(LABELS - 1);
        if (pending[offset].valid == want_valid && label_free_for_command(offset) && !offset_reserved(offset) &&
            (!avoid_faults || (index_latest(offset) == 0 && pending[offset].pool_fault == 0)))
          return offset;
      end
      for (int step = 0; step < LABELS; step++) begin
        int offset = (step + random_range(LABELS - 1)) % LABELS;
        if (pending[offset].valid == want_valid && label_free_for_command(offset) && !offset_reserved(offset) &&
            (!avoid_faults || (index_latest(offset) == 0 && pending[offset].pool_fault == 0)))
          return offset;
      end
      return -1;
    endfunction

    function int pick_in_batch();
      if (batch_touched.size() == 0) return -1;
      for (int attempt = 0; attempt < 8; attempt++) begin
        int offset = batch_touched[random_range(batch_touched.size() - 1)];
        if (batch_state[offset] == 1) return offset;
      end
      return -1;
    endfunction

    function int random_valid_offset();
      for (int attempt = 0; attempt < 16; attempt++) begin
        int offset = random_range(LABELS - 1);
        if (versions[settled].rec[offset].valid) return offset;
      end
      return random_range(LABELS - 1);
    endfunction

  endclass

endpackage
