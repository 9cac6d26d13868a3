`timescale 1ns/1ps

// Four-state reset bench

module fourstate_tb;

  localparam real CORE_RESET_NS = 64.0;
  localparam real REG_RESET_NS = 50.0;
  localparam int LATENCY = 8;
  localparam logic [11:0] STATUS = 12'h008;

  // The core leaves reset 3 clk_core edges after rst_core_n rises, so every control output
  // must be known from that edge on.
  localparam int KNOWN_AFTER = 3;

  localparam int LOOKUP_START = KNOWN_AFTER + 2;
  localparam int LOOKUP_CYCLES = 96;
  localparam int WINDOW_CYCLES = 240;
  localparam int REG_TIMEOUT = 40;
  localparam real WATCHDOG_NS = 2000.0;

  logic clk_core;
  logic rst_core_n;
  logic clk_reg;
  logic rst_reg_n;
  logic shift_clk0;
  logic shift_clk1;
  logic shift_clk2;
  logic shift_clk3;

  logic [3:0] lookup_valid;
  logic [43:0] lookup_offset;
  logic [3:0] lookup_result_valid;
  logic [127:0] lookup_result_entry;
  logic [3:0] lookup_result_hit;
  logic [3:0] lookup_result_corrected;
  logic [3:0] lookup_result_error;

  logic update_valid;
  logic [63:0] update_data;
  logic update_ready;
  logic update_status_valid;
  logic [15:0] update_status;

  logic reg_request;
  logic reg_write;
  logic [11:0] reg_address;
  logic [31:0] reg_write_data;
  logic reg_acknowledge;
  logic [31:0] reg_read_data;

  logic scan_mode;
  logic scan_enable;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  cunner_ilm dut (.*);

  // bench state
  int errors;
  bit released;
  bit checking;
  int edge_count;
  int last_unknown_edge;
  realtime last_unknown_time;
  string last_unknown_names;
  logic [3:0] issued [LATENCY + 1];
  int lookups_issued;
  int results_seen;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("fourstate_tb: error at %0.3f ns, edge %0d: %s", $realtime, edge_count, text);
    end
  endfunction

  // list the control outputs that are not 0 or 1
  function automatic string unknown_controls();
    string names;
    names = "";
    if ($isunknown(update_ready)) names = {names, " update_ready"};
    if ($isunknown(update_status_valid)) names = {names, " update_status_valid"};
    if ($isunknown(lookup_result_valid)) names = {names, $sformatf(" lookup_result_valid=%b", lookup_result_valid)};
    if ($isunknown(reg_acknowledge)) names = {names, " reg_acknowledge"};
    if ($isunknown(scan_out)) names = {names, " scan_out"};
    return names;
  endfunction

  // Count clk_core edges from the core release
  always @(posedge clk_core) begin
    if (released) begin
      edge_count++;
    end
  end

  // Sample the outputs between edges
  always @(negedge clk_core) begin
    string names;
    names = unknown_controls();
    if (names != "") begin
      last_unknown_time = $realtime;
      last_unknown_names = names;
      last_unknown_edge = released ? edge_count : -1;
      if (checking) begin
        fail({"unknown:", names});
      end
    end
  end

  // Catch an unknown that lasts less than half a cycle
  always @(update_ready, update_status_valid, lookup_result_valid, reg_acknowledge, scan_out) begin
    if (checking && unknown_controls() != "") begin
      fail({"unknown between samples:", unknown_controls()});
    end
  end

  // Compare each result with the lookup sampled 8 edges earlier
  always @(negedge clk_core) begin
    if (released && edge_count > KNOWN_AFTER) begin
      if (lookup_result_valid !== issued[LATENCY]) begin
        fail($sformatf("lookup_result_valid %b, expected %b", lookup_result_valid, issued[LATENCY]));
      end
      for (int port = 0; port < 4; port++) begin
        logic [31:0] entry;
        logic [2:0] flags;
        entry = lookup_result_entry[32*port +: 32];
        flags = {lookup_result_hit[port], lookup_result_corrected[port], lookup_result_error[port]};
        if (lookup_result_valid[port] === 1'b1) begin
          results_seen++;
          if ($isunknown(entry) || $isunknown(flags)) begin
            fail($sformatf("port %0d result entry %h, hit, corrected and error %b", port, entry, flags));
          end else if (entry != '0 || flags != '0) begin
            fail($sformatf("port %0d result is not a clean miss on the empty table", port));
          end
        end
      end
    end
  end

  // Shift the issued lookups with the edges
  always @(posedge clk_core) begin
    for (int stage = LATENCY; stage > 0; stage--) begin
      issued[stage] <= issued[stage - 1];
    end
    issued[0] <= released ? lookup_valid : 4'b0000;
  end

  // Drive lookups on every port, seven in each eight cycles
  task automatic run_lookups();
    for (int cycle = 0; cycle < LOOKUP_CYCLES; cycle++) begin
      @(negedge clk_core);
      if (cycle % 8 == 7) begin
        lookup_valid = 4'b0000;
      end else begin
        lookup_valid = 4'b1111;
        for (int port = 0; port < 4; port++) begin
          lookup_offset[11*port +: 11] = 11'(cycle * 37 + port * 517);
        end
        lookups_issued += 4;
      end
    end
    @(negedge clk_core);
    lookup_valid = 4'b0000;
    lookup_offset = '0;
  endtask

  // Read one register with the four-phase handshake
  task automatic read_register(input logic [11:0] address);
    int waited;
    @(negedge clk_reg);
    reg_write = 1'b0;
    reg_address = address;
    reg_request = 1'b1;
    $display("fourstate_tb: read of %03h requested at %0.1f ns", address, $realtime);
    waited = 0;
    while (reg_acknowledge !== 1'b1 && waited < REG_TIMEOUT) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_acknowledge !== 1'b1) begin
      fail($sformatf("no acknowledge within %0d clk_reg cycles", REG_TIMEOUT));
    end else begin
      $display("fourstate_tb: read of %03h acknowledged at %0.1f ns, data %08h", address, $realtime, reg_read_data);
      if ($isunknown(reg_read_data)) begin
        fail($sformatf("read data %b has unknown bits", reg_read_data));
      end
    end
    reg_request = 1'b0;
    waited = 0;
    while (reg_acknowledge !== 1'b0 && waited < 2) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_acknowledge !== 1'b0) begin
      fail("reg_acknowledge still high 2 clk_reg cycles after the request fell");
    end
  endtask

  initial begin
    // Drive every input to a known value from time 0
    clk_core = 1'b0;
    clk_reg = 1'b0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    shift_clk0 = 1'b0;
    shift_clk1 = 1'b0;
    shift_clk2 = 1'b0;
    shift_clk3 = 1'b0;
    lookup_valid = '0;
    lookup_offset = '0;
    update_valid = 1'b0;
    update_data = '0;
    reg_request = 1'b0;
    reg_write = 1'b0;
    reg_address = '0;
    reg_write_data = '0;
    scan_mode = 1'b0;
    scan_enable = 1'b0;
    scan_in = '0;
    for (int stage = 0; stage <= LATENCY; stage++) begin
      issued[stage] = 4'b0000;
    end
    last_unknown_edge = -1;
    last_unknown_time = 0.0;

    // Start the clocks, clk_reg on a phase that never meets a clk_core edge
    fork
      forever #0.5 clk_core = ~clk_core;
      begin
        #3.7;
        forever #5 clk_reg = ~clk_reg;
      end
      begin
        #(WATCHDOG_NS);
        $display("fourstate_tb: FAIL, watchdog expired at %0.1f ns", $realtime);
        $fatal(1, "watchdog");
      end
    join_none
    $display("fourstate_tb: clocks running, rst_core_n and rst_reg_n low");

    // Release the resets at their minimum lengths
    #(REG_RESET_NS);
    rst_reg_n = 1'b1;
    $display("fourstate_tb: rst_reg_n released at %0.1f ns", $realtime);
    #(CORE_RESET_NS - REG_RESET_NS);
    rst_core_n = 1'b1;
    released = 1'b1;
    $display("fourstate_tb: rst_core_n released at %0.1f ns", $realtime);

    // Start checking once the core has left reset
    wait (edge_count == KNOWN_AFTER);
    @(negedge clk_core);
    checking = 1'b1;
    if (unknown_controls() != "") begin
      fail({"unknown:", unknown_controls()});
    end
    $display("fourstate_tb: checking every control output from edge %0d", KNOWN_AFTER);

    // Run lookups and one register read together
    wait (edge_count == LOOKUP_START);
    fork
      run_lookups();
      read_register(STATUS);
    join
    $display("fourstate_tb: %0d lookups issued, %0d results seen by edge %0d", lookups_issued, results_seen, edge_count);

    // Let the last results drain inside the window
    wait (edge_count == WINDOW_CYCLES);
    @(negedge clk_core);
    if (results_seen != lookups_issued) begin
      fail($sformatf("%0d results for %0d lookups", results_seen, lookups_issued));
    end
    $display("fourstate_tb: window ended at edge %0d, %0.1f ns", edge_count, $realtime);

    // Report the last unknown sample
    if (last_unknown_names == "") begin
      $display("fourstate_tb: control outputs known at every sample");
    end else if (unknown_controls() != "") begin
      $display("fourstate_tb: control outputs still unknown at the end of the window:%s", unknown_controls());
    end else if (last_unknown_edge >= 0) begin
      $display("fourstate_tb: control outputs known from edge %0d after the core release, last unknown at %0.1f ns:%s",
               last_unknown_edge + 1, last_unknown_time, last_unknown_names);
    end else begin
      $display("fourstate_tb: control outputs known before the core release, last unknown at %0.1f ns:%s",
               last_unknown_time, last_unknown_names);
    end

    // Give the verdict
    if (errors == 0) begin
      $display("fourstate_tb: PASS");
      $finish;
    end else begin
      $display("fourstate_tb: FAIL, %0d errors", errors);
      $fatal(1, "four-state reset check failed");
    end
  end

endmodule
