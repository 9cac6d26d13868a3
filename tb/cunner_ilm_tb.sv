`timescale 1ns/1ps

// Cunner-ILM top-level testbench
//
// Plan-review cases, with the run and the check that covers each:
//   remove on a full slice                 limits, batch at the cap: 8 removes DONE, VALID_COUNT 1920 after re-installs
//   first install after reset frees none   limits and reset_core, first_install: DRAINING_COUNT 0, FREE_COUNT 2047
//   back-to-back and empty commits, drain  commit, three commits behind a batch of replacements, then 300 empty commits
//   command after a commit                 commit, install L, commit, install L on consecutive beats: DONE, COMMITTED, DONE
//   batch past the CAM depth               limits, batch of 129: the last gets REJECT_BATCH_FULL
//   uncorrectable index copy               ecc, copy 0 double: port 0 error, ports 1 to 3 hit, replacement DONE
//   MBIST with a batch open                mbist, start with 4 installs open: REFUSED, batch commits intact
//   table full with a replacement at cap   limits, batch at the cap: new label REJECT_TABLE_FULL, replacement DONE
//   lost free-list record at the cap       limits, 128 replacements after a double free-list record: 127 DONE, 1 REJECT_NO_ENTRY
//   MBIST while a command is in flight     mbist, start during an install stream: REFUSED, every install DONE
//   core reset during a register read      reset_core, sweep: one acknowledge, data of before or after the reset, state of one write
//   repeat label one beat behind           gating, two commands on one label on consecutive beats: DONE, REJECT_REPEAT
//   register reset under a waiting request reset_reg, core release swept over the front end's reset edge: held read or none
//   macro clocked only when accessed       every run, assertion in each macro model; a skipped access shows at the ports

module cunner_ilm_tb;

  import cunner_model_pkg::*;

  // register map
  localparam logic [11:0] CONTROL        = 12'h000;
  localparam logic [11:0] LABEL_BASE     = 12'h004;
  localparam logic [11:0] STATUS         = 12'h008;
  localparam logic [11:0] FREE_COUNT     = 12'h00C;
  localparam logic [11:0] RESERVED_COUNT = 12'h010;
  localparam logic [11:0] VALID_COUNT    = 12'h014;
  localparam logic [11:0] DRAINING_COUNT = 12'h018;
  localparam logic [11:0] LOST_COUNT     = 12'h01C;
  localparam logic [11:0] CORRECTED_0    = 12'h020;
  localparam logic [11:0] UNCORRECTABLE_0 = 12'h030;
  localparam logic [11:0] REJECT_2       = 12'h040;
  localparam logic [11:0] ECC_INJECT     = 12'h060;
  localparam logic [11:0] MBIST_STATUS   = 12'h070;

  localparam real CORE_RESET_NS = 64.0;
  localparam real REG_RESET_NS  = 50.0;
  localparam int  REG_TIMEOUT   = 400;
  localparam int  MACROS        = 11;
  localparam int  FLUSH_PHASES  = 30;
  localparam int  FLUSH_LEAD    = 1;

  // clocks and resets
  logic clk_core;
  logic clk_reg;
  logic rst_core_n;
  logic rst_reg_n;
  logic shift_clk0;
  logic shift_clk1;
  logic shift_clk2;
  logic shift_clk3;
  real  core_period;

  // lookup ports
  logic [3:0]   lookup_valid;
  logic [43:0]  lookup_offset;
  logic [3:0]   lookup_result_valid;
  logic [127:0] lookup_result_entry;
  logic [3:0]   lookup_result_hit;
  logic [3:0]   lookup_result_corrected;
  logic [3:0]   lookup_result_error;

  // update stream
  logic        update_valid;
  logic [63:0] update_data;
  logic        update_ready;
  logic        update_status_valid;
  logic [15:0] update_status;

  // register port
  logic        reg_request;
  logic        reg_write;
  logic [11:0] reg_address;
  logic [31:0] reg_write_data;
  logic        reg_acknowledge;
  logic [31:0] reg_read_data;

  // scan
  logic        scan_mode;
  logic        scan_enable;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  cunner_ilm dut (
    .clk_core                (clk_core),
    .rst_core_n              (rst_core_n),
    .clk_reg                 (clk_reg),
    .rst_reg_n               (rst_reg_n),
    .shift_clk0              (shift_clk0),
    .shift_clk1              (shift_clk1),
    .shift_clk2              (shift_clk2),
    .shift_clk3              (shift_clk3),
    .lookup_valid            (lookup_valid),
    .lookup_offset           (lookup_offset),
    .lookup_result_valid     (lookup_result_valid),
    .lookup_result_entry     (lookup_result_entry),
    .lookup_result_hit       (lookup_result_hit),
    .lookup_result_corrected (lookup_result_corrected),
    .lookup_result_error     (lookup_result_error),
    .update_valid            (update_valid),
    .update_data             (update_data),
    .update_ready            (update_ready),
    .update_status_valid     (update_status_valid),
    .update_status           (update_status),
    .reg_request             (reg_request),
    .reg_write               (reg_write),
    .reg_address             (reg_address),
    .reg_write_data          (reg_write_data),
    .reg_acknowledge         (reg_acknowledge),
    .reg_read_data           (reg_read_data),
    .scan_mode               (scan_mode),
    .scan_enable             (scan_enable),
    .scan_in                 (scan_in),
    .scan_out                (scan_out)
  );

  // run state
  longint       trace_from;
  longint       trace_to;
  string        test_name;
  int unsigned  seed;
  int           error_count;
  cunner_model  model;

  // stuck-at cell that the run line plants in a macro model
  string stuck_macro;
  int    stuck_address;
  int    stuck_bit;
  int    stuck_value;

  // clock-domain bookkeeping
  longint cycle;
  int     core_low_edges;
  int     core_high_edges;
  int     reg_low_edges;
  int     reg_high_edges;
  bit     core_judged;
  bit     reg_judged;

  // lookup bookkeeping
  typedef struct packed {
    longint      sample;
    logic [10:0] offset;
    int          low;
    int          high;
    logic [1:0]  miss_mode;
    logic [1:0]  kind;
  } lookup_t;

  localparam logic [1:0] KIND_OPEN     = 0;
  localparam logic [1:0] KIND_REQUIRED = 1;
  localparam logic [1:0] KIND_OPTIONAL = 2;

  lookup_t    lookups [PORTS][$];
  int         port_floor [PORTS];
  int         lookup_rate [PORTS];
  logic [7:0] lookup_history [PORTS];
  bit         lookup_fixed;
  int         lookup_miss_mode;
  int         hot [$];
  int         hot_percent;
  int         seen_corrected [PORTS];
  int         seen_uncorrectable [PORTS];
  longint     lookups_checked;
  longint     hits_checked;
  int         latency_max;

  // update stream bookkeeping
  typedef struct packed {
    logic [1:0]  opcode;
    logic [19:0] label;
    logic [31:0] entry;
    int          expect_code;
  } plan_t;

  plan_t       plan [$];
  bit          presenting;
  bit          withdraw;
  logic [63:0] present_data;
  int          present_expect;
  int          next_tag;
  int          update_gap_percent;
  longint      statuses_total;
  longint      transfers_total;
  longint      last_transfer;
  longint      previous_transfer;
  longint      held_transfers;

  // directed commands whose status must be the very code they were written for
  bit          exact_codes;
  int          wanted_codes [int];

  // label base and slice state as the bench set them
  logic [8:0] base_now;
  logic [8:0] base_alternate;
  bit         base_window;
  bit         slice_enabled;

  // update_ready rules
  bit     ready_low_required;
  string  ready_low_reason;
  bit     ready_watch;
  longint ready_first_high;
  longint commit_reported;

  // idle watch
  bit           idle_watch;
  logic [194:0] idle_snapshot;

  // traffic generator
  bit generator_on;
  bit generator_avoid_faults;
  int mix_new;
  int mix_replace;
  int mix_remove;
  int mix_absent;
  int mix_repeat;
  int mix_range;
  int mix_opcode;
  int batch_min;
  int batch_max;
  int batch_target;
  int batch_sent;
  int empty_commit_percent;
  int valid_ceiling;

  // register port
  bit     reg_lock;
  bit     ack_before;
  logic [31:0] read_data_before;
  int     request_low_negedges;
  bit     ack_late_reported;
  longint reg_raise_cycle;
  int     lost_cleared;

  // reporting

  function automatic void fail(string rule, string text);
    error_count++;
    if (error_count <= 60)
      $display("CHECK FAIL t=%0.1f ns cycle %0d [%s] %s", $realtime, cycle, rule, text);
    if (error_count == 60) $display("further check failures are counted only");
  endfunction

  function automatic void progress(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  function automatic void flush_model_notes();
    while (model.errors.size() > 0) begin
      string text = model.errors.pop_front();
      error_count++;
      if (error_count <= 60) $display("CHECK FAIL t=%0.1f ns cycle %0d %s", $realtime, cycle, text);
    end
  endfunction

  // edge counters

  always @(posedge clk_core) begin
    cycle = cycle + 1;
    if (!rst_core_n) begin
      core_low_edges = core_low_edges + 1;
      core_high_edges = 0;
    end else begin
      core_high_edges = core_high_edges + 1;
      core_low_edges = 0;
    end
  end

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_low_edges = reg_low_edges + 1;
      reg_high_edges = 0;
    end else begin
      reg_high_edges = reg_high_edges + 1;
      reg_low_edges = 0;
    end
  end

  // core side: outputs are sampled and inputs driven at the falling edge

  always @(negedge clk_core) core_step();

  function automatic void core_step();
    longint now = cycle;

    // hold judgement until the first reset has acted
    if (!core_judged) begin
      if (core_low_edges >= 3) begin
        core_judged = 1;
        apply_core_reset();
      end
      return;
    end

    // note reset edges
    if (core_low_edges == 1) cancel_lookups(now);
    if (core_low_edges == 2) begin
      ready_low_required = 1;
      ready_low_reason = "core reset";
    end

    classify_lookups(now);
    check_results(now);

    if (now >= trace_from && now <= trace_to)
      $display("trace %0d ready %b valid %b data %016h status %b %04h lookups %b results %b", now, update_ready,
               update_valid, update_data, update_status_valid, update_status, lookup_valid, lookup_result_valid);
    if (update_status_valid) begin
      statuses_total++;
      check_wanted_code(update_status);
      model.status(now, update_status);
    end
    model.tick(now);

    if (core_low_edges == 3) apply_core_reset();

    // check the output rules of every cycle
    for (int port = 0; port < PORTS; port++)
      if (!lookup_result_hit[port] && lookup_result_entry[32*port +: 32] != 0)
        fail("Lookup ports", $sformatf("port %0d entry %08h without hit", port, lookup_result_entry[32*port +: 32]));
    if (ready_low_required && update_ready)
      fail("Update stream", $sformatf("update_ready high during %s", ready_low_reason));
    if (update_ready && model.commit_tag >= 0 && now > model.commit_transfer && model.commit_waiting() &&
        commit_reported != model.commit_transfer) begin
      fail("Commit", $sformatf("update_ready high at cycle %0d while the commit of cycle %0d has not taken effect",
                               now, model.commit_transfer));
      commit_reported = model.commit_transfer;
    end
    if (ready_watch && update_ready && ready_first_high < 0) ready_first_high = now;
    if (idle_watch && idle_snapshot != output_snapshot())
      fail("Lookup ports", "an output changed while the block was idle");

    drive_update(now);
    drive_lookups(now);
    if (now % 512 == 0) prune_versions();
    flush_model_notes();
  endfunction

  function automatic logic [194:0] output_snapshot();
    return {lookup_result_valid, lookup_result_entry, lookup_result_hit, lookup_result_corrected,
            lookup_result_error, update_ready, update_status_valid, update_status, reg_acknowledge,
            reg_read_data};
  endfunction

  function automatic void apply_core_reset();
    model.core_reset();
    wanted_codes.delete();
    for (int port = 0; port < PORTS; port++) begin
      lookups[port].delete();
      port_floor[port] = model.settled;
      seen_corrected[port] = 0;
      seen_uncorrectable[port] = 0;
    end
    lookup_miss_mode = FORCED_MISS;
    base_now = '0;
    base_window = 0;
    slice_enabled = 0;
    lost_cleared = 0;
    ready_low_required = 1;
    ready_low_reason = "core reset";
  endfunction

  // Results due from the third edge after the fall on are discarded, the one at
  // the third edge may still appear.
  function automatic void cancel_lookups(longint now);
    for (int port = 0; port < PORTS; port++) begin
      for (int i = lookups[port].size() - 1; i >= 0; i--) begin
        longint due = lookups[port][i].sample + 8;
        if (due >= now + 3) lookups[port].delete(i);
        else if (due == now + 2) lookups[port][i].kind = KIND_OPTIONAL;
      end
    end
  endfunction

  function automatic void classify_lookups(longint now);
    for (int port = 0; port < PORTS; port++) begin
      int last = lookups[port].size() - 1;
      if (last < 0 || lookups[port][last].sample != now || lookups[port][last].kind != KIND_OPEN) continue;
      if (core_low_edges >= 1 || core_high_edges <= 2) void'(lookups[port].pop_back());
      else if (core_high_edges == 3) lookups[port][last].kind = KIND_OPTIONAL;
      else lookups[port][last].kind = KIND_REQUIRED;
    end
  endfunction

  function automatic void check_results(longint now);
    for (int port = 0; port < PORTS; port++) begin
      bit due;
      while (lookups[port].size() > 0 && lookups[port][0].sample + 8 < now) begin
        if (lookups[port][0].kind == KIND_REQUIRED)
          fail("Lookup ports", $sformatf("port %0d: no result for the lookup sampled at cycle %0d",
                                         port, lookups[port][0].sample));
        void'(lookups[port].pop_front());
      end
      due = lookups[port].size() > 0 && lookups[port][0].sample + 8 == now;
      if (lookup_result_valid[port]) begin
        if (lookup_result_corrected[port]) seen_corrected[port]++;
        if (lookup_result_error[port]) seen_uncorrectable[port]++;
        if (!due) begin
          fail("Lookup ports", $sformatf("port %0d: result with no lookup sampled 8 cycles earlier", port));
        end else begin
          lookup_t item = lookups[port][0];
          string text;
          int floor = port_floor[port];
          text = model.check_lookup(port, int'(item.offset), item.sample, item.low, item.high, int'(item.miss_mode),
                                    floor, lookup_result_hit[port], lookup_result_entry[32*port +: 32],
                                    lookup_result_corrected[port], lookup_result_error[port]);
          port_floor[port] = floor;
          if (text != "") fail("Lookup ports", $sformatf("lookup sampled at cycle %0d: %s", item.sample, text));
          if (now - item.sample > latency_max) latency_max = int'(now - item.sample);
          lookups_checked++;
          if (lookup_result_hit[port]) hits_checked++;
          void'(lookups[port].pop_front());
        end
      end else if (due) begin
        if (lookups[port][0].kind == KIND_REQUIRED)
          fail("Lookup ports", $sformatf("port %0d: no result 8 cycles after the lookup sampled at cycle %0d",
                                         port, lookups[port][0].sample));
        void'(lookups[port].pop_front());
      end
    end
  endfunction

  function automatic void prune_versions();
    int oldest = model.settled;
    for (int port = 0; port < PORTS; port++) begin
      if (port_floor[port] < oldest) oldest = port_floor[port];
      foreach (lookups[port][i]) if (lookups[port][i].low < oldest) oldest = lookups[port][i].low;
    end
    model.prune(oldest);
  endfunction

  // update stream driver

  function automatic int allocate_tag();
    for (int step = 0; step < 256; step++) begin
      int tag = (next_tag + step) % 256;
      if (!model.outstanding.exists(tag)) begin
        next_tag = (tag + 1) % 256;
        return tag;
      end
    end
    fail("bench", "no free tag");
    return 0;
  endfunction

  function automatic void drive_update(longint now);
    bit ready_now = update_ready;
    if (withdraw) begin
      presenting = 0;
      withdraw = 0;
    end
    if (!presenting) begin
      plan_t item;
      bit have = 0;
      if (plan.size() > 0) begin
        item = plan.pop_front();
        have = 1;
      end else if (generator_on) have = generate_command(item);
      if (have) begin
        present_data = {item.opcode, 8'(allocate_tag()), 2'b00, item.label, item.entry};
        present_expect = item.expect_code;
        presenting = 1;
      end
    end
    update_valid = presenting && (random_range(99) >= update_gap_percent);
    if (presenting) update_data = present_data;
    if (update_valid && ready_now) begin
      command_record command;
      bit behind = model.commit_tag >= 0;
      command = model.transfer(now + 1, present_data, base_now, base_alternate, base_window, behind);
      transfers_total++;
      if (behind) held_transfers++;
      previous_transfer = last_transfer;
      last_transfer = now;
      if (present_expect >= 0) check_expectation(command, present_expect);
      if (exact_codes && present_expect >= 0) wanted_codes[command.tag] = present_expect;
      presenting = 0;
    end
  endfunction

  // A directed command names the outcome it was written for.
  function automatic void check_expectation(command_record command, int wanted);
    int predicted;
    if (!command.may_accept) begin
      if (!command.arrival_mask[wanted])
        fail("bench", $sformatf("tag %0d was meant for %s, the model predicts %s", command.tag,
                                code_name(wanted), mask_names(command.arrival_mask)));
      return;
    end
    predicted = command.late_code;
    if (predicted != wanted || command.arrival_mask != 0)
      fail("bench", $sformatf("tag %0d was meant for %s, the model predicts %s", command.tag,
                              code_name(wanted), code_name(predicted)));
  endfunction

  // The model may allow more than one code where it cannot tell which check the block sees first.
  function automatic void check_wanted_code(logic [15:0] word);
    int tag = int'(word[7:0]);
    int code = int'(word[15:12]);
    if (!wanted_codes.exists(tag)) return;
    if (code != wanted_codes[tag])
      fail("Update stream", $sformatf("tag %0d got %s, written for %s", tag, code_name(code),
                                      code_name(wanted_codes[tag])));
    wanted_codes.delete(tag);
  endfunction

  // traffic generator

  function automatic bit generate_command(output plan_t item);
    int roll;
    int offset;
    int kind;
    item.entry = random_word();
    item.expect_code = -1;
    item.opcode = 2'(INSTALL);
    item.label = {base_now, 11'(0)};

    // close the batch
    if (batch_sent >= batch_target) begin
      item.opcode = 2'(COMMIT);
      item.label = 20'(random_word());
      batch_sent = 0;
      batch_target = (random_range(99) < empty_commit_percent) ? 0 : random_range(batch_max, batch_min);
      return 1;
    end
    batch_sent++;

    // choose a kind by the mix
    roll = random_range(mix_new + mix_replace + mix_remove + mix_absent + mix_repeat + mix_range + mix_opcode - 1);
    kind = 0;
    if (roll >= mix_new) begin roll -= mix_new; kind = 1; end
    if (kind == 1 && roll >= mix_replace) begin roll -= mix_replace; kind = 2; end
    if (kind == 2 && roll >= mix_remove) begin roll -= mix_remove; kind = 3; end
    if (kind == 3 && roll >= mix_absent) begin roll -= mix_absent; kind = 4; end
    if (kind == 4 && roll >= mix_repeat) begin roll -= mix_repeat; kind = 5; end
    if (kind == 5 && roll >= mix_range) begin roll -= mix_range; kind = 6; end

    case (kind)
      4: begin
        offset = model.pick_in_batch();
        if (offset >= 0) begin
          item.opcode = 2'(random_range(1));
          item.label = {base_now, 11'(offset)};
          return 1;
        end
        kind = 1;
      end
      5: begin
        item.opcode = 2'(random_range(1));
        item.label = {base_now ^ 9'(random_range(511, 1)), 11'(random_word())};
        return 1;
      end
      6: begin
        item.opcode = 2'(RESERVED);
        item.label = 20'(random_word());
        return 1;
      end
      default: ;
    endcase

    if (kind == 0 && model.pending_valid >= valid_ceiling) kind = 1;
    if (kind == 0 || kind == 3) offset = model.pick_offset(0, generator_avoid_faults);
    else offset = model.pick_offset(1, generator_avoid_faults);
    if (offset < 0 && kind != 0 && model.pending_valid < valid_ceiling) begin
      kind = 0;
      offset = model.pick_offset(0, generator_avoid_faults);
    end
    if (offset < 0) begin
      item.opcode = 2'(COMMIT);
      batch_sent = 0;
      return 1;
    end
    item.opcode = (kind == 2 || kind == 3) ? 2'(REMOVE) : 2'(INSTALL);
    item.label = {base_now, 11'(offset)};
    return 1;
  endfunction

  function automatic void set_mix(int new_part, int replace_part, int remove_part, int absent_part,
                                  int repeat_part, int range_part, int opcode_part);
    mix_new = new_part;
    mix_replace = replace_part;
    mix_remove = remove_part;
    mix_absent = absent_part;
    mix_repeat = repeat_part;
    mix_range = range_part;
    mix_opcode = opcode_part;
  endfunction

  function automatic void set_batches(int smallest, int largest, int empty_percent);
    batch_min = smallest;
    batch_max = largest;
    empty_commit_percent = empty_percent;
    batch_sent = 0;
    batch_target = random_range(largest, smallest);
  endfunction

  // lookup driver

  function automatic void drive_lookups(longint now);
    for (int port = 0; port < PORTS; port++) begin
      bit issue;
      if (lookup_rate[port] >= 8) issue = 1;
      else if (lookup_rate[port] <= 0) issue = 0;
      else begin
        if (lookup_fixed) issue = ((now + 1 + 3 * port) % 8) < lookup_rate[port];
        else issue = random_range(7) < lookup_rate[port];
        if (lookup_history[port][6:0] == 7'h7F) issue = 0;
      end
      lookup_history[port] = {lookup_history[port][6:0], issue};
      lookup_valid[port] = issue;
      if (issue) begin
        lookup_t item;
        int offset = pick_lookup_offset();
        lookup_offset[11*port +: 11] = 11'(offset);
        item.sample = now + 1;
        item.offset = 11'(offset);
        item.low = model.settled;
        item.high = model.latest;
        item.miss_mode = 2'(lookup_miss_mode);
        item.kind = KIND_OPEN;
        lookups[port].push_back(item);
      end
    end
  endfunction

  function automatic int pick_lookup_offset();
    int roll = random_range(99);
    int offset;
    if (hot.size() > 0 && roll < hot_percent) return hot[random_range(hot.size() - 1)];
    if (roll < hot_percent + 15) begin
      offset = model.pick_in_batch();
      if (offset >= 0) return offset;
    end
    if (roll < 85) return model.random_valid_offset();
    return random_range(LABELS - 1);
  endfunction

  function automatic void set_lookups(int rate, bit fixed);
    for (int port = 0; port < PORTS; port++) lookup_rate[port] = rate;
    lookup_fixed = fixed;
  endfunction

  // register port monitor

  always @(negedge clk_reg) reg_monitor();

  function automatic void reg_monitor();
    if (!reg_judged) begin
      if (reg_low_edges >= 4) begin
        reg_judged = 1;
        ack_before = reg_acknowledge;
      end
      return;
    end
    if (!rst_reg_n && reg_low_edges >= 4 && reg_acknowledge)
      fail("Clocks and resets", "reg_acknowledge high after the register reset acted");
    if (reg_acknowledge && !ack_before) begin
      if (!reg_request && !(!rst_reg_n && reg_low_edges <= 3))
        fail("Register port", "reg_acknowledge rose with no request");
      if ((!rst_reg_n && reg_low_edges >= 4) || (rst_reg_n && reg_high_edges <= 3))
        fail("Clocks and resets", "reg_acknowledge rose while the register front end was in reset");
    end
    if (reg_acknowledge && ack_before && reg_read_data != read_data_before)
      fail("Register port", "reg_read_data changed while reg_acknowledge was high");
    request_low_negedges = reg_request ? 0 : request_low_negedges + 1;
    if (!reg_request && reg_acknowledge && request_low_negedges >= 2 && rst_reg_n && !ack_late_reported) begin
      fail("Register port", "reg_acknowledge still high 2 clk_reg cycles after the request fell");
      ack_late_reported = 1;
    end
    if (!reg_acknowledge) ack_late_reported = 0;
    ack_before = reg_acknowledge;
    read_data_before = reg_read_data;
  endfunction

  // register accesses

  // Withdraw the request, let the acknowledge fall and free the port.
  task automatic reg_withdraw();
    int waited = 0;
    #1;
    reg_request = 0;
    while (reg_acknowledge && waited < 4) begin
      @(negedge clk_reg);
      waited++;
    end
    reg_lock = 0;
  endtask

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit acknowledged);
    int waited;
    while (reg_lock) @(negedge clk_reg);
    reg_lock = 1;

    // raise the request between edges
    @(negedge clk_reg);
    #1;
    reg_write = write;
    reg_address = address;
    reg_write_data = data;
    reg_request = 1;
    reg_raise_cycle = cycle;

    // wait for the acknowledge
    acknowledged = 0;
    waited = 0;
    read_data = '0;
    while (!acknowledged && waited < REG_TIMEOUT) begin
      @(negedge clk_reg);
      waited++;
      if (reg_acknowledge) begin
        acknowledged = 1;
        read_data = reg_read_data;
      end
    end
    if (!acknowledged)
      fail("Register port", $sformatf("no acknowledge for the %s of %03h within %0d clk_reg cycles",
                                      write ? "write" : "read", address, REG_TIMEOUT));

    reg_withdraw();
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit acknowledged;
    reg_access(0, address, '0, data, acknowledged);
  endtask

  task automatic reg_write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit acknowledged;
    reg_access(1, address, data, ignored, acknowledged);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string rule);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail(rule, $sformatf("register %03h read %08h, expected %08h", address, data, expected));
  endtask

  task automatic reg_expect_range(input logic [11:0] address, input int low, input int high, input string rule);
    logic [31:0] data;
    reg_read(address, data);
    if (int'(data) < low || int'(data) > high)
      fail(rule, $sformatf("register %03h read %0d, expected %0d to %0d", address, data, low, high));
  endtask

  // resets

  task automatic pulse_core_reset(real length);
    @(negedge clk_core);
    #(core_period / 4);
    rst_core_n = 0;
    #(length);
    rst_core_n = 1;
  endtask

  task automatic pulse_reg_reset(real length);
    @(negedge clk_reg);
    #2;
    rst_reg_n = 0;
    #(length);
    rst_reg_n = 1;
  endtask

  // Both resets fall together or with the register reset delayed by a signed
  // amount, each held for its own length.
  task automatic pulse_both(real core_length, real reg_length, real reg_delay);
    @(negedge clk_core);
    #(core_period / 4);
    fork
      begin
        if (reg_delay < 0) #(-reg_delay);
        rst_core_n = 0;
        #(core_length);
        rst_core_n = 1;
      end
      begin
        if (reg_delay > 0) #(reg_delay);
        rst_reg_n = 0;
        #(reg_length);
        rst_reg_n = 1;
      end
    join
  endtask

  // bring-up and quiescence

  task automatic wait_core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_init_done();
    logic [31:0] data;
    int polls = 0;
    do begin
      reg_read(STATUS, data);
      polls++;
    end while (!data[0] && polls < 200);
    if (!data[0]) fail("Clocks and resets", "STATUS.INIT_DONE never rose after reset");
  endtask

  task automatic set_base(logic [8:0] base);
    base_alternate = base;
    base_window = 1;
    reg_write_word(LABEL_BASE, {12'b0, base, 11'b0});
    base_now = base;
    model.pick_base = base;
    base_window = 0;
  endtask

  task automatic set_slice(bit enable);
    if (enable) ready_low_required = 0;
    lookup_miss_mode = EITHER;
    reg_write_word(CONTROL, {31'b0, enable});
    slice_enabled = enable;
    lookup_miss_mode = enable ? ANSWER : FORCED_MISS;
    if (!enable) begin
      ready_low_required = 1;
      ready_low_reason = "a disabled slice";
    end
  endtask

  task automatic bring_up(logic [8:0] base);
    wait_init_done();
    set_base(base);
    set_slice(1);
  endtask

  task automatic wait_commands();
    int waited = 0;
    while ((plan.size() > 0 || presenting || model.outstanding.num() > 0) && waited < 8000) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= 8000)
      fail("Update stream", $sformatf("%0d commands still without a status after 8000 cycles",
                                      model.outstanding.num() + plan.size()));
  endtask

  // A command on offer may be withdrawn before its transfer.
  task automatic stop_generator(bit commit);
    generator_on = 0;
    withdraw = 1;
    @(negedge clk_core);
    @(negedge clk_core);
    if (commit && model.batch_count > 0) queue_commit();
    batch_sent = 0;
    wait_commands();
  endtask

  task automatic wait_drained();
    logic [31:0] data;
    int polls = 0;
    do begin
      reg_read(STATUS, data);
      polls++;
    end while (data[2] && polls < 100);
    if (data[2]) fail("Commit", "STATUS.DRAINING still set 100 reads after the last commit");
  endtask

  // Wait for quiet, then compare STATUS and the counts with the model.
  task automatic settle_and_check();
    logic [31:0] data;
    wait_commands();
    wait_drained();
    reg_expect(STATUS, {16'b0, 8'(model.generation), 4'b0, 1'b0, 1'b0, model.batch_count > 0, 1'b1}, "Register map");
    reg_expect_range(FREE_COUNT, model.free_low(), model.free_high(), "Counters");
    reg_expect(RESERVED_COUNT, model.batch_reserved, "Counters");
    reg_expect(VALID_COUNT, model.pending_valid, "Counters");
    reg_expect(DRAINING_COUNT, 0, "Counters");
    reg_expect_range(LOST_COUNT, model.lost - lost_cleared, model.lost - lost_cleared + model.free_doubles(), "Counters");
    check_counters();
  endtask

  // Event counters against what the bench saw, read while lookups may still count.
  task automatic check_counters();
    logic [31:0] data;
    for (int code = 2; code <= 9; code++) begin
      int low = model.reject_seen[code];
      int high;
      reg_read(REJECT_2 + 12'(4 * (code - 2)), data);
      high = model.reject_seen[code] + model.predicted_rejects(code);
      if (int'(data) < low || int'(data) > high)
        fail("Register map", $sformatf("REJECT_%0d read %0d, the bench saw %0d to %0d", code, data, low, high));
    end
    for (int port = 0; port < PORTS; port++) begin
      int previous = seen_corrected[port];
      reg_read(CORRECTED_0 + 12'(4 * port), data);
      if (int'(data) < previous || int'(data) > seen_corrected[port])
        fail("Register map", $sformatf("CORRECTED_%0d read %0d, the bench saw %0d to %0d", port, data, previous,
                                       seen_corrected[port]));
      previous = seen_uncorrectable[port];
      reg_read(UNCORRECTABLE_0 + 12'(4 * port), data);
      if (int'(data) < previous || int'(data) > seen_uncorrectable[port])
        fail("Register map", $sformatf("UNCORRECTABLE_%0d read %0d, the bench saw %0d to %0d", port, data, previous,
                                       seen_uncorrectable[port]));
    end
  endtask

  task automatic clear_counters();
    for (int port = 0; port < PORTS; port++) begin
      reg_write_word(CORRECTED_0 + 12'(4 * port), random_word());
      seen_corrected[port] = 0;
      reg_write_word(UNCORRECTABLE_0 + 12'(4 * port), random_word());
      seen_uncorrectable[port] = 0;
    end
    for (int code = 2; code <= 9; code++) begin
      reg_write_word(REJECT_2 + 12'(4 * (code - 2)), random_word());
      model.reject_seen[code] = 0;
    end
    reg_write_word(LOST_COUNT, random_word());
    lost_cleared = model.lost;
  endtask

  // Every register at its reset value, read during the init sweep.
  task automatic check_reset_values();
    logic [31:0] data;
    reg_read(STATUS, data);
    if (data[31:1] != 0) fail("Register map", $sformatf("STATUS read %08h after reset", data));
    reg_expect(CONTROL, 0, "Register map");
    reg_expect(LABEL_BASE, 0, "Register map");
    reg_expect(FREE_COUNT, LABELS, "Counters");
    reg_expect(RESERVED_COUNT, 0, "Counters");
    reg_expect(VALID_COUNT, 0, "Counters");
    reg_expect(DRAINING_COUNT, 0, "Counters");
    reg_expect(LOST_COUNT, 0, "Register map");
    for (int index = 0; index < 16; index++) reg_expect(CORRECTED_0 + 12'(4 * index), 0, "Register map");
    reg_expect(ECC_INJECT, 0, "Register map");
    reg_expect(MBIST_STATUS, 0, "Register map");
  endtask

  // Writable fields, read-only registers and unlisted addresses.
  task automatic check_register_map();
    logic [31:0] value = random_word();
    logic [8:0] base = base_now;
    progress("register map");
    wait_commands();
    base_window = 1;
    base_alternate = value[19:11];
    reg_write_word(LABEL_BASE, value);
    reg_expect(LABEL_BASE, value & 32'h000F_F800, "Register map");
    reg_expect(LABEL_BASE | 12'h003, value & 32'h000F_F800, "Register map");
    reg_write_word(CONTROL, {30'h3FFF_FFFF, 1'b0, slice_enabled});
    reg_expect(CONTROL, {31'b0, slice_enabled}, "Register map");
    reg_write_word(STATUS, 32'hFFFF_FFFF);
    reg_write_word(FREE_COUNT, 32'h0);
    reg_write_word(VALID_COUNT, 32'hFFFF_FFFF);
    reg_write_word(MBIST_STATUS, 32'hFFFF_FFFF);
    reg_expect_range(FREE_COUNT, model.free_low(), model.free_high(), "Register map");
    reg_expect(VALID_COUNT, model.pending_valid, "Register map");
    reg_expect(MBIST_STATUS, 0, "Register map");
    reg_write_word(12'h064, 32'hFFFF_FFFF);
    reg_write_word(12'h080, 32'hFFFF_FFFF);
    reg_write_word(12'hFFC, 32'hFFFF_FFFF);
    reg_expect(12'h064, 0, "Register map");
    reg_expect(12'h068, 0, "Register map");
    reg_expect(12'h06C, 0, "Register map");
    reg_expect(12'h074, 0, "Register map");
    reg_expect(12'h080, 0, "Register map");
    reg_expect(12'h400, 0, "Register map");
    reg_expect(12'hFFC, 0, "Register map");
    reg_expect(ECC_INJECT, 0, "Register map");
    set_base(base);
  endtask

  // directed commands

  function automatic void queue_command(int opcode, int offset, logic [31:0] entry, int expect_code);
    plan_t item;
    item.opcode = 2'(opcode);
    item.label = {base_now, 11'(offset)};
    item.entry = entry;
    item.expect_code = expect_code;
    plan.push_back(item);
  endfunction

  function automatic void queue_label(int opcode, logic [19:0] label, int expect_code);
    plan_t item;
    item.opcode = 2'(opcode);
    item.label = label;
    item.entry = random_word();
    item.expect_code = expect_code;
    plan.push_back(item);
  endfunction

  function automatic void queue_commit();
    queue_label(COMMIT, 20'(random_word()), COMMITTED);
  endfunction

  // Offsets that no other queued command uses, valid or not in the pending table.
  function automatic int fresh_offset(bit want_valid, ref int taken [$]);
    for (int attempt = 0; attempt < 4096; attempt++) begin
      int offset = model.pick_offset(want_valid, 1);
      bit used = 0;
      if (offset < 0) return -1;
      foreach (taken[i]) if (taken[i] == offset) used = 1;
      if (!used) begin
        taken.push_back(offset);
        return offset;
      end
    end
    return -1;
  endfunction

  task automatic install_batch(int count, bit commit, ref int offsets [$]);
    int taken [$];
    for (int i = 0; i < count; i++) begin
      int offset = fresh_offset(0, taken);
      if (offset < 0) break;
      offsets.push_back(offset);
      queue_command(INSTALL, offset, random_word(), DONE);
    end
    if (commit) queue_commit();
    wait_commands();
  endtask

  task automatic replace_batch(int count, bit commit);
    int taken [$];
    for (int i = 0; i < count; i++) begin
      int offset = fresh_offset(1, taken);
      if (offset < 0) break;
      queue_command(INSTALL, offset, random_word(), DONE);
    end
    if (commit) queue_commit();
    wait_commands();
  endtask

  // The first install after a reset must retire nothing.
  task automatic first_install();
    int offsets [$];
    progress("first install after reset");
    install_batch(1, 1, offsets);
    reg_expect(DRAINING_COUNT, 0, "Counters");
    wait_drained();
    reg_expect(FREE_COUNT, LABELS - 1, "Counters");
    reg_expect(VALID_COUNT, 1, "Counters");
  endtask

  // tests

  task automatic start_traffic(int rate);
    set_lookups(rate, 0);
    set_mix(40, 35, 10, 5, 4, 3, 3);
    set_batches(8, 48, 10);
    valid_ceiling = 1200;
    generator_avoid_faults = 1;
    generator_on = 1;
  endtask

  task automatic test_workload();
    longint start_cycle;
    longint start_count;
    real per_command;
    bring_up(9'(random_range(511)));
    first_install();

    // run sustained traffic at 7 issues in 8
    progress("sustained window");
    set_lookups(7, 1);
    hot_percent = 0;
    set_mix(45, 45, 10, 0, 0, 0, 0);
    set_batches(48, 96, 0);
    valid_ceiling = 1500;
    generator_avoid_faults = 1;
    generator_on = 1;
    wait_core_cycles(1500);
    start_cycle = cycle;
    start_count = statuses_total;
    wait_core_cycles(14000);
    per_command = real'(cycle - start_cycle) / real'(statuses_total - start_count);
    stop_generator(1);
    settle_and_check();

    $display("FIGURE cycles_per_command %0.2f", per_command);
    $display("FIGURE lookup_latency %0d", latency_max);
    if (per_command > 16.0)
      fail("Update stream", $sformatf("%0.2f cycles per command at full lookup load, more than 16", per_command));
    if (lookups_checked == 0) fail("Lookup ports", "no lookup result was checked");
  endtask

  task automatic test_idle();
    int offsets [$];
    bring_up(9'(random_range(511)));
    set_lookups(5, 0);
    install_batch(48, 1, offsets);
    settle_and_check();

    // stop all traffic for a long window
    progress("idle window");
    set_lookups(0, 0);
    wait_core_cycles(20);
    idle_snapshot = output_snapshot();
    idle_watch = 1;
    wait_core_cycles(16000);
    idle_watch = 0;

    // check that lookups are still answered
    progress("traffic after idle");
    hot = offsets;
    hot_percent = 60;
    set_lookups(7, 1);
    wait_core_cycles(400);
    hot.delete();
    settle_and_check();
  endtask

  // Leave the block without work long enough for every gate to close after a drain.
  task automatic wait_gates_closed();
    wait_core_cycles(100);
  endtask

  // Each step ends in one shared settle_and_check, because Verilator inlines
  // every call of a timed task into the run's coroutine and a long one takes
  // many minutes to compile.
  task automatic test_gating();
    int offsets [$];
    int taken [$];
    int gaps [$] = '{0, 1, 2, 3, 5, 8, 13, 20, 1000};
    logic [31:0] data;
    longint start_cycle;
    longint start_count;
    real per_command;
    bit was_reset;

    // idle window with no macro clock edge, then traffic
    test_idle();

    for (int step = 0; step < 19; step++) begin
      was_reset = 0;
      case (step)

        // look up after idle gaps, labels with different entries
        0: begin
          progress("lookups after idle gaps");
          install_batch(16, 1, offsets);
          wait_drained();
          hot = offsets;
          hot_percent = 100;
          foreach (gaps[i]) begin
            set_lookups(0, 0);
            wait_core_cycles(gaps[i]);
            set_lookups(8, 0);
            wait_core_cycles(2);
          end
          set_lookups(0, 0);
          hot.delete();
        end

        // send single commands after the same gaps, then replace enough labels to pass the free list
        1: begin
          progress("single commands after idle gaps");
          foreach (gaps[i]) begin
            wait_core_cycles(gaps[i]);
            queue_command(INSTALL, fresh_offset(0, taken), random_word(), DONE);
            wait_commands();
          end
          queue_commit();
          wait_commands();
          replace_batch(20, 1);
        end

        // send back-to-back commands on one label into a closed front end
        2: begin
          progress("back-to-back commands with one label");
          for (int round = 0; round < 4; round++) begin
            int label;
            taken.delete();
            label = fresh_offset(round % 2, taken);
            wait_gates_closed();
            queue_command(INSTALL, label, random_word(), DONE);
            queue_command(round < 2 ? INSTALL : REMOVE, label, random_word(), REJECT_REPEAT);
            wait_commands();
            if (last_transfer != previous_transfer + 1)
              fail("bench", $sformatf("the two commands on one label were transferred %0d cycles apart",
                                      last_transfer - previous_transfer));
            queue_commit();
            wait_commands();
          end
        end

        // meet a closed port with an engine request and a 7-in-8 burst right behind it
        3: begin
          progress("closed ports meeting a 7-in-8 burst");
          for (int delay = 0; delay <= 8; delay++) begin
            longint sent;
            taken.delete();
            wait_gates_closed();
            sent = transfers_total;
            queue_command(INSTALL, fresh_offset(delay % 2, taken), random_word(), DONE);
            while (transfers_total == sent) @(negedge clk_core);
            wait_core_cycles(delay);
            set_lookups(7, 1);
            wait_core_cycles(60);
            set_lookups(0, 0);
            wait_commands();
          end
          queue_commit();
        end

        // refuse MBIST while the register core is idle
        4: begin
          progress("MBIST refusal with the register core idle");
          install_batch(3, 0, offsets);
          wait_gates_closed();
          start_mbist();
          wait_core_cycles(200);
          expect_refusal();
          queue_commit();
        end

        // run MBIST with lookups on every port, then reset the core during a second run
        5, 6: begin
          int polls;
          progress(step == 5 ? "MBIST with lookups" : "core reset during MBIST");
          set_lookups(5, 0);
          model.table_reset();
          lookup_miss_mode = ANSWER;
          start_mbist();
          ready_low_required = 1;
          ready_low_reason = "MBIST";
          wait_mbist_busy();
          ready_low_required = 0;
          if (step == 6) begin
            wait_core_cycles(5000);
            pulse_core_reset(CORE_RESET_NS);
            was_reset = 1;
          end else begin
            polls = 0;
            do begin
              wait_core_cycles(1500);
              reg_read(MBIST_STATUS, data);
              polls++;
            end while (data[1] && polls < 40);
            if (data != mbist_finished_status())
              fail("MBIST", $sformatf("MBIST_STATUS read %08h after the run, expected %08h", data,
                                      mbist_finished_status()));
            wait_core_cycles(100);
          end
        end

        // leave counters and lists in a used state
        7: begin
          progress("traffic before the resets");
          set_lookups(0, 0);
          start_traffic(6);
          wait_core_cycles(800);
          stop_generator(1);
          set_lookups(0, 0);
        end

        // reset at minimum length with the gates closed: core, register, both
        8, 9, 10: begin
          progress("reset at minimum length with the gates closed");
          wait_gates_closed();
          case (step)
            8: pulse_core_reset(CORE_RESET_NS);
            9: pulse_reg_reset(REG_RESET_NS);
            default: pulse_both(CORE_RESET_NS, REG_RESET_NS, 0.0);
          endcase
          if (step == 9) reg_expect(LABEL_BASE, {12'b0, base_now, 11'b0}, "Clocks and resets");
          else was_reset = 1;
        end

        // reset the register port alone during a read, with the gates closed
        11: begin
          progress("register reset during a read with the gates closed");
          for (int offset = 0; offset < 4; offset++) begin
            wait_gates_closed();
            reg_reset_across_access(offset, 0, offset % 2);
          end
        end

        // measure the update rate with light lookup load, then with small batches at full load
        default: begin
          int rate = (step < 14) ? step - 12 : 7;
          int size = (step < 14) ? 0 : step - 13;
          set_lookups(rate, 1);
          hot_percent = 0;
          set_mix(45, 45, 10, 0, 0, 0, 0);
          if (size == 0) set_batches(48, 96, 0);
          else set_batches(size, size, 0);
          valid_ceiling = 1500;
          generator_avoid_faults = 1;
          generator_on = 1;
          wait_core_cycles(300);
          start_cycle = cycle;
          start_count = statuses_total;
          wait_core_cycles(size == 0 ? 4000 : 2000);
          per_command = real'(cycle - start_cycle) / real'(statuses_total - start_count);
          stop_generator(1);
          set_lookups(0, 0);
          if (size == 0) begin
            progress($sformatf("%0.2f cycles per command at %0d lookups in 8", per_command, rate));
            if (per_command > 16.0)
              fail("Update stream", $sformatf("%0.2f cycles per command at %0d lookups in 8, more than 16",
                                              per_command, rate));
          end else begin
            progress($sformatf("%0.2f cycles per command in batches of %0d at 7 lookups in 8", per_command, size));
          end
        end
      endcase

      // access every interface in the first cycle after a core reset
      if (was_reset) begin
        set_lookups(7, 1);
        check_reset_values();
        bring_up(9'(random_range(511)));
        offsets.delete();
        install_batch(1, 1, offsets);
        set_lookups(0, 0);
      end
      settle_and_check();
    end
    progress($sformatf("lookup latency %0d cycles", latency_max));

    // stops groups 1 to 3, so it comes last
    scan_register_read();
  endtask

  // A read of LABEL_BASE crossed by a core reset at a given cycle offset.
  task automatic core_reset_across_read(int offset_cycles, bit write);
    logic [31:0] data;
    logic [31:0] previous = {12'b0, base_now, 11'b0};
    logic [31:0] value = {12'b0, 9'(random_range(511, 1)), 11'b0};
    bit acknowledged;
    fork
      reg_access(write, LABEL_BASE, value, data, acknowledged);
      begin
        @(posedge reg_request);
        wait_core_cycles(offset_cycles);
        pulse_core_reset(CORE_RESET_NS);
      end
    join
    if (!write && acknowledged && data != previous && data != 0)
      fail("Clocks and resets", $sformatf("read across a core reset at +%0d returned %08h, expected %08h or 0",
                                          offset_cycles, data, previous));
    reg_read(LABEL_BASE, data);
    if (write && data != value && data != 0)
      fail("Clocks and resets", $sformatf("write across a core reset at +%0d left LABEL_BASE %08h", offset_cycles, data));
    if (!write && data != 0)
      fail("Clocks and resets", $sformatf("LABEL_BASE %08h after a core reset", data));

    // write again and read back, so a replay of the crossed access would show
    value = {12'b0, 9'(random_range(511, 1)), 11'b0};
    reg_write_word(LABEL_BASE, value);
    reg_expect(LABEL_BASE, value, "Clocks and resets");
    base_now = value[19:11];
  endtask

  // Reset the core with a batch open and the update stream quiet. The front end's
  // gated registers, batch_count among them, then see the reset only through the
  // branch gate, with no command to open it.
  task automatic core_reset_with_open_batch();
    int offsets [$];
    logic [31:0] data;
    progress("core reset with a batch open and the update stream idle");
    install_batch(6, 0, offsets);
    wait_core_cycles(20);
    reg_read(STATUS, data);
    if (!data[1]) fail("bench", "STATUS.BATCH_OPEN clear with six installs open");
    pulse_core_reset(CORE_RESET_NS);
    reg_read(STATUS, data);
    if (data != 0) fail("Clocks and resets", $sformatf("STATUS read %08h after a core reset with a batch open", data));
    reg_expect(RESERVED_COUNT, 0, "Clocks and resets");

    // fill a new batch from slot 0 and look its labels up
    bring_up(9'(random_range(511)));
    offsets.delete();
    install_batch(6, 1, offsets);
    watch_labels(offsets, 300);
    settle_and_check();
  endtask

  task automatic measure_access(output int cycles);
    logic [31:0] data;
    longint start = cycle;
    reg_read(STATUS, data);
    cycles = int'(cycle - start);
  endtask

  task automatic test_reset_core();
    int length;
    logic [31:0] data;
    check_reset_values();
    bring_up(9'(random_range(511)));
    first_install();
    set_lookups(4, 0);
    core_reset_with_open_batch();
    start_traffic(6);

    // reset the core alone during traffic and a register read
    for (int round = 0; round < 2; round++) begin
      wait_core_cycles(random_range(600, 300));
      progress("core reset during traffic");
      core_reset_across_read(10 + 15 * round, 0);
      reg_expect(STATUS, 0, "Clocks and resets");
      bring_up(9'(random_range(511)));
      wait_core_cycles(400);
    end

    // access every port in the first cycle after a core reset
    progress("accesses in the first cycle after a core reset");
    pulse_core_reset(CORE_RESET_NS);
    reg_read(STATUS, data);
    if (data != 0) fail("Clocks and resets", $sformatf("STATUS read %08h right after a core reset", data));
    stop_generator(0);
    bring_up(9'(random_range(511)));
    first_install();

    // assert a core reset in each cycle of a register transfer
    measure_access(length);
    progress($sformatf("core reset swept over a %0d-cycle register transfer", length));
    set_lookups(4, 0);
    for (int offset = 0; offset <= length + 6; offset++)
      core_reset_across_read(offset, offset % 2);

    // run traffic from the empty table
    bring_up(9'(random_range(511)));
    start_traffic(6);
    wait_core_cycles(2000);
    stop_generator(1);
    settle_and_check();
    reset_case_core_first_access();
  endtask

  // A register access crossed by a register reset, the request either held or dropped.
  task automatic reg_reset_across_access(int offset_cycles, bit write, bit hold);
    logic [31:0] data;
    logic [31:0] previous = {12'b0, base_now, 11'b0};
    logic [31:0] value = {12'b0, 9'(random_range(511, 1)), 11'b0};
    bit acknowledged = 0;
    int waited;
    while (reg_lock) @(negedge clk_reg);
    reg_lock = 1;
    @(negedge clk_reg);
    #1;
    reg_write = write;
    reg_address = LABEL_BASE;
    reg_write_data = value;
    reg_request = 1;

    // reset after the chosen number of clk_reg cycles
    repeat (offset_cycles) begin
      @(negedge clk_reg);
      if (reg_acknowledge && !acknowledged) begin
        acknowledged = 1;
        data = reg_read_data;
        #1;
        reg_request = 0;
      end
    end
    fork
      pulse_reg_reset(REG_RESET_NS);
      begin
        @(negedge rst_reg_n);
        if (!hold) reg_request = 0;
      end
    join

    // expect a held request to be performed once after the reset
    waited = 0;
    while (reg_request && !acknowledged && waited < REG_TIMEOUT) begin
      @(negedge clk_reg);
      waited++;
      if (reg_acknowledge) begin
        acknowledged = 1;
        data = reg_read_data;
      end
    end
    if (reg_request && !acknowledged)
      fail("Clocks and resets", "a request held through the register reset was never acknowledged");
    #1;
    reg_request = 0;
    repeat (4) @(negedge clk_reg);
    reg_lock = 0;

    // check the read data, and take either outcome of a dropped write
    if (!write && acknowledged && data != previous)
      fail("Clocks and resets", $sformatf("read across a register reset at +%0d returned %08h, expected %08h",
                                          offset_cycles, data, previous));
    reg_read(LABEL_BASE, data);
    if (write && hold && acknowledged && data != value)
      fail("Clocks and resets", $sformatf("held write across a register reset left LABEL_BASE %08h, expected %08h",
                                          data, value));
    else if (write && data != value && data != previous)
      fail("Clocks and resets", $sformatf("write across a register reset left LABEL_BASE %08h", data));
    else if (!write && data != previous)
      fail("Clocks and resets", $sformatf("LABEL_BASE %08h after a register reset, expected %08h", data, previous));
    base_now = data[19:11];
  endtask

  // A read of FREE_COUNT waits while the core is in reset, and a register reset
  // withdraws it. The front end's reset acts at the fourth clk_reg edge after
  // rst_reg_n falls, and the core's release is swept over that edge in steps of
  // 0.25 ns. A write to an unlisted address then returns the read holding
  // register in reg_read_data, which must hold the bench's last read or
  // FREE_COUNT, never another register.
  task automatic reg_reset_under_waiting_read();
    int performed = 0;
    progress("register reset withdrawing a read that waits for the core");
    for (int step = 0; step < 33; step++) begin
      logic [31:0] marker = {12'b0, 9'(random_range(511, 1)), 11'b0};
      logic [31:0] data;
      real start;
      bit acknowledged;

      // load the holding register with a marker
      set_base(marker[19:11]);
      reg_expect(LABEL_BASE, marker, "Clocks and resets");

      // hold the read in the core reset
      while (reg_lock) @(negedge clk_reg);
      reg_lock = 1;
      @(negedge clk_core);
      #(core_period / 4);
      rst_core_n = 0;
      start = $realtime;
      #5;
      reg_write = 0;
      reg_address = FREE_COUNT;
      reg_request = 1;

      // withdraw it with a register reset, and release the core near the front end's reset edge
      do @(posedge clk_reg); while ($realtime < start + 32.0);
      fork
        begin
          #1;
          rst_reg_n = 0;
          reg_request = 0;
          #(REG_RESET_NS);
          rst_reg_n = 1;
        end
        begin
          #(36.75 - 4.0 + 0.25 * step);
          rst_core_n = 1;
        end
      join
      repeat (6) @(negedge clk_reg);
      reg_lock = 0;

      // read the holding register through a write's acknowledge
      reg_access(1, 12'h064, 32'hFFFF_FFFF, data, acknowledged);
      if (data == LABELS) performed++;
      else if (data != marker)
        fail("Clocks and resets", $sformatf("core release at %0.2f ns from the register reset edge: the core performed an access that was not held (read data %08h, expected %08h or %08h)",
                                            0.25 * step - 4.0, data, marker, LABELS));
    end
    progress($sformatf("the withdrawn read was performed once in %0d of 33 phases", performed));
    bring_up(9'(random_range(511)));
  endtask

  // A write of LABEL_BASE raised under the register reset and dropped after a
  // given number of clk_reg edges from the release. The front end takes a
  // request only once rst_reg_n has been high for 3 edges, so the first edge
  // that can take it is the fourth, and a request dropped before that edge is
  // never performed or acknowledged.
  task automatic reg_reset_withdrawn_request();
    progress("register writes raised under a register reset and dropped before the fourth edge");
    for (int edges = 0; edges <= 3; edges++) begin
      logic [31:0] previous = {12'b0, base_now, 11'b0};
      logic [31:0] value = previous ^ {12'b0, 9'(random_range(511, 1)), 11'b0};
      bit acknowledged = 0;
      while (reg_lock) @(negedge clk_reg);
      reg_lock = 1;

      // raise the request once the reset has acted
      @(negedge clk_reg);
      #2;
      rst_reg_n = 0;
      repeat (4) @(negedge clk_reg);
      #1;
      reg_write = 1;
      reg_address = LABEL_BASE;
      reg_write_data = value;
      reg_request = 1;
      @(negedge clk_reg);
      #2;
      rst_reg_n = 1;

      // drop it after the chosen number of rising edges, then watch the acknowledge
      repeat (edges) @(posedge clk_reg);
      #1;
      reg_request = 0;
      repeat (20) begin
        @(negedge clk_reg);
        if (reg_acknowledge) acknowledged = 1;
      end
      reg_lock = 0;
      if (acknowledged)
        fail("Clocks and resets", $sformatf("a write dropped %0d clk_reg edges after the register reset was acknowledged",
                                            edges));
      reg_expect(LABEL_BASE, previous, "Clocks and resets");
    end
  endtask

  task automatic test_reset_reg();
    logic [31:0] data;
    int length;
    bring_up(9'(random_range(511)));
    start_traffic(6);

    // reset the register port alone during traffic and a held read
    for (int round = 0; round < 3; round++) begin
      logic [31:0] expected = {12'b0, base_now, 11'b0};
      bit acknowledged;
      wait_core_cycles(random_range(500, 200));
      progress("register reset during traffic");
      fork
        reg_access(0, LABEL_BASE, 0, data, acknowledged);
        begin
          @(posedge reg_request);
          repeat (round + 1) @(negedge clk_reg);
          pulse_reg_reset(REG_RESET_NS);
        end
      join
      if (data != expected)
        fail("Clocks and resets", $sformatf("held read across a register reset returned %08h, expected %08h",
                                            data, expected));

      reg_expect(LABEL_BASE, expected, "Clocks and resets");
    end

    // raise a request in the first clk_reg cycle after the reset ends
    progress("access in the first cycle after a register reset");
    pulse_reg_reset(REG_RESET_NS);
    reg_expect(LABEL_BASE, {12'b0, base_now, 11'b0}, "Clocks and resets");

    // assert a register reset in each clk_reg cycle of a transfer, with the update stream quiet
    stop_generator(1);
    set_lookups(5, 0);
    measure_access(length);
    length = (length + 9) / 10;
    progress($sformatf("register reset swept over a %0d-cycle transfer", length));
    for (int offset = 0; offset <= length + 1; offset++)
      for (int variant = 0; variant < 4; variant++)
        reg_reset_across_access(offset, variant[0], variant[1]);

    reg_reset_under_waiting_read();
    reg_reset_withdrawn_request();

    // run traffic and check the counters after the sweep
    start_traffic(6);
    wait_core_cycles(1500);
    stop_generator(1);
    settle_and_check();
    reset_case_reg_first_access();
  endtask

  task automatic test_reset_both();
    logic [31:0] data;
    check_reset_values();
    check_register_map();
    bring_up(9'(random_range(511)));
    start_traffic(6);

    // reset both together, then overlapping in both orders, at minimum length
    for (int round = 0; round < 3; round++) begin
      real delay = (round == 0) ? 0.0 : (round == 1) ? 23.0 : -23.0;
      logic [31:0] previous = {12'b0, base_now, 11'b0};
      bit acknowledged;
      wait_core_cycles(random_range(500, 200));
      progress($sformatf("both resets, register reset offset %0.0f ns", delay));
      fork
        reg_access(0, LABEL_BASE, 0, data, acknowledged);
        begin
          @(posedge reg_request);
          repeat (2) @(negedge clk_reg);
          pulse_both(CORE_RESET_NS, REG_RESET_NS, delay);
        end
      join
      if (acknowledged && data != previous && data != 0)
        fail("Clocks and resets", $sformatf("read across both resets returned %08h, expected %08h or 0", data, previous));

      // access the registers in the first cycle after both resets end
      reg_read(STATUS, data);
      if (data[31:1] != 0) fail("Clocks and resets", $sformatf("STATUS read %08h after both resets", data));
      reg_expect(LABEL_BASE, 0, "Clocks and resets");
      bring_up(9'(random_range(511)));
      wait_core_cycles(300);
    end

    // assert both resets in each clk_reg cycle of a read
    stop_generator(0);
    progress("both resets swept over a register read");
    for (int offset = 0; offset < 9; offset++) begin
      bit acknowledged;
      logic [31:0] previous;
      reg_read(STATUS, previous);
      fork
        reg_access(0, STATUS, 0, data, acknowledged);
        begin
          @(posedge reg_request);
          repeat (offset) @(negedge clk_reg);
          pulse_both(CORE_RESET_NS, REG_RESET_NS, 0.0);
        end
      join
      if (acknowledged && data != previous && data[31:1] != 0)
        fail("Clocks and resets", $sformatf("STATUS read %08h across both resets, expected %08h or 0", data, previous));
    end

    bring_up(9'(random_range(511)));
    first_install();
    start_traffic(6);
    wait_core_cycles(1500);
    stop_generator(1);
    settle_and_check();
  endtask

  // ECC_INJECT written while the update stream is quiet.
  task automatic inject(logic [31:0] value);
    reg_write_word(ECC_INJECT, value);
    model.arm(value);
    reg_expect(ECC_INJECT, value & 32'h0001_03FF, "Register map");
  endtask

  task automatic watch_labels(int offsets [$], int cycles);
    hot = offsets;
    hot_percent = 70;
    wait_core_cycles(cycles);
    hot.delete();
  endtask

  task automatic test_ecc();
    int anchors [$];
    int spare [$];
    int label_one;
    int label_two;
    int label_three;
    int label_four;
    int taken [$];
    int one [$];
    int corrected_before [PORTS];
    int uncorrectable_before [PORTS];
    logic [31:0] every_copy [4] = '{32'h0000_000F, 32'h0001_000E, 32'h0000_00F0, 32'h0001_00F0};
    bring_up(9'(random_range(511)));
    set_lookups(4, 0);
    install_batch(40, 1, anchors);
    settle_and_check();

    // inject double errors into index copy 0 and the first free-list word
    progress("index copy 0 uncorrectable");
    inject(32'h0001_0101);
    taken = anchors;
    label_one = fresh_offset(0, taken);
    queue_command(INSTALL, label_one, random_word(), DONE);
    for (int i = 1; i <= 8; i++) queue_command(INSTALL, anchors[i], random_word(), DONE);
    queue_commit();
    settle_and_check();
    reg_expect(ECC_INJECT, 32'h0001_0000, "Register map");
    one.push_back(label_one);
    watch_labels(one, 600);
    check_counters();
    if (seen_uncorrectable[0] == 0) fail("bench", "no uncorrectable lookup on port 0");
    queue_command(INSTALL, label_one, random_word(), DONE);
    queue_commit();
    wait_commands();
    watch_labels(one, 200);

    // inject a single error into index copy 1
    progress("index copy 1 correctable");
    inject(32'h0000_0002);
    label_two = fresh_offset(0, taken);
    queue_command(INSTALL, label_two, random_word(), DONE);
    queue_commit();
    wait_commands();
    one = {label_two};
    watch_labels(one, 400);
    if (seen_corrected[1] == 0) fail("bench", "no corrected lookup on port 1");

    // corrupt every index copy, so later commands on the label are rejected
    progress("every index copy uncorrectable");
    inject(32'h0001_000F);
    label_three = fresh_offset(0, taken);
    queue_command(INSTALL, label_three, random_word(), DONE);
    queue_commit();
    wait_commands();
    one = {label_three};
    watch_labels(one, 300);

    // Send the label again in each of the four slots, one at a time. The read
    // retries start on the port of the slot, so the last retry lands on every
    // port in turn.
    for (int slot = 0; slot < PORTS; slot++) begin
      if (slot % 2 == 0) queue_command(REMOVE, label_three, 0, REJECT_ECC);
      else queue_command(INSTALL, label_three, random_word(), REJECT_ECC);
      wait_commands();
    end
    queue_commit();
    settle_and_check();

    // inject a single error into pool copy 2 and a double error into pool copy 3
    progress("pool copies");
    inject(32'h0000_0040);
    label_four = fresh_offset(0, taken);
    queue_command(INSTALL, label_four, random_word(), DONE);
    queue_commit();
    wait_commands();
    inject(32'h0001_0080);
    queue_command(INSTALL, anchors[20], random_word(), DONE);
    queue_commit();
    wait_commands();
    one = {label_four, anchors[20]};
    watch_labels(one, 600);
    settle_and_check();

    // inject single and double errors into every copy
    progress("single and double errors on every copy");
    set_lookups(5, 0);
    one.delete();
    foreach (every_copy[i]) begin
      int offset = fresh_offset(0, taken);
      inject(every_copy[i]);
      queue_command(INSTALL, offset, random_word(), DONE);
      queue_commit();
      wait_commands();
      one.push_back(offset);
    end
    for (int port = 0; port < PORTS; port++) begin
      corrected_before[port] = seen_corrected[port];
      uncorrectable_before[port] = seen_uncorrectable[port];
    end
    watch_labels(one, 800);
    for (int port = 0; port < PORTS; port++)
      if (seen_corrected[port] == corrected_before[port] || seen_uncorrectable[port] == uncorrectable_before[port])
        fail("bench", $sformatf("port %0d saw %0d corrected and %0d uncorrectable lookups of the injected labels",
                                port, seen_corrected[port] - corrected_before[port],
                                seen_uncorrectable[port] - uncorrectable_before[port]));
    set_lookups(4, 0);
    settle_and_check();

    // inject into retire records, single then double
    progress("retire list");
    inject(32'h0000_0200);
    queue_command(INSTALL, anchors[21], random_word(), DONE);
    queue_commit();
    settle_and_check();
    reg_expect(ECC_INJECT, 0, "Register map");
    inject(32'h0001_0200);
    queue_command(REMOVE, anchors[22], 0, DONE);
    queue_commit();
    settle_and_check();
    reg_expect(ECC_INJECT, 32'h0001_0000, "Register map");
    if (model.lost != 1) fail("bench", $sformatf("retire injection lost %0d records, meant 1", model.lost));

    // Arm a single retire injection, then send a batch of new labels with one
    // replacement at its end, a different count each round. The new labels
    // keep the allocator busy and retire nothing, so the replacement's record
    // is the first retire write and must take the injection.
    progress("retire injection behind new installs");
    for (int round = 0; round < 6; round++) begin
      inject(32'h0000_0200);
      for (int i = 0; i < round; i++) queue_command(INSTALL, fresh_offset(0, taken), random_word(), DONE);
      queue_command(INSTALL, anchors[23 + round], random_word(), DONE);
      queue_commit();
      wait_commands();
      reg_expect(ECC_INJECT, 0, "Register map");
    end

    // replace labels until the fresh pointers run out and the double free-list record is read
    progress("free list");
    set_lookups(2, 0);
    install_batch(128, 1, spare);
    for (int round = 0; round < 24 && model.lost < 2; round++) replace_batch(BATCH_LIMIT, 1);
    replace_batch(BATCH_LIMIT, 1);
    settle_and_check();
    if (model.lost != 2) fail("bench", $sformatf("free-list injection lost %0d records in total, meant 2", model.lost));

    // clear the counters with a write
    reg_write_word(LOST_COUNT, 0);
    lost_cleared = model.lost;
    reg_expect(LOST_COUNT, 0, "Register map");
    set_lookups(0, 0);
    wait_core_cycles(20);
    clear_counters();
    check_counters();
  endtask

  // CONTROL with MBIST_START, keeping the slice enabled.
  task automatic start_mbist();
    reg_write_word(CONTROL, 32'h3);
  endtask

  // A start that must be refused: poll until REFUSED, with the table untouched.
  task automatic expect_refusal();
    logic [31:0] data;
    int polls = 0;
    bit busy_seen = 0;
    do begin
      reg_read(MBIST_STATUS, data);
      busy_seen |= data[1];
      polls++;
    end while (!data[2] && !data[0] && polls < 40);
    if (data != 32'h4)
      fail("MBIST", $sformatf("MBIST_STATUS read %08h after a start that must be refused, expected 00000004", data));
    if (busy_seen) progress("MBIST_STATUS.BUSY was set while the start waited to be refused");
  endtask

  // Poll until MBIST_STATUS.BUSY rises, then settle the emptied table in the model.
  task automatic wait_mbist_busy();
    logic [31:0] data;
    int polls = 0;
    do begin
      reg_read(MBIST_STATUS, data);
      polls++;
    end while (!data[1] && polls < 20);
    if (!data[1]) fail("MBIST", "MBIST_STATUS.BUSY never rose");
    model.settle_latest();
  endtask

  task automatic test_mbist();
    int offsets [$];
    int taken [$];
    int stream;
    logic [31:0] data;
    logic [7:0] generation;
    longint last_busy_raise;
    int polls;
    bring_up(9'(random_range(511)));
    set_lookups(5, 0);
    install_batch(64, 1, offsets);
    settle_and_check();

    // start MBIST with a batch open
    progress("MBIST start with a batch open");
    install_batch(4, 0, offsets);
    start_mbist();
    expect_refusal();
    queue_commit();
    wait_commands();
    watch_labels(offsets, 300);
    settle_and_check();

    // start MBIST during an install stream
    progress("MBIST start with commands in flight");
    set_mix(100, 0, 0, 0, 0, 0, 0);
    set_batches(120, 120, 0);
    valid_ceiling = 1500;
    generator_on = 1;
    wait_core_cycles(3);
    start_mbist();
    expect_refusal();
    stop_generator(1);
    settle_and_check();

    // run MBIST from idle, with a command waiting throughout
    progress("MBIST run");
    generation = 8'(model.generation);
    stream = model.pick_offset(0, 1);
    check_pool_cell_unused();
    model.table_reset();
    lookup_miss_mode = ANSWER;
    start_mbist();
    ready_low_required = 1;
    ready_low_reason = "MBIST";
    queue_command(INSTALL, stream, random_word(), DONE);
    wait_mbist_busy();
    reg_read(STATUS, data);
    if (data[31:1] != {15'b0, generation, 4'b0, 3'b100})
      fail("MBIST", $sformatf("STATUS read %08h during MBIST", data));

    // poll to the end, allowing update_ready only after the last busy read
    ready_low_required = 0;
    ready_watch = 1;
    ready_first_high = -1;
    last_busy_raise = cycle;
    polls = 0;
    do begin
      longint raise;
      wait_core_cycles(1500);
      raise = cycle;
      reg_read(MBIST_STATUS, data);
      if (data[1]) last_busy_raise = raise;
      polls++;
    end while (data[1] && polls < 40);
    if (data[1]) fail("MBIST", "MBIST_STATUS.BUSY still set after 60000 cycles");
    if (data != mbist_finished_status())
      fail("MBIST", $sformatf("MBIST_STATUS read %08h after the run, expected %08h", data, mbist_finished_status()));
    wait_commands();
    ready_watch = 0;
    if (ready_first_high >= 0 && ready_first_high < last_busy_raise)
      fail("MBIST", $sformatf("update_ready high at cycle %0d while MBIST_STATUS.BUSY still read 1 at cycle %0d",
                              ready_first_high, last_busy_raise));
    progress($sformatf("MBIST took %0d polls", polls));

    // check the empty table and the kept generation
    set_lookups(6, 0);
    wait_core_cycles(200);
    settle_and_check();
    if (model.generation % 256 != generation) fail("bench", "generation moved across MBIST");

    // run each port at full rate in turn after the sweep
    for (int port = 1; port < PORTS; port++) begin
      full_rate_port(port, 2, 0);
      lookup_rate[port] = 6;
      queue_commit();
      wait_commands();
    end

    // run traffic from the empty table
    start_traffic(6);
    wait_core_cycles(2500);
    stop_generator(1);
    settle_and_check();
    mbist_during_drain();
    mbist_keeps_injection();
  endtask

  task automatic test_limits();
    int offsets [$];
    int taken [$];
    int absent;
    int removed [$];
    int total;
    bring_up(9'(random_range(510, 1)));
    set_lookups(3, 0);
    first_install();
    check_register_map();
    set_base(9'(random_range(510, 1)));

    // send arrival rejects
    progress("arrival and late rejects");
    taken.push_back(model.pick_offset(1, 1));
    queue_label(INSTALL, {base_now ^ 9'h1, 11'(random_word())}, REJECT_RANGE);
    queue_label(REMOVE, {base_now ^ 9'h100, 11'(random_word())}, REJECT_RANGE);
    queue_label(RESERVED, {base_now, 11'(random_word())}, REJECT_OPCODE);
    absent = fresh_offset(0, taken);
    queue_command(REMOVE, absent, 0, REJECT_ABSENT);
    begin
      int twice = fresh_offset(0, taken);
      queue_command(INSTALL, twice, random_word(), DONE);
      queue_command(INSTALL, twice, random_word(), REJECT_REPEAT);
      queue_command(REMOVE, twice, 0, REJECT_REPEAT);
    end
    wait_commands();

    // send a late-rejected label again in the same batch
    queue_command(INSTALL, absent, random_word(), DONE);
    queue_commit();
    settle_and_check();

    // Remove one absent label in every slot, each after the previous reject, so
    // that every CAM slot must be released before the next arrival check.
    progress("late reject and resend in every slot");
    absent = fresh_offset(0, taken);
    for (int slot = 0; slot < BATCH_LIMIT; slot++) begin
      queue_command(REMOVE, absent, 0, REJECT_ABSENT);
      wait_commands();
    end
    queue_commit();
    settle_and_check();

    // overfill a batch past the CAM depth
    progress("batch of limit plus one");
    taken.delete();
    for (int i = 0; i < BATCH_LIMIT; i++) begin
      if (i % 50 == 7) queue_command(REMOVE, fresh_offset(0, taken), 0, REJECT_ABSENT);
      else queue_command(INSTALL, fresh_offset(0, taken), random_word(), DONE);
      if (i % 60 == 3) queue_label(RESERVED, 20'(random_word()), REJECT_OPCODE);
    end
    queue_command(INSTALL, fresh_offset(0, taken), random_word(), REJECT_BATCH_FULL);
    queue_commit();
    settle_and_check();

    // fill the table to the cap
    progress("fill to the cap");
    while (model.pending_valid < TABLE_CAP) begin
      int count = TABLE_CAP - model.pending_valid;
      install_batch(count > BATCH_LIMIT ? BATCH_LIMIT : count, 1, offsets);
    end
    settle_and_check();

    // send new labels, removes and replacements at the cap
    progress("batch at the cap");
    taken.delete();
    queue_command(INSTALL, fresh_offset(0, taken), random_word(), REJECT_TABLE_FULL);
    for (int i = 0; i < 8; i++) begin
      int offset = fresh_offset(1, taken);
      removed.push_back(offset);
      queue_command(REMOVE, offset, 0, DONE);
    end
    for (int i = 0; i < 8; i++) queue_command(INSTALL, fresh_offset(0, taken), random_word(), DONE);
    queue_command(INSTALL, fresh_offset(0, taken), random_word(), REJECT_TABLE_FULL);
    for (int i = 0; i < 8; i++) queue_command(INSTALL, fresh_offset(1, taken), random_word(), DONE);
    queue_commit();
    settle_and_check();

    // remove more labels and re-install the removed ones
    taken = removed;
    for (int i = 0; i < 8; i++) queue_command(REMOVE, fresh_offset(1, taken), 0, DONE);
    foreach (removed[i]) queue_command(INSTALL, removed[i], random_word(), DONE);
    queue_command(INSTALL, fresh_offset(0, taken), random_word(), REJECT_TABLE_FULL);
    queue_commit();
    settle_and_check();

    // replace a full batch at the cap, with a double free-list record armed
    progress("128 replacements at the cap");
    if (model.free_written % 8 != 0) fail("bench", "free list not aligned to a word before the injection");
    set_lookups(5, 0);
    inject(32'h0001_0100);
    replace_batch(BATCH_LIMIT, 1);
    settle_and_check();

    // replace again, so the lost record leaves one install without an entry
    progress("replacements after a lost free-list record");
    taken.delete();
    total = LABELS - TABLE_CAP - 1;
    for (int i = 0; i < BATCH_LIMIT; i++)
      queue_command(INSTALL, fresh_offset(1, taken), random_word(), (i < total) ? DONE : REJECT_NO_ENTRY);
    queue_commit();
    settle_and_check();
    reg_expect(FREE_COUNT, total, "Counters");
    reg_expect(VALID_COUNT, TABLE_CAP, "Counters");
    reserved_labels();
  endtask

  // Installs of the reserved labels 0 to 15 get REJECT_RANGE. Removes keep the base check alone, so
  // that an entry moved onto a reserved label by a write of LABEL_BASE can still be removed.
  task automatic reserved_labels();
    int taken [$];
    int moved [$];
    int installs_refused = 0;
    int removes_refused = 0;
    longint held_before;
    logic [31:0] range_count;

    // start from an empty table at base 0
    progress("reserved labels: core reset to base 0");
    set_lookups(0, 0);
    wait_commands();
    wait_core_cycles(12);
    pulse_core_reset(CORE_RESET_NS);
    bring_up(0);
    set_lookups(3, 0);
    exact_codes = 1;
    reg_read(REJECT_2, range_count);

    // installs and removes at base 0, with labels 16 to 1024 setting one bit of label[10:4] each
    progress("reserved labels: labels 0 to 16 at base 0");
    queue_label(INSTALL, 20'd0, REJECT_RANGE);
    queue_label(INSTALL, 20'd15, REJECT_RANGE);
    queue_label(INSTALL, 20'(random_range(14, 1)), REJECT_RANGE);
    installs_refused += 3;
    for (int k = 4; k < 11; k++) queue_label(INSTALL, 20'(1) << k, DONE);
    queue_label(REMOVE, 20'd0, REJECT_ABSENT);
    queue_label(REMOVE, 20'd15, REJECT_ABSENT);
    queue_label(RESERVED, 20'd0, REJECT_OPCODE);
    queue_label(COMMIT, 20'd0, COMMITTED);
    wait_commands();
    reg_expect(REJECT_2, range_count + installs_refused, "Register map");
    for (int offset = 0; offset < RESERVED_LABELS; offset++) taken.push_back(offset);
    for (int k = 4; k < 11; k++) taken.push_back(1 << k);
    watch_labels(taken, 60);

    // remove label 16, then look up each of 0 to 16 on every port
    queue_label(REMOVE, 20'd16, DONE);
    queue_commit();
    wait_commands();
    set_lookups(7, 1);
    hot_percent = 100;
    for (int offset = 0; offset <= RESERVED_LABELS; offset++) begin
      hot.delete();
      hot.push_back(offset);
      wait_core_cycles(3);
    end
    hot.delete();
    set_lookups(3, 0);

    // a full batch: range comes before batch full, for installs only
    progress("reserved labels: install against a full batch");
    taken.delete();
    for (int i = 0; i < BATCH_LIMIT; i++) queue_command(INSTALL, fresh_offset(0, taken), random_word(), DONE);
    queue_label(INSTALL, 20'(random_range(15)), REJECT_RANGE);
    installs_refused++;
    queue_label(REMOVE, 20'(random_range(15)), REJECT_BATCH_FULL);
    queue_command(INSTALL, fresh_offset(0, taken), random_word(), REJECT_BATCH_FULL);
    queue_commit();
    wait_commands();

    // a reserved install on the beat after each commit
    progress("reserved labels: install right behind a commit");
    held_before = held_transfers;
    for (int round = 0; round < 4; round++) begin
      queue_command(INSTALL, fresh_offset(0, taken), random_word(), DONE);
      queue_commit();
      queue_label(INSTALL, 20'(random_range(15)), REJECT_RANGE);
      installs_refused++;
    end
    queue_commit();
    wait_commands();
    progress($sformatf("reserved labels: %0d of 4 transferred before their commit's status",
                       held_transfers - held_before));
    if (held_transfers - held_before < 4)
      fail("bench", "a reserved install was transferred after its commit's status, not behind the commit");

    // labels below 16 at base 1 are out of its range, and label 2053 is its offset 5
    progress("reserved labels: entry moved onto label 5 by a write of LABEL_BASE");
    moved.push_back(5);
    set_base(1);
    queue_label(INSTALL, 20'(random_range(15)), REJECT_RANGE);
    installs_refused++;
    queue_label(REMOVE, 20'(random_range(15)), REJECT_RANGE);
    removes_refused++;
    queue_label(INSTALL, {9'd1, 11'(moved[0])}, DONE);
    queue_commit();
    wait_commands();

    // at base 0 the entry answers as label 5: it can be removed, not replaced
    set_base(0);
    watch_labels(moved, 40);
    queue_label(INSTALL, 20'(moved[0]), REJECT_RANGE);
    installs_refused++;
    queue_label(REMOVE, 20'(moved[0]), DONE);
    queue_commit();
    wait_commands();
    watch_labels(moved, 40);

    // REJECT_2 counts every refusal and nothing else
    progress($sformatf("reserved labels: %0d installs and %0d removes refused", installs_refused, removes_refused));
    reg_expect(REJECT_2, range_count + installs_refused + removes_refused, "Register map");
    if (wanted_codes.num() > 0) fail("bench", $sformatf("%0d directed commands without a status", wanted_codes.num()));
    exact_codes = 0;
    settle_and_check();
  endtask

  task automatic test_commit();
    int offsets [$];
    int taken [$];
    int label;
    logic [31:0] data;
    bring_up(9'(random_range(511)));
    set_lookups(7, 1);
    install_batch(64, 1, offsets);

    // look up the labels that each commit changes
    progress("lookups around commits");
    for (int round = 0; round < 4; round++) begin
      int changed [$];
      taken.delete();
      for (int i = 0; i < 24; i++) begin
        int offset = fresh_offset(round % 2, taken);
        changed.push_back(offset);
        queue_command(round == 3 && i % 3 == 0 ? REMOVE : INSTALL, offset, random_word(), DONE);
      end
      hot = changed;
      hot_percent = 80;
      wait_commands();
      wait_core_cycles(40);
      queue_commit();
      wait_commands();
      wait_core_cycles(40);
      hot.delete();
    end

    // send back-to-back commits behind a batch that starts a drain
    progress("back-to-back and empty commits within a drain");
    taken.delete();
    for (int i = 0; i < 32; i++) queue_command(INSTALL, fresh_offset(1, taken), random_word(), DONE);
    queue_commit();
    queue_commit();
    queue_commit();
    wait_commands();
    reg_read(STATUS, data);
    if (data[15:8] != 8'(model.generation))
      fail("Register map", $sformatf("STATUS.GENERATION %0d, expected %0d", data[15:8], model.generation % 256));

    // send a command right after a commit, on consecutive beats
    progress("command right after a commit");
    for (int round = 0; round < 4; round++) begin
      taken.delete();
      label = fresh_offset(round % 2, taken);
      queue_command(INSTALL, label, random_word(), DONE);
      queue_commit();
      queue_command(round < 2 ? INSTALL : REMOVE, label, random_word(), DONE);
      queue_commit();
      hot.delete();
      hot.push_back(label);
      hot_percent = 50;
      wait_commands();
    end
    hot.delete();
    settle_and_check();

    // send empty commits at full lookup load, past a generation wrap
    progress("300 empty commits");
    for (int i = 0; i < 300; i++) queue_commit();
    wait_commands();
    settle_and_check();
    progress($sformatf("closest COMMITTED statuses %0d cycles apart", committed_spacing_min));
    held_acknowledge();
    front_end_rate();
    settle_and_check();

    // mix batches with frequent commits
    progress("mixed batches");
    set_mix(40, 40, 10, 4, 3, 2, 1);
    set_batches(0, 24, 20);
    valid_ceiling = 1200;
    generator_avoid_faults = 1;
    generator_on = 1;
    wait_core_cycles(3000);
    stop_generator(1);
    settle_and_check();
  endtask

  // Arm a single free-list injection against the flush of a batch of eight
  // retired records, the commit one core cycle later in each round. The
  // injection must land on the first flush after the register write, so
  // ECC_INJECT[8] reads 0 after this drain if the write came first, or after
  // the next flush if not. The sweep must see both, so that it crossed the flush.
  task automatic free_injection_across_flush();
    int offsets [$];
    int first = 0;
    int later = 0;
    logic [31:0] data;
    progress($sformatf("free-list injection armed across a flush, %0d phases", FLUSH_PHASES));
    install_batch(8, 1, offsets);
    for (int phase = 0; phase < FLUSH_PHASES; phase++) begin
      replace_batch(8, 0);
      @(negedge clk_reg);
      fork
        begin
          wait_core_cycles(phase);
          queue_commit();
        end
        begin
          repeat (FLUSH_LEAD) @(negedge clk_reg);
          reg_write_word(ECC_INJECT, 32'h0000_0100);
        end
      join
      wait_commands();
      wait_drained();
      reg_read(ECC_INJECT, data);
      if (!data[8]) begin
        first++;
        continue;
      end
      later++;
      replace_batch(8, 1);
      wait_drained();
      reg_read(ECC_INJECT, data);
      if (data[8]) begin
        fail("Register map", $sformatf("ECC_INJECT[8] still set after two flushes, armed at phase %0d", phase));
        reg_write_word(ECC_INJECT, 0);
      end
    end
    progress($sformatf("the flush took the injection in %0d phases and the next flush in %0d", first, later));
    if (first == 0 || later == 0) fail("bench", "the injection sweep did not cross the flush");
  endtask

  bit done_forbidden = 0;

  always @(negedge clk_core)
    if (done_forbidden && update_status_valid && update_status[15:12] == 4'(DONE))
      fail("Update stream", $sformatf("DONE for tag %0d while a port looked up in every cycle", update_status[7:0]));

  // A port that looks up in every cycle leaves the engine no slot, so no
  // command can reach that port's copy of the table. No DONE may be given
  // until the port slows down, which the caller does.
  task automatic full_rate_port(int port, int count, bit replace);
    int taken [$];
    progress($sformatf("port %0d at full rate", port));
    wait_commands();
    lookup_rate[port] = 8;
    for (int i = 0; i < count; i++) queue_command(INSTALL, fresh_offset(replace, taken), random_word(), DONE);
    wait_core_cycles(4);
    done_forbidden = 1;
    wait_core_cycles(396);
    done_forbidden = 0;
  endtask

  task automatic test_collisions();
    int offsets [$];
    int taken [$];
    int open_labels [$];
    int candidates;
    logic [31:0] data;
    string text;
    bring_up(9'(random_range(511)));
    set_lookups(6, 0);
    install_batch(64, 1, offsets);
    settle_and_check();

    // look up labels with an open install, replacement or remove
    progress("lookups during an open batch");
    taken.delete();
    for (int i = 0; i < 4; i++) begin
      int fresh = fresh_offset(0, taken);
      int valid = fresh_offset(1, taken);
      int gone = fresh_offset(1, taken);
      open_labels.push_back(fresh);
      open_labels.push_back(valid);
      open_labels.push_back(gone);
      queue_command(INSTALL, fresh, random_word(), DONE);
      queue_command(INSTALL, valid, random_word(), DONE);
      queue_command(REMOVE, gone, 0, DONE);
    end
    wait_commands();
    watch_labels(open_labels, 500);
    queue_commit();
    wait_commands();
    watch_labels(open_labels, 100);

    // write LABEL_BASE while removes of absent labels arrive
    progress("LABEL_BASE against traffic");
    queue_command(INSTALL, model.pick_offset(0, 1), random_word(), DONE);
    wait_commands();
    set_mix(0, 0, 0, 100, 0, 0, 0);
    set_batches(60, 60, 0);
    update_gap_percent = 50;
    generator_on = 1;
    wait_core_cycles(20);
    set_base(base_now ^ 9'(random_range(511, 1)));
    wait_core_cycles(20);
    generator_on = 0;
    withdraw = 1;
    wait_core_cycles(2);
    update_gap_percent = 0;
    queue_command(INSTALL, model.pick_offset(0, 1), random_word(), DONE);
    queue_label(INSTALL, {base_now ^ 9'h40, 11'(model.pick_offset(0, 1))}, REJECT_RANGE);
    queue_commit();
    settle_and_check();

    // clear SLICE_ENABLE with a batch open and commands arriving
    progress("slice disabled with a batch open");
    start_traffic(6);
    set_batches(100, 120, 0);
    wait_core_cycles(300);
    set_slice(0);
    wait_core_cycles(300);
    set_slice(1);
    wait_core_cycles(300);
    stop_generator(1);
    settle_and_check();

    // arm an index injection while installs are queued
    progress("ECC injection with writes in flight");
    set_mix(70, 30, 0, 0, 0, 0, 0);
    set_batches(30, 30, 0);
    generator_avoid_faults = 1;
    generator_on = 1;
    wait_core_cycles(60);
    model.open_unknown_injection(2);
    reg_write_word(ECC_INJECT, 32'h0000_0004);
    model.close_unknown_injection();
    wait_core_cycles(60);
    stop_generator(1);
    settle_and_check();
    candidates = model.unknown_offsets.size();
    for (int port = 0; port < PORTS; port++) lookup_rate[port] = (port == 2) ? 7 : 0;
    watch_labels(model.unknown_offsets, 60 + 12 * candidates);
    text = model.unknown_result();
    if (text != "") fail("Rules for requests that meet", $sformatf("ECC injection: %s", text));
    reg_expect(ECC_INJECT, 0, "Register map");

    // read a counter while it counts
    progress("counter read while counting");
    if (model.unknown_single.size() > 0) begin
      int previous = seen_corrected[2];
      hot.delete();
      hot.push_back(model.unknown_single[0]);
      hot_percent = 100;
      wait_core_cycles(20);
      previous = seen_corrected[2];
      reg_read(CORRECTED_0 + 12'h8, data);
      if (int'(data) < previous || int'(data) > seen_corrected[2])
        fail("Rules for requests that meet", $sformatf("CORRECTED_2 read %0d while counting, the bench saw %0d to %0d",
                                                      data, previous, seen_corrected[2]));
      hot.delete();
      hot_percent = 0;
    end

    // run one port at every cycle, which stalls updates
    set_lookups(6, 0);
    full_rate_port(1, 6, 1);
    lookup_rate[1] = 7;
    queue_commit();
    settle_and_check();
    free_injection_across_flush();

    // clear the counters with a write
    set_lookups(0, 0);
    wait_core_cycles(20);
    clear_counters();
    check_counters();
  endtask

  task automatic test_random();
    int steps = 0;
    bring_up(9'(random_range(511)));
    while (steps < 14) begin
      int choice = random_range(99);
      steps++;
      if (choice < 45) begin
        int rate = random_range(7, 1);
        progress($sformatf("traffic, lookup rate %0d", rate));
        start_traffic(rate);
        for (int port = 0; port < PORTS; port++) lookup_rate[port] = random_range(7);
        set_mix(random_range(60, 10), random_range(60, 10), random_range(20), random_range(10),
                random_range(8), random_range(6), random_range(4));
        set_batches(random_range(4), random_range(120, 8), random_range(20));
        update_gap_percent = random_range(40);
        wait_core_cycles(random_range(1500, 500));
        stop_generator(random_range(3) != 0);
        update_gap_percent = 0;
      end else if (choice < 55) begin
        progress("settle and check");
        settle_and_check();
      end else if (choice < 62) begin
        progress("new label base");
        wait_commands();
        set_base(9'(random_range(511)));
      end else if (choice < 70) begin
        progress("slice toggled during traffic");
        start_traffic(5);
        wait_core_cycles(random_range(300, 50));
        set_slice(0);
        wait_core_cycles(random_range(200, 20));
        set_slice(1);
        wait_core_cycles(200);
        stop_generator(1);
      end else if (choice < 78) begin
        int port = random_range(3);
        progress($sformatf("single-bit index injection on copy %0d", port));
        stop_generator(1);
        inject(32'(1) << port);
        queue_command(INSTALL, model.pick_offset(random_range(1), 1), random_word(), DONE);
        queue_commit();
        wait_commands();
        reg_expect(ECC_INJECT, 0, "Register map");
      end else if (choice < 86) begin
        progress("core reset during traffic");
        start_traffic(6);
        wait_core_cycles(random_range(400, 50));
        pulse_core_reset(CORE_RESET_NS + random_range(20));
        bring_up(9'(random_range(511)));
        wait_core_cycles(300);
        stop_generator(1);
      end else if (choice < 93) begin
        logic [31:0] data;
        bit acknowledged;
        progress("register reset during traffic");
        start_traffic(6);
        wait_core_cycles(random_range(300, 50));
        fork
          reg_access(0, LABEL_BASE, 0, data, acknowledged);
          begin
            @(posedge reg_request);
            repeat (random_range(5)) @(negedge clk_reg);
            pulse_reg_reset(REG_RESET_NS);
          end
        join
        if (data != {12'b0, base_now, 11'b0})
          fail("Clocks and resets", $sformatf("held read across a register reset returned %08h", data));
        wait_core_cycles(200);
        stop_generator(1);
      end else begin
        progress("counter reads during traffic");
        start_traffic(7);
        wait_core_cycles(100);
        check_counters();
        stop_generator(1);
      end
    end
    settle_and_check();
    reset_case_minimum_lengths();
  endtask

  // reset cases

  // Assert the chosen resets for exactly their minimum lengths, starting at a random point
  // between 0.1 and 0.4 of a clk_core period after its falling edge, away from every edge.
  task automatic minimum_resets_at_random_phase(bit core, bit register);
    @(negedge clk_core);
    #(core_period * (0.1 + 0.003 * random_range(100)));
    fork
      if (core) begin
        rst_core_n = 0;
        #(CORE_RESET_NS);
        rst_core_n = 1;
      end
      if (register) begin
        rst_reg_n = 0;
        #(REG_RESET_NS);
        rst_reg_n = 1;
      end
    join
  endtask

  task automatic reset_case_core_first_access();
    logic [31:0] data;
    progress("reset case: every port accessed in the first cycle after a core reset");
    start_traffic(8);
    wait_core_cycles(random_range(300, 100));
    fork
      pulse_core_reset(CORE_RESET_NS);
      begin
        @(posedge rst_core_n);
        reg_read(STATUS, data);
      end
    join
    if (data != 0) fail("Clocks and resets", $sformatf("STATUS read %08h in the first cycle after a core reset", data));

    // Drop the lookup rate before installing, because the engine reads only in free port cycles.
    set_lookups(6, 0);
    stop_generator(0);
    bring_up(9'(random_range(511)));
    first_install();
    settle_and_check();
  endtask

  task automatic reset_case_reg_first_access();
    logic [8:0] base = 9'(random_range(511, 1));
    progress("reset case: write and read in the first cycle after a register reset");
    start_traffic(6);
    wait_core_cycles(random_range(300, 100));
    stop_generator(1);
    fork
      pulse_reg_reset(REG_RESET_NS);
      begin
        @(posedge rst_reg_n);
        set_base(base);
      end
    join
    reg_expect(LABEL_BASE, {12'b0, base, 11'b0}, "Clocks and resets");
    fork
      pulse_reg_reset(REG_RESET_NS);
      begin
        @(posedge rst_reg_n);
        reg_expect(LABEL_BASE, {12'b0, base, 11'b0}, "Clocks and resets");
      end
    join
    settle_and_check();
  endtask

  // Minimum-length resets from the state that the run has reached, the core alone, the
  // register port alone and both together.
  task automatic reset_case_minimum_lengths();
    logic [8:0] base;
    progress("reset case: minimum core reset alone from the run's state");
    start_traffic(random_range(7, 1));
    wait_core_cycles(random_range(600, 100));
    stop_generator(random_range(1));
    minimum_resets_at_random_phase(1, 0);
    check_reset_values();
    bring_up(9'(random_range(511)));
    first_install();

    progress("reset case: minimum register reset alone from the run's state");
    start_traffic(random_range(7, 1));
    wait_core_cycles(random_range(600, 100));
    base = base_now;
    minimum_resets_at_random_phase(0, 1);
    reg_expect(CONTROL, 1, "Clocks and resets");
    reg_expect(LABEL_BASE, {12'b0, base, 11'b0}, "Clocks and resets");
    stop_generator(1);
    settle_and_check();

    progress("reset case: both resets together at minimum length from the run's state");
    start_traffic(random_range(7, 1));
    wait_core_cycles(random_range(600, 100));
    stop_generator(random_range(1));
    minimum_resets_at_random_phase(1, 1);
    check_reset_values();
    bring_up(9'(random_range(511)));
    first_install();
    settle_and_check();
  endtask

  // held register acknowledge

  // Hold the request for some cycles after the acknowledge. The acknowledge
  // must stay high with steady data until the request falls.
  task automatic reg_read_held(input logic [11:0] address, input int hold_cycles, output logic [31:0] data);
    int waited;
    while (reg_lock) @(negedge clk_reg);
    reg_lock = 1;

    // raise the request between edges
    @(negedge clk_reg);
    #1;
    reg_write = 0;
    reg_address = address;
    reg_write_data = '0;
    reg_request = 1;

    // wait for the acknowledge
    waited = 0;
    while (!reg_acknowledge && waited < REG_TIMEOUT) begin
      @(negedge clk_reg);
      waited++;
    end
    data = reg_read_data;
    if (!reg_acknowledge)
      fail("Register port", $sformatf("no acknowledge for the held read of %03h within %0d clk_reg cycles",
                                      address, REG_TIMEOUT));

    // keep the request high and watch the acknowledge
    for (int held = 1; held <= hold_cycles && reg_acknowledge; held++) begin
      @(negedge clk_reg);
      if (!reg_acknowledge)
        fail("Register port", $sformatf("reg_acknowledge fell %0d clk_reg cycles into a held request for %03h",
                                        held, address));
      else if (reg_read_data != data)
        fail("Register port", $sformatf("reg_read_data changed from %08h to %08h during a held request",
                                        data, reg_read_data));
    end

    reg_withdraw();
  endtask

  task automatic held_acknowledge();
    logic [31:0] data;
    progress("register reads held past the acknowledge");
    for (int hold = 1; hold <= 6; hold++) begin
      reg_read_held(LABEL_BASE, hold, data);
      if (data != {12'b0, base_now, 11'b0})
        fail("Register port", $sformatf("held read of LABEL_BASE returned %08h, expected %08h", data,
                                        {12'b0, base_now, 11'b0}));
    end
    reg_read_held(VALID_COUNT, 12, data);
    if (data != model.pending_valid)
      fail("Register port", $sformatf("held read of VALID_COUNT returned %0d, expected %0d", data,
                                      model.pending_valid));
  endtask

  // update stream rate

  bit     rate_watch = 0;
  int     rate_transfers = 0;
  int     rate_stalls = 0;
  longint rate_first_stall = -1;

  // Count offered cycles without a transfer once a burst has started.
  always @(posedge clk_core) begin
    if (rate_watch && update_valid) begin
      if (update_ready) rate_transfers++;
      else if (rate_transfers > 0) begin
        if (rate_stalls == 0) rate_first_stall = cycle;
        rate_stalls++;
      end
    end
  end

  task automatic measure_burst(string name, int expected);
    int gap = update_gap_percent;
    update_gap_percent = 0;
    rate_transfers = 0;
    rate_stalls = 0;
    rate_first_stall = -1;
    rate_watch = 1;
    wait_commands();
    rate_watch = 0;
    update_gap_percent = gap;
    if (rate_transfers != expected || rate_stalls != 0)
      fail("Update stream", $sformatf("%s: %0d of %0d commands transferred, update_ready low in %0d offered cycles from cycle %0d",
                                      name, rate_transfers, expected, rate_stalls, rate_first_stall));
  endtask

  // The front end checks one command a cycle and stays ready after an
  // arrival reject, so with the engine quiet a burst is taken without a gap.
  task automatic front_end_rate();
    int taken [$];
    progress("back-to-back installs and arrival rejects");
    wait_commands();
    wait_core_cycles(20);

    // send installs into an open batch
    for (int i = 0; i < 24; i++) queue_command(INSTALL, fresh_offset(0, taken), random_word(), DONE);
    measure_burst("install burst", 24);

    // send range and opcode rejects
    wait_core_cycles(20);
    for (int i = 0; i < 16; i++) begin
      if (i % 2 == 0) queue_label(INSTALL, {base_now ^ 9'(random_range(511, 1)), 11'(random_word())}, REJECT_RANGE);
      else queue_label(RESERVED, 20'(random_word()), REJECT_OPCODE);
    end
    measure_burst("reject burst", 16);

    queue_commit();
    wait_commands();
  endtask

  // commit spacing

  // Every commit starts a drain of at least DRAIN_CYCLES, empty or not, and
  // the next commit waits for it.
  localparam int DRAIN_CYCLES = 12;
  longint committed_last = -1;
  int     committed_spacing_min = -1;

  always @(negedge clk_core) begin
    if (!rst_core_n || core_high_edges <= 3) committed_last = -1;
    else if (update_status_valid && update_status[15:12] == 4'(COMMITTED)) begin
      if (committed_last >= 0 && cycle - committed_last < DRAIN_CYCLES)
        fail("Commit", $sformatf("COMMITTED %0d cycles after the previous one, within its drain of %0d cycles",
                                 cycle - committed_last, DRAIN_CYCLES));
      if (committed_last >= 0 && (committed_spacing_min < 0 || cycle - committed_last < committed_spacing_min))
        committed_spacing_min = int'(cycle - committed_last);
      committed_last = cycle;
    end
  end

  // MBIST and the update side

  // A start during the drain of a committed batch must be refused.
  task automatic mbist_during_drain();
    int offsets [$];
    logic [31:0] data;
    progress("MBIST start during a drain");
    install_batch(BATCH_LIMIT, 1, offsets);
    settle_and_check();
    replace_batch(BATCH_LIMIT, 1);
    start_mbist();
    reg_read(STATUS, data);
    if (!data[2]) progress("STATUS.DRAINING already clear after the start");
    expect_refusal();
    settle_and_check();
  endtask

  // An armed injection is not used by MBIST and stays armed across it.
  task automatic mbist_keeps_injection();
    logic [31:0] data;
    int polls = 0;
    progress("ECC_INJECT armed across an MBIST run");
    wait_commands();
    wait_drained();
    inject(32'h0001_0200);
    check_pool_cell_unused();
    model.table_reset();
    lookup_miss_mode = ANSWER;
    start_mbist();
    do begin
      wait_core_cycles(1500);
      reg_read(MBIST_STATUS, data);
      polls++;
    end while (data[1:0] != 2'b01 && polls < 40);
    model.settle_latest();
    if (data != mbist_finished_status())
      fail("MBIST", $sformatf("MBIST_STATUS read %08h after the run, expected %08h", data, mbist_finished_status()));
    reg_expect(ECC_INJECT, 32'h0001_0200, "Register map");
    inject(32'h0);
    settle_and_check();
    check_pool_cell_unused();
  endtask

  // MBIST_STATUS after a finished run. A cell planted by the run line must set
  // the FAIL bit of its own macro and no other.
  function automatic logic [31:0] mbist_finished_status();
    string names [MACROS] = '{"g_port[0].u_index_ram.u_macro", "g_port[1].u_index_ram.u_macro",
                              "g_port[2].u_index_ram.u_macro", "g_port[3].u_index_ram.u_macro",
                              "g_port[0].u_pool_ram.u_macro", "g_port[1].u_pool_ram.u_macro",
                              "g_port[2].u_pool_ram.u_macro", "g_port[3].u_pool_ram.u_macro",
                              "u_free_ram.u_macro", "u_retire_ram.u_macro", "u_buffer_ram.u_macro"};
    int depths [MACROS] = '{2048, 2048, 2048, 2048, 2048, 2048, 2048, 2048, 256, 256, 128};
    int widths [MACROS] = '{39, 39, 39, 39, 39, 39, 39, 39, 128, 32, 64};
    logic [MACROS-1:0] fail_bits = '0;
    foreach (names[i])
      if (stuck_macro == names[i] && stuck_address >= 0 && stuck_address < depths[i] && stuck_bit < widths[i])
        fail_bits[i] = 1;
    return {5'b0, fail_bits, 16'h0001};
  endfunction

  // A cell planted in a pool copy must stay out of the lookups' way, so every
  // pointer handed out since the last table reset must lie below it.
  function automatic void check_pool_cell_unused();
    for (int port = 0; port < PORTS; port++)
      if (stuck_macro == $sformatf("g_port[%0d].u_pool_ram.u_macro", port) && model.fresh_used > stuck_address)
        fail("bench", $sformatf("%0d fresh pointers taken, so pool word %0d with its stuck cell may have been read",
                                model.fresh_used, stuck_address));
  endfunction

  // stored-word upsets

  // The run line must plant exactly the cell that the test was written for.
  function automatic bit stuck_cell_is(string macro, int address_low, int address_high, int bit_low,
                                       int bit_high, int value);
    if (stuck_macro == macro && stuck_address >= address_low && stuck_address <= address_high &&
        stuck_bit >= bit_low && stuck_bit <= bit_high && stuck_value == value)
      return 1;
    fail("bench", $sformatf("%s needs a cell in %s, words %0d to %0d, bits %0d to %0d, stuck at %0d; the run line gave %s word %0d bit %0d at %0d",
                            test_name, macro, address_low, address_high, bit_low, bit_high, value,
                            (stuck_macro == "") ? "none," : stuck_macro, stuck_address, stuck_bit, stuck_value));
    return 0;
  endfunction

  // Bit 20 of port 0's index word at the label is stuck at 1. The sweep writes 0
  // there, and bit 20 is previous_pointer[9], which every later write leaves at 0
  // while fewer than 512 pool entries have been taken since the reset. The stored
  // bit therefore always differs from the written one, so port 0 must correct and
  // flag every lookup of the label, and ports 1 to 3 must read it clean. Other
  // tests may run with the cell planted, because no command picks a faulty label.
  task automatic test_index_upset();
    int label;
    int one [$];
    int offsets [$];
    if (!stuck_cell_is("g_port[0].u_index_ram.u_macro", 0, LABELS - 1, 20, 20, 1)) return;
    label = stuck_address;
    one.push_back(label);
    bring_up(9'(random_range(511)));
    set_lookups(4, 0);

    // look up the swept word
    progress($sformatf("lookups of offset %03h before its install", label));
    watch_labels(one, 300);

    // install the label in a batch of 17
    progress("install");
    install_batch(16, 0, offsets);
    queue_command(INSTALL, label, random_word(), DONE);
    queue_commit();
    wait_commands();
    watch_labels(one, 400);

    // replace it and look it up while the batch is open, which reads the previous pointer
    progress("replacement held open, then committed");
    queue_command(INSTALL, label, random_word(), DONE);
    wait_commands();
    watch_labels(one, 400);
    queue_commit();
    wait_commands();
    watch_labels(one, 300);

    // remove it
    progress("remove");
    queue_command(REMOVE, label, 0, DONE);
    queue_commit();
    wait_commands();
    watch_labels(one, 300);
    settle_and_check();

    // stop the lookups and read the counters exactly
    progress($sformatf("port 0 corrected %0d lookups, ports 1 to 3 %0d, %0d pool entries taken", seen_corrected[0],
                       seen_corrected[1] + seen_corrected[2] + seen_corrected[3], model.fresh_used));
    set_lookups(0, 0);
    wait_core_cycles(20);
    for (int port = 0; port < PORTS; port++) begin
      reg_expect(CORRECTED_0 + 12'(4 * port), seen_corrected[port], "Register map");
      reg_expect(UNCORRECTABLE_0 + 12'(4 * port), 0, "Register map");
    end
    if (seen_corrected[0] < 200 || seen_uncorrectable[0] != 0)
      fail("bench", $sformatf("port 0 saw %0d corrected and %0d uncorrectable lookups, meant at least 200 and 0",
                              seen_corrected[0], seen_uncorrectable[0]));
    if (model.fresh_used >= 512) fail("bench", "512 or more pool entries taken, so bit 20 may have been written 1");
  endtask

  // The free list's first word holds a cell stuck at 1 in its first record, not
  // in bit 1. Pointer 0 retires first after the reset, so that record is written
  // as the codeword of 0 (all zeros) and the cell always differs. DOUBLE stays set
  // with no injection armed, which must add no second error, so the record is
  // corrected when the fresh pointers run out and nothing is lost. Other tests may
  // run with the cell planted if they arm no free-list injection, because a single
  // error in a free-list record is corrected without a trace.
  task automatic test_free_upset();
    int first;
    int offsets [$];
    int taken [$];
    int rounds = 0;
    if (!stuck_cell_is("u_free_ram.u_macro", 0, 0, 0, 15, 1) || stuck_bit == 1) begin
      if (stuck_bit == 1) fail("bench", "free_upset needs its cell away from bit 1");
      return;
    end
    bring_up(9'(random_range(511)));
    set_lookups(2, 0);
    inject(32'h0001_0000);

    // install the label that takes pointer 0, then the rest of a full batch
    progress("installs");
    install_batch(1, 1, offsets);
    first = offsets[0];
    install_batch(BATCH_LIMIT - 1, 1, offsets);

    // replace the first label first, so that pointer 0 leads the free list
    progress("replacements until the fresh pointers run out");
    taken.push_back(first);
    queue_command(INSTALL, first, random_word(), DONE);
    for (int i = 1; i < BATCH_LIMIT; i++) queue_command(INSTALL, fresh_offset(1, taken), random_word(), DONE);
    queue_commit();
    wait_commands();
    while (model.fresh_used < LABELS && rounds < 20) begin
      replace_batch(BATCH_LIMIT, 1);
      rounds++;
    end

    // take entries from the free list
    progress("replacements from the free list");
    replace_batch(BATCH_LIMIT, 1);
    settle_and_check();
    reg_expect(LOST_COUNT, 0, "Counters");
    reg_expect(ECC_INJECT, 32'h0001_0000, "Register map");
    if (model.fresh_used < LABELS || model.free_list.size() + BATCH_LIMIT > model.free_written)
      fail("bench", $sformatf("%0d fresh pointers and %0d of %0d free-list records taken, meant 2048 and at least %0d",
                              model.fresh_used, model.free_written - model.free_list.size(), model.free_written,
                              BATCH_LIMIT));
    inject(32'h0);
  endtask

  // register root in scan mode

  // Drive one shift_clk0 cycle of 5 ns and count the edges at which
  // reg_acknowledge moved.
  task automatic shift_clock_cycle(inout int falling_moves, inout int rising_moves);
    logic level;
    level = reg_acknowledge;
    shift_clk0 = 1;
    #0.5;
    if (reg_acknowledge != level) rising_moves++;
    #2.0;
    level = reg_acknowledge;
    shift_clk0 = 0;
    #0.5;
    if (reg_acknowledge != level) falling_moves++;
    #2.0;
  endtask

  // In scan mode the register root and group 0 run on shift_clk0, so a read
  // still completes and the front end moves reg_acknowledge at rising edges only.
  // The other groups stop, so this step ends its run.
  task automatic scan_register_read();
    int falling_moves = 0;
    int rising_moves = 0;
    int cycles = 0;
    progress("register read on shift_clk0 in scan mode");
    set_lookups(0, 0);
    wait_commands();
    wait_core_cycles(20);
    while (reg_lock) @(negedge clk_reg);
    reg_lock = 1;

    // switch the roots while clk_core, clk_reg and the shift clocks are all low
    @(negedge clk_reg);
    @(negedge clk_core);
    #0.1;
    scan_mode = 1;
    repeat (4) shift_clock_cycle(falling_moves, rising_moves);

    // read LABEL_BASE with the request raised in the low phase
    reg_write = 0;
    reg_address = LABEL_BASE;
    reg_request = 1;
    while (!reg_acknowledge && cycles < 100) begin
      shift_clock_cycle(falling_moves, rising_moves);
      cycles++;
    end
    if (!reg_acknowledge) fail("Scan", "no acknowledge for a read in scan mode within 100 shift_clk0 cycles");
    else if (reg_read_data != {12'b0, base_now, 11'b0})
      fail("Scan", $sformatf("read of LABEL_BASE in scan mode returned %08h, expected %08h", reg_read_data,
                             {12'b0, base_now, 11'b0}));
    reg_request = 0;
    cycles = 0;
    while (reg_acknowledge && cycles < 10) begin
      shift_clock_cycle(falling_moves, rising_moves);
      cycles++;
    end
    repeat (4) shift_clock_cycle(falling_moves, rising_moves);
    reg_lock = 0;
    if (falling_moves != 0 || rising_moves != 2)
      fail("Scan", $sformatf("reg_acknowledge moved at %0d rising and %0d falling edges of shift_clk0, expected 2 and 0",
                             rising_moves, falling_moves));
  endtask

  // main

  initial begin
    int watchdog_ns;
    string then_name;
    string tests [$];

    // clear every bench variable, the gate-level runs start them at random
    error_count = 0;
    cycle = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    reg_low_edges = 0;
    reg_high_edges = 0;
    core_judged = 0;
    reg_judged = 0;
    lookup_fixed = 0;
    lookup_miss_mode = FORCED_MISS;
    hot_percent = 0;
    lookups_checked = 0;
    hits_checked = 0;
    latency_max = 0;
    presenting = 0;
    withdraw = 0;
    present_data = '0;
    present_expect = -1;
    next_tag = 0;
    update_gap_percent = 0;
    statuses_total = 0;
    transfers_total = 0;
    base_now = '0;
    base_alternate = '0;
    base_window = 0;
    slice_enabled = 0;
    ready_low_required = 0;
    ready_low_reason = "";
    ready_watch = 0;
    ready_first_high = -1;
    commit_reported = -1;
    idle_watch = 0;
    idle_snapshot = '0;
    last_transfer = -1;
    previous_transfer = -1;
    held_transfers = 0;
    exact_codes = 0;
    wanted_codes.delete();
    generator_on = 0;
    generator_avoid_faults = 1;
    set_mix(40, 40, 10, 5, 2, 2, 1);
    set_batches(8, 48, 0);
    valid_ceiling = 1200;
    reg_lock = 0;
    ack_before = 0;
    read_data_before = '0;
    request_low_negedges = 0;
    ack_late_reported = 0;
    reg_raise_cycle = 0;
    lost_cleared = 0;
    plan.delete();
    hot.delete();
    for (int port = 0; port < PORTS; port++) begin
      lookups[port].delete();
      port_floor[port] = 0;
      lookup_rate[port] = 0;
      lookup_history[port] = '0;
      seen_corrected[port] = 0;
      seen_uncorrectable[port] = 0;
    end

    // hold the inputs idle and assert both resets from time 0
    rst_core_n = 0;
    rst_reg_n = 0;
    clk_core = 0;
    clk_reg = 0;
    shift_clk0 = 0;
    shift_clk1 = 0;
    shift_clk2 = 0;
    shift_clk3 = 0;
    lookup_valid = '0;
    lookup_offset = '0;
    update_valid = 0;
    update_data = '0;
    reg_request = 0;
    reg_write = 0;
    reg_address = '0;
    reg_write_data = '0;
    scan_mode = 0;
    scan_enable = 0;
    scan_in = '0;

    // read the options
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("then=%s", then_name)) then_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = -2;
    if (!$value$plusargs("stuck_macro=%s", stuck_macro)) stuck_macro = "";
    if (!$value$plusargs("stuck_address=%d", stuck_address)) stuck_address = -1;
    if (!$value$plusargs("stuck_bit=%d", stuck_bit)) stuck_bit = 0;
    if (!$value$plusargs("stuck_value=%d", stuck_value)) stuck_value = 0;
    seed_random(seed);
    model = new;
    for (int port = 0; port < PORTS; port++)
      if (stuck_macro == $sformatf("g_port[%0d].u_index_ram.u_macro", port) && stuck_address >= 0 && stuck_address < LABELS)
        model.stick_index(stuck_address, port);
    $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period);

    // start the clocks, clk_reg at 10 ns with a phase that never meets a clk_core edge
    fork
      forever #(core_period / 2) clk_core = ~clk_core;
      begin
        #3.7;
        forever #5 clk_reg = ~clk_reg;
      end
    join_none

    // start the watchdog
    case (test_name)
      "mbist":  watchdog_ns = 120000;
      "limits": watchdog_ns = 120000;
      "ecc":    watchdog_ns = 120000;
      "gating": watchdog_ns = 160000;
      default:  watchdog_ns = 80000;
    endcase
    fork
      begin
        #(watchdog_ns * core_period);
        fail("bench", $sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // release the power-up resets at minimum length, in an order chosen by the run
    case (test_name)
      "reset_reg": begin
        #(CORE_RESET_NS);
        rst_core_n = 1;
        #(REG_RESET_NS - CORE_RESET_NS + 30.0);
        rst_reg_n = 1;
      end
      "reset_both": begin
        #(REG_RESET_NS);
        rst_reg_n = 1;
        #(CORE_RESET_NS - REG_RESET_NS);
        rst_core_n = 1;
      end
      default: begin
        #(CORE_RESET_NS + 0.25);
        rst_core_n = 1;
        #(7.0);
        rst_reg_n = 1;
      end
    endcase
    progress("resets released");

    // run the test, then the one that +then names after a core reset
    tests.push_back(test_name);
    if (then_name != "") tests.push_back(then_name);
    foreach (tests[step]) begin
      if (step > 0) begin
        set_lookups(0, 0);
        generator_on = 0;
        hot.delete();
        wait_commands();
        wait_core_cycles(12);
        test_name = tests[step];
        progress("core reset before this test");
        pulse_core_reset(CORE_RESET_NS);
      end
      case (tests[step])
        "workload":    test_workload();
        "idle":        begin test_idle(); scan_register_read(); end
        "reset_core":  test_reset_core();
        "reset_reg":   test_reset_reg();
        "reset_both":  test_reset_both();
        "ecc":         test_ecc();
        "mbist":       test_mbist();
        "limits":      test_limits();
        "commit":      test_commit();
        "collisions":  test_collisions();
        "random":      test_random();
        "gating":      test_gating();
        "index_upset": test_index_upset();
        "free_upset":  test_free_upset();
        default:       fail("bench", $sformatf("unknown test %s", test_name));
      endcase
    end

    // let the last results arrive
    set_lookups(0, 0);
    generator_on = 0;
    wait_core_cycles(12);
    if (model.outstanding.num() > 0)
      fail("Update stream", $sformatf("%0d commands ended without a status", model.outstanding.num()));
    flush_model_notes();
    progress($sformatf("%0d lookups (%0d hits) and %0d commands checked", lookups_checked, hits_checked,
                       transfers_total));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d checks failed", error_count);
    $finish;
  end

endmodule
