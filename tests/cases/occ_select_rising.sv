// On-chip clock controller with the mux select moved on the rising edge
module occ (
  input  logic clk_fast,
  input  logic clk_scan,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic ctrl_si,
  output logic ctrl_so,
  output logic clk_out
);

  logic ctrl_enable_q;
  logic ctrl_double_q;
  logic scan_select_q;
  logic trigger_q;
  logic trigger_sync;
  logic trigger_seen_q;
  logic pulse_count_q;
  logic pulse_enable_q;
  logic start;
  logic fast_gclk;
  logic scan_select;

  // Shift the control register on clk_scan
  always_ff @(posedge clk_scan) begin
    if (!scan_mode) begin
      ctrl_enable_q <= 1'b0;
      ctrl_double_q <= 1'b0;
    end else if (scan_en) begin
      ctrl_enable_q <= ctrl_si;
      ctrl_double_q <= ctrl_enable_q;
    end
  end

  assign ctrl_so = ctrl_double_q;

  // Move the mux select on the rising edge of clk_scan
  always_ff @(posedge clk_scan) begin
    if (!scan_mode) begin
      scan_select_q <= 1'b1;
    end else begin
      scan_select_q <= scan_en;
    end
  end

  // Raise the trigger once the mux has left clk_scan
  always_ff @(posedge clk_scan) begin
    if (!scan_mode || scan_en || scan_select_q) begin
      trigger_q <= 1'b0;
    end else begin
      trigger_q <= 1'b1;
    end
  end

  sync_bits u_trigger_sync (
    .clk   (clk_fast),
    .clear (!scan_mode),
    .d     (trigger_q),
    .q     (trigger_sync)
  );

  assign start = trigger_sync && !trigger_seen_q;

  // Count the capture pulses on the fast clock
  // The gate is held open in functional mode by its own flop, never by a constant, so that timing sees the clock through it.
  always_ff @(posedge clk_fast) begin
    if (!scan_mode) begin
      trigger_seen_q <= 1'b0;
      pulse_count_q <= 1'b0;
      pulse_enable_q <= 1'b1;
    end else begin
      trigger_seen_q <= trigger_sync;
      if (start && ctrl_enable_q) begin
        pulse_count_q <= ctrl_double_q;
        pulse_enable_q <= 1'b1;
      end else if (pulse_count_q) begin
        pulse_count_q <= 1'b0;
        pulse_enable_q <= 1'b1;
      end else begin
        pulse_enable_q <= 1'b0;
      end
    end
  end

  clock_gate u_gate (
    .clk         (clk_fast),
    .enable      (pulse_enable_q),
    .test_enable (1'b0),
    .gclk        (fast_gclk)
  );

  assign scan_select = scan_mode && scan_select_q;

  clock_mux u_mux (
    .clk_func (fast_gclk),
    .clk_test (clk_scan),
    .select   (scan_select),
    .clk_out  (clk_out)
  );

endmodule
