// Scan shift testbench

`timescale 1ps/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int GROUPS = 4;
  localparam int CHAINS_PER_GROUP = CHAINS / GROUPS;
  localparam int PERIOD = 5000;
  localparam int STAGGER = 1250;
  localparam int STROBE = 1000;
  localparam int MAX_CYCLES = 4096;

  int expected_length [CHAINS];
  int expected_polarity [CHAINS];
  bit applied [CHAINS][MAX_CYCLES];
  bit observed [CHAINS][MAX_CYCLES];
  int cycles = 0;
  int margin = 64;
  int groups_done = 0;

  logic [GROUPS-1:0] shift_clock = '0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Block in shift mode
  cunner_ilm dut (
    .clk_core(1'b0),
    .rst_core_n(1'b1),
    .clk_reg(1'b0),
    .rst_reg_n(1'b1),
    .shift_clk0(shift_clock[0]),
    .shift_clk1(shift_clock[1]),
    .shift_clk2(shift_clock[2]),
    .shift_clk3(shift_clock[3]),
    .lookup_valid('0),
    .lookup_offset('0),
    .lookup_result_valid(),
    .lookup_result_entry(),
    .lookup_result_hit(),
    .lookup_result_corrected(),
    .lookup_result_error(),
    .update_valid(1'b0),
    .update_data('0),
    .update_ready(),
    .update_status_valid(),
    .update_status(),
    .reg_request(1'b0),
    .reg_write(1'b0),
    .reg_address('0),
    .reg_write_data('0),
    .reg_acknowledge(),
    .reg_read_data(),
    .scan_mode(1'b1),
    .scan_enable(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift each group on its own clock
  // Every group strobes scan_out and drives scan_in 1 ns before its own rising edge. With the
  // 1.25 ns stagger, no strobe falls on the edge of another group.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    initial begin
      wait (cycles > 0);
      #(group * STAGGER);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        #(PERIOD / 2 - STROBE);
        for (int chain = group * CHAINS_PER_GROUP; chain < (group + 1) * CHAINS_PER_GROUP; chain++) begin
          observed[chain][cycle] = scan_out[chain];
          scan_in[chain] = applied[chain][cycle];
        end
        #STROBE shift_clock[group] = 1'b1;
        #(PERIOD / 2) shift_clock[group] = 1'b0;
        if (group == 0 && cycle % 100 == 99) begin
          $display("scan_shift: cycle %0d of %0d", cycle + 1, cycles);
        end
      end
      groups_done++;
    end
  end

  // Find the delay and inversion that explain a chain, or -1
  function automatic void measure(input int chain, output int length, output int polarity);
    length = -1;
    polarity = 0;
    for (int delay = 1; delay <= cycles - margin / 2; delay++) begin
      bit inverted = observed[chain][delay] ^ applied[chain][0];
      bit matched = 1'b1;
      for (int cycle = delay; cycle < cycles && matched; cycle++) begin
        matched = (observed[chain][cycle] == (applied[chain][cycle - delay] ^ inverted));
      end
      if (matched) begin
        length = delay;
        polarity = int'(inverted);
        return;
      end
    end
  endfunction

  initial begin
    string chain_file;
    int file;
    int chain;
    int length;
    int polarity;
    int seed = 1;
    int longest = 0;
    int listed = 0;
    int failures = 0;

    // Read the chain list
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "scan_shift: FAIL no +chains=FILE given");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("margin=%d", margin));
    foreach (expected_length[index]) begin
      expected_length[index] = -1;
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: FAIL cannot open %s", chain_file);
    end
    while ($fscanf(file, "%d %d %d\n", chain, length, polarity) == 3) begin
      if (chain < 0 || chain >= CHAINS || length < 1) begin
        $fatal(1, "scan_shift: FAIL bad chain list line %0d %0d %0d", chain, length, polarity);
      end
      expected_length[chain] = length;
      expected_polarity[chain] = polarity;
      longest = (length > longest) ? length : longest;
      listed++;
    end
    $fclose(file);
    if (listed != CHAINS) begin
      $fatal(1, "scan_shift: FAIL the chain list gives %0d chains, the block has %0d", listed, CHAINS);
    end
    if (longest + margin > MAX_CYCLES) begin
      $fatal(1, "scan_shift: FAIL %0d cycles exceed the testbench's %0d", longest + margin, MAX_CYCLES);
    end

    // Draw a random sequence for every chain
    void'($urandom(seed));
    for (int index = 0; index < CHAINS; index++) begin
      for (int cycle = 0; cycle < longest + margin; cycle++) begin
        applied[index][cycle] = 1'($urandom);
      end
    end
    $display("scan_shift: shifting %0d cycles through %0d chains, seed %0d", longest + margin, CHAINS, seed);
    cycles = longest + margin;

    wait (groups_done == GROUPS);

    // Compare each chain with its list entry
    for (int index = 0; index < CHAINS; index++) begin
      measure(index, length, polarity);
      if (length == expected_length[index] && polarity == expected_polarity[index]) begin
        $display("scan_shift: chain %0d PASS length %0d polarity %0d", index, length, polarity);
      end else if (length < 0) begin
        $display("scan_shift: chain %0d FAIL scan_out follows no delay of scan_in, the chain list gives length %0d polarity %0d",
                 index, expected_length[index], expected_polarity[index]);
        failures++;
      end else begin
        $display("scan_shift: chain %0d FAIL length %0d polarity %0d, the chain list gives length %0d polarity %0d",
                 index, length, polarity, expected_length[index], expected_polarity[index]);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("scan_shift: PASS all %0d chains", CHAINS);
      $finish;
    end else begin
      $fatal(1, "scan_shift: FAIL %0d of %0d chains", failures, CHAINS);
    end
  end

endmodule
