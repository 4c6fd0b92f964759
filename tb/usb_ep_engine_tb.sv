// Endpoint engine testbench
`timescale 1ns/1ps

module usb_ep_engine_tb;
  import usb_ep_pkg::*;
  import usb_ep_ref::*;

  localparam real LINK_PERIOD = 1.6;
  localparam real CFG_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam real CFG_DRIVE_DELAY = 1.0;
  localparam int DEVICE = 7'h2A;

  // Run options
  string test_name = "workload";
  int unsigned seed = 1;
  real core_period = 1.111;
  real limit_us = 200.0;
  bit trace = 0;
  bit trace_words = 0;

  // Clocks and resets
  logic clk_core = 0;
  logic clk_link = 0;
  logic clk_cfg = 0;
  logic clk_scan = 0;
  logic rst_core_n = 0;
  logic rst_link_n = 0;
  logic rst_cfg_n = 0;

  // Ports
  logic        pk_in_tvalid = 0;
  logic        pk_in_tready;
  logic [63:0] pk_in_tdata = '0;
  logic [7:0]  pk_in_tkeep = '0;
  logic        pk_in_tlast = 0;
  logic [4:0]  pk_in_tdest = '0;
  logic        pk_out_tvalid;
  logic        pk_out_tready = 0;
  logic [63:0] pk_out_tdata;
  logic [7:0]  pk_out_tkeep;
  logic        pk_out_tlast;
  logic [4:0]  pk_out_tdest;
  logic        lnk_tx_valid;
  logic        lnk_tx_ready = 0;
  logic [31:0] lnk_tx_data;
  logic        lnk_tx_sop;
  logic        lnk_tx_eop;
  logic        lnk_tx_bad;
  logic        lnk_rx_valid = 0;
  logic        lnk_rx_ready;
  logic [31:0] lnk_rx_data = '0;
  logic        lnk_rx_sop = 0;
  logic        lnk_rx_eop = 0;
  logic        lnk_rx_bad = 0;
  logic        cfg_req = 0;
  logic        cfg_ack;
  logic        cfg_write = 0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;
  logic        cfg_irq;
  logic        scan_mode = 0;
  logic        scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  usb_ep_engine dut (.*);

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("limit_us=%f", limit_us));
    trace = $test$plusargs("trace");
    trace_words = $test$plusargs("trace_words");
  end

  always #(core_period / 2.0) clk_core = ~clk_core;
  always #(LINK_PERIOD / 2.0) clk_link = ~clk_link;
  always #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;

  // Hold clk_scan low outside the test-mode phase, so that a register port left on the test clock stops
  bit scan_clock_on = 0;
  always #(SCAN_PERIOD / 2.0) clk_scan = scan_clock_on ? ~clk_scan : 1'b0;

  usb_ep_model model = new();

  longint core_cycle = 0;
  longint link_cycle = 0;
  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_link) link_cycle <= link_cycle + 1;

  task automatic fail(string text);
    report_error(text);
  endtask

  task automatic phase(string text);
    $display("[%0t] %s: %s", $realtime, test_name, text);
  endtask

  // Packer source on pk_in

  class packer_item;
    int endpoint;
    byte unsigned data[$];
  endclass

  packer_item packer_queue[$];
  int packer_gap_percent = 0;
  packer_item packer_current = null;
  int packer_beat = 0;
  longint packer_in_beats = 0;
  bit packer_restart = 0;

  function automatic int beat_count(int length);
    return length == 0 ? 1 : (length + 7) / 8;
  endfunction

  function automatic void packer_present();
    int length;
    int first;
    if (packer_current == null && packer_queue.size() > 0) begin
      packer_current = packer_queue.pop_front();
      packer_beat = 0;
    end
    if (packer_current == null || (packer_gap_percent > 0 && $urandom_range(99) < packer_gap_percent)) begin
      pk_in_tvalid <= 0;
      return;
    end
    length = packer_current.data.size();
    first = 8 * packer_beat;
    pk_in_tvalid <= 1;
    pk_in_tdest <= 5'(packer_current.endpoint);
    pk_in_tlast <= packer_beat == beat_count(length) - 1;
    for (int lane = 0; lane < 8; lane++) begin
      pk_in_tdata[8 * lane +: 8] <= first + lane < length ? packer_current.data[first + lane] : 8'($urandom);
    end
    if (packer_beat == beat_count(length) - 1) pk_in_tkeep <= 8'((16'h1 << (length - first)) - 1);
    else pk_in_tkeep <= 8'hFF;
  endfunction

  always @(posedge clk_core) begin
    if (pk_in_tvalid && pk_in_tready) begin
      packer_beat++;
      if (packer_beat == beat_count(packer_current.data.size())) packer_current = null;
    end
    if (packer_restart && rst_core_n) begin
      // Abandon the packet cut by a core reset, so that the next beat offered starts a new packet
      packer_restart = 0;
      packer_current = null;
      packer_present();
    end else if (!(pk_in_tvalid && !pk_in_tready)) begin
      packer_present();
    end
  end

  task automatic send_packer(int endpoint, byte_queue_t data);
    packer_item item;
    item = new();
    item.endpoint = endpoint;
    item.data = data;
    packer_queue.push_back(item);
  endtask

  function automatic byte_queue_t random_bytes(int length);
    byte_queue_t data;
    for (int index = 0; index < length; index++) data.push_back(8'($urandom));
    return data;
  endfunction

  // Written as separate tests, because this Verilator misjudges a handle compared with null inside a longer OR
  function automatic bit packer_busy();
    if (packer_queue.size() > 0) return 1;
    if (packer_current != null) return 1;
    return pk_in_tvalid;
  endfunction

  task automatic wait_packer_idle(int limit = 60000);
    int waited;
    waited = 0;
    while (packer_busy() && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("the packer source could not deliver its packets within %0d core cycles", limit));
      packer_queue.delete();
    end
  endtask

  // pk_in monitor
  byte unsigned packer_in_bytes[$];
  int packer_in_dest = -1;

  always @(posedge clk_core) begin
    if (pk_in_tvalid && pk_in_tready) begin
      if (!rst_core_n) fail("pk_in transfer completed while rst_core_n was asserted");
      if (trace_words) $display("[%0t] pk_in %016h keep %02h last %b dest %0d", $realtime, pk_in_tdata, pk_in_tkeep, pk_in_tlast, pk_in_tdest);
      packer_in_beats++;
      if (packer_in_dest < 0) packer_in_dest = int'(pk_in_tdest);
      for (int lane = 0; lane < 8; lane++) if (pk_in_tkeep[lane]) packer_in_bytes.push_back(pk_in_tdata[8 * lane +: 8]);
      if (pk_in_tlast) begin
        if (trace) $display("[%0t] pk_in packet of %0d bytes to endpoint %0d", $realtime, packer_in_bytes.size(), packer_in_dest);
        model.packer_packet(packer_in_dest, packer_in_bytes, core_cycle);
        packer_in_bytes.delete();
        packer_in_dest = -1;
      end
    end
    if (!rst_core_n) begin
      packer_in_bytes.delete();
      packer_in_dest = -1;
    end
  end

  // Packer sink on pk_out

  int packer_stall_percent = 0;
  bit packer_hold = 0;
  longint packer_out_beats = 0;
  byte unsigned packer_out_bytes[$];
  int packer_out_dest = -1;
  logic [79:0] packer_out_offered = '0;
  bit packer_out_waiting = 0;
  int packer_out_packets[ENDPOINTS];
  int packer_out_order[$];

  // Packets of one endpoint kept aside for a test to judge
  int packer_out_capture = -1;
  byte_queue_t packer_out_captured[$];

  // Lanes beyond pk_out_tkeep must carry 0; a test turns the check on
  bit packer_out_lanes_checked = 0;

  function automatic logic [63:0] lane_mask(logic [7:0] keep);
    logic [63:0] mask;
    for (int lane = 0; lane < 8; lane++) mask[8 * lane +: 8] = {8{keep[lane]}};
    return mask;
  endfunction

  always @(posedge clk_core) begin
    if (packer_hold) pk_out_tready <= 0;
    else if (packer_stall_percent > 0) pk_out_tready <= $urandom_range(99) >= packer_stall_percent;
    else pk_out_tready <= 1;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if (pk_out_tvalid) fail("pk_out_tvalid is high while rst_core_n is asserted");
      packer_out_bytes.delete();
      packer_out_dest = -1;
      packer_out_waiting = 0;
    end else begin
      if (packer_out_waiting && !(pk_out_tvalid && {pk_out_tlast, pk_out_tdest, pk_out_tkeep, pk_out_tdata} == packer_out_offered[78:0]))
        fail("pk_out changed its offered beat before pk_out_tready");
      packer_out_waiting = pk_out_tvalid && !pk_out_tready;
      packer_out_offered = {1'b0, pk_out_tlast, pk_out_tdest, pk_out_tkeep, pk_out_tdata};
      if (pk_out_tvalid && pk_out_tready) begin
        if (trace_words) $display("[%0t] pk_out %016h keep %02h last %b dest %0d", $realtime, pk_out_tdata, pk_out_tkeep, pk_out_tlast, pk_out_tdest);
        packer_out_beats++;
        if (packer_out_dest >= 0 && packer_out_dest != int'(pk_out_tdest))
          fail($sformatf("pk_out_tdest changed from %0d to %0d inside a packet", packer_out_dest, pk_out_tdest));
        if (packer_out_dest < 0) packer_out_dest = int'(pk_out_tdest);
        if (!pk_out_tlast && pk_out_tkeep != 8'hFF) fail($sformatf("pk_out_tkeep %02h on a beat that is not the last", pk_out_tkeep));
        if (pk_out_tlast && !(pk_out_tkeep inside {8'h00, 8'h01, 8'h03, 8'h07, 8'h0F, 8'h1F, 8'h3F, 8'h7F, 8'hFF}))
          fail($sformatf("pk_out_tkeep %02h on the last beat is not contiguous from lane 0", pk_out_tkeep));
        if (pk_out_tlast && pk_out_tkeep == 8'h00 && packer_out_bytes.size() > 0)
          fail("pk_out last beat with no bytes after a data beat");
        if (packer_out_lanes_checked && (pk_out_tdata & ~lane_mask(pk_out_tkeep)) != 64'h0)
          fail($sformatf("pk_out beat %016h keep %02h of endpoint %0d carries bytes beyond pk_out_tkeep", pk_out_tdata, pk_out_tkeep,
                         pk_out_tdest));
        for (int lane = 0; lane < 8; lane++) if (pk_out_tkeep[lane]) packer_out_bytes.push_back(pk_out_tdata[8 * lane +: 8]);
        if (pk_out_tlast) begin
          if (trace) $display("[%0t] pk_out packet of %0d bytes from endpoint %0d", $realtime, packer_out_bytes.size(), packer_out_dest);
          if (packer_out_dest == packer_out_capture) packer_out_captured.push_back(packer_out_bytes);
          else model.packer_delivery(packer_out_dest, packer_out_bytes);
          packer_out_packets[packer_out_dest]++;
          packer_out_order.push_back(packer_out_dest);
          packer_out_bytes.delete();
          packer_out_dest = -1;
        end
      end
    end
  end

  // Host on the link: lnk_rx driver

  link_packet host_control[$];
  link_packet host_data[$];
  link_packet host_current = null;
  int host_word = 0;
  int host_gap_percent = 0;
  int itp_spacing = 0;
  longint itp_due = 0;
  longint itp_last_end = -1000;
  int itp_count = 0;
  logic [13:0] bus_interval = 14'd100;
  logic [12:0] itp_delta = '0;
  logic [12:0] itp_delta_sent = '0;
  logic [12:0] itp_delta_good = '0;
  logic [13:0] itp_good_interval = '0;
  longint link_rx_words = 0;
  bit host_cut = 0;
  longint host_packets_done = 0;
  link_packet host_interrupted = null;
  bit host_discard = 0;
  bit host_idle_due = 0;
  int host_idle_left = 0;

  // Requests sent within this many link cycles of an ITP could meet the boundary
  localparam int REQUEST_GUARD_BEFORE = 200;
  localparam int REQUEST_GUARD_AFTER = 32;

  function automatic bit request_guarded();
    if (link_cycle - itp_last_end < REQUEST_GUARD_AFTER) return 1;
    if (itp_spacing > 0 && itp_due - link_cycle < REQUEST_GUARD_BEFORE) return 1;
    return 0;
  endfunction

  function automatic link_packet next_host_packet();
    link_packet packet;
    if (itp_spacing > 0 && link_cycle >= itp_due) begin
      bus_interval = bus_interval + 1;
      itp_delta = 13'($urandom);
      packet = new("ITP");
      packet.words = make_itp(bus_interval, itp_delta);
      itp_due = itp_due + itp_spacing;
      return packet;
    end
    foreach (host_control[index]) begin
      if (host_control[index].label == "request" && request_guarded()) continue;
      packet = host_control[index];
      host_control.delete(index);
      return packet;
    end
    if (host_data.size() > 0) return host_data.pop_front();
    return null;
  endfunction

  function automatic void host_present();
    int last;

    // Leave one idle link cycle after every data packet, as the link layer does
    if (host_current == null && host_idle_due) begin
      host_idle_due = 0;
      lnk_rx_valid <= 0;
      return;
    end
    if (host_current == null) begin
      host_current = next_host_packet();
      host_word = 0;
      host_idle_left = host_current != null ? host_current.idle_before : 0;
    end
    if (host_idle_left > 0) begin
      host_idle_left--;
      lnk_rx_valid <= 0;
      return;
    end
    if (host_current == null || (host_gap_percent > 0 && $urandom_range(99) < host_gap_percent)) begin
      lnk_rx_valid <= 0;
      return;
    end
    last = host_current.words.size() - 1;
    lnk_rx_valid <= 1;
    lnk_rx_data <= host_current.words[host_word];
    lnk_rx_sop <= host_word == 0 && !host_current.headless;
    lnk_rx_eop <= host_word == last && !host_current.open_end;
    lnk_rx_bad <= (host_word == last && host_current.bad) || host_word == host_current.bad_word;
  endfunction

  // Packet handling once its last word is taken
  function automatic void host_packet_done(link_packet packet);
    host_packets_done++;
    if (trace) $display("[%0t] lnk_rx %s%s", $realtime, describe(packet.words), packet.bad ? " nullified" : "");
    if (packet.label == "ITP") begin
      itp_last_end = link_cycle;
      if (itp_good(packet)) begin
        itp_count++;
        itp_good_interval = packet.words[0][18:5];
        itp_delta_good = packet.words[0][31:19];
      end
    end
    if (host_discard) return;
    model.receive(packet);
    host_after_packet(packet);
  endfunction

  always @(posedge clk_link) begin
    if (lnk_rx_valid && lnk_rx_ready) begin
      if (!rst_link_n) fail("lnk_rx transfer completed while rst_link_n was asserted");
      if (trace_words) $display("[%0t] lnk_rx %08h sop %b eop %b bad %b", $realtime, lnk_rx_data, lnk_rx_sop, lnk_rx_eop, lnk_rx_bad);
      link_rx_words++;
      host_word++;
      if (host_word == host_current.words.size()) begin
        host_idle_due = host_current.words.size() > 4 && host_current.words[0][4:0] == TYPE_DP;
        if (host_current != host_interrupted) host_packet_done(host_current);
        else host_interrupted = null;
        host_current = null;
      end
    end
    if (host_cut) begin
      // The packet in progress at a reset loses its head and is resent headless
      host_cut <= 0;
      if (host_current != null && host_word > 0) begin
        host_current.headless = 1;
        host_current.words = host_current.words[host_word:$];
        host_word = 0;
        host_interrupted = host_current;
      end
    end
    if (!(lnk_rx_valid && !lnk_rx_ready)) host_present();
  end

`ifdef ITP_LATENCY_PROBE
  // ITP latency at the interval counter of itp_rx
  // The sign-off bench may not look inside the design, so this monitor is built only with ITP_LATENCY_PROBE.
  longint itp_taken_edge = -1;
  logic [13:0] itp_taken_number = '0;
  logic itp_toggle_seen = 0;
  int itp_latencies[$];

  // Sample between edges, where the port and the counter hold what the last edge left
  always @(negedge clk_link) begin
    if (!rst_link_n || dut.u_itp_rx.core_flush) begin
      itp_taken_edge = -1;
      itp_toggle_seen = dut.u_itp_rx.toggle_q;
    end else begin
      if (dut.u_itp_rx.toggle_q != itp_toggle_seen) begin
        itp_toggle_seen = dut.u_itp_rx.toggle_q;
        if (itp_taken_edge < 0) begin
          fail("the ITP receiver updated its interval counter with no good ITP taken");
        end else begin
          itp_latencies.push_back(int'(link_cycle - itp_taken_edge + 1));
          $display("ITP latency %0d link cycles (bus interval %0d)", link_cycle - itp_taken_edge + 1, itp_taken_number);
          if (dut.u_itp_rx.number_q != itp_taken_number)
            fail($sformatf("the interval counter took %0d from an ITP of bus interval %0d", dut.u_itp_rx.number_q,
                           itp_taken_number));
          itp_taken_edge = -1;
        end
      end
      if (itp_taken_edge >= 0 && link_cycle - itp_taken_edge > 16) begin
        fail($sformatf("no interval counter update within 16 link cycles of the ITP of bus interval %0d", itp_taken_number));
        itp_taken_edge = -1;
      end

      // The last word of a good ITP is taken at the next edge, which counts as its first link cycle
      if (lnk_rx_valid && lnk_rx_ready && lnk_rx_eop && host_current != null && host_word == host_current.words.size() - 1 &&
          itp_good(host_current)) begin
        itp_taken_edge = link_cycle + 1;
        itp_taken_number = host_current.words[0][18:5];
      end
    end
  end

  task automatic itp_latency_report();
    int longest;
    longest = 0;
    foreach (itp_latencies[index]) if (itp_latencies[index] > longest) longest = itp_latencies[index];
    phase($sformatf("%0d ITP latencies measured, the longest %0d link cycles", itp_latencies.size(), longest));
    if (itp_latencies.size() > 0) $display("FIGURE itp_latency_link_cycles %0d", longest);
  endtask
`endif

  task automatic host_send(link_packet packet);
    if (packet.label inside {"request", "ping", "control"}) host_control.push_back(packet);
    else host_data.push_back(packet);
  endtask

  task automatic host_ack(int endpoint, int sequence_number, int packets, bit retry = 0, bit request = 1);
    link_packet packet;
    packet = new(request ? "request" : "control");
    packet.words = make_tp(model.device_address, TP_ACK, 1'b1, 4'(endpoint), 5'(sequence_number), 5'(packets), retry);
    host_send(packet);
  endtask

  task automatic host_ping(int endpoint);
    link_packet packet;
    packet = new("ping");
    packet.words = make_tp(model.device_address, TP_PING, endpoint[EP_DIR_BIT], 4'(endpoint), 5'd0, 5'd0, 1'b0);
    host_send(packet);
  endtask

  task automatic host_out(int endpoint, int sequence_number, byte_queue_t payload, bit corrupt = 0);
    link_packet packet;
    int last;
    packet = new("data");
    packet.words = make_dp(model.device_address, 1'b0, 4'(endpoint), 5'(sequence_number), 1'b0, payload);
    last = packet.words.size() - 1;
    if (corrupt) packet.words[last] = packet.words[last] ^ 32'h0000_0100;
    host_send(packet);
  endtask

  task automatic host_itp(bit corrupt = 0);
    link_packet packet;
    if (!corrupt) bus_interval = bus_interval + 1;
    itp_delta_sent = 13'($urandom);
    packet = new("ITP");
    packet.words = make_itp(bus_interval, itp_delta_sent);
    if (corrupt) packet.words[3] ^= 32'h0000_0004;
    host_control.push_front(packet);
  endtask

  // Separate tests, as in packer_busy
  function automatic bit host_busy();
    if (host_control.size() > 0) return 1;
    if (host_data.size() > 0) return 1;
    if (host_current != null) return 1;
    return 0;
  endfunction

  task automatic wait_host_idle(int limit = 40000);
    int waited;
    waited = 0;
    while (host_busy() && waited < limit) begin
      @(posedge clk_link);
      waited++;
    end
    if (waited >= limit) fail($sformatf("the host could not send its packets within %0d link cycles", limit));
  endtask

  // Link transmit monitor on lnk_tx

  int link_stall_percent = 0;
  bit link_hold = 0;
  longint link_tx_words = 0;
  logic [31:0] link_tx_packet[$];
  bit link_tx_open = 0;
  bit link_tx_waiting = 0;
  logic [34:0] link_tx_offered = '0;
  bit expect_start = 0;
  bit allow_nullified = 0;
  bit forbid_start = 0;
  int link_tx_packets = 0;

  always @(posedge clk_link) begin
    if (link_hold) lnk_tx_ready <= 0;
    else if (link_stall_percent > 0) lnk_tx_ready <= $urandom_range(99) >= link_stall_percent;
    else lnk_tx_ready <= 1;
  end

  always @(posedge clk_link) begin
    if (!rst_link_n) begin
      if (lnk_tx_valid) fail("lnk_tx_valid is high while rst_link_n is asserted");
      if (lnk_rx_ready) fail("lnk_rx_ready is high while rst_link_n is asserted");
      link_tx_waiting = 0;
    end else begin
      if (link_tx_waiting && !(lnk_tx_valid && {lnk_tx_sop, lnk_tx_eop, lnk_tx_bad, lnk_tx_data} == link_tx_offered))
        fail("lnk_tx changed its offered word while lnk_tx_ready was low");
      link_tx_waiting = lnk_tx_valid && !lnk_tx_ready;
      link_tx_offered = {lnk_tx_sop, lnk_tx_eop, lnk_tx_bad, lnk_tx_data};
      if (lnk_tx_valid && lnk_tx_ready) link_tx_take();
    end
  end

  task automatic link_tx_take();
    if (trace_words) $display("[%0t] lnk_tx %08h sop %b eop %b bad %b", $realtime, lnk_tx_data, lnk_tx_sop, lnk_tx_eop, lnk_tx_bad);
    link_tx_words++;
    if (expect_start && !lnk_tx_sop && !(link_tx_open && lnk_tx_eop && lnk_tx_bad))
      fail($sformatf("first lnk_tx word after a reset is %08h without lnk_tx_sop", lnk_tx_data));
    if (lnk_tx_sop) begin
      expect_start = 0;
      if (forbid_start) fail("lnk_tx started a packet while clk_core was in reset");
      if (link_tx_open) fail($sformatf("lnk_tx_sop inside an open packet of %0d words", link_tx_packet.size()));
      link_tx_packet.delete();
      link_tx_open = 1;
    end else if (!link_tx_open) begin
      fail($sformatf("lnk_tx word %08h outside a packet", lnk_tx_data));
      return;
    end
    link_tx_packet.push_back(lnk_tx_data);
    if (lnk_tx_bad && !lnk_tx_eop) fail("lnk_tx_bad without lnk_tx_eop");
    if (lnk_tx_eop) begin
      link_tx_open = 0;
      link_tx_packets++;
      if (trace) $display("[%0t] lnk_tx %s%s", $realtime, describe(link_tx_packet), lnk_tx_bad ? " ended bad" : "");
      if (lnk_tx_bad) begin
        if (!allow_nullified) fail($sformatf("lnk_tx nullified a packet (%s) with no reset", describe(link_tx_packet)));
        model.transmit_nullified(link_tx_packet);
      end else begin
        model.transmit(link_tx_packet);
        host_saw_packet(link_tx_packet);
      end
    end
  endtask

  // Register port

  bit cfg_busy = 0;
  int cfg_timeout_cycles = 2000;

  class cfg_request;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    int ticket;

    function new();
      write = 0;
      address = '0;
      data = '0;
      read_data = '0;
      ticket = 0;
    endfunction
  endclass

  cfg_request cfg_requests[$];
  int cfg_issued = 0;
  int cfg_done = 0;

  // One process drives every register access, so that callers stay small
  task automatic cfg_server();
    cfg_request request;
    int waited;
    forever begin
      @(posedge clk_cfg);
      if (cfg_requests.size() == 0 || cfg_busy) continue;
      cfg_busy = 1;
      request = cfg_requests.pop_front();

      // Drive after the edge, as a register bus with output delay would
      #(CFG_DRIVE_DELAY);
      cfg_req = 1;
      cfg_write = request.write;
      cfg_addr = request.address;
      cfg_wdata = request.data;
      waited = 0;
      do begin
        @(posedge clk_cfg);
        waited++;
      end while (!cfg_ack && waited < cfg_timeout_cycles);
      if (!cfg_ack) fail($sformatf("register %s of %03h got no cfg_ack", request.write ? "write" : "read", request.address));
      request.read_data = cfg_rdata;
      if (trace)
        $display("[%0t] register %s %03h %08h", $realtime, request.write ? "write" : "read", request.address,
                 request.write ? request.data : cfg_rdata);

      // Change the access fields once cfg_ack is high, as the bus may, and sometimes keep cfg_req up a little longer
      #(CFG_DRIVE_DELAY);
      cfg_write = 1'($urandom);
      cfg_addr = 12'($urandom);
      cfg_wdata = $urandom;
      if ($urandom_range(3) == 0) @(posedge clk_cfg) #(CFG_DRIVE_DELAY);
      cfg_req = 0;
      waited = 0;
      do begin
        @(posedge clk_cfg);
        waited++;
      end while (cfg_ack && waited < cfg_timeout_cycles);
      if (cfg_ack) fail($sformatf("cfg_ack stayed high after the request of %03h ended", request.address));
      cfg_busy = 0;
      cfg_done = request.ticket;
    end
  endtask

  task automatic cfg_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    cfg_request request;
    request = new();
    request.write = write;
    request.address = address;
    request.data = data;
    cfg_issued++;
    request.ticket = cfg_issued;
    cfg_requests.push_back(request);
    while (cfg_done < request.ticket) @(posedge clk_cfg);
    read_data = request.read_data;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1, address, data, unused);
    model.register_write(address, data);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    cfg_access(0, address, 32'h0, data);
  endtask

  function automatic void check_register(logic [11:0] address, logic [31:0] data, logic [31:0] expected, logic [31:0] mask);
    check_count++;
    if ((data & mask) !== (expected & mask))
      report_error($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, data, expected, mask));
  endfunction

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(address, data);
    check_register(address, data, expected, mask);
  endtask

  function automatic logic [31:0] context_word(bit enable, bit interrupt, int max_packet, int base_words, int size_words,
                                               bit events);
    logic [31:0] word;
    word = '0;
    word[CTX_ENABLE] = enable;
    word[CTX_INTERRUPT] = interrupt;
    word[CTX_MAXP_LSB +: 11] = 11'(max_packet);
    word[CTX_BASE_LSB +: 8] = 8'(base_words / 16);
    word[CTX_SIZE_LSB +: 8] = 8'(size_words / 16 - 1);
    word[CTX_EVENTS] = events;
    return word;
  endfunction

  task automatic configure_endpoint(int endpoint, bit interrupt, int max_packet, int base_words, int size_words, bit events);
    reg_write(REG_EP_CFG + 12'(8 * endpoint + 4), 32'h0);
    reg_write(REG_EP_CFG + 12'(8 * endpoint), context_word(1, interrupt, max_packet, base_words, size_words, events));
  endtask

  task automatic disable_endpoint(int endpoint);
    reg_write(REG_EP_CFG + 12'(8 * endpoint), 32'h0);
  endtask

  function automatic logic [31:0] slot_word(bit enable, int endpoint, int exponent, int max_burst, int mult);
    logic [31:0] word;
    word = '0;
    word[SLOT_ENABLE] = enable;
    word[SLOT_EP_LSB +: 5] = 5'(endpoint);
    word[SLOT_EXP_LSB +: 4] = 4'(exponent);
    word[SLOT_BURST_LSB +: 4] = 4'(max_burst);
    word[SLOT_MULT_LSB +: 2] = 2'(mult);
    return word;
  endfunction

  task automatic configure_slot(int slot, int endpoint, int exponent, int max_burst, int mult);
    reg_write(REG_SLOT_CFG + 12'(4 * slot), slot_word(1, endpoint, exponent, max_burst, mult));
  endtask

  // Pop every held event and compare it with the model
  int events_read = 0;

  bit event_drain_busy = 0;

  task automatic drain_events(int interval_slack = 1);
    logic [31:0] low;
    logic [31:0] high;

    // One reader at a time, so that EVENT_HI belongs to the same pop
    while (event_drain_busy) @(posedge clk_cfg);
    event_drain_busy = 1;
    forever begin
      reg_read(REG_EVENT_LO, low);
      if (low == 0) break;
      reg_read(REG_EVENT_HI, high);
      events_read++;
      if (trace) $display("[%0t] event %016h", $realtime, {high, low});
      model.check_event({high, low}, interval_slack);
    end
    event_drain_busy = 0;
  endtask

  task automatic check_events_done();
    drain_events();
    model.report_pending_events();
  endtask

  // Host bookkeeping of its own requests

  class host_request;
    int endpoint;
    int remaining;
  endclass

  host_request open_requests[$];
  int request_sequence[ENDPOINTS];
  bit request_in_flight[ENDPOINTS];
  longint request_taken_cycle[ENDPOINTS];
  int interrupt_received[ENDPOINTS][$];
  int data_packets_seen[ENDPOINTS];

  function automatic void host_after_packet(link_packet packet);
    int endpoint;
    int already;
    host_request item;
    if (packet.words.size() < 4 || packet.words[0][4:0] != TYPE_TP || packet.words[1][3:0] != TP_ACK) return;
    endpoint = {packet.words[1][7], packet.words[1][11:8]};
    request_in_flight[endpoint] = 0;
    request_taken_cycle[endpoint] = link_cycle;
    already = 0;
    foreach (open_requests[index]) if (open_requests[index].endpoint == endpoint) already += open_requests[index].remaining;
    item = new();
    item.endpoint = endpoint;
    item.remaining = model.expected_data_words[endpoint].size() - already;
    if (item.remaining > 0) open_requests.push_back(item);
  endfunction

  function automatic void host_saw_packet(word_queue_t words);
    int endpoint;
    if (words[0][4:0] != TYPE_DP) return;
    endpoint = {words[1][7], words[1][11:8]};
    data_packets_seen[endpoint]++;
    foreach (open_requests[index]) begin
      if (open_requests[index].endpoint == endpoint) begin
        open_requests[index].remaining--;
        if (open_requests[index].remaining <= 0) open_requests.delete(index);
        break;
      end
    end
  endfunction

  // Complete packets that the engine has surely seen and no request has claimed
  function automatic int packets_ready(int endpoint);
    int count;
    count = 0;
    foreach (model.ring_packets[endpoint][index])
      if (model.ring_packets[endpoint][index].done_cycle + 64 < core_cycle) count++;
    return count;
  endfunction

  // A request asks for the complete packets that no earlier request covers, at most one burst's worth, and
  // the host sends no more requests in a service interval than the slot has bursts, so that none waits for a
  // burst count. It replaces the earlier request, so it waits until that one has been picked and the one
  // before it has left.
  function automatic int packets_unrequested(int endpoint);
    return packets_ready(endpoint) - model.request_left[endpoint] - model.request_grace[endpoint];
  endfunction

  function automatic bit request_possible(int endpoint);
    int slot;
    slot = model.slot_of(endpoint);
    if (request_in_flight[endpoint] || packets_unrequested(endpoint) <= 0) return 0;
    if (slot < 0 || model.previous_grace[endpoint] > 0) return 0;
    if (model.interval_requests[endpoint] >= model.slot_bursts(slot)) return 0;
    if (link_cycle - request_taken_cycle[endpoint] < 40) return 0;
    foreach (request_in_flight[other]) if (request_in_flight[other]) return 0;
    return 1;
  endfunction

  task automatic request_isochronous(int endpoint, int max_packets = 16);
    int count;
    count = packets_unrequested(endpoint);
    if (count > max_packets) count = max_packets;
    if (count > model.slot_max_burst(model.slot_of(endpoint))) count = model.slot_max_burst(model.slot_of(endpoint));
    request_in_flight[endpoint] = 1;

    // Not held back near an ITP: a request that meets a boundary is cleared or served, and the model allows both
    host_ack(endpoint, request_sequence[endpoint], count, 0, 0);
    request_sequence[endpoint] = (request_sequence[endpoint] + count) % 32;
  endtask

  // Keep isochronous IN endpoints requested while a phase runs
  bit isochronous_host_on = 0;
  int isochronous_endpoints[$];

  task automatic isochronous_host();
    int quiet;
    quiet = 0;
    forever begin
      @(posedge clk_link);

      // After 200 idle link cycles no burst issued before a boundary or a new request can still come
      quiet = lnk_tx_valid ? 0 : quiet + 1;
      foreach (isochronous_endpoints[index]) begin
        if (quiet >= 200 && link_cycle - request_taken_cycle[isochronous_endpoints[index]] >= 200) begin
          model.request_grace[isochronous_endpoints[index]] = 0;
          model.previous_grace[isochronous_endpoints[index]] = 0;
          model.zero_answer_grace[isochronous_endpoints[index]] = 0;
        end
      end
      if (!isochronous_host_on) continue;
      foreach (isochronous_endpoints[index]) begin
        if (request_possible(isochronous_endpoints[index])) begin
          request_isochronous(isochronous_endpoints[index]);
          break;
        end
      end
    end
  endtask

  // Reset and start

  task automatic start_clocks_and_reset();
    rst_core_n = 0;
    rst_link_n = 0;
    rst_cfg_n = 0;
    repeat (4) @(posedge clk_cfg);
    #(0.3);
    rst_core_n = 1;
    rst_link_n = 1;
    rst_cfg_n = 1;
    repeat (4) @(posedge clk_cfg);
    check_count++;
    if ($isunknown(scan_out)) fail($sformatf("scan_out is %b after reset", scan_out));
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_link(int cycles);
    repeat (cycles) @(posedge clk_link);
  endtask

  // Wait until the model has nothing left to see, or fail after a bound
  task automatic wait_drained(int limit_link_cycles, string what);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while ((model.pending_link() > 0 || model.pending_packer() > 0 || host_busy()) && waited < limit_link_cycles) begin
      @(posedge clk_link);
      waited++;
      if (lnk_tx_valid || pk_out_tvalid || host_busy()) quiet = 0;
      else quiet++;

      // Start a bus interval when packets wait for their slot's next burst count
      if (quiet >= 400 && (model.pending_packer() > 0 || model.pending_link() > 0) && itp_spacing == 0) begin
        host_itp();
        quiet = 0;
      end
    end
    if (waited >= limit_link_cycles) begin
      fail($sformatf("%s: traffic did not drain within %0d link cycles (host %0d queued, %0d open; lnk_rx_ready %b)", what,
                     limit_link_cycles, host_control.size() + host_data.size(), host_current != null, lnk_rx_ready));
      model.report_pending();
    end
  endtask

  // Tests

  `include "tb/usb_ep_engine_tests.svh"

  // Run

  initial begin
    for (int endpoint = 0; endpoint < ENDPOINTS; endpoint++) begin
      request_sequence[endpoint] = 0;
      request_in_flight[endpoint] = 0;
      data_packets_seen[endpoint] = 0;
      packer_out_packets[endpoint] = 0;
    end
    #0;
    $timeformat(-9, 1, " ns", 0);
    $urandom(seed);
    model.trace = trace;
    crc_self_test();
    phase($sformatf("seed %0d, clk_core period %0.3f ns", seed, core_period));
    fork
      isochronous_host();
      cfg_server();
    join_none
    start_clocks_and_reset();
    phase("out of reset");
    run_test();
`ifdef ITP_LATENCY_PROBE
    itp_latency_report();
`endif
    phase($sformatf("%0d checks, %0d lnk_tx packets, %0d events read", check_count, link_tx_packets, events_read));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

  // Watchdog
  initial begin
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: the run did not end within %0.1f us", limit_us));
    model.report_pending();
    $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
