// Update throughput testbench

`timescale 1ns/1ps

module throughput_tb;

  // register map
  localparam logic [11:0] CONTROL     = 12'h000;
  localparam logic [11:0] LABEL_BASE  = 12'h004;
  localparam logic [11:0] STATUS      = 12'h008;
  localparam logic [11:0] VALID_COUNT = 12'h014;

  // command and status codes
  localparam logic [1:0] OP_INSTALL = 2'd0;
  localparam logic [1:0] OP_COMMIT  = 2'd2;
  localparam logic [3:0] DONE       = 4'd0;
  localparam logic [3:0] COMMITTED  = 4'd1;

  localparam int PORTS = 4;
  localparam int LATENCY = 8;
  localparam int MAX_COMMANDS = 4096;

  // DUT ports
  logic clk_core = 0;
  logic clk_reg = 0;
  logic rst_core_n = 0;
  logic rst_reg_n = 0;
  logic [PORTS-1:0] lookup_valid = '0;
  logic [PORTS*11-1:0] lookup_offset = '0;
  logic [PORTS-1:0] lookup_result_valid;
  logic [PORTS*32-1:0] lookup_result_entry;
  logic [PORTS-1:0] lookup_result_hit;
  logic [PORTS-1:0] lookup_result_corrected;
  logic [PORTS-1:0] lookup_result_error;
  logic update_valid = 0;
  logic [63:0] update_data = '0;
  logic update_ready;
  logic update_status_valid;
  logic [15:0] update_status;
  logic reg_request = 0;
  logic reg_write = 0;
  logic [11:0] reg_address = '0;
  logic [31:0] reg_write_data = '0;
  logic reg_acknowledge;
  logic [31:0] reg_read_data;
  logic [15:0] scan_out;

  cunner_ilm dut (
    .clk_core                (clk_core),
    .rst_core_n              (rst_core_n),
    .clk_reg                 (clk_reg),
    .rst_reg_n               (rst_reg_n),
    .shift_clk0              (1'b0),
    .shift_clk1              (1'b0),
    .shift_clk2              (1'b0),
    .shift_clk3              (1'b0),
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
    .scan_mode               (1'b0),
    .scan_enable             (1'b0),
    .scan_in                 (16'h0),
    .scan_out                (scan_out)
  );

  // clocks
  always #0.5 clk_core = ~clk_core;
  initial begin
    #1.7;
    forever #5 clk_reg = ~clk_reg;
  end

  // settings
  int batch_size = 1;
  int batches = 60;
  int warmup = 4;
  int seed = 1;
  string pattern = "fixed_same";
  int shift_percent = 1;
  int label_base = 'h0c5;
  int overload_port = -1;
  int overload_cycles = 0;
  int max_cycles = 100000;
  int preload = 0;
  int preload_batch = 100;
  bit hits = 0;
  int issue_percent = 97;
  int stream_delay = 0;
  int bound_wait = 7;
  int gap_list [$];
  int gap_index [PORTS];

  // run state
  longint edge_count = 0;
  bit lookups_on = 0;
  bit updates_on = 0;
  bit stream_done = 0;
  bit preload_done = 0;
  int preload_commands = 0;
  int total_commands;
  int total_commits;
  int send_limit = 0;
  int sent = 0;
  int answered = 0;
  bit offered_ready = 0;
  longint accept_edge [MAX_COMMANDS];
  longint status_edge [MAX_COMMANDS];
  longint last_status_edge = 0;
  logic [63:0] command_words [MAX_COMMANDS];
  logic [15:0] command_status [MAX_COMMANDS];
  bit command_commit [MAX_COMMANDS];
  logic [31:0] random_state;
  int offset_start;
  logic [31:0] pattern_state [PORTS];
  longint next_free [PORTS];
  int frame_slot [PORTS];
  int lookup_run [PORTS];
  logic [PORTS-1:0] issued [16];
  longint lookups_issued [PORTS];
  longint window_start_edge = -1;
  longint window_lookups [PORTS];
  int result_mismatches = 0;
  int result_misses = 0;
  bit check_results = 0;

  // Bound pattern (+pattern=bound). The lookups no longer choose the free macro cycles. Every engine
  // access waits exactly W cycles (+bound_wait, 7 unless given) from the first cycle in which it could
  // issue: the head of each port's index queue issues in the W-th cycle after it became ready, an index
  // write counting from the cycle after its pool write, and the head of the pool queue likewise. With a
  // seed other than 0, each wait is drawn from 0 to W instead. Under the limit of 7 lookups in any 8
  // cycles, the first free cycle at or after any cycle comes at most 7 cycles later, so W = 7 gives each
  // access the longest wait that a legal pattern can give it while its port's clock gate is open, whether
  // or not one pattern can give all of them at once. The ports look up in every cycle to hold their clock gates open and the macro cycles are
  // forced, so the lookup results mean nothing and are not checked.
  logic [PORTS-1:0] bound_index_busy = '1;
  logic [PORTS-1:0] bound_pool_busy = '1;
  logic [PORTS-1:0] bound_index_ready;
  logic [PORTS-1:0] bound_pool_ready;
  // per queue, the index queue first, and per port
  bit head_waiting [2][PORTS];
  longint head_since [2][PORTS];
  int head_wait [2][PORTS];
  logic [31:0] bound_state;

`define BOUND_PORT(p) \
  assign bound_index_ready[p] = dut.g_port[p].u_lookup_port.index_head_ready; \
  assign bound_pool_ready[p] = dut.g_port[p].u_lookup_port.pool_count != '0;
  `BOUND_PORT(0)
  `BOUND_PORT(1)
  `BOUND_PORT(2)
  `BOUND_PORT(3)
