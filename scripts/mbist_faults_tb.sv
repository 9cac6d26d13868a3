// MBIST fault testbench

`timescale 1ps/1ps

module mbist_faults_tb;

  localparam int CORE_PERIOD = 1000;
  localparam int REG_PERIOD = 10000;
  localparam int MACROS = 11;
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] MBIST_STATUS = 12'h070;
  localparam int POLL_LIMIT = 100;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic reg_request = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_address = '0;
  logic [31:0] reg_write_data = '0;
  wire reg_acknowledge;
  wire [31:0] reg_read_data;

  cunner_ilm dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .shift_clk0(1'b0),
    .shift_clk1(1'b0),
    .shift_clk2(1'b0),
    .shift_clk3(1'b0),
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
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_acknowledge(reg_acknowledge),
    .reg_read_data(reg_read_data),
    .scan_mode(1'b0),
    .scan_enable(1'b0),
    .scan_in('0),
    .scan_out()
  );

  // Run clk_reg with a phase that never meets a clk_core edge
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  initial begin
    #3700;
    forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

  task automatic fail(input string text);
    $display("mbist_faults: FAIL %s", text);
    $finish;
  endtask

  // Four-phase access, raised and sampled between clk_reg edges
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited = 0;
    @(negedge clk_reg);
    #1000;
    reg_write = write;
    reg_address = address;
    reg_write_data = data;
    reg_request = 1'b1;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_acknowledge !== 1'b1 && waited < 400);
    if (reg_acknowledge !== 1'b1) fail($sformatf("no acknowledge for register %03h", address));
    read_data = reg_read_data;
    #1000;
    reg_request = 1'b0;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_acknowledge !== 1'b0 && waited < 8);
    if (reg_acknowledge !== 1'b0) fail($sformatf("acknowledge of register %03h never fell", address));
  endtask

  // Poll a register until a bit reaches a value
  task automatic wait_bit(input logic [11:0] address, input int position, input logic value,
                          input int interval, output logic [31:0] data);
    int polls = 0;
    do begin
      repeat (interval) @(negedge clk_core);
      reg_access(1'b0, address, '0, data);
      polls++;
    end while (data[position] !== value && polls < POLL_LIMIT);
    if (data[position] !== value)
      fail($sformatf("register %03h bit %0d not %b after %0d reads", address, position, value, polls));
  endtask

  initial begin
    logic [31:0] data;
    logic [MACROS-1:0] failed;

    // release both resets after their minimum lengths
    #64000 rst_core_n = 1'b1;
    #10000 rst_reg_n = 1'b1;
    $display("mbist_faults: resets released");

    // wait for the init sweep
    wait_bit(STATUS, 0, 1'b1, 200, data);
    $display("mbist_faults: init sweep done at %0t ps", $time);

    // start MBIST with the slice disabled
    reg_access(1'b1, CONTROL, 32'h2, data);
    $display("mbist_faults: MBIST started at %0t ps", $time);
    wait_bit(MBIST_STATUS, 1, 1'b1, 0, data);
    wait_bit(MBIST_STATUS, 1, 1'b0, 1000, data);
    $display("mbist_faults: MBIST_STATUS %08h at %0t ps", data, $time);
    if (data[2:0] !== 3'b001) fail($sformatf("MBIST_STATUS %08h is not DONE alone", data));

    // report every macro from its fail bit
    failed = data[16 +: MACROS];
    for (int macro = 0; macro < MACROS; macro++)
      $display("mbist_faults: macro %0d %s", macro, failed[macro] ? "FAIL" : "PASS");
    $display("mbist_faults: done");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #5ms;
    fail("watchdog after 5 ms");
  end

endmodule
