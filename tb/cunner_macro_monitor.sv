// Macro clock monitor

module cunner_macro_monitor (
  input logic macro_clock,
  input logic enable
);

  logic enable_latched;
  logic phase_enable;
  logic rose;
  longint accesses;
  longint edges;

  // The reference is clk_core at the bench. Every simulation of the block is
  // zero-delay, so it rises in the same time step as the gate's CLK pin.
  // Sample the enable while the reference is low, as the gate's latch does.
  always @(cunner_ilm_tb.clk_core or enable) begin
    if (!cunner_ilm_tb.clk_core) begin
      enable_latched = enable;
    end
  end

  // fail a macro edge without an access
  always @(posedge macro_clock) begin
    if (cunner_ilm_tb.core_judged) begin
      edges++;
      cunner_ilm_tb.macro_edges++;
      if (!enable_latched) begin
        cunner_ilm_tb.fail("Memory clock gates", $sformatf("%m: macro clock rose with its enable low"));
      end
    end
    rose = 1'b1;
  end

  // hold the enable for the high phase
  always @(posedge cunner_ilm_tb.clk_core) begin
    phase_enable = enable_latched;
    if (cunner_ilm_tb.core_judged && enable_latched) begin
      accesses++;
    end
  end

  // fail an access without a macro edge
  always @(negedge cunner_ilm_tb.clk_core) begin
    if (cunner_ilm_tb.core_judged && phase_enable && !rose) begin
      cunner_ilm_tb.fail("Memory clock gates", $sformatf("%m: enable high at the edge but no macro clock edge"));
    end
    rose = 1'b0;
  end

  // report the counts before the bench gives its verdict
  always @(posedge cunner_ilm_tb.monitor_report) begin
    $display("macro monitor %m: %0d accesses, %0d macro clock edges", accesses, edges);
    if (accesses != edges) begin
      cunner_ilm_tb.fail("Memory clock gates", $sformatf("%m: %0d accesses against %0d edges", accesses, edges));
    end
  end

endmodule

bind fakeram7_2048x39 cunner_macro_monitor u_clock_monitor (.macro_clock(clk), .enable(ce_in));
bind fakeram_256x128 cunner_macro_monitor u_clock_monitor (.macro_clock(clk), .enable(ce_in));
bind fakeram7_256x32 cunner_macro_monitor u_clock_monitor (.macro_clock(clk), .enable(ce_in));
bind fakeregfile_128x64 cunner_macro_monitor u_read_clock_monitor (.macro_clock(rclk), .enable(ren_in));
bind fakeregfile_128x64 cunner_macro_monitor u_write_clock_monitor (.macro_clock(wclk), .enable(wen_in));
