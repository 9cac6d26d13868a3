// Power activity testbench

`timescale 1ps/1ps

module power_tb;

  localparam int PORTS = 4;
  localparam int CHAINS = 16;
  localparam int GROUPS = 4;
  localparam int CORE_PERIOD = 1000;
  localparam int REG_PERIOD = 10000;
  localparam int SHIFT_PERIOD = 5000;
  localparam int SHIFT_STAGGER = 1250;
  localparam int SHIFT_SETUP = 1000;
  localparam int REG_TIMEOUT = 400;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] LABEL_BASE = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;

  localparam logic [1:0] INSTALL = 2'd0;
  localparam logic [1:0] COMMIT = 2'd2;
  localparam logic [8:0] BASE = 9'h0A5;

  string mode = "enabled";
  string vcd_file = "";
  int window = 2000;
  int warmup = 500;
  int lookup_rate = 7;
  int batch = 64;
  int preload = 48;
  int idle_traffic = 0;
  int seed = 1;
  int longest_chain = 0;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic [GROUPS-1:0] shift_clock = '0;
  logic core_clock_on = 1'b0;
  logic reg_clock_on = 1'b0;

  logic [PORTS-1:0] lookup_valid = '0;
  logic [PORTS*11-1:0] lookup_offset = '0;
  wire [PORTS-1:0] lookup_result_valid;
  wire [PORTS*32-1:0] lookup_result_entry;
  wire [PORTS-1:0] lookup_result_hit;
  wire [PORTS-1:0] lookup_result_corrected;
  wire [PORTS-1:0] lookup_result_error;

  logic update_valid = 1'b0;
  logic [63:0] update_data = '0;
  wire update_ready;
  wire update_status_valid;
  wire [15:0] update_status;

  logic reg_request = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_address = '0;
  logic [31:0] reg_write_data = '0;
  wire reg_acknowledge;
  wire [31:0] reg_read_data;

  logic scan_mode = 1'b0;
  logic scan_enable = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  cunner_ilm dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .shift_clk0(shift_clock[0]),
    .shift_clk1(shift_clock[1]),
    .shift_clk2(shift_clock[2]),
    .shift_clk3(shift_clock[3]),
    .lookup_valid(lookup_valid),
    .lookup_offset(lookup_offset),
    .lookup_result_valid(lookup_result_valid),
    .lookup_result_entry(lookup_result_entry),
    .lookup_result_hit(lookup_result_hit),
    .lookup_result_corrected(lookup_result_corrected),
    .lookup_result_error(lookup_result_error),
    .update_valid(update_valid),
    .update_data(update_data),
    .update_ready(update_ready),
    .update_status_valid(update_status_valid),
    .update_status(update_status),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_acknowledge(reg_acknowledge),
    .reg_read_data(reg_read_data),
    .scan_mode(scan_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Functional clocks
  initial forever begin
    #(CORE_PERIOD / 2);
    if (core_clock_on) clk_core = ~clk_core;
  end

  initial forever begin
    #(REG_PERIOD / 2);
    if (reg_clock_on) clk_reg = ~clk_reg;
  end

  // Traffic state
  bit lookups_on = 0;
  bit stream_on = 0;
  bit presenting = 0;
  bit counting = 0;
  int next_offset = 0;
  int batch_sent = 0;
  int tag = 0;
  longint cycle = 0;
  longint lookups_issued = 0;
  longint results_seen = 0;
  longint hits_seen = 0;
  longint transfers = 0;
  longint statuses = 0;
  longint done_statuses = 0;
  longint committed_statuses = 0;
  longint rejects = 0;
  longint ready_cycles = 0;

  function automatic logic [63:0] next_command();
    logic [63:0] word;
    if (batch_sent >= batch) begin
      batch_sent = 0;
      word = {COMMIT, 8'(tag), 2'b00, 20'(0), 32'(0)};
    end else begin
      word = {INSTALL, 8'(tag), 2'b00, BASE, 11'(next_offset), 32'($urandom)};
      next_offset = (next_offset + 1) % 1024;
      batch_sent++;
    end
    tag = (tag + 1) % 256;
    return word;
  endfunction

  // Drive and sample the core ports at the falling edge
  // update_ready comes from a register, so its value at the falling edge decides the transfer at
  // the next rising edge.
  always @(negedge clk_core) begin
    cycle++;
    if (counting) begin
      if (update_ready) ready_cycles++;
      for (int port = 0; port < PORTS; port++) begin
        if (lookup_result_valid[port]) results_seen++;
        if (lookup_result_hit[port]) hits_seen++;
      end
      if (update_status_valid) begin
        statuses++;
        case (update_status[15:12])
          4'd0: done_statuses++;
          4'd1: committed_statuses++;
          default: rejects++;
        endcase
      end
    end

    // Below the full rate each port keeps a fixed pattern, so that no eight cycles carry more than
    // lookup_rate lookups and the update engine finds its write slots.
    for (int port = 0; port < PORTS; port++) begin
      bit issue;
      issue = lookups_on && (lookup_rate >= 8 || int'((cycle + 3 * port) % 8) < lookup_rate);
      lookup_valid[port] = issue;
      lookup_offset[11*port +: 11] = issue ? 11'($urandom) : 11'(0);
      if (issue && counting) lookups_issued++;
    end

    if (stream_on && !presenting) begin
      update_data = next_command();
      presenting = 1;
    end
    update_valid = presenting;
    if (presenting && update_ready) begin
      presenting = 0;
      if (counting) transfers++;
    end
    if (!stream_on && !presenting) begin
      update_valid = 1'b0;
      update_data = '0;
    end
  end

  // Register access on clk_reg
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited = 0;
    @(negedge clk_reg);
    reg_write = write;
    reg_address = address;
    reg_write_data = data;
    reg_request = 1'b1;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (!reg_acknowledge && waited < REG_TIMEOUT);
    if (!reg_acknowledge) $fatal(1, "power_tb: FAIL no acknowledge for register %03h", address);
    read_data = reg_read_data;
    reg_request = 1'b0;
    waited = 0;
    while (reg_acknowledge && waited < 8) begin
      @(negedge clk_reg);
      waited++;
    end
  endtask

  task automatic bring_up();
    logic [31:0] data;
    int polls = 0;

    // Reset both domains with the clocks running
    core_clock_on = 1'b1;
    reg_clock_on = 1'b1;
    #100000;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;

    // Wait for the init sweep
    do begin
      reg_access(0, STATUS, '0, data);
      polls++;
    end while (!data[0] && polls < 200);
    if (!data[0]) $fatal(1, "power_tb: FAIL STATUS.INIT_DONE did not rise after %0d reads", polls);
    $display("power_tb: init sweep done at cycle %0d", cycle);

    // Enable the slice
    reg_access(1, LABEL_BASE, {12'b0, BASE, 11'b0}, data);
    reg_access(1, CONTROL, 32'h1, data);
    $display("power_tb: slice enabled with label base %03h", BASE);
  endtask

  // Install a first batch so that the idle table is not empty
  task automatic install_preload();
    longint deadline;
    batch = preload;
    batch_sent = 0;
    counting = 1;
    stream_on = 1;
    deadline = cycle + 20000;
    wait (transfers >= preload + 1 || cycle > deadline);
    stream_on = 0;
    wait (committed_statuses >= 1 || cycle > deadline);
    if (committed_statuses < 1) $fatal(1, "power_tb: FAIL the preload batch did not commit");
    $display("power_tb: %0d labels installed and committed at cycle %0d", done_statuses, cycle);
    counting = 0;
    repeat (200) @(negedge clk_core);
  endtask

  // Disable the slice after the preload, as an integrator takes a slice out of service
  task automatic disable_slice();
    logic [31:0] data;
    reg_access(1, CONTROL, 32'h0, data);
    reg_access(0, CONTROL, '0, data);
    if (data[0]) $fatal(1, "power_tb: FAIL CONTROL.SLICE_ENABLE reads 1 after a write of 0");
    repeat (200) @(negedge clk_core);
    if (update_ready) $fatal(1, "power_tb: FAIL update_ready is high 200 cycles after the slice was disabled");
    $display("power_tb: slice disabled at cycle %0d", cycle);
  endtask

  task automatic clear_counts();
    lookups_issued = 0;
    results_seen = 0;
    hits_seen = 0;
    transfers = 0;
    statuses = 0;
    done_statuses = 0;
    committed_statuses = 0;
    rejects = 0;
    ready_cycles = 0;
  endtask

  task automatic start_dump();
    if (vcd_file == "") $fatal(1, "power_tb: FAIL no +vcd=FILE given");
    $dumpfile(vcd_file);
    $dumpvars(0, dut);
    $display("power_tb: activity window of %s opens at %0t ps", mode, $time);
  endtask

  task automatic end_dump();
    $dumpflush;
    $display("power_tb: activity window closes at %0t ps", $time);
  endtask

  task automatic run_functional();
    int load_batch = batch;
    bring_up();
    install_preload();
    batch = load_batch;
    if (mode == "disabled") disable_slice();

    if (mode == "full" || idle_traffic != 0) begin
      if (mode != "full") $display("power_tb: %s idle window with traffic running (+idle_traffic)", mode);
      batch_sent = 0;
      lookups_on = 1;
      stream_on = 1;
      repeat (warmup) @(negedge clk_core);
    end else begin
      repeat (20) @(negedge clk_core);
    end

    clear_counts();
    counting = 1;
    @(posedge clk_core);
    start_dump();
    repeat (window) @(posedge clk_core);
    end_dump();
    counting = 0;

    $display("power_tb: window %0d cycles, %0d lookups issued, %0d results, %0d hits", window,
             lookups_issued, results_seen, hits_seen);
    $display("power_tb: window %0d commands transferred, %0d statuses (%0d done, %0d committed, %0d rejected), update_ready high %0d cycles",
             transfers, statuses, done_statuses, committed_statuses, rejects, ready_cycles);
    $display("RESULT %s cycles %0d lookups %0d results %0d transfers %0d statuses %0d rejects %0d ready %0d", mode, window,
             lookups_issued, results_seen, transfers, statuses, rejects, ready_cycles);
  endtask

  // Shift mode
  // Each chain takes 0011 repeated, so every flop toggles on every other shift edge. Each group
  // drives its inputs 1 ns before its own rising edge, as the shift constraints budget them.
  int shift_cycles = 0;
  int groups_done = 0;

  for (genvar group = 0; group < GROUPS; group++) begin : g_shift
    initial begin
      wait (shift_cycles > 0);
      #(group * SHIFT_STAGGER);
      for (int shift = 0; shift < shift_cycles; shift++) begin
        #(SHIFT_PERIOD / 2 - SHIFT_SETUP);
        for (int chain = group * (CHAINS / GROUPS); chain < (group + 1) * (CHAINS / GROUPS); chain++) begin
          scan_in[chain] = 1'((shift / 2) % 2);
        end
        #SHIFT_SETUP shift_clock[group] = 1'b1;
        #(SHIFT_PERIOD / 2) shift_clock[group] = 1'b0;
      end
      groups_done++;
    end
  end

  // Count the toggles at each chain's output, to show that the pattern passes every flop
  bit shift_counting = 0;
  int output_toggles [CHAINS];
  logic [CHAINS-1:0] last_scan_out = '0;

  always @(scan_out) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (shift_counting && scan_out[chain] != last_scan_out[chain]) output_toggles[chain]++;
    end
    last_scan_out = scan_out;
  end

  task automatic run_shift();
    int fill;
    int failures = 0;
    int fewest;
    int most;
    if (longest_chain < 1) $fatal(1, "power_tb: FAIL no +longest_chain=N given for shift mode");
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    scan_mode = 1'b1;
    scan_enable = 1'b1;
    fill = longest_chain + 8;
    shift_cycles = fill + window;
    $display("power_tb: shifting %0d cycles to fill the chains, then %0d in the window", fill, window);
    #(fill * SHIFT_PERIOD);
    start_dump();
    shift_counting = 1;
    #(window * SHIFT_PERIOD);
    shift_counting = 0;
    end_dump();

    // Expect a toggle every other shift cycle at every output
    fewest = output_toggles[0];
    most = output_toggles[0];
    for (int chain = 0; chain < CHAINS; chain++) begin
      fewest = (output_toggles[chain] < fewest) ? output_toggles[chain] : fewest;
      most = (output_toggles[chain] > most) ? output_toggles[chain] : most;
      if (output_toggles[chain] < window * 2 / 5) begin
        $display("power_tb: chain %0d FAIL scan_out toggled %0d times in %0d shift cycles", chain,
                 output_toggles[chain], window);
        failures++;
      end
    end
    if (failures > 0) $fatal(1, "power_tb: FAIL %0d of %0d chains do not pass the pattern", failures, CHAINS);
    $display("power_tb: every scan_out toggled %0d to %0d times in %0d shift cycles", fewest, most, window);
    $display("RESULT shift cycles %0d chains %0d", window, CHAINS);
  endtask

  initial begin
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("vcd=%s", vcd_file));
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("lookup_rate=%d", lookup_rate));
    void'($value$plusargs("batch=%d", batch));
    void'($value$plusargs("idle_traffic=%d", idle_traffic));
    void'($value$plusargs("longest_chain=%d", longest_chain));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (batch < 1 || batch > 128) $fatal(1, "power_tb: FAIL batch of %0d commands, the CAM holds 128", batch);
    $display("power_tb: mode %s, window %0d, seed %0d", mode, window, seed);
    if (mode == "full") $display("power_tb: %0d lookups in 8 cycles on every port, batches of %0d installs", lookup_rate, batch);

    case (mode)
      "enabled", "disabled", "full": run_functional();
      "shift": run_shift();
      default: $fatal(1, "power_tb: FAIL unknown mode %s", mode);
    endcase
    $display("power_tb: PASS %s run complete", mode);
    $finish;
  end

endmodule