`undef BOUND_PORT

  task automatic force_bound();
    force dut.g_port[0].u_lookup_port.input_read = bound_index_busy[0];
    force dut.g_port[1].u_lookup_port.input_read = bound_index_busy[1];
    force dut.g_port[2].u_lookup_port.input_read = bound_index_busy[2];
    force dut.g_port[3].u_lookup_port.input_read = bound_index_busy[3];
    force dut.g_port[0].u_lookup_port.stage3_pool_read = bound_pool_busy[0];
    force dut.g_port[1].u_lookup_port.stage3_pool_read = bound_pool_busy[1];
    force dut.g_port[2].u_lookup_port.stage3_pool_read = bound_pool_busy[2];
    force dut.g_port[3].u_lookup_port.stage3_pool_read = bound_pool_busy[3];
  endtask

  task automatic release_bound();
    release dut.g_port[0].u_lookup_port.input_read;
    release dut.g_port[1].u_lookup_port.input_read;
    release dut.g_port[2].u_lookup_port.input_read;
    release dut.g_port[3].u_lookup_port.input_read;
    release dut.g_port[0].u_lookup_port.stage3_pool_read;
    release dut.g_port[1].u_lookup_port.stage3_pool_read;
    release dut.g_port[2].u_lookup_port.stage3_pool_read;
    release dut.g_port[3].u_lookup_port.stage3_pool_read;
  endtask

  // Say whether a queue's head stays waiting in this cycle: it issues in the cycle that ends its wait,
  // counted from the first cycle in which it was ready, and the next head can issue in the next cycle at
  // the earliest.
  function automatic bit bound_busy(int queue, int port, bit ready);
    if (!ready) head_waiting[queue][port] = 0;
    else if (!head_waiting[queue][port]) begin
      head_waiting[queue][port] = 1;
      head_since[queue][port] = edge_count;
      head_wait[queue][port] = seed == 0 ? bound_wait : int'(next_random(bound_state) % (bound_wait + 1));
    end
    if (head_waiting[queue][port] && edge_count - head_since[queue][port] >= head_wait[queue][port]) begin
      head_waiting[queue][port] = 0;
      return 0;
    end
    return 1;
  endfunction

  // Decide in the middle of each cycle, from the registered queue state, which heads issue in it.
  always @(negedge clk_core) begin : bound_driver
    if (pattern == "bound" && lookups_on)
      for (int port = 0; port < PORTS; port++) begin
        bound_index_busy[port] = bound_busy(0, port, bound_index_ready[port]);
        bound_pool_busy[port] = bound_busy(1, port, bound_pool_ready[port]);
      end
  end

  // core edge count
  always @(posedge clk_core) edge_count <= edge_count + 1;

  // Cycles of the window in which the head command had its read but waited for a pool pointer
  longint pointer_waits = 0;
  always @(negedge clk_core)
    if (window_start_edge >= 0 && !stream_done && dut.u_update_engine.head_ready && dut.u_update_engine.wait_pointer)
      pointer_waits++;

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic void fail(string message);
    $display("throughput_tb: ERROR %s (cycle %0d)", message, edge_count);
    $fatal(1, "throughput_tb: run failed");
  endfunction

  // Command list. The preload, when there is one, installs labels 0 to preload - 1 in batches of
  // preload_batch and commits each, before the lookups start. The stream then sends batches of
  // batch_size installs and a commit. Its installs take new labels, or with hits set, labels of the
  // preload, so that the table holds the same labels throughout and every lookup hits.
  function automatic int label_offset(int label_index);
    return 16 + int'((longint'(offset_start) + longint'(label_index) * 613) % 2032);
  endfunction

  function automatic int stream_label(int install);
    if (hits) return int'((longint'(offset_start) + longint'(install) * 37) % longint'(preload));
    return preload + install;
  endfunction

  function automatic void add_command(inout int command, input bit commit, input int label_index, inout int commits);
    logic [7:0] tag = 8'(command);
    logic [19:0] label = {9'(label_base), 11'(label_offset(label_index))};
    logic [31:0] entry = 32'(command) * 32'h9e3779b1 ^ 32'(seed);
    command_commit[command] = commit;
    if (commit) begin
      commits++;
      command_words[command] = {OP_COMMIT, tag, 2'b00, 20'h0, 32'h0};
      command_status[command] = {COMMITTED, 4'(commits), tag};
    end else begin
      command_words[command] = {OP_INSTALL, tag, 2'b00, label, entry};
      command_status[command] = {DONE, 4'h0, tag};
    end
    command++;
  endfunction

  function automatic void build_commands();
    int command = 0;
    int commits = 0;
    for (int first = 0; first < preload; first += preload_batch) begin
      for (int label_index = first; label_index < first + preload_batch && label_index < preload; label_index++)
        add_command(command, 0, label_index, commits);
      add_command(command, 1, 0, commits);
    end
    preload_commands = command;
    for (int batch = 0; batch < batches; batch++) begin
      for (int install = batch * batch_size; install < (batch + 1) * batch_size; install++)
        add_command(command, 0, stream_label(install), commits);
      add_command(command, 1, 0, commits);
    end
    total_commands = command;
    total_commits = commits;
  endfunction

  function automatic bit is_commit(int command);
    return command_commit[command];
  endfunction

  // Free slot of port p at edge e. Each gap is 8 cycles, and for the random pattern a gap
  // is drawn from 1 to 8 in shift_percent of the cases. A shorter gap moves the port's phase and
  // costs a lookup, so the random pattern runs slightly below 7 in 8.
  //
  // The random_run pattern looks up in each cycle with a chance of issue_percent, but never after
  // 7 lookups in a row, so every 8 consecutive cycles keep a free cycle.
  //
  // The gaps pattern repeats a list of gaps on every port (+gaps=8,8,8,8,4), each port from its own place
  // in the list (+gap_start) and with its own first free slot (+gap_shift). A list of gaps of at most 8
  // keeps every 8 consecutive cycles with a free cycle.
  //
  // The random_frame pattern puts one free slot at a random place in each aligned frame of 8
  // cycles. Two free slots can then lie up to 15 cycles apart, which breaks the limit of 7 lookups
  // in any 8 cycles, so it serves only as a comparison.
  function automatic bit take_free_slot(int port, longint edge_number);
    int gap = 8;
    if (pattern == "random_run") begin
      if (lookup_run[port] < 7 && next_random(pattern_state[port]) % 100 < issue_percent) begin
        lookup_run[port]++;
        return 0;
      end
      lookup_run[port] = 0;
      return 1;
    end
    if (pattern == "random_frame") begin
      if (edge_number % 8 == 0) frame_slot[port] = int'(next_random(pattern_state[port]) % 8);
      return edge_number % 8 == frame_slot[port];
    end
    if (edge_number != next_free[port]) return 0;
    if (pattern == "random" && next_random(pattern_state[port]) % 100 < shift_percent)
      gap = 1 + int'(next_random(pattern_state[port]) % 8);
    if (pattern == "gaps") begin
      gap = gap_list[gap_index[port]];
      gap_index[port] = (gap_index[port] + 1) % gap_list.size();
    end
    next_free[port] += gap;
    return 1;
  endfunction

  // lookup driver
  always @(negedge clk_core) begin : lookup_driver
    longint edge_number;
    bit free;
    bit overload;
    edge_number = edge_count + 1;
    for (int port = 0; port < PORTS; port++) begin
      free = take_free_slot(port, edge_number);

      // An overload window also fills the free slots, which breaks the 7 in 8 limit on purpose.
      overload = updates_on && port == overload_port && (edge_number % 64) < overload_cycles;
      lookup_valid[port] = lookups_on && (!free || overload || pattern == "bound");
      if (hits) lookup_offset[port*11 +: 11] = 11'(label_offset(int'(next_random(random_state) % preload)));
      else lookup_offset[port*11 +: 11] = 11'(next_random(random_state));
      if (lookup_valid[port]) lookups_issued[port]++;
    end
    issued[edge_number & 15] = lookup_valid;
  end

  // result monitor
  always @(negedge clk_core) begin : result_monitor
    logic [PORTS-1:0] expected;
    expected = issued[(edge_count - LATENCY) & 15];
    if (check_results && lookup_result_valid !== expected) begin
      if (result_mismatches < 5)
        $display("throughput_tb: ERROR result valid %b at edge %0d, lookups %b sampled at edge %0d",
                 lookup_result_valid, edge_count, expected, edge_count - LATENCY);
      result_mismatches++;
    end
    // With hits set, every lookup is of a label that the preload installed and committed.
    if (check_results && hits && (lookup_result_valid & ~(lookup_result_hit & ~lookup_result_error)) != '0) begin
      if (result_misses < 5)
        $display("throughput_tb: ERROR result valid %b hit %b error %b at edge %0d, every lookup must hit",
                 lookup_result_valid, lookup_result_hit, lookup_result_error, edge_count);
      result_misses++;
    end
  end

  // update driver
  always @(negedge clk_core) begin
    if (offered_ready) begin
      accept_edge[sent] = edge_count;
      if (sent == preload_commands + warmup * (batch_size + 1)) begin
        window_start_edge = edge_count;
        window_lookups = lookups_issued;
      end
      sent++;
      if (sent > preload_commands && is_commit(sent - 1) && ((sent - preload_commands) / (batch_size + 1)) % 10 == 0)
        $display("throughput_tb: batch %0d of %0d accepted at cycle %0d", (sent - preload_commands) / (batch_size + 1),
                 batches, edge_count);
    end
    update_valid = updates_on && sent < send_limit;
    update_data = update_valid ? command_words[sent] : '0;
    offered_ready = update_valid && update_ready;
  end

  // status monitor
  always @(negedge clk_core) begin : status_monitor
    int command;
    if (update_status_valid) begin
      command = -1;
      for (int index = answered; index < sent; index++)
        if (status_edge[index] < 0 && 8'(index) == update_status[7:0]) begin
          command = index;
          break;
        end
      if (command < 0)
        fail($sformatf("status %04h has no accepted command waiting", update_status));
      if (update_status !== command_status[command])
        fail($sformatf("command %0d (%s) got status %04h, expected %04h", command,
                       is_commit(command) ? "commit" : "install", update_status, command_status[command]));
      for (int index = answered; index < command; index++)
        if (status_edge[index] < 0 && (is_commit(command) || !is_commit(index)))
          fail($sformatf("command %0d got its status before command %0d", command, index));
      status_edge[command] = edge_count;
      last_status_edge = edge_count;
      while (answered < sent && status_edge[answered] >= 0) answered++;
      if (answered == total_commands) stream_done = 1;
      if (answered == preload_commands) preload_done = 1;
    end
  end

  // watchdog
  always @(negedge clk_core) begin
    if (edge_count > max_cycles)
      fail($sformatf("%0d of %0d commands answered after %0d cycles", answered, total_commands, max_cycles));
    if (updates_on && answered < send_limit && edge_count - last_status_edge > 4000)
      fail($sformatf("no status for 4000 cycles, %0d of %0d commands answered", answered, total_commands));
  end

  // Read a list of numbers separated by commas, such as 8,8,8,8,4.
  function automatic void parse_list(string name, string text, ref int values [$]);
    int value = 0;
    bit digits = 0;
    values.delete();
    for (int index = 0; index <= text.len(); index++) begin
      if (index < text.len() && text[index] >= "0" && text[index] <= "9") begin
        value = value * 10 + (text[index] - "0");
        digits = 1;
      end else if (index == text.len() || text[index] == ",") begin
        if (!digits) fail($sformatf("+%s=%s has an empty item", name, text));
        values.push_back(value);
        value = 0;
        digits = 0;
      end else begin
        fail($sformatf("+%s=%s is not a list of numbers", name, text));
      end
    end
  endfunction

  // register access
  task automatic register_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    int waited = 0;
    @(negedge clk_reg);
    reg_write = write;
    reg_address = address;
    reg_write_data = data;
    reg_request = 1;
    do begin
      @(negedge clk_reg);
      if (++waited > 1000) fail($sformatf("no acknowledge for the access to %03h", address));
    end while (!reg_acknowledge);
    read_data = reg_read_data;
    reg_request = 0;
    do @(negedge clk_reg); while (reg_acknowledge);
  endtask

  initial begin
    logic [31:0] data;
    string text;
    int starts [$];
    int shifts [$];
    int polls;
    real window;
    real per_command;
    real per_install;
    longint window_end_edge;
    longint install_latency = 0;
    longint commit_latency = 0;
    longint commit_to_next = 0;
    longint longest_batch = 0;
    longint shortest_batch = -1;

    // read the settings
    void'($value$plusargs("batch=%d", batch_size));
    void'($value$plusargs("batches=%d", batches));
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pattern=%s", pattern));
    void'($value$plusargs("shift_percent=%d", shift_percent));
    void'($value$plusargs("label_base=%d", label_base));
    void'($value$plusargs("overload_port=%d", overload_port));
    void'($value$plusargs("overload_cycles=%d", overload_cycles));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("preload=%d", preload));
    void'($value$plusargs("preload_batch=%d", preload_batch));
    void'($value$plusargs("hits=%d", hits));
    void'($value$plusargs("issue_percent=%d", issue_percent));
    void'($value$plusargs("stream_delay=%d", stream_delay));
    void'($value$plusargs("bound_wait=%d", bound_wait));
    if ($value$plusargs("gaps=%s", text)) parse_list("gaps", text, gap_list);
    else gap_list = '{8};
    if ($value$plusargs("gap_start=%s", text)) parse_list("gap_start", text, starts);
    else starts = '{0, 0, 0, 0};
    if ($value$plusargs("gap_shift=%s", text)) parse_list("gap_shift", text, shifts);
    else shifts = '{0, 0, 0, 0};
    if (batch_size < 1 || batch_size > 128) fail($sformatf("batch size %0d is not 1 to 128, the batch buffer's depth", batch_size));
    if (warmup < 0 || batches < warmup + 2)
      fail($sformatf("%0d batches leave fewer than 2 after %0d of warm-up", batches, warmup));
    if (pattern != "fixed_same" && pattern != "fixed_staggered" && pattern != "random" && pattern != "random_phase"
        && pattern != "random_frame" && pattern != "random_run" && pattern != "gaps" && pattern != "bound")
      fail($sformatf("unknown pattern %s", pattern));
    if (label_base < 0 || label_base > 511) fail($sformatf("label base %0d is not 0 to 511", label_base));
    if (shift_percent < 0 || shift_percent > 100) fail($sformatf("shift percent %0d is not 0 to 100", shift_percent));
    if (overload_port >= PORTS || overload_cycles < 0 || overload_cycles > 64)
      fail($sformatf("overload of %0d cycles on port %0d is out of range", overload_cycles, overload_port));
    if (issue_percent < 0 || issue_percent > 100) fail($sformatf("issue percent %0d is not 0 to 100", issue_percent));
    if (bound_wait < 0 || bound_wait > 16) fail($sformatf("bound wait %0d is not 0 to 16", bound_wait));
    if (stream_delay < 0 || stream_delay > 1000) fail($sformatf("stream delay %0d is not 0 to 1000", stream_delay));
    if (gap_list.size() > 64) fail($sformatf("a list of %0d gaps is longer than 64", gap_list.size()));
    foreach (gap_list[index])
      if (gap_list[index] < 1 || gap_list[index] > 8) fail($sformatf("gap %0d is not 1 to 8", gap_list[index]));
    if (starts.size() != PORTS || shifts.size() != PORTS)
      fail($sformatf("+gap_start and +gap_shift need %0d items each", PORTS));
    foreach (starts[index])
      if (starts[index] >= gap_list.size() || shifts[index] > 63)
        fail($sformatf("port %0d starts at gap %0d, shifted %0d", index, starts[index], shifts[index]));
    if (preload < 0 || preload_batch < 1 || preload_batch > 127)
      fail($sformatf("preload of %0d in batches of %0d is out of range", preload, preload_batch));
    if (hits && preload < 2 * batch_size)
      fail($sformatf("hits need a preload of at least %0d labels, not %0d", 2 * batch_size, preload));
    if (preload + (hits ? 0 : batches * batch_size) > 1920)
      fail($sformatf("a preload of %0d and %0d batches of %0d pass the table cap", preload, batches, batch_size));
    if (batches * (batch_size + 1) + preload + (preload + preload_batch - 1) / preload_batch > MAX_COMMANDS)
      fail($sformatf("%0d batches of %0d and a preload of %0d do not fit the bench", batches, batch_size, preload));
    $display("throughput_tb: %0d batches of %0d installs and a commit, pattern %s, seed %0d", batches,
             batch_size, pattern, seed);
    if (preload > 0)
      $display("throughput_tb: %0d labels installed and committed first, lookups %s", preload,
               hits ? "on those labels, each of them a hit" : "at random offsets");
    if (overload_port >= 0)
      $display("throughput_tb: port %0d looks up in every cycle for %0d of every 64 cycles", overload_port,
               overload_cycles);

    // seed the generators
    random_state = 32'(seed) * 32'h2545f491 ^ 32'h6a09e667;
    bound_state = 32'(seed) * 32'h9e3779b1 ^ 32'h510e527f;
    if (bound_state == 0) bound_state = 1;
    if (random_state == 0) random_state = 1;
    offset_start = int'(next_random(random_state) % 2032);
    build_commands();
    for (int port = 0; port < PORTS; port++) begin
      int phase;
      pattern_state[port] = (32'(seed) << 4 | 32'(port)) * 32'h9e3779b1 ^ 32'hbb67ae85;
      if (pattern_state[port] == 0) pattern_state[port] = 1;
      phase = pattern == "fixed_same" ? 0 : pattern == "fixed_staggered" ? 2 * port
            : int'(next_random(pattern_state[port]) % 8);
      if (pattern == "gaps") phase = shifts[port];
      next_free[port] = 8 + phase;
      gap_index[port] = pattern == "gaps" ? starts[port] : 0;
      lookup_run[port] = 0;
      lookups_issued[port] = 0;
    end
    for (int command = 0; command < MAX_COMMANDS; command++) status_edge[command] = -1;
    for (int index = 0; index < 16; index++) issued[index] = '0;

    // reset both domains
    #100;
    rst_core_n = 1;
    rst_reg_n = 1;
    $display("throughput_tb: resets released at %0t", $time);

    // enable the slice and wait for the init sweep
    register_access(1, LABEL_BASE, 32'(label_base) << 11, data);
    register_access(1, CONTROL, 32'h1, data);
    polls = 0;
    do begin
      register_access(0, STATUS, 32'h0, data);
      if (++polls > 200) fail("STATUS.INIT_DONE did not rise");
    end while (!data[0]);
    $display("throughput_tb: init sweep done at cycle %0d", edge_count);

    // install the preload with the lookups off
    if (preload > 0) begin
      last_status_edge = edge_count;
      send_limit = preload_commands;
      updates_on = 1;
      wait (preload_done);
      updates_on = 0;
      $display("throughput_tb: preload of %0d labels committed at cycle %0d", preload, edge_count);
    end

    // start the lookups, then the update stream
    repeat (2) @(negedge clk_core);
    check_results = pattern != "bound";
    if (pattern == "bound") begin
      if (seed == 0) $display("throughput_tb: every engine access waits %0d cycles for its macro", bound_wait);
      else $display("throughput_tb: every engine access waits 0 to %0d cycles for its macro", bound_wait);
      force_bound();
    end
    lookups_on = 1;
    repeat (64 + stream_delay) @(negedge clk_core);
    last_status_edge = edge_count;
    send_limit = total_commands;
    updates_on = 1;
    $display("throughput_tb: update stream started at cycle %0d", edge_count);
    wait (stream_done);
    window_end_edge = last_status_edge;
    for (int port = 0; port < PORTS; port++) window_lookups[port] = lookups_issued[port] - window_lookups[port];

    // check the table state after the stream
    if (pattern == "bound") release_bound();
    repeat (2 * LATENCY) @(negedge clk_core);
    lookups_on = 0;
    register_access(0, VALID_COUNT, 32'h0, data);
    if (data[11:0] != 12'(preload + (hits ? 0 : batches * batch_size)))
      fail($sformatf("VALID_COUNT reads %0d, expected %0d", data[11:0], preload + (hits ? 0 : batches * batch_size)));
    register_access(0, STATUS, 32'h0, data);
    if (data[15:8] != 8'(total_commits))
      fail($sformatf("STATUS.GENERATION reads %0d, expected %0d", data[15:8], 8'(total_commits)));
    repeat (2 * LATENCY) @(negedge clk_core);
    if (result_mismatches > 0) fail($sformatf("%0d cycles with a lookup result out of place", result_mismatches));
    if (result_misses > 0) fail($sformatf("%0d cycles with a lookup result that missed", result_misses));

    // summarize the window
    window = real'(window_end_edge - window_start_edge);
    per_command = window / real'((batches - warmup) * (batch_size + 1));
    per_install = window / real'((batches - warmup) * batch_size);
    for (int command = preload_commands + warmup * (batch_size + 1); command < total_commands; command++) begin
      if (is_commit(command)) begin
        commit_latency += status_edge[command] - accept_edge[command];
        if (command + 1 < total_commands) commit_to_next += accept_edge[command + 1] - status_edge[command];
      end else begin
        install_latency += status_edge[command] - accept_edge[command];
      end
    end
    $display("throughput_tb: window of %0d cycles from edge %0d, %0d batches", window_end_edge - window_start_edge,
             window_start_edge, batches - warmup);
    $display("throughput_tb: lookups per cycle in the window %.3f %.3f %.3f %.3f",
             real'(window_lookups[0]) / window, real'(window_lookups[1]) / window,
             real'(window_lookups[2]) / window, real'(window_lookups[3]) / window);
    $display("throughput_tb: mean cycles from acceptance to status, install %.2f, commit %.2f",
             real'(install_latency) / real'((batches - warmup) * batch_size),
             real'(commit_latency) / real'(batches - warmup));
    $display("throughput_tb: mean cycles from COMMITTED to the next acceptance %.2f",
             real'(commit_to_next) / real'(batches - warmup - 1));
    // A batch lasts from the acceptance of its first install to that of the next batch's first install,
    // so the last batch has no length.
    for (int batch = warmup; batch + 1 < batches; batch++) begin
      longint duration;
      duration = accept_edge[preload_commands + (batch + 1) * (batch_size + 1)]
        - accept_edge[preload_commands + batch * (batch_size + 1)];
      if (duration > longest_batch) longest_batch = duration;
      if (shortest_batch < 0 || duration < shortest_batch) shortest_batch = duration;
    end
    $display("throughput_tb: batches after the warm-up last %0d to %0d cycles", shortest_batch, longest_batch);
    $display("throughput_tb: the head command waited for a pool pointer in %0d cycles of the window", pointer_waits);
    $display("FIGURE cycles_per_command %.3f batch %0d pattern %s seed %0d", per_command, batch_size, pattern, seed);
    $display("FIGURE cycles_per_install %.3f batch %0d pattern %s seed %0d", per_install, batch_size, pattern, seed);
    $display("throughput_tb: done");
    $finish;
  end

endmodule

// Kit cells used by the RTL, as their Liberty functions give them

module DFFHQNx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  output logic QN
);
  // Keep the state uninverted, so that a flop starting at 0 drives QN high and every reset copy
  // starts asserted, as in the sign-off simulation.
  logic state;
  always @(posedge CLK) state <= D;
  assign QN = ~state;
endmodule

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
