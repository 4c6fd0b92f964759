// OCC capture testbench
`timescale 1ns/100fs

module occ_sim_tb;

  localparam int SHIFT_CYCLES = 8;
  localparam int CAPTURE_CYCLES = 4;
  localparam int CAPTURES = 2;
  localparam realtime TOLERANCE = 0.0002;

  realtime fast_period;
  realtime scan_period;
  realtime phase;
  int      enable_bit;
  int      double_bit;
  string   preload;

  logic clk_fast = 1'b0;
  logic clk_scan = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic ctrl_si = 1'b0;
  wire  ctrl_so;
  wire  clk_out;

  occ dut (
    .clk_fast  (clk_fast),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .ctrl_si   (ctrl_si),
    .ctrl_so   (ctrl_so),
    .clk_out   (clk_out)
  );

  int failures = 0;

  task automatic fail(string text);
    failures++;
    if (failures <= 10) $display("FAIL %s", text);
  endtask

  // Read the case
  initial begin
    if (!$value$plusargs("fast_period=%f", fast_period)) fast_period = 1.111;
    if (!$value$plusargs("scan_period=%f", scan_period)) scan_period = 10.0;
    if (!$value$plusargs("phase=%f", phase)) phase = 0.0;
    if (!$value$plusargs("enable=%d", enable_bit)) enable_bit = 1;
    if (!$value$plusargs("double=%d", double_bit)) double_bit = 0;
    if (!$value$plusargs("preload=%s", preload)) preload = "none";
  end

  // Run both clocks free, clk_scan offset by the phase under test
  initial begin
    #(0.01);
    forever begin
      clk_fast = 1'b1;
      #(fast_period / 2);
      clk_fast = 1'b0;
      #(fast_period / 2);
    end
  end

  initial begin
    #(0.01 + phase);
    forever begin
      clk_scan = 1'b1;
      #(scan_period / 2);
      clk_scan = 1'b0;
      #(scan_period / 2);
    end
  end

  // Measure every phase of clk_out while checking is on
  logic    checking = 1'b0;
  logic    counting = 1'b0;
  logic    returned = 1'b0;
  realtime last_change;
  logic    seen_change = 1'b0;
  int      pulses;
  realtime pulse_times [$];
  int      scan_edges_after_return;
  int      out_edges_after_return;
  realtime shortest = 1.0e9;

  always @(clk_out) begin
    if (checking) begin
      if ($isunknown(clk_out)) begin
        fail($sformatf("clk_out is %b at %0.4f ns", clk_out, $realtime));
      end else if (seen_change && $realtime - last_change < fast_period / 2 - TOLERANCE) begin
        fail($sformatf("clk_out %s phase of %0.4f ns ends at %0.4f ns, under half the %0.4f ns period",
                       clk_out ? "low" : "high", $realtime - last_change, $realtime, fast_period));
      end
      if (seen_change && $realtime - last_change < shortest) shortest = $realtime - last_change;
      seen_change = 1'b1;
    end
    last_change = $realtime;
  end

  // Count capture pulses, and check that clk_out rises with clk_scan once the mux is back on it
  always @(posedge clk_out) begin
    if (counting) begin
      pulses++;
      pulse_times.push_back($realtime);
    end
    if (returned) begin
      out_edges_after_return++;
      if (clk_scan !== 1'b1) begin
        fail($sformatf("clk_out rises at %0.4f ns without clk_scan after the return to shift", $realtime));
      end
    end
  end

  always @(posedge clk_scan) begin
    if (returned) scan_edges_after_return++;
  end

  // Count gate pulses that the mux hides, which shows a preload taking effect
  int hidden_pulses = 0;

  always @(posedge dut.fast_gclk) begin
    if (scan_mode && dut.scan_select === 1'b1) hidden_pulses++;
  end

  // Put a 1 at the trigger position: the trigger flop and both synchronizer stages
  task automatic load_trigger_ones();
    dut.trigger_q = 1'b1;
    dut.u_trigger_sync.stage1_q = 1'b1;
    dut.u_trigger_sync.stage_q = 1'b1;
  endtask

  // Shift the control chain, ending in the double and enable bits
  // The filler bits are ones, so that a preloaded trigger finds the OCC enabled. A
  // preload goes in just after a shift edge, as a scan load would have left it, and
  // after the edge that clears the previous capture's edge detector.
  task automatic shift_control(int enable_value, int double_value);
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(posedge clk_scan);
      #0.05;
      if (cycle == 1 && preload == "shift_start") load_trigger_ones();
      if (cycle == SHIFT_CYCLES - 1 && preload == "shift_end") load_trigger_ones();
      #1.95;
      if (cycle == SHIFT_CYCLES - 2) ctrl_si = double_value[0];
      else if (cycle == SHIFT_CYCLES - 1) ctrl_si = enable_value[0];
      else ctrl_si = 1'b1;
    end
  endtask

  task automatic capture(int number);
    int expected;
    expected = enable_bit ? (double_bit ? 2 : 1) : 0;

    // Drop scan_en after the last shift edge and count pulses until the mux is back on clk_scan
    @(posedge clk_scan);
    #2.0;
    pulses = 0;
    pulse_times = {};
    counting = 1'b1;
    scan_en = 1'b0;
    repeat (CAPTURE_CYCLES) @(posedge clk_scan);
    #2.0;
    scan_en = 1'b1;
    @(negedge clk_scan);
    #0.001;
    counting = 1'b0;

    if (pulses != expected) begin
      fail($sformatf("capture %0d: %0d pulses, programmed %0d", number, pulses, expected));
    end
    for (int index = 1; index < pulse_times.size(); index++) begin
      if (pulse_times[index] - pulse_times[index - 1] > fast_period + TOLERANCE
          || pulse_times[index] - pulse_times[index - 1] < fast_period - TOLERANCE) begin
        fail($sformatf("capture %0d: pulses %0.4f ns apart, not at the fast rate", number,
                       pulse_times[index] - pulse_times[index - 1]));
      end
    end

    // Shift the next load and see clk_out follow clk_scan edge for edge
    scan_edges_after_return = 0;
    out_edges_after_return = 0;
    returned = 1'b1;
    shift_control(enable_bit, double_bit);
    returned = 1'b0;
    if (out_edges_after_return != scan_edges_after_return) begin
      fail($sformatf("capture %0d: %0d clk_out edges for %0d clk_scan edges after the return to shift",
                     number, out_edges_after_return, scan_edges_after_return));
    end
  endtask

  initial begin
    #0.001;
    if (preload == "power_up") load_trigger_ones();

    // Start in functional mode, then enter scan mode between clk_scan edges
    repeat (4) @(posedge clk_scan);
    #2.0;
    scan_mode = 1'b1;
    scan_en = 1'b1;

    // Check from the moment the control chain is loaded
    shift_control(enable_bit, double_bit);
    checking = 1'b1;
    for (int number = 1; number <= CAPTURES; number++) begin
      capture(number);
    end
    checking = 1'b0;

    $display("occ_sim: period %0.3f ns, phase %0.3f ns, enable %0d, double %0d, preload %s:",
             fast_period, phase, enable_bit, double_bit, preload);
    $display("shortest clk_out phase %0.4f ns, %0d gate pulses hidden by the mux, %0d failures",
             shortest, hidden_pulses, failures);
    $display("%s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #5000;
    fail("time-out");
    $display("FAIL");
    $finish;
  end

endmodule
