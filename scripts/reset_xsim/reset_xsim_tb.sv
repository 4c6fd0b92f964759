// Four-state reset testbench
`timescale 1ns/1ps

module reset_xsim_tb;

  // Hold each reset for four clk_cfg cycles, which gives every clock at least two edges
  localparam realtime RESET_TIME = 40.0;
  localparam realtime CHECK_TIME = 120.0;
  localparam int      CONTROLS = 10;

  logic clk_core = 1'b0;
  logic clk_link = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_link_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  wire         pk_in_tready;
  wire         pk_out_tvalid;
  wire  [63:0] pk_out_tdata;
  wire  [7:0]  pk_out_tkeep;
  wire         pk_out_tlast;
  wire  [4:0]  pk_out_tdest;
  wire         lnk_tx_valid;
  wire  [31:0] lnk_tx_data;
  wire         lnk_tx_sop;
  wire         lnk_tx_eop;
  wire         lnk_tx_bad;
  wire         lnk_rx_ready;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire         cfg_irq;
  wire  [15:0] scan_out;

  // Keep every input idle and the block in functional mode
  usb_ep_engine dut (
    .clk_core      (clk_core),
    .clk_link      (clk_link),
    .clk_cfg       (clk_cfg),
    .clk_scan      (clk_scan),
    .rst_core_n    (rst_core_n),
    .rst_link_n    (rst_link_n),
    .rst_cfg_n     (rst_cfg_n),
    .pk_in_tvalid  (1'b0),
    .pk_in_tready  (pk_in_tready),
    .pk_in_tdata   (64'd0),
    .pk_in_tkeep   (8'd0),
    .pk_in_tlast   (1'b0),
    .pk_in_tdest   (5'd0),
    .pk_out_tvalid (pk_out_tvalid),
    .pk_out_tready (1'b1),
    .pk_out_tdata  (pk_out_tdata),
    .pk_out_tkeep  (pk_out_tkeep),
    .pk_out_tlast  (pk_out_tlast),
    .pk_out_tdest  (pk_out_tdest),
    .lnk_tx_valid  (lnk_tx_valid),
    .lnk_tx_ready  (1'b1),
    .lnk_tx_data   (lnk_tx_data),
    .lnk_tx_sop    (lnk_tx_sop),
    .lnk_tx_eop    (lnk_tx_eop),
    .lnk_tx_bad    (lnk_tx_bad),
    .lnk_rx_valid  (1'b0),
    .lnk_rx_ready  (lnk_rx_ready),
    .lnk_rx_data   (32'd0),
    .lnk_rx_sop    (1'b0),
    .lnk_rx_eop    (1'b0),
    .lnk_rx_bad    (1'b0),
    .cfg_req       (1'b0),
    .cfg_ack       (cfg_ack),
    .cfg_write     (1'b0),
    .cfg_addr      (12'd0),
    .cfg_wdata     (32'd0),
    .cfg_rdata     (cfg_rdata),
    .cfg_irq       (cfg_irq),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Run all four clocks, offset so that no two edges meet
  initial begin
    #0.10;
    forever #0.5555 clk_core = ~clk_core;
  end

  initial begin
    #0.37;
    forever #0.8 clk_link = ~clk_link;
  end

  initial begin
    #0.73;
    forever #5.0 clk_cfg = ~clk_cfg;
  end

  initial begin
    #2.90;
    forever #5.0 clk_scan = ~clk_scan;
  end

  // Sample each control output in the middle of its own clock cycle
  // The data outputs (pk_out_tdata, tkeep and tdest, lnk_tx_data, cfg_rdata) may be
  // unknown and are checked only while their valid or cfg_ack is high.
  string names [CONTROLS] = '{"pk_in_tready", "pk_out_tvalid", "pk_out_tlast", "lnk_tx_valid",
                              "lnk_tx_sop", "lnk_tx_eop", "lnk_tx_bad", "lnk_rx_ready",
                              "cfg_ack", "cfg_irq"};
  int    unknown [CONTROLS];
  int    samples [CONTROLS];
  int    data_unknown = 0;
  logic  checking = 1'b0;
  string phase = "start";

  task automatic sample(int index, logic value);
    samples[index]++;
    if ($isunknown(value)) begin
      unknown[index]++;
      if (unknown[index] <= 3) begin
        $display("FAIL %s is %b at %0.3f ns (%s)", names[index], value, $realtime, phase);
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      sample(0, pk_in_tready);
      sample(1, pk_out_tvalid);
      sample(2, pk_out_tlast);

      if (pk_out_tvalid === 1'b1 && $isunknown({pk_out_tdata, pk_out_tkeep, pk_out_tdest})) begin
        data_unknown++;
        $display("FAIL pk_out data unknown while pk_out_tvalid is high at %0.3f ns", $realtime);
      end
    end
  end

  always @(negedge clk_link) begin
    if (checking) begin
      sample(3, lnk_tx_valid);
      sample(4, lnk_tx_sop);
      sample(5, lnk_tx_eop);
      sample(6, lnk_tx_bad);
      sample(7, lnk_rx_ready);
      if (lnk_tx_valid === 1'b1 && $isunknown(lnk_tx_data)) begin
        data_unknown++;
        $display("FAIL lnk_tx_data unknown while lnk_tx_valid is high at %0.3f ns", $realtime);
      end
    end
  end

  always @(negedge clk_cfg) begin
    if (checking) begin
      sample(8, cfg_ack);
      sample(9, cfg_irq);
      if (cfg_ack === 1'b1 && $isunknown(cfg_rdata)) begin
        data_unknown++;
        $display("FAIL cfg_rdata unknown while cfg_ack is high at %0.3f ns", $realtime);
      end
    end
  end

  function automatic logic control_value(int index);
    case (index)
      0: return pk_in_tready;
      1: return pk_out_tvalid;
      2: return pk_out_tlast;
      3: return lnk_tx_valid;
      4: return lnk_tx_sop;
      5: return lnk_tx_eop;
      6: return lnk_tx_bad;
      7: return lnk_rx_ready;
      8: return cfg_ack;
      default: return cfg_irq;
    endcase
  endfunction

  // Assert a reset between edges, hold it, release it and watch the outputs
  task automatic pulse_reset(string name);
    phase = $sformatf("%s asserted", name);
    $display("%0.3f ns: assert %s", $realtime, name);
    if (name == "rst_core_n") rst_core_n = 1'b0;
    else if (name == "rst_link_n") rst_link_n = 1'b0;
    else rst_cfg_n = 1'b0;
    #(RESET_TIME);
    phase = $sformatf("after %s", name);
    $display("%0.3f ns: release %s", $realtime, name);
    if (name == "rst_core_n") rst_core_n = 1'b1;
    else if (name == "rst_link_n") rst_link_n = 1'b1;
    else rst_cfg_n = 1'b1;
    #(CHECK_TIME);
  endtask

  initial begin
    int failed;

    // Start with every flop and memory unknown and all resets asserted
    $display("0.000 ns: all resets asserted, every flop unknown");
    #(RESET_TIME + 0.21);
    phase = "after all resets";
    $display("%0.3f ns: release all resets", $realtime);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    rst_cfg_n = 1'b1;
    checking = 1'b1;
    #(CHECK_TIME);

    // Reset each domain alone
    #0.33;
    pulse_reset("rst_core_n");
    #0.47;
    pulse_reset("rst_link_n");
    #0.29;
    pulse_reset("rst_cfg_n");
    checking = 1'b0;

    failed = data_unknown;
    for (int index = 0; index < CONTROLS; index++) begin
      $display("%-14s %5d samples, %5d unknown, %b at the end", names[index], samples[index],
               unknown[index], control_value(index));
      if (unknown[index] > 0 || samples[index] < 8) failed++;
    end
    $display("scan_out in functional operation: %b (not checked)", scan_out);
    $display("reset_xsim: %0d outputs failed", failed);
    $display("%s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
