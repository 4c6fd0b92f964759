// Endpoint engine tests

  // Ring plan of the workload, in words
  localparam int OUT_RING = 3232;
  localparam int VIDEO_IN_RING = 736;
  localparam int SMALL_RING = 64;
  localparam int WINDOW_CYCLES = 4000;

  bit feed_video_in = 0;
  bit trap_out = 0;

  // A payload of PING transaction packets, which must never be parsed as headers
  function automatic byte_queue_t trap_payload(int length);
    word_queue_t ping;
    byte_queue_t data;
    ping = make_tp(DEVICE, TP_PING, 1'b1, 4'd1, 5'd0, 5'd0, 1'b0);
    for (int index = 0; index < length; index++) data.push_back(ping[(index / 4) % 4][8 * (index % 4) +: 8]);
    return data;
  endfunction

  bit feed_video_out = 0;
  int video_out_sequence = 0;

  // Keep the packer and the host supplied with 1,024-byte packets
  bit video_feeders_running = 0;

  task automatic video_feeders();
    if (video_feeders_running) return;
    video_feeders_running = 1;
    forever begin
      @(posedge clk_core);
      if (feed_video_in && packer_queue.size() < 2) send_packer(17, random_bytes(1024));
      if (feed_video_out && host_data.size() == 0 && !host_cut &&
          model.ring_words_used[1] + 2 * model.packet_ring_words(1024) <= model.ep_ring_words(1)) begin
        host_out(1, video_out_sequence, trap_out ? trap_payload(1024) : random_bytes(1024));
        video_out_sequence = (video_out_sequence + 1) % 32;
      end
    end
  endtask

  task automatic report_figure(string name, longint words, int cycles);
    real value;
    value = real'(words) / real'(cycles);
    $display("FIGURE %s %0.4f", name, value);
    check_count++;
    if (value < 0.99) fail($sformatf("%s is %0.4f, below 0.99", name, value));
  endtask

  task automatic wait_interrupt_packets(int endpoint, int count, int limit = 20000);
    int target;
    int waited;
    target = data_packets_seen[endpoint] + count;
    waited = 0;
    while (data_packets_seen[endpoint] < target && waited < limit) begin
      @(posedge clk_link);
      waited++;
    end
    if (waited >= limit) fail($sformatf("endpoint %0d: %0d data packets did not come", endpoint, target - data_packets_seen[endpoint]));
  endtask

  // Wait until the host has asked for every complete packet of an IN ring
  task automatic wait_ring_sent(int endpoint, int limit);
    int waited;
    waited = 0;
    while (model.ring_packets[endpoint].size() > 0 && waited < limit) begin
      @(posedge clk_link);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("endpoint %0d: %0d complete packets were never requested", endpoint, model.ring_packets[endpoint].size()));
  endtask

  task automatic wait_handshakes(int limit = 20000);
    int waited;
    waited = 0;
    while (model.pending_link() > 0 && waited < limit) begin
      @(posedge clk_link);
      waited++;
    end
    if (waited >= limit) begin
      fail("expected lnk_tx packets did not come");
      model.report_pending();
    end
  endtask

  task automatic setup_device();
    reg_write(REG_CTRL, 32'(DEVICE));
    reg_expect(REG_ID, ENGINE_ID);
    reg_expect(REG_CTRL, 32'(DEVICE));
  endtask

  // Interrupt OUT packets sent one at a time, each answered before the next
  task automatic interrupt_out_packets(int endpoint, int count, int max_packet, bit corrupt_one);
    for (int index = 0; index < count; index++) begin
      host_out(endpoint, model.expected_out_sequence[endpoint], random_bytes($urandom_range(max_packet)),
               corrupt_one && index == 1);
      wait_host_idle();
      wait_handshakes();
      while (model.delivery[endpoint].size() > 1) @(posedge clk_core);
    end
  endtask

  // Workload: both link directions and the packer at full rate
  task automatic test_workload();
    longint start;
    longint rx_start;
    byte_queue_t audio;
    setup_device();
    configure_endpoint(1, 0, 1024, 0, OUT_RING, 0);
    configure_endpoint(17, 0, 1024, OUT_RING, VIDEO_IN_RING, 0);
    configure_endpoint(18, 1, 64, OUT_RING + VIDEO_IN_RING, SMALL_RING, 1);
    configure_endpoint(2, 1, 64, OUT_RING + VIDEO_IN_RING + SMALL_RING, SMALL_RING, 1);
    configure_slot(0, 1, 0, 15, 2);
    configure_slot(1, 17, 0, 15, 2);
    configure_slot(2, 18, 0, 3, 0);
    configure_slot(3, 2, 0, 1, 0);
    reg_write(REG_IRQ_ENABLE, 32'h3);

    // Preload the OUT ring while the packer holds pk_out_tready low
    phase("preload: OUT bursts into a held packer, IN video to the host");
    fork
      video_feeders();
    join_none
    itp_spacing = 1000;
    itp_due = link_cycle + 50;
    packer_hold = 1;
    isochronous_endpoints = '{17};
    isochronous_host_on = 1;
    feed_video_in = 1;
    for (int index = 0; index < 25; index++) begin
      host_out(1, video_out_sequence, random_bytes(1024));
      video_out_sequence = (video_out_sequence + 1) % 32;
    end

    // lnk_rx: 4,000 link cycles from the first OUT word, while the host always has a word to send
    wait (link_rx_words > 0);
    rx_start = link_rx_words;
    wait_link(WINDOW_CYCLES);
    report_figure("link_rx_words_per_cycle", link_rx_words - rx_start, WINDOW_CYCLES);
    while (model.delivery[1].size() < 25) @(posedge clk_link);
    wait_link(100);

    // Release the packer with the OUT backlog and IN video on the banks
    phase("release: OUT backlog to the packer while IN video fills the link (R1, R3)");
    feed_video_out = 1;
    packer_hold = 0;
    fork
      begin
        longint beats;
        wait (packer_out_beats > 0 || pk_out_tvalid);
        @(posedge clk_core);
        beats = packer_out_beats;
        wait_core(WINDOW_CYCLES);
        // pk_out: 4,000 core cycles from the first beat after the release, with at least 25 packets held
        report_figure("packer_out_words_per_cycle", packer_out_beats - beats, WINDOW_CYCLES);
      end
      begin
        longint words;
        words = link_tx_words;
        // lnk_tx: 4,000 link cycles from the release, which covers the pk_out window
        wait_link(WINDOW_CYCLES);
        report_figure("link_tx_words_per_cycle", link_tx_words - words, WINDOW_CYCLES);
      end
    join
    feed_video_out = 0;
    feed_video_in = 0;
    wait_packer_idle();
    wait_drained(40000, "video drain");
    isochronous_host_on = 0;

    // Interrupt endpoints, a retry and a PING between the video phases
    phase("interrupt IN with a retry, interrupt OUT, PING");
    for (int index = 0; index < 6; index++) send_packer(18, random_bytes(1 + 12 * index));
    wait_packer_idle();
    wait_core(100);
    host_ack(18, 0, 4);
    wait_interrupt_packets(18, 4);
    host_ack(18, 0, 4, 1);
    wait_interrupt_packets(18, 4);
    host_ack(18, 4, 4);
    wait_interrupt_packets(18, 2);
    host_ack(18, 6, 0);
    host_ping(17);
    host_ping(2);
    interrupt_out_packets(2, 6, 64, 1);
    wait_drained(20000, "interrupt phase");
    drain_events();

    // Move the big ring from OUT to a second video IN endpoint
    phase("packer bursts: video and back-to-back short packets on two TDEST values (R5)");
    reg_write(REG_SLOT_CFG, 32'h0);
    disable_endpoint(1);
    configure_endpoint(19, 0, 1024, 0, OUT_RING, 0);
    configure_slot(0, 19, 0, 15, 2);
    isochronous_endpoints = '{19, 17};
    for (int index = 0; index < 8; index++) send_packer(19, random_bytes(1024));
    for (int index = 0; index < 20; index++) begin
      send_packer(17, random_bytes(1 + index % 8));
      send_packer(18, random_bytes(8 - index % 8));
    end
    for (int index = 0; index < 40; index++) send_packer(17, random_bytes(36));
    for (int index = 0; index < 22; index++) send_packer(19, random_bytes(1024));
    wait (pk_in_tvalid);
    @(posedge clk_core);
    start = packer_in_beats;
    isochronous_host_on = 1;
    // pk_in: 4,000 core cycles from the first beat offered, with 4,080 beats queued back to back
    wait_core(WINDOW_CYCLES);
    report_figure("packer_in_words_per_cycle", packer_in_beats - start, WINDOW_CYCLES);
    wait_packer_idle();
    wait_drained(40000, "packer phase");
    isochronous_host_on = 0;

    // Acknowledge the short interrupt packets in bursts of four
    phase("interrupt IN drain");
    for (int index = 0; index < 5; index++) begin
      host_ack(18, (6 + 4 * index) % 32, 4);
      wait_interrupt_packets(18, 4);
    end
    host_ack(18, 26, 0);
    wait_drained(20000, "interrupt drain");
    itp_spacing = 0;
    check_events_done();
  endtask

  // Mixed traffic on every endpoint type

  bit traffic_on = 0;
  bit event_poll_on = 0;
  int traffic_in_max = 1024;
  int traffic_out_max = 1024;
  int traffic_corrupt_percent = 0;
  int traffic_oversize_percent = 0;
  int video_sequence = 0;

  function automatic bit host_holds(int endpoint);
    link_packet packets[$];
    packets = host_data;
    if (host_current != null) packets.push_back(host_current);
    foreach (packets[index])
      if (packets[index].words.size() >= 4 && packets[index].words[0][4:0] == TYPE_DP &&
          int'({packets[index].words[1][7], packets[index].words[1][11:8]}) == endpoint) return 1;
    return 0;
  endfunction

  function automatic bit endpoint_open(int endpoint);
    foreach (open_requests[index]) if (open_requests[index].endpoint == endpoint) return 1;
    return model.expected_data_words[endpoint].size() > 0;
  endfunction

  task automatic traffic_packer();
    int length;
    forever begin
      @(posedge clk_core);
      if (!traffic_on || packer_queue.size() >= 2) continue;
      if ($urandom_range(3) == 0 && model.ring_packets[18].size() + model.held[18].size() < 6) begin
        send_packer(18, random_bytes($urandom_range(64)));
      end else begin
        length = $urandom_range(traffic_in_max);
        if ($urandom_range(99) < traffic_oversize_percent) length = model.ep_max_packet(17) + $urandom_range(1, 24);
        send_packer(17, random_bytes(length));
      end
    end
  endtask

  task automatic traffic_host();
    forever begin
      @(posedge clk_link);
      if (!traffic_on || host_data.size() > 0) continue;
      if ($urandom_range(3) == 0 && !host_holds(2) && model.expected_handshakes[2].size() == 0 && model.delivery[2].size() <= 1) begin
        host_out(2, model.expected_out_sequence[2], random_bytes($urandom_range(64)), $urandom_range(99) < traffic_corrupt_percent);
      end else if (model.ring_words_used[1] + 2 * model.packet_ring_words(model.ep_max_packet(1)) <= model.ep_ring_words(1)) begin
        host_out(1, video_sequence, random_bytes($urandom_range(traffic_out_max)), $urandom_range(99) < traffic_corrupt_percent);
        video_sequence = (video_sequence + 1) % 32;
      end
    end
  endtask

  // Interrupt IN: acknowledge what arrived and ask for what is ready
  task automatic traffic_interrupt_in();
    int count;
    forever begin
      @(posedge clk_link);
      if (!traffic_on || request_in_flight[18] || endpoint_open(18) || request_guarded()) continue;

      // Ask again only when the window of the last request is used up
      if (model.sequence_in_window(18, model.next_sequence[18])) continue;
      count = packets_ready(18);
      if (count == 0) continue;
      if (count > 4) count = 4;
      request_in_flight[18] = 1;
      host_ack(18, model.next_sequence[18], count);
    end
  endtask

  task automatic event_poller();
    forever begin
      wait_link(2000);
      if (event_poll_on) drain_events();
    end
  endtask

  task automatic start_traffic();
    fork
      traffic_packer();
      traffic_host();
      traffic_interrupt_in();
      event_poller();
    join_none
    isochronous_endpoints = '{17};
    isochronous_host_on = 1;
    traffic_on = 1;
    event_poll_on = 1;
  endtask

  task automatic stop_traffic(string what);
    traffic_on = 0;

    // Shorten the bus intervals so that slots with small burst counts drain in time
    if (itp_spacing > 400) itp_spacing = 400;
    wait_packer_idle();
    wait_host_idle();
    wait_drained(40000, what);
    isochronous_host_on = 0;
    event_poll_on = 0;
    host_ack(18, model.next_sequence[18], 0, 0, 0);
    wait_host_idle();
    wait_link(200);
  endtask

  task automatic standard_setup();
    setup_device();
    configure_endpoint(1, 0, 1024, 0, 1024, 0);
    configure_endpoint(2, 1, 64, 1024, 128, 1);
    configure_endpoint(17, 0, 1024, 1152, 1024, 0);
    configure_endpoint(18, 1, 64, 2176, 128, 1);
    configure_endpoint(19, 0, 256, 2304, 512, 1);
    configure_endpoint(3, 0, 256, 2816, 512, 1);
    configure_slot(0, 1, 0, 7, 1);
    configure_slot(1, 2, 0, 1, 0);
    configure_slot(2, 17, 0, 7, 2);
    configure_slot(3, 18, 0, 3, 0);
    configure_slot(4, 19, 0, 0, 0);
    configure_slot(5, 3, 0, 3, 0);
  endtask

  task automatic send_itp(bit corrupt = 0);
    host_itp(corrupt);
    wait_host_idle();
    wait_link(60);
  endtask

  // Random stalls on lnk_tx_ready and pk_out_tready, checked word for word (R6, R13)

  task automatic test_stalls();
    standard_setup();
    itp_spacing = 1500;
    itp_due = link_cycle + 100;
    link_stall_percent = 30;
    packer_stall_percent = 30;
    packer_gap_percent = 15;
    host_gap_percent = 10;
    phase("random stalls on lnk_tx_ready, pk_out_tready, pk_in_tvalid and lnk_rx_valid (R6, R13)");
    start_traffic();
    wait_link(6000);
    phase("long lnk_tx and pk_out stalls (R6, R13)");
    link_hold = 1;
    packer_hold = 1;
    wait_link(400);
    link_hold = 0;
    wait_link(300);
    packer_hold = 0;
    wait_link(5000);
    stop_traffic("stalls");
    itp_spacing = 0;
    check_events_done();
  endtask

  // Random configuration and traffic

  task automatic test_random();
    int max_packet;
    setup_device();
    max_packet = $urandom_range(8, 1024);
    configure_endpoint(1, 0, 1024, 0, 1024, 0);
    configure_endpoint(2, 1, 64, 1024, 128, 1);
    // Events off on the video endpoint: short packets would outrun the register port's drain of the queue
    configure_endpoint(17, 0, max_packet, 1152, 1024, 0);
    configure_endpoint(18, 1, 64, 2176, 128, 1);
    configure_slot(0, 1, $urandom_range(1), $urandom_range(15), $urandom_range(2));
    configure_slot(1, 2, $urandom_range(1), $urandom_range(3), 0);
    configure_slot(2, 17, $urandom_range(1), $urandom_range(15), $urandom_range(2));
    configure_slot(3, 18, $urandom_range(1), $urandom_range(3), 0);
    traffic_in_max = max_packet;
    traffic_out_max = $urandom_range(1024);
    traffic_corrupt_percent = 5;
    // Oversize packets only with long packets, so that their events leave the queue in time
    traffic_oversize_percent = max_packet >= 512 ? 5 : 0;
    itp_spacing = $urandom_range(400, 3000);
    itp_due = link_cycle + 100;
    link_stall_percent = $urandom_range(40);
    packer_stall_percent = $urandom_range(40);
    packer_gap_percent = $urandom_range(20);
    host_gap_percent = $urandom_range(10);
    phase($sformatf("IN maximum packet %0d, ITP every %0d link cycles, stalls %0d%% link and %0d%% packer", max_packet,
                    itp_spacing, link_stall_percent, packer_stall_percent));
    start_traffic();
    wait_link(12000);
    stop_traffic("random");
    itp_spacing = 0;
    check_events_done();
  endtask

  // Header and payload CRCs, drops, PING

  task automatic send_raw(word_queue_t words, bit bad = 0);
    link_packet packet;
    packet = new("control");
    packet.words = words;
    packet.bad = bad;
    host_send(packet);
    wait_host_idle();
    wait_link(40);
  endtask

  task automatic expect_ep_stat(int endpoint, logic [31:0] expected, logic [31:0] mask);
    reg_expect(REG_EP_STAT + 12'(4 * endpoint), expected, mask);
  endtask

  function automatic logic [31:0] ep_stat_counts(int endpoint);
    return {12'(model.packets_discarded[endpoint]), 12'(model.packets_kept[endpoint]), 8'h0};
  endfunction

  task automatic test_crc();
    word_queue_t words;
    logic [31:0] interval;
    int answers;
    standard_setup();
    configure_endpoint(1, 0, 1024, 0, 1024, 1);
    send_itp();

    phase("isochronous OUT: payload lengths 0 to 9 and long, CRC-32 and CRC-16 errors");
    for (int length = 0; length < 10; length++) host_out(3, length, random_bytes(length));
    host_out(3, 10, random_bytes(255));
    host_out(3, 11, random_bytes(256));
    host_out(1, 0, random_bytes(1021));
    host_out(1, 1, random_bytes(100), 1);
    host_out(1, 2, random_bytes(1024));
    wait_host_idle();
    words = make_dp(DEVICE, 1'b0, 4'd1, 5'd3, 1'b0, random_bytes(40));
    words[3] ^= 32'h0000_8000;
    send_raw(words);
    words = make_dp(DEVICE, 1'b0, 4'd1, 5'd4, 1'b0, random_bytes(40));
    words[1] ^= 32'h0001_0000;
    send_raw(words);
    wait_drained(8000, "isochronous OUT");
    expect_ep_stat(1, ep_stat_counts(1), 32'hFFFF_FF00);
    expect_ep_stat(3, ep_stat_counts(3), 32'hFFFF_FF00);

    phase("interrupt OUT: good, bad CRC-32, wrong sequence number");
    host_out(2, 0, random_bytes(64));
    wait_host_idle();
    wait_handshakes();
    host_out(2, 1, random_bytes(17), 1);
    wait_host_idle();
    wait_handshakes();
    host_out(2, 5, random_bytes(3));
    wait_host_idle();
    wait_handshakes();
    host_out(2, 1, random_bytes(0));
    wait_host_idle();
    wait_handshakes();
    wait_drained(8000, "interrupt OUT");
    expect_ep_stat(2, ep_stat_counts(2) | 32'(model.expected_out_sequence[2]), 32'hFFFF_FF3F);

    phase("drops: address, disabled, direction, oversize, framing, type, nullified");
    send_raw(make_dp(7'h11, 1'b0, 4'd1, 5'd5, 1'b0, random_bytes(8)));
    send_raw(make_dp(DEVICE, 1'b0, 4'd4, 5'd0, 1'b0, random_bytes(8)));
    send_raw(make_dp(DEVICE, 1'b1, 4'd1, 5'd0, 1'b0, random_bytes(8)));
    send_raw(make_tp(DEVICE, TP_ACK, 1'b0, 4'd1, 5'd0, 5'd1, 1'b0));
    send_raw(make_dp(DEVICE, 1'b0, 4'd3, 5'd0, 1'b0, random_bytes(300)));
    words = make_dp(DEVICE, 1'b0, 4'd3, 5'd0, 1'b0, random_bytes(100));
    repeat (8) void'(words.pop_back());
    send_raw(words);
    words = make_tp(DEVICE, TP_PING, 1'b1, 4'd1, 5'd0, 5'd0, 1'b0);
    void'(words.pop_back());
    send_raw(words);
    words = make_tp(DEVICE, TP_ACK, 1'b1, 4'd1, 5'd0, 5'd0, 1'b0);
    words[0][4:0] = 5'b11100;
    send_raw(seal_header(words[0], words[1], words[2]));
    send_raw(make_tp(DEVICE, 4'd15, 1'b1, 4'd1, 5'd0, 5'd0, 1'b0));
    send_raw(make_dp(DEVICE, 1'b0, 4'd1, 5'd6, 1'b0, random_bytes(64)), 1);
    send_raw(make_tp(DEVICE, TP_PING, 1'b1, 4'd1, 5'd0, 5'd0, 1'b0), 1);

    phase("PING and PING_RESPONSE");
    host_ping(17);
    host_ping(2);
    host_ping(3);
    wait_host_idle();
    wait_handshakes();

    phase("ITP with a bad CRC-16");
    reg_read(REG_INTERVAL, interval);
    send_itp(1);
    reg_expect(REG_INTERVAL, interval, 32'h0000_3FFF);

    phase("packer drops and truncation, IN CRCs over 0 to 9 bytes");
    send_packer(21, random_bytes(16));
    send_packer(5, random_bytes(16));
    send_packer(19, random_bytes(300));
    for (int length = 0; length < 10; length++) send_packer(19, random_bytes(length));
    wait_packer_idle();
    wait_core(100);
    reg_write(REG_SLOT_CFG + 12'd16, slot_word(1, 19, 0, 15, 0));
    host_ack(19, 30, 11);
    wait_host_idle();
    wait_drained(8000, "IN CRCs");
    check_events_done();

    phase("zero-length answer on endpoint 17, whose ring holds no packet");
    send_itp();
    answers = model.zero_length_answers[17];
    check_count++;
    if (model.ring_packets[17].size() != 0) fail("endpoint 17 still holds packets before its zero-length answer");
    host_ack(17, 7, 2);
    wait_host_idle();
    wait_link(300);
    check_count++;
    if (model.zero_length_answers[17] != answers + 1)
      fail($sformatf("%0d zero-length answers on endpoint 17 to a request that found no packet, expected 1",
                     model.zero_length_answers[17] - answers));
    wait_drained(4000, "zero-length answer on endpoint 17");
    check_events_done();
    receive_framing();
    unserved_requests();
    answer_backpressure();
    ring_end_descriptor();
    context_races();
  endtask

  function automatic link_packet raw_packet(word_queue_t words);
    link_packet packet;
    packet = new("control");
    packet.words = words;
    return packet;
  endfunction

  // Receive checks 1 to 3, 8, 11, 14 and 18 to 21, and ITPs that the ITP receiver must not take
  task automatic receive_framing();
    word_queue_t words;
    link_packet packet;
    logic [31:0] interval;
    int expected;

    phase("receive checks: words outside a packet are dropped up to the next sop, once, while EP_STAT is read");
    model.post_event(EV_DROPPED, 0, 16'(DROP_FRAMING), 16'h000F);
    packet = raw_packet(make_dp(DEVICE, 1'b0, 4'd1, 5'd9, 1'b0, random_bytes(600)));
    packet.headless = 1;
    host_gap_percent = 60;
    host_send(packet);
    host_ping(17);
    while (!(host_current != null && host_current.headless && host_word > 4)) @(posedge clk_link);
    repeat (3) expect_ep_stat(3, ep_stat_counts(3), 32'hFFFF_FF00);
    wait_host_idle();
    host_gap_percent = 0;
    wait_handshakes();

    phase("receive checks: a single-word packet, ITPs cut short, ended bad or unended, a TP of five words, a DPH alone");
    reg_read(REG_INTERVAL, interval);
    words = make_tp(DEVICE, TP_PING, 1'b1, 4'd1, 5'd0, 5'd0, 1'b0);
    send_raw('{words[0]});
    words = make_itp(bus_interval + 14'd3, 13'd5);
    send_raw(words[0:2]);
    packet = new("ITP");
    packet.words = make_itp(bus_interval + 14'd5, 13'd6);
    packet.bad_word = 1;
    host_send(packet);
    packet = new("ITP");
    packet.words = make_itp(bus_interval + 14'd7, 13'd7);
    packet.open_end = 1;
    host_send(packet);
    host_ping(2);
    wait_host_idle();
    wait_handshakes();
    reg_expect(REG_INTERVAL, interval, 32'h0000_3FFF);
    words = make_tp(DEVICE, TP_PING, 1'b1, 4'd1, 5'd0, 5'd0, 1'b0);
    words.push_back(32'h0);
    send_raw(words);
    words = make_dp(DEVICE, 1'b0, 4'd1, 5'd10, 1'b0, random_bytes(16));
    send_raw(words[0:3]);
    packet = raw_packet(words[0:1]);
    packet.open_end = 1;
    host_send(packet);
    host_ping(17);
    wait_host_idle();
    wait_handshakes();

    phase("receive checks: ACK and PING to disabled endpoints");
    send_raw(make_tp(DEVICE, TP_ACK, 1'b1, 4'd4, 5'd0, 5'd2, 1'b0));
    send_raw(make_tp(DEVICE, TP_PING, 1'b0, 4'd4, 5'd0, 5'd0, 1'b0));
    send_raw(make_tp(DEVICE, TP_PING, 1'b1, 4'd5, 5'd0, 5'd0, 1'b0));

    // Each open packet ends where the next one starts
    phase("receive checks: a sop in the payload, a sop in place of the CRC-32 word, a CRC-32 word without eop");
    words = make_dp(DEVICE, 1'b0, 4'd1, 5'd11, 1'b0, random_bytes(40));
    packet = raw_packet(words[0:7]);
    packet.open_end = 1;
    host_send(packet);
    words = make_dp(DEVICE, 1'b0, 4'd1, 5'd12, 1'b0, random_bytes(40));
    packet = raw_packet(words[0:13]);
    packet.open_end = 1;
    host_send(packet);
    words = make_dp(DEVICE, 1'b0, 4'd1, 5'd13, 1'b0, random_bytes(40));
    words.push_back(32'h0);
    words.push_back(32'h0);
    host_send(raw_packet(words));
    packet = raw_packet(make_dp(DEVICE, 1'b0, 4'd1, 5'd14, 1'b0, random_bytes(48)));
    packet.bad_word = 6;
    host_send(packet);
    host_ping(17);
    wait_host_idle();
    wait_handshakes();

    phase("receive checks: refused interrupt OUT packets cut by a sop, ended bad, and ended late");
    expected = model.expected_out_sequence[2];
    words = make_dp(DEVICE, 1'b0, 4'd2, 5'(expected + 3), 1'b0, random_bytes(20));
    packet = raw_packet(words);
    packet.open_end = 1;
    host_send(packet);
    packet = raw_packet(make_dp(DEVICE, 1'b0, 4'd2, 5'(expected + 3), 1'b0, random_bytes(20)));
    packet.bad = 1;
    host_send(packet);
    words = make_dp(DEVICE, 1'b0, 4'd2, 5'(expected + 3), 1'b0, random_bytes(20));
    words.push_back(32'h0);
    host_send(raw_packet(words));
    host_ping(2);
    wait_host_idle();
    wait_drained(4000, "receive checks");
    expect_ep_stat(1, ep_stat_counts(1), 32'hFFFF_FF00);
    expect_ep_stat(2, ep_stat_counts(2) | 32'(model.expected_out_sequence[2]), 32'hFFFF_FF3F);
    check_events_done();
  endtask

  // Requests of IN endpoints that no enabled slot serves
  task automatic unserved_requests();
    phase("requests that no slot serves: isochronous, interrupt with NumP 0, with NRDY and with a packet");
    configure_endpoint(22, 0, 256, 3328, 128, 0);
    configure_endpoint(23, 1, 64, 3456, 128, 1);
    host_ack(22, 0, 2);
    host_ack(23, 0, 0);
    wait_host_idle();
    host_ack(23, 0, 2);
    wait_host_idle();
    wait_handshakes();
    expect_ep_stat(23, 32'h20, 32'h20);
    send_packer(23, random_bytes(8));
    wait_packer_idle();
    wait_handshakes();
    expect_ep_stat(23, 32'h0, 32'h20);
    host_ack(23, 0, 1);
    wait_host_idle();
    wait_link(200);
    check_count++;
    if (data_packets_seen[23] != 0) fail("endpoint 23, which no slot serves, sent a data packet");
    disable_endpoint(22);
    disable_endpoint(23);
    check_events_done();
  endtask

  // Answers that lnk_tx cannot send hold the receive side, which waits without losing a word
  // About 24 answers fit in the TX FIFO and the queues, so the packet that waits is a PING in the first round
  // and one of the interrupt OUT packets behind 20 PINGs in the others.
  task automatic answer_backpressure();
    longint sent;
    int expected;
    string what;
    for (int round = 0; round < 3; round++) begin
      if (round == 0) what = "26 PINGs";
      else if (round == 1) what = "20 PINGs and 8 interrupt OUT packets";
      else what = "20 PINGs and 8 interrupt OUT packets with a bad CRC-32";
      phase($sformatf("lnk_tx held: %s wait for room to answer", what));
      link_hold = 1;
      wait_link(4);
      sent = link_tx_packets;
      for (int index = 0; index < (round == 0 ? 26 : 20); index++) host_ping(index % 2 == 0 ? 17 : 3);
      expected = model.expected_out_sequence[2];
      if (round > 0)
        for (int index = 0; index < 8; index++) host_out(2, round == 1 ? expected + index : expected, random_bytes(0), round == 2);
      wait_host_idle();
      wait_link(200);
      check_count++;
      if (link_tx_packets != sent) fail("lnk_tx completed a packet while lnk_tx_ready was held low");
      link_hold = 0;
      wait_handshakes();
    end
    wait_drained(4000, "answers held back");
    expect_ep_stat(2, ep_stat_counts(2) | 32'(model.expected_out_sequence[2]), 32'hFFFF_FF3F);
    check_events_done();
  endtask

  // The descriptor of an OUT packet in the last word of its ring, with the payload from the ring's base
  task automatic ring_end_descriptor();
    int size;
    int need;
    int sequence_number;
    phase("isochronous OUT packet whose descriptor is the ring's last word");
    size = model.ep_ring_words(3);
    need = (size - 1 - model.ring_total_words[3] % size + size) % size;
    sequence_number = 0;
    while (need > 33) begin
      host_out(3, sequence_number, random_bytes(256));
      sequence_number++;
      need -= 33;
    end
    if (need > 0) host_out(3, sequence_number, random_bytes(8 * (need - 1)));
    wait_host_idle();
    wait_drained(8000, "ring filler");
    check_count++;
    if (model.ring_total_words[3] % size != size - 1)
      fail($sformatf("the ring of endpoint 3 is at offset %0d, not at its last word", model.ring_total_words[3] % size));
    host_out(3, 20, random_bytes(100));
    wait_host_idle();
    wait_drained(4000, "wrapped packet");
    reg_expect(REG_RING_PTR + 12'd12, ring_pointer(model.ring_total_words[3], size), 32'h1FFF_1FFF);
    check_events_done();
  endtask

  // Register accesses to the context macro in the cycles where the receive side reads it
  task automatic context_races();
    logic [31:0] setting;
    phase("EP_CFG reads and rewrites with enable 1 while zero-length packets stream to endpoint 3");
    reg_write(REG_SLOT_CFG + 12'd20, slot_word(1, 3, 0, 15, 2));
    setting = context_word(1, 0, 256, 2816, 512, 0);
    reg_write(REG_EP_CFG + 12'd24, setting);
    for (int index = 0; index < 500; index++) host_out(3, index % 32, random_bytes(index % 5 == 0 ? 4 : 0));
    itp_spacing = 300;
    itp_due = link_cycle + 150;
    // Rewrite at random phases of the packet stream, so that some writes meet a commit or a delivery
    while (host_busy()) begin
      repeat (3) begin
        wait_link($urandom_range(9));
        reg_write(REG_EP_CFG + 12'd24, setting);
      end
      reg_expect(REG_EP_CFG + 12'd24, setting);
      reg_expect(REG_EP_CFG + 12'd136, model.context_low[17]);
    end
    itp_spacing = 0;
    wait_drained(8000, "setting races");
    reg_expect(REG_RING_PTR + 12'd12, ring_pointer(model.ring_total_words[3], 512), 32'h1FFF_1FFF);
    reg_write(REG_EP_CFG + 12'd24, context_word(1, 0, 256, 2816, 512, 1));
    reg_write(REG_SLOT_CFG + 12'd20, slot_word(1, 3, 0, 3, 0));
    check_events_done();
  endtask

  // Interrupt IN retry and sequence numbers past 31

  // The burst first, then a resend of a prefix of it; each sequence number with its own payload
  task automatic check_retry_race(int gap, int first, byte_queue_t payloads[3]);
    int sequence_number;
    int position;
    phase($sformatf("retry %0d link cycles behind the request: %0d data packets", gap, model.captured.size()));
    check_count++;
    if (model.captured.size() < 2 || model.captured.size() > 4) begin
      fail($sformatf("retry %0d link cycles after the request: %0d data packets, expected 2 to 4", gap, model.captured.size()));
      return;
    end
    foreach (model.captured[index]) begin
      sequence_number = int'(model.captured[index][1][4:0]);
      position = index < 2 ? index + 1 : index - 1;
      if (model.captured[index][0][4:0] != TYPE_DP || sequence_number != (first + position) % 32 ||
          model.captured[index] != make_dp(DEVICE, 1'b1, 4'd2, 5'(sequence_number), model.captured[index][1][6], payloads[position]))
        fail($sformatf("retry %0d link cycles after the request: packet %0d is %s, expected sequence %0d", gap, index,
                       describe(model.captured[index]), (first + position) % 32));
    end
  endtask

  task automatic test_retry();
    int next;
    byte_queue_t payloads[3];
    link_packet retry_ack;
    in_packet packet;
    standard_setup();
    for (int index = 0; index < 12; index++) send_packer(18, random_bytes(8 + 4 * index));
    wait_packer_idle();
    wait_core(100);

    // Retry with no burst left and every record held
    phase("S1: retry while the burst count is used up and every record is held");
    send_itp();
    host_ack(18, 0, 12);
    wait_host_idle();
    wait_drained(3000, "first burst");
    send_itp();
    wait_drained(3000, "second burst at the next boundary");
    reg_expect(REG_SLOT_STAT + 12'd12, {14'h0, 5'd8, 1'b0, 2'd0, 5'd0, 5'd4}, 32'h0003_FC1F);
    host_ack(18, 0, 12, 1);
    wait_host_idle();
    wait_drained(3000, "retry of eight held packets with no burst left");

    // The window moves on, and the rest waits for the next service interval
    phase("acknowledge the retried packets, the next burst waits for its interval");
    host_ack(18, 8, 4);
    wait_host_idle();
    wait_drained(3000, "acknowledgement");
    reg_expect(REG_SLOT_STAT + 12'd12, {14'h0, 5'd8, 1'b0, 2'd0, 5'd0, 5'd4}, 32'h0003_FC1F);
    send_itp();
    wait_drained(3000, "burst of the new interval");

    // A retry from inside the held packets acknowledges the ones before it
    phase("retry from the third held packet");
    host_ack(18, 10, 4, 1);
    wait_host_idle();
    wait_drained(3000, "retry from the middle");

    // A retry with a smaller NumP resends only the window, and a later ACK opens the rest
    phase("retry with NumP 1, then an ACK that opens the window");
    host_ack(18, 12, 0);
    for (int index = 0; index < 4; index++) send_packer(18, random_bytes(20 + index));
    wait_packer_idle();
    wait_core(100);
    send_itp();
    host_ack(18, 12, 4);
    wait_host_idle();
    wait_drained(3000, "burst of four");
    host_ack(18, 12, 1, 1);
    wait_host_idle();
    wait_drained(3000, "retry of one packet");
    host_ack(18, 13, 3);
    wait_host_idle();
    wait_drained(3000, "the rest of the held packets");
    host_ack(18, 16, 0);
    wait_host_idle();
    wait_drained(3000, "retry");
    check_events_done();

    // Sweep a retry ACK 0 to 7 link cycles behind a request
    phase("retry ACK close behind the request whose burst is on its way to the transmit engine");
    next = 16;
    for (int gap = 0; gap < 8; gap++) begin
      for (int index = 0; index < 3; index++) begin
        payloads[index] = random_bytes(12 + 4 * index + gap);
        send_packer(18, payloads[index]);
      end
      wait_packer_idle();
      wait_core(100);
      send_itp();
      host_ack(18, next, 1);
      wait_host_idle();
      wait_drained(3000, "first packet of the retry race");
      send_itp();
      model.captured.delete();
      model.capture_endpoint = 18;
      model.events_unjudged = 1;
      host_ack(18, (next + 1) % 32, 2);
      retry_ack = new("request");
      retry_ack.words = make_tp(DEVICE, TP_ACK, 1'b1, 4'd2, 5'((next + 1) % 32), 5'd2, 1'b1);
      retry_ack.idle_before = gap;
      host_control.push_back(retry_ack);
      wait_host_idle();
      wait_link(800);
      check_retry_race(gap, next, payloads);

      // The engine holds packets next + 1 and next + 2 either way
      model.capture_endpoint = -1;
      model.forget_link_expectations(18);
      model.ring_packets[18].delete();
      model.held[18].delete();
      for (int index = 1; index < 3; index++) begin
        packet = new();
        packet.sequence_number = (next + index) % 32;
        packet.data = payloads[index];
        model.held[18].push_back(packet);
      end
      model.resend_index[18] = 2;
      model.next_sequence[18] = (next + 3) % 32;
      drain_events();
      model.events.delete();
      model.events_unjudged = 0;
      host_ack(18, (next + 3) % 32, 0);
      wait_host_idle();
      wait_drained(3000, "acknowledgement after the retry race");
      drain_events();
      next = (next + 3) % 32;
    end
    check_events_done();

    phase("sequence numbers past 31");
    for (int index = 0; index < 30; index++) send_packer(18, random_bytes(1 + index));
    for (int burst = 0; burst < 8; burst++) begin
      wait_packer_idle();
      wait_core(100);
      send_itp();
      host_ack(18, next, burst < 7 ? 4 : 2);
      wait_interrupt_packets(18, burst < 7 ? 4 : 2);
      next = (next + (burst < 7 ? 4 : 2)) % 32;
    end
    host_ack(18, next, 0);
    wait_host_idle();
    phase("acknowledgement outside the held packets");
    host_ack(18, (next + 10) % 32, 1);
    wait_host_idle();
    wait_link(200);

    phase("interrupt OUT sequence numbers past 31");
    for (int index = 0; index < 34; index++) begin
      host_out(2, model.expected_out_sequence[2], random_bytes($urandom_range(64)));
      wait_host_idle();
      wait_handshakes();
      if (model.delivery[2].size() > 1) send_itp();
    end
    send_itp();
    wait_drained(8000, "interrupt OUT");
    check_events_done();
    held_records_cleared();
  endtask

  // Held records of interrupt IN endpoints 25, 27, 28 and 31
  task automatic held_records_cleared();
    logic [31:0] value;
    int seen[4];
    phase("interrupt IN endpoint 25: EP_CFG disable frees eight held records");
    configure_endpoint(25, 1, 64, 3328, 128, 1);
    configure_slot(6, 25, 0, 7, 0);
    for (int index = 0; index < 8; index++) send_packer(25, random_bytes(16 + index));
    wait_packer_idle();
    wait_core(100);
    host_itp();
    host_ack(25, 0, 8);
    wait_interrupt_packets(25, 8);
    wait_link(100);
    reg_write(REG_SLOT_CFG + 12'd24, 32'h0);
    wait_link(100);
    reg_expect(REG_SLOT_STAT + 12'd24, 32'h0, 32'h0000_03E0);
    disable_endpoint(25);
    configure_endpoint(25, 1, 64, 3328, 128, 1);
    configure_slot(6, 25, 0, 7, 0);
    reg_read(REG_RING_PTR + 12'd100, value);
    check_count++;
    if (value[12:0] != value[28:16]) fail($sformatf("RING_PTR of endpoint 25 reads %08h after the disable, not empty", value));

    phase("interrupt IN endpoint 25: eight new packets use the freed records");
    for (int index = 0; index < 8; index++) send_packer(25, random_bytes(40 + index));
    wait_packer_idle();
    wait_core(100);
    host_itp();
    host_ack(25, 0, 8);
    wait_interrupt_packets(25, 8);
    host_ack(25, 8, 0);
    wait_host_idle();
    wait_link(200);

    phase("interrupt IN endpoint 25: the ACK released the records and ring space for eight more");
    for (int index = 0; index < 16; index++) send_packer(25, random_bytes(56 + index % 8));
    wait_core(400);
    host_itp();
    host_ack(25, 8, 8);
    wait_interrupt_packets(25, 8);
    host_ack(25, 16, 8);
    wait_packer_idle();
    wait_core(100);
    host_itp();
    wait_interrupt_packets(25, 8);
    wait_host_idle();
    wait_link(200);

    phase("interrupt IN endpoints 25, 27, 28 and 31: retry of four held packets each");
    configure_endpoint(27, 1, 64, 3456, 128, 1);
    configure_endpoint(28, 1, 64, 3584, 128, 1);
    configure_endpoint(31, 1, 64, 3712, 128, 1);
    configure_slot(7, 27, 0, 3, 0);
    configure_slot(8, 28, 0, 3, 0);
    configure_slot(9, 31, 0, 3, 0);
    foreach (retry_endpoints[index]) begin
      for (int packet = 0; packet < 4; packet++) send_packer(retry_endpoints[index], random_bytes(24 + 2 * packet + index));
    end
    wait_packer_idle();
    wait_core(100);
    foreach (retry_endpoints[index]) seen[index] = data_packets_seen[retry_endpoints[index]];
    host_itp();
    foreach (retry_endpoints[index]) host_ack(retry_endpoints[index], first_sequence[index], 4);
    wait_retry_sent(seen, 4);
    wait_link(100);
    foreach (retry_endpoints[index]) host_ack(retry_endpoints[index], first_sequence[index], 4, 1);
    wait_retry_sent(seen, 8);
    wait_link(100);

    // Nothing reserved or pending once the held packets are resent, and the next number follows them
    foreach (retry_endpoints[index])
      reg_expect(REG_SLOT_STAT + 12'(4 * retry_slots[index]), {14'h0, 5'(first_sequence[index] + 4), 1'b0, 2'd0, 5'd0, 5'd0},
                 32'h0003_F3E0);
    foreach (retry_endpoints[index]) host_ack(retry_endpoints[index], (first_sequence[index] + 4) % 32, 0);
    wait_drained(6000, "retry endpoints");
    check_events_done();
  endtask

  int retry_endpoints[4] = '{25, 27, 28, 31};
  int retry_slots[4] = '{6, 7, 8, 9};
  int first_sequence[4] = '{24, 0, 0, 0};

  function automatic bit retry_behind(int seen[4], int count);
    foreach (retry_endpoints[index]) if (data_packets_seen[retry_endpoints[index]] < seen[index] + count) return 1;
    return 0;
  endfunction

  task automatic wait_retry_sent(int seen[4], int count, int limit = 6000);
    int waited;
    waited = 0;
    while (retry_behind(seen, count) && waited < limit) begin
      @(posedge clk_link);
      waited++;
    end
    check_count++;
    foreach (retry_endpoints[index]) begin
      if (data_packets_seen[retry_endpoints[index]] < seen[index] + count)
        fail($sformatf("endpoint %0d sent %0d of %0d data packets", retry_endpoints[index],
                       data_packets_seen[retry_endpoints[index]] - seen[index], count));
    end
  endtask

  // NRDY and ERDY

  task automatic test_nrdy_erdy();
    byte_queue_t data;
    word_queue_t expected;
    in_packet held;
    int next;
    standard_setup();
    configure_endpoint(18, 1, 64, 2176, 128, 0);
    send_itp();

    phase("interrupt IN: NRDY, a packet completes, ERDY, the host polls again (R4)");
    host_ack(18, 0, 2);
    wait_host_idle();
    wait_handshakes();
    expect_ep_stat(18, 32'h20, 32'h20);
    send_packer(18, random_bytes(40));
    wait_packer_idle();
    wait_handshakes();
    expect_ep_stat(18, 32'h0, 32'h20);
    host_ack(18, 0, 2);
    wait_interrupt_packets(18, 1);
    host_ack(18, 1, 0);
    wait_host_idle();
    wait_link(100);

    // Close the window with NRDY
    phase("NRDY closes the window, no data packet until the host asks again");
    send_itp();
    send_packer(18, random_bytes(24));
    wait_packer_idle();
    wait_core(100);
    host_ack(18, 1, 2);
    wait_host_idle();
    wait_drained(3000, "first packet of a window of two");
    host_ack(18, 2, 1);
    wait_host_idle();
    wait_drained(3000, "NRDY");
    send_packer(18, random_bytes(16));
    wait_packer_idle();
    wait_drained(3000, "ERDY");
    send_itp();
    wait_link(400);
    check_count++;
    if (model.ring_packets[18].size() != 1) fail("a data packet followed the NRDY without a new ACK");
    host_ack(18, 2, 1);
    wait_host_idle();
    wait_drained(3000, "data packet after the new ACK");
    host_ack(18, 3, 0, 0, 0);
    wait_host_idle();
    wait_link(100);

    // Sweep a packet completion across the NRDY decision
    phase("S2: a packet completing while NRDY is decided, at offsets of 0 to 40 core cycles");
    next = 3;
    for (int offset = 0; offset <= 40; offset++) begin
      model.captured.delete();
      model.capture_endpoint = 18;
      send_itp();
      data = random_bytes(8);
      host_ack(18, next, 1);
      while (!(host_current != null && host_current.label == "request")) @(posedge clk_link);
      wait_core(offset);
      send_packer(18, data);
      wait_packer_idle();
      wait_link(400);
      expected = make_dp(DEVICE, 1'b1, 4'd2, 5'(next), 1'b1, data);
      check_count++;
      if (model.captured.size() == 2 && model.captured[0][1][3:0] == TP_NRDY && model.captured[1][1][3:0] == TP_ERDY &&
          model.captured[0][0][4:0] == TYPE_TP && model.captured[1][0][4:0] == TYPE_TP) begin
        if (model.captured[1] != make_tp(DEVICE, TP_ERDY, 1'b1, 4'd2, 5'd0, 5'd1, 1'b0))
          fail($sformatf("offset %0d: ERDY is %s", offset, describe(model.captured[1])));
        model.captured.delete();
        host_ack(18, next, 1);
        wait_host_idle();
        wait_link(300);
      end
      if (model.captured.size() != 1 || model.captured[0] != expected) begin
        fail($sformatf("offset %0d: expected one data packet, or NRDY then ERDY then the data packet; %0d packets, first %s",
                       offset, model.captured.size(), model.captured.size() > 0 ? describe(model.captured[0]) : "none"));
      end
      expect_ep_stat(18, 32'h0, 32'h20);

      // Bring the model to the engine's state: the packet is held, then acknowledged
      model.capture_endpoint = -1;
      model.forget_link_expectations(18);
      model.ring_packets[18].delete();
      model.not_ready_mark[18] = 0;
      model.held[18].delete();
      held = new();
      held.sequence_number = next;
      held.data = data;
      model.held[18].push_back(held);
      model.resend_index[18] = 1;
      model.next_sequence[18] = (next + 1) % 32;
      host_ack(18, (next + 1) % 32, 0, 0, 0);
      wait_host_idle();
      wait_link(60);
      next = (next + 1) % 32;
    end

    // Sweep the NRDY race again with NumP left open and an ITP just ahead of the ACK
    phase("NRDY race with NumP left from the last request and an ITP just ahead of the ACK");
    for (int offset = 0; offset <= 16; offset++) begin
      send_itp();
      send_packer(18, random_bytes(16));
      wait_packer_idle();
      wait_core(100);
      host_ack(18, next, 2);
      wait_host_idle();
      wait_drained(3000, "one packet of a window of two");
      model.captured.delete();
      model.capture_endpoint = 18;
      host_itp();
      host_ack(18, (next + 1) % 32, 1, 0, 0);
      while (!(host_current != null && host_current.label == "control")) @(posedge clk_link);
      wait_core(offset);
      data = random_bytes(8);
      send_packer(18, data);
      wait_packer_idle();
      wait_link(400);
      expected = make_dp(DEVICE, 1'b1, 4'd2, 5'((next + 1) % 32), 1'b1, data);
      check_count++;
      if (model.captured.size() == 2 && model.captured[0][1][3:0] == TP_NRDY && model.captured[1][1][3:0] == TP_ERDY &&
          model.captured[0][0][4:0] == TYPE_TP && model.captured[1][0][4:0] == TYPE_TP) begin
        model.captured.delete();
        host_ack(18, (next + 1) % 32, 1);
        wait_host_idle();
        wait_link(300);
      end
      if (model.captured.size() != 1 || model.captured[0] != expected)
        fail($sformatf("offset %0d: expected one data packet, or NRDY then ERDY and the data packet after a new ACK; %0d packets, first %s",
                       offset, model.captured.size(), model.captured.size() > 0 ? describe(model.captured[0]) : "none"));

      // Bring the model to the engine's state: the packet is held, then acknowledged
      model.capture_endpoint = -1;
      model.forget_link_expectations(18);
      model.ring_packets[18].delete();
      model.not_ready_mark[18] = 0;
      model.held[18].delete();
      held = new();
      held.sequence_number = (next + 1) % 32;
      held.data = data;
      model.held[18].push_back(held);
      model.resend_index[18] = 1;
      model.next_sequence[18] = (next + 2) % 32;
      host_ack(18, (next + 2) % 32, 0, 0, 0);
      wait_host_idle();
      wait_link(60);
      next = (next + 2) % 32;
    end

    phase("interrupt OUT: ring full, NRDY, the packer drains, ERDY");
    reg_write(REG_SLOT_CFG + 12'd4, 32'h0);
    disable_endpoint(2);
    configure_endpoint(2, 1, 64, 1024, 32, 1);
    for (int index = 0; index < 4; index++) begin
      host_out(2, index, random_bytes(64));
      wait_host_idle();
      wait_handshakes();
    end
    expect_ep_stat(2, ep_stat_counts(2) | 32'h23, 32'hFFFF_FF3F);
    configure_slot(1, 2, 0, 1, 0);
    wait_handshakes();
    send_itp();
    host_out(2, 3, random_bytes(64));
    wait_host_idle();
    wait_handshakes();
    send_itp();
    wait_drained(8000, "interrupt OUT");

    phase("PING on both interrupt endpoints");
    host_ping(18);
    host_ping(2);
    wait_host_idle();
    wait_handshakes();
    check_events_done();
  endtask

  // An ACK answered with NRDY still acknowledges the packets before its Sequence Number (Ports and registers,
  // Interrupt IN): one EV_IN_DONE reports them, and their ring space is released at once. The 32-word ring of
  // endpoint 20 takes three more packets of 64 bytes (9 words each) only once the two NRDY answers have released
  // the packets that they acknowledged. Held, those packets would keep pk_in_tready low, with no ERDY to bring the
  // host's next ACK.
  task automatic test_nrdy_acknowledge();
    logic [31:0] pointers;
    setup_device();
    configure_endpoint(20, 1, 64, 0, 32, 1);
    configure_slot(0, 20, 0, 3, 0);

    phase("interrupt IN endpoint 20: packets 0 and 1 sent for ACK Seq 0 NumP 2");
    for (int packet = 0; packet < 2; packet++) send_packer(20, random_bytes(64));
    wait_packer_idle();
    wait_core(100);
    send_itp();
    host_ack(20, 0, 2);
    wait_host_idle();
    wait_drained(3000, "packets 0 and 1");
    check_events_done();

    phase("ACK Seq 1 NumP 2 with nothing unsent: NRDY, packet 0 acknowledged");
    host_ack(20, 1, 2);
    wait_host_idle();
    wait_drained(3000, "NRDY for ACK Seq 1 NumP 2");
    wait_core(40);
    check_events_done();
    reg_read(REG_RING_PTR + 12'd80, pointers);
    check_count++;
    if (ring_words_held(pointers, 32) != 9 || pointers[12:0] != 13'd18)
      fail($sformatf("RING_PTR[20] reads %08h after ACK Seq 1 NumP 2 was answered with NRDY, expected packet 1 alone held (00090012h)",
                     pointers));

    phase("ACK Seq 2 NumP 1 with nothing unsent: NRDY, packet 1 acknowledged, the ring empty");
    host_ack(20, 2, 1);
    wait_host_idle();
    wait_drained(3000, "NRDY for ACK Seq 2 NumP 1");
    wait_core(40);
    check_events_done();
    reg_expect(REG_RING_PTR + 12'd80, ring_pointer(18, 32), 32'h1FFF_1FFF);

    phase("three packets of 64 bytes fill the space that the NRDY answers released: ERDY, then Seq 2 to 4");
    for (int packet = 0; packet < 3; packet++) send_packer(20, random_bytes(64));
    wait_packer_idle(3000);
    wait_drained(3000, "ERDY after the three packets");
    send_itp();
    host_ack(20, 2, 3);
    wait_host_idle();
    wait_drained(3000, "packets 2 to 4");
    host_ack(20, 5, 0, 0, 0);
    wait_host_idle();
    wait_link(100);
    wait_core(40);
    check_events_done();
    reg_expect(REG_RING_PTR + 12'd80, ring_pointer(45, 32), 32'h1FFF_1FFF);
  endtask

  // Rings full and empty, zero-length answers, short bursts

  function automatic logic [31:0] ring_pointer(int words, int size_words);
    logic [12:0] pointer;
    pointer = {1'((words / size_words) % 2), 12'(words % size_words)};
    return {3'h0, pointer, 3'h0, pointer};
  endfunction

  task automatic test_rings();
    longint stalled;
    int answers;
    int next;
    link_packet itp;
    standard_setup();
    send_itp();

    phase("IN ring full holds pk_in_tready low");
    reg_write(REG_SLOT_CFG + 12'd8, 32'h0);
    disable_endpoint(17);
    configure_endpoint(17, 0, 256, 1152, 80, 0);
    configure_slot(2, 17, 0, 7, 2);
    for (int index = 0; index < 3; index++) send_packer(17, random_bytes(256));
    send_packer(18, random_bytes(8));
    wait_core(400);
    stalled = packer_in_beats;
    wait_core(200);
    check_count++;
    if (packer_in_beats != stalled || pk_in_tready) fail("pk_in took beats while the IN ring had no space");
    if (model.ring_packets[17].size() != 2) fail($sformatf("%0d packets complete in the full ring, expected 2", model.ring_packets[17].size()));
    host_ack(17, 0, 2);
    wait_packer_idle();
    wait_core(100);
    host_ack(17, 2, 1);
    wait_host_idle();
    wait_drained(8000, "IN ring full");
    reg_expect(REG_RING_PTR + 12'd68, ring_pointer(model.ring_total_words[17], 80), 32'h1FFF_1FFF);

    // Commit packets taken ahead of one that waits for space
    phase("packets taken ahead of a packet that waits for ring space are complete");
    send_packer(17, random_bytes(256));
    send_packer(17, random_bytes(256));
    send_packer(17, random_bytes(104));
    send_packer(18, random_bytes(11));
    send_packer(17, random_bytes(256));
    wait_core(400);
    check_count++;
    if (pk_in_tready || model.ring_packets[18].size() != 2) fail("the packer stream did not stop at the fourth packet to endpoint 17");
    host_ack(18, 0, 2);
    wait_host_idle();
    wait_drained(3000, "interrupt packets ahead of a stalled packet");
    host_ack(18, 2, 0);
    send_itp();
    host_ack(17, 3, 3);
    wait_packer_idle();
    wait_core(100);
    host_ack(17, 6, 1);
    wait_host_idle();
    wait_drained(8000, "IN ring full again");

    // Hold a packet taken behind one that waits for space
    phase("a packet taken behind a packet that waits for ring space waits with it");
    send_itp();
    send_packer(17, random_bytes(256));
    send_packer(17, random_bytes(256));
    send_packer(17, random_bytes(112));
    send_packer(18, random_bytes(8));
    wait_core(400);
    check_count++;
    if (model.space_waits.size() != 2) fail($sformatf("%0d packets wait at pk_in, expected the packet lacking space and the one behind it",
                                                    model.space_waits.size()));
    host_ack(18, 2, 1);
    wait_host_idle();
    wait_drained(3000, "NRDY for a packet behind a waiting one");
    host_ack(17, 7, 2);
    wait_host_idle();
    wait_drained(3000, "ERDY once the waiting packets complete");
    host_ack(17, 9, 1);
    host_ack(18, 2, 1);
    wait_host_idle();
    wait_drained(3000, "packet behind the waiting one");
    host_ack(18, 3, 0);
    wait_host_idle();
    wait_link(100);

    phase("IN ring wraps");
    itp_spacing = 800;
    itp_due = link_cycle + 50;
    isochronous_endpoints = '{17};
    isochronous_host_on = 1;
    for (int index = 0; index < 12; index++) send_packer(17, random_bytes(100 + index));
    wait_packer_idle();
    wait_ring_sent(17, 20000);
    wait_drained(20000, "IN ring wrap");
    isochronous_host_on = 0;
    itp_spacing = 0;
    wait_link(300);
    reg_expect(REG_RING_PTR + 12'd68, ring_pointer(model.ring_total_words[17], 80), 32'h1FFF_1FFF);

    // Answer an empty ring, then end short bursts
    phase("S3: isochronous request with no packet, zero-length answer with the last-packet flag");
    configure_slot(4, 19, 0, 3, 2);
    send_itp();
    answers = model.zero_length_answers[19];
    host_ack(19, 5, 3);
    wait_host_idle();
    wait_link(300);
    check_count++;
    if (model.zero_length_answers[19] != answers + 1)
      fail($sformatf("%0d zero-length answers to a request that found no packet, expected 1",
                     model.zero_length_answers[19] - answers));
    reg_expect(REG_SLOT_STAT + 12'd16, 32'h0, 32'h0000_001F);

    phase("S3: a short burst carries the flag and clears the rest of the request");
    send_packer(19, random_bytes(200));
    send_packer(19, random_bytes(50));
    wait_packer_idle();
    wait_core(100);
    host_ack(19, 6, 5);
    wait_host_idle();
    wait_drained(4000, "short burst");
    send_packer(19, random_bytes(10));
    send_packer(19, random_bytes(11));
    wait_packer_idle();
    wait_link(500);
    reg_expect(REG_SLOT_STAT + 12'd16, 32'h0, 32'h0000_001F);
    send_itp();
    host_ack(19, 8, 2);
    wait_host_idle();
    wait_drained(4000, "after a short burst");

    phase("S3: a zero-length answer ends the request, and a packet after the next ITP waits for a new one");
    send_itp();
    answers = model.zero_length_answers[19];
    host_ack(19, 10, 2);
    wait_host_idle();
    wait_link(300);
    send_itp();
    send_packer(19, random_bytes(30));
    wait_packer_idle();
    wait_link(500);
    check_count++;
    if (model.zero_length_answers[19] != answers + 1) fail("no zero-length answer to a request with an empty ring");
    host_ack(19, 11, 1);
    wait_host_idle();
    wait_drained(4000, "request after the zero-length answer");

    // Sweep an ITP 0 to 8 link cycles behind a request that finds the ring empty
    phase("request with no packet directly followed by an ITP");
    next = 12;
    for (int gap = 0; gap <= 8; gap++) begin
      send_itp();
      answers = model.zero_length_answers[19];
      host_ack(19, next, 2, 0, 0);
      itp = new("ITP");
      bus_interval = bus_interval + 1;
      itp.words = make_itp(bus_interval, 13'(gap));
      itp.idle_before = gap;
      host_control.push_back(itp);
      wait_host_idle();
      wait_link(200);
      send_packer(19, random_bytes(20 + gap));
      wait_packer_idle();
      wait_link(400);
      check_count++;
      if (model.zero_length_answers[19] - answers > 1) fail($sformatf("ITP %0d link cycles behind the request: several answers", gap));
      model.zero_answer_grace[19] = 0;
      model.request_grace[19] = 0;
      host_ack(19, (next + 1) % 32, 1);
      wait_host_idle();
      wait_drained(3000, "request after the ITP");
      next = (next + 2) % 32;
    end

    phase("Mult 2 with one packet in the ring sends it once (R2)");
    configure_endpoint(20, 0, 512, 3328, 512, 0);
    configure_slot(6, 20, 0, 0, 2);
    send_itp();
    send_packer(20, random_bytes(512));
    wait_packer_idle();
    wait_core(100);
    host_ack(20, 0, 3);
    wait_host_idle();
    wait_drained(4000, "R2");
    wait_link(1000);
    reg_expect(REG_SLOT_STAT + 12'd24, 32'h0, 32'h0000_03FF);

    phase("isochronous OUT ring full");
    reg_write(REG_SLOT_CFG + 12'd20, 32'h0);
    disable_endpoint(3);
    configure_endpoint(3, 0, 256, 2816, 80, 1);
    for (int index = 0; index < 3; index++) host_out(3, index, random_bytes(256));
    wait_host_idle();
    wait_link(200);
    expect_ep_stat(3, ep_stat_counts(3), 32'hFFFF_FF00);
    reg_expect(REG_RING_PTR + 12'd12, {3'h0, 13'd0, 3'h0, 13'(model.ring_total_words[3])}, 32'h1FFF_1FFF);
    configure_slot(5, 3, 0, 3, 0);
    wait_drained(4000, "OUT ring drain");
    host_out(3, 3, random_bytes(256));
    wait_host_idle();
    wait_drained(4000, "OUT ring after full");
    reg_expect(REG_RING_PTR + 12'd12, ring_pointer(model.ring_total_words[3], 80), 32'h1FFF_1FFF);

    // Ring 29 takes its base and size from its own context write only
    phase("ring 29 keeps its base and size across context writes of other rings");
    configure_endpoint(29, 1, 256, 3840, 256, 0);
    configure_slot(7, 29, 0, 3, 0);
    reg_write(REG_SLOT_CFG + 12'd24, 32'h0);
    disable_endpoint(20);
    configure_endpoint(4, 0, 256, 3328, 512, 0);
    configure_endpoint(20, 0, 512, 3328, 512, 0);
    reg_expect(REG_RING_PTR + 12'd116, 32'h0, 32'h1FFF_1FFF);

    // Fill ring 29 to 231 of its 256 words, which leaves no room for another packet
    for (int index = 0; index < 7; index++) send_packer(29, random_bytes(256));
    wait_packer_idle();
    wait_core(100);
    check_count++;
    if (model.ring_packets[29].size() != 7) fail($sformatf("%0d packets in ring 29, expected 7", model.ring_packets[29].size()));
    reg_expect(REG_RING_PTR + 12'd116, {3'h0, 13'd0, 3'h0, 13'd231}, 32'h1FFF_1FFF);
    send_packer(29, random_bytes(256));
    wait_core(400);
    check_count++;
    if (model.ring_packets[29].size() != 7 || !pk_in_tvalid || pk_in_tready)
      fail("pk_in took a packet to endpoint 29 beyond the 256 words of its ring");

    // Send one burst in each bus interval, so that the packet that waited goes in after the first
    host_ack(29, 0, 4);
    wait_interrupt_packets(29, 4);
    wait_drained(6000, "first burst of ring 29");
    send_itp();
    host_ack(29, 4, 3);
    wait_interrupt_packets(29, 3);
    wait_packer_idle();
    wait_drained(6000, "second burst of ring 29");
    send_itp();
    host_ack(29, 7, 1);
    wait_interrupt_packets(29, 1);
    wait_drained(6000, "packet that waited for ring 29");
    host_ack(29, 8, 0);
    wait_host_idle();
    wait_link(200);
    reg_expect(REG_RING_PTR + 12'd116, ring_pointer(model.ring_total_words[29], 256), 32'h1FFF_1FFF);

    // Ring 30 takes its base and size from its own context write only
    phase("ring 30 keeps its base and size across a slot write and a context write of ring 21");
    configure_endpoint(30, 1, 256, 1280, 256, 0);
    configure_slot(6, 30, 0, 3, 0);
    configure_endpoint(21, 0, 512, 1536, 512, 0);
    reg_expect(REG_RING_PTR + 12'd120, 32'h0, 32'h1FFF_1FFF);

    // Fill ring 30 to 231 of its 256 words, which leaves no room for another packet
    for (int index = 0; index < 7; index++) send_packer(30, random_bytes(256));
    wait_packer_idle();
    wait_core(100);
    check_count++;
    if (model.ring_packets[30].size() != 7) fail($sformatf("%0d packets in ring 30, expected 7", model.ring_packets[30].size()));
    reg_expect(REG_RING_PTR + 12'd120, {3'h0, 13'd0, 3'h0, 13'd231}, 32'h1FFF_1FFF);
    send_packer(30, random_bytes(256));
    wait_core(400);
    check_count++;
    if (model.ring_packets[30].size() != 7 || !pk_in_tvalid || pk_in_tready)
      fail("pk_in took a packet to endpoint 30 beyond the 256 words of its ring");

    // Send one burst in each bus interval, so that the waiting packet wraps the ring at 256 words
    host_ack(30, 0, 4);
    wait_interrupt_packets(30, 4);
    wait_drained(6000, "first burst of ring 30");
    send_itp();
    host_ack(30, 4, 3);
    wait_interrupt_packets(30, 3);
    wait_packer_idle();
    wait_drained(6000, "second burst of ring 30");
    send_itp();
    host_ack(30, 7, 1);
    wait_interrupt_packets(30, 1);
    wait_drained(6000, "packet that waited for ring 30");
    host_ack(30, 8, 0);
    wait_host_idle();
    wait_link(200);
    reg_expect(REG_RING_PTR + 12'd120, ring_pointer(model.ring_total_words[30], 256), 32'h1FFF_1FFF);
    check_events_done();
  endtask

  // Bus intervals and service intervals

  task automatic test_intervals();
    logic [31:0] value;
    longint first_end;
    int waited;
    standard_setup();

    phase("INTERVAL and ITP_DELTA");
    wait_link(300);
    send_itp();
    first_end = itp_last_end;
    reg_expect(REG_INTERVAL, {16'd0, 2'b00, bus_interval});
    wait_link(237);
    send_itp();
    reg_expect(REG_INTERVAL, {16'(itp_last_end - first_end), 2'b00, bus_interval});
    reg_expect(REG_ITP_DELTA, 32'(itp_delta_good));
    send_itp(1);
    reg_expect(REG_INTERVAL, {16'(itp_last_end - first_end), 2'b00, bus_interval} , 32'h0000_3FFF);

    phase("ITPs 24 link cycles apart with an interrupt slot of one packet an interval");
    configure_slot(3, 18, 0, 0, 0);
    for (int index = 0; index < 8; index++) send_packer(18, random_bytes(8));
    wait_packer_idle();
    wait_core(100);
    host_ack(18, 0, 8);
    wait_host_idle();
    wait_link(100);
    itp_spacing = 24;
    itp_due = link_cycle;
    wait_link(24 * 9);
    itp_spacing = 0;
    wait_drained(4000, "close ITPs");
    reg_expect(REG_INTERVAL, {16'd24, 2'b00, bus_interval});
    host_ack(18, 8, 0);
    wait_host_idle();

    // One burst every four bus intervals; a request after it waits and is cleared at the boundary
    phase("service interval of four bus intervals");
    configure_slot(4, 19, 2, 0, 0);
    while (bus_interval % 4 != 3) send_itp();
    for (int index = 0; index < 6; index++) send_packer(19, random_bytes(64));
    wait_packer_idle();
    send_itp();
    host_ack(19, 0, 4);
    wait_host_idle();
    wait_drained(4000, "exponent 2");
    reg_expect(REG_SLOT_STAT + 12'd16, {14'h0, 5'd1, 1'b0, 2'd0, 10'h0}, 32'h0003_FC1F);
    for (int index = 0; index < 3; index++) begin
      send_itp();
      host_ack(19, 1, 2);
      wait_host_idle();
      wait_link(200);
      reg_expect(REG_SLOT_STAT + 12'd16, {20'h0, 2'd0, 10'h0}, 32'h0000_0C00);
    end
    send_itp();
    wait_link(100);
    reg_expect(REG_SLOT_STAT + 12'd16, {20'h0, 2'd1, 5'd0, 5'd0}, 32'h0000_0C1F);
    host_ack(19, 1, 2);
    wait_host_idle();
    wait_drained(4000, "exponent 2, next service interval");

    // Hold one engine while the other direction is due
    phase("S4: OUT slots 0 and 1 wait for a held packer while IN slot 2 is due");
    reg_write(REG_SLOT_CFG + 12'd4, slot_word(1, 3, 0, 7, 1));
    reg_write(REG_SLOT_CFG + 12'd20, 32'h0);
    packer_hold = 1;
    send_itp();
    for (int index = 0; index < 3; index++) send_packer(17, random_bytes(1024));
    for (int index = 0; index < 2; index++) begin
      host_out(1, index, random_bytes(512));
      host_out(3, index, random_bytes(256));
    end
    wait_packer_idle();
    wait_host_idle();
    wait_link(100);
    host_ack(17, 0, 3);
    wait_host_idle();
    waited = 0;
    while (model.pending_link() > 0 && waited < 1500) begin
      @(posedge clk_link);
      waited++;
    end
    check_count++;
    if (model.pending_link() != 0) fail("IN packets waited behind OUT bursts for the held packer");
    packer_hold = 0;
    wait_drained(6000, "packer held");

    phase("S4: IN slots wait for a held link while OUT slot 0 is due");
    for (int index = 0; index < 3; index++) send_packer(17, random_bytes(1024));
    for (int index = 0; index < 3; index++) send_packer(19, random_bytes(64));
    wait_packer_idle();
    wait_core(100);
    send_itp();
    link_hold = 1;
    host_ack(17, 3, 3);
    host_ack(19, 0, 2);
    wait_host_idle();
    for (int index = 0; index < 2; index++) host_out(1, 2 + index, random_bytes(512));
    wait_host_idle();
    wait_link(600);
    check_count++;
    if (model.pending_packer() != 0) fail("OUT packets waited behind IN bursts for the held link");
    link_hold = 0;
    wait_drained(6000, "link held");

    phase("bus interval counter wraps");
    bus_interval = 14'd16382;
    send_itp();
    send_itp();
    reg_expect(REG_INTERVAL, 32'h0, 32'h0000_3FFF);
    check_events_done();
    deadline_order();
    exponent_sweep();
  endtask

  // Send a good ITP of a given bus interval number
  task automatic send_itp_number(logic [13:0] number);
    link_packet packet;
    bus_interval = number;
    packet = new("ITP");
    packet.words = make_itp(number, 13'($urandom));
    host_control.push_front(packet);
    wait_host_idle();
  endtask

  function automatic bit out_counts_as(int expected[16], int base[16]);
    for (int endpoint = 1; endpoint < 16; endpoint++)
      if (packer_out_packets[endpoint] != base[endpoint] + expected[endpoint]) return 0;
    return 1;
  endfunction

  // Wait for the expected pk_out packets of endpoints 1 to 15, then check that no more came
  task automatic expect_out_counts(string what, int expected[16], int base[16]);
    int waited;
    waited = 0;
    while (!out_counts_as(expected, base) && waited < 600) begin
      @(posedge clk_link);
      waited++;
    end
    wait_link(100);
    check_count++;
    for (int endpoint = 1; endpoint < 16; endpoint++)
      if (packer_out_packets[endpoint] != base[endpoint] + expected[endpoint])
        fail($sformatf("%s: endpoint %0d delivered %0d packets, expected %0d", what, endpoint,
                       packer_out_packets[endpoint] - base[endpoint], expected[endpoint]));
  endtask

  // One slot for each exponent 0 to 14 on isochronous OUT endpoints 1 to 15, each spending its one burst
  task automatic exponent_sweep();
    int base[16];
    int expected[16];
    logic [13:0] number;
    phase("slots with exponents 0 to 14 on OUT endpoints 1 to 15: bursts left after a SLOT_CFG write for Mult 0 to 3");
    for (int slot = 0; slot < 16; slot++) reg_write(REG_SLOT_CFG + 12'(4 * slot), 32'h0);
    foreach (standard_endpoints[index]) disable_endpoint(standard_endpoints[index]);
    for (int endpoint = 1; endpoint < 16; endpoint++) configure_endpoint(endpoint, 0, 64, 64 * (endpoint - 1), 64, 0);
    for (int slot = 0; slot < 15; slot++) begin
      reg_write(REG_SLOT_CFG + 12'(4 * slot), slot_word(1, slot + 1, slot, 0, slot % 4));
      reg_expect(REG_SLOT_STAT + 12'(4 * slot), {20'h0, 2'(slot % 4 == 3 ? 3 : slot % 4 + 1), 10'h0}, 32'h0000_0C00);
    end

    // Spend the one burst of each slot
    for (int slot = 0; slot < 15; slot++) reg_write(REG_SLOT_CFG + 12'(4 * slot), slot_word(1, slot + 1, slot, 0, 0));
    for (int endpoint = 1; endpoint < 16; endpoint++) begin
      base[endpoint] = packer_out_packets[endpoint];
      expected[endpoint] = 1;
      host_out(endpoint, 0, random_bytes(8));
    end
    wait_host_idle();
    expect_out_counts("one burst after the slot write", expected, base);

    // Each new number changes bit level as its highest bit, so slots of exponent level and below see a boundary
    number = bus_interval;
    for (int level = 0; level < 14; level++) begin
      for (int endpoint = 1; endpoint < 16; endpoint++) begin
        base[endpoint] = packer_out_packets[endpoint];
        expected[endpoint] = 0;
        host_out(endpoint, 0, random_bytes(8));
      end
      wait_host_idle();
      expect_out_counts($sformatf("bursts spent before the ITP of level %0d", level), expected, base);
      number = number ^ (14'd1 << level) ^ 14'($urandom_range((1 << level) - 1));
      phase($sformatf("bus interval %0d, highest changed bit %0d", number, level));
      send_itp_number(number);
      for (int endpoint = 1; endpoint < 16; endpoint++) expected[endpoint] = endpoint - 1 <= level ? 1 : 0;
      expect_out_counts($sformatf("boundary of level %0d", level), expected, base);
    end

    phase("exponent 15: the slot write gives one burst, and no boundary follows");
    for (int endpoint = 1; endpoint < 16; endpoint++) begin
      base[endpoint] = packer_out_packets[endpoint];
      expected[endpoint] = endpoint == 15 ? 1 : 0;
    end
    reg_write(REG_SLOT_CFG + 12'd56, slot_word(1, 15, 15, 0, 0));
    expect_out_counts("slot write of exponent 15", expected, base);
    reg_expect(REG_SLOT_STAT + 12'd56, 32'h0, 32'h0000_0C00);
    for (int endpoint = 1; endpoint < 16; endpoint++) host_out(endpoint, 0, random_bytes(8));
    wait_host_idle();
    wait_link(100);
    number = number ^ 14'h2000;
    send_itp_number(number);
    for (int endpoint = 1; endpoint < 16; endpoint++) begin
      base[endpoint] = packer_out_packets[endpoint];
      expected[endpoint] = endpoint == 15 ? 0 : 1;
    end
    expect_out_counts("boundary of level 13 with exponent 15", expected, base);

    // Deliver the rest with large bursts, then free the endpoints
    for (int slot = 0; slot < 15; slot++) reg_write(REG_SLOT_CFG + 12'(4 * slot), slot_word(1, slot + 1, 0, 15, 2));
    wait_drained(4000, "exponent sweep");
    for (int slot = 0; slot < 15; slot++) reg_write(REG_SLOT_CFG + 12'(4 * slot), 32'h0);
    for (int endpoint = 1; endpoint < 16; endpoint++) disable_endpoint(endpoint);
    check_events_done();
  endtask

  int standard_endpoints[6] = '{1, 2, 3, 17, 18, 19};

  // Count the pk_out packets of two OUT endpoints until each has reached its target
  task automatic wait_out_packets(int first_target, int second_target, int limit = 3000);
    int waited;
    waited = 0;
    while ((packer_out_packets[1] < first_target || packer_out_packets[3] < second_target) && waited < limit) begin
      @(posedge clk_link);
      waited++;
    end
  endtask

  task automatic expect_out_packets(string what, int first_count, int second_count);
    check_count++;
    if (packer_out_packets[1] != first_count || packer_out_packets[3] != second_count)
      fail($sformatf("%s: endpoints 1 and 3 delivered %0d and %0d packets, expected %0d and %0d", what,
                     packer_out_packets[1], packer_out_packets[3], first_count, second_count));
  endtask

  // Slot 0 (exponent 3) and slot 5 (exponent 0) both become eligible at one boundary
  task automatic deadline_order();
    int first_base;
    int second_base;
    phase("deadline order of slots 0 and 5, exponents 3 and 0, and a disabled slot 4 naming the same endpoint");
    reg_write(REG_SLOT_CFG + 12'd4, 32'h0);
    reg_write(REG_SLOT_CFG + 12'd0, slot_word(1, 1, 3, 0, 0));
    reg_write(REG_SLOT_CFG + 12'd16, slot_word(0, 3, 0, 3, 2));
    reg_write(REG_SLOT_CFG + 12'd20, slot_word(1, 3, 0, 0, 0));
    bus_interval = 14'd6;
    send_itp();

    // Spend the one burst of each slot
    first_base = packer_out_packets[1];
    second_base = packer_out_packets[3];
    host_out(1, 0, random_bytes(64));
    host_out(3, 0, random_bytes(64));
    wait_host_idle();
    wait_out_packets(first_base + 1, second_base + 1);
    wait_link(100);
    expect_out_packets("one burst each", first_base + 1, second_base + 1);

    // Packets wait for the next boundary, and the disabled slot 4 never serves endpoint 3
    for (int index = 0; index < 2; index++) begin
      host_out(1, 1 + index, random_bytes(64));
      host_out(3, 1 + index, random_bytes(64));
    end
    wait_host_idle();
    wait_link(600);
    expect_out_packets("bursts used up", first_base + 1, second_base + 1);

    // Number 7 to 8 passes both boundaries, and slot 5's deadline (9) is ahead of slot 0's (16)
    packer_out_order.delete();
    send_itp();
    wait_out_packets(first_base + 2, second_base + 2);
    wait_link(300);
    expect_out_packets("boundary of both slots", first_base + 2, second_base + 2);
    check_count++;
    if (packer_out_order.size() == 0 || packer_out_order[0] != 3)
      fail($sformatf("slot 0 was issued before slot 5, whose deadline is earlier (first pk_out endpoint %0d)",
                     packer_out_order.size() > 0 ? packer_out_order[0] : -1));

    // Number 8 to 9 passes only the boundary of exponent 0
    send_itp();
    wait_out_packets(first_base + 2, second_base + 3);
    wait_link(300);
    expect_out_packets("boundary of exponent 0 only", first_base + 2, second_base + 3);
    while (bus_interval % 8 != 7) send_itp();
    wait_link(300);
    expect_out_packets("before the boundary of exponent 3", first_base + 2, second_base + 3);
    send_itp();
    wait_out_packets(first_base + 3, second_base + 3);
    wait_link(300);
    expect_out_packets("boundary of exponent 3", first_base + 3, second_base + 3);
    wait_drained(4000, "deadline order");
    check_events_done();
  endtask

  // Register map, interrupt, event queue, and the register port racing the engines

  task automatic expect_irq(bit level);
    repeat (4) @(posedge clk_cfg);
    check_count++;
    if (cfg_irq !== level) fail($sformatf("cfg_irq is %b, expected %b", cfg_irq, level));
  endtask

  longint first_itp_end = 0;

  task automatic reset_values_everywhere();
    phase("reset values of every context, protocol state, ring pointer and slot register, slots 16 to 31 included");
    for (int index = 0; index < 32; index++) begin
      reg_expect(REG_EP_CFG + 12'(8 * index), 32'h0);
      reg_expect(REG_EP_CFG + 12'(8 * index + 4), 32'h0);
      reg_expect(REG_EP_STAT + 12'(4 * index), 32'h0);
      reg_expect(REG_RING_PTR + 12'(4 * index), 32'h0);
      reg_expect(REG_SLOT_CFG + 12'(4 * index), 32'h0);
      reg_expect(REG_SLOT_STAT + 12'(4 * index), 32'h0);
    end
  endtask

  // Addresses with bits [1:0] set, and slots beyond SLOTS, read 0 and ignore writes
  task automatic unaligned_accesses();
    logic [11:0] bases[$];
    logic [31:0] unused;
    phase("addresses with bits [1:0] set read 0 and ignore writes");
    configure_endpoint(1, 0, 1024, 0, 1024, 1);
    reg_write(REG_SLOT_CFG + 12'd4, slot_word(0, 1, 3, 7, 1));
    bases = '{REG_ID, REG_CTRL, REG_IRQ_ENABLE, REG_IRQ_STATUS, REG_EVENT_LO, REG_EP_CFG + 12'd8, REG_EP_CFG + 12'd12,
              REG_EP_STAT + 12'd4, REG_RING_PTR + 12'd4, REG_SLOT_CFG + 12'd4, REG_SLOT_STAT + 12'd4};
    foreach (bases[index]) begin
      cfg_access(1, bases[index] + 12'(1 + index % 3), 32'hFFFF_FFFF, unused);
      reg_expect(bases[index] + 12'(1 + (index + 1) % 3), 32'h0);
    end
    reg_expect(REG_CTRL, 32'(DEVICE));
    reg_expect(REG_IRQ_ENABLE, 32'h0);
    reg_expect(REG_IRQ_STATUS, 32'h0);
    reg_expect(REG_EP_CFG + 12'd8, model.context_low[1]);
    reg_expect(REG_EP_CFG + 12'd12, 32'h0);
    reg_expect(REG_EP_STAT + 12'd4, 32'h0);
    reg_expect(REG_SLOT_CFG + 12'd4, slot_word(0, 1, 3, 7, 1));

    phase("SLOT_CFG and SLOT_STAT of slots 16 to 31 read 0 and ignore writes");
    for (int slot = 17; slot < 32; slot += 3) begin
      reg_write(REG_SLOT_CFG + 12'(4 * slot), slot_word(1, 1, 0, 15, 2));
      reg_expect(REG_SLOT_CFG + 12'(4 * slot), 32'h0);
      reg_expect(REG_SLOT_STAT + 12'(4 * slot), 32'h0);
      reg_expect(REG_SLOT_CFG + 12'(4 * (slot - 16)), 32'(model.slot_config[slot - 16]));
    end
    reg_write(REG_SLOT_CFG + 12'd4, 32'h0);
    disable_endpoint(1);
  endtask

  // Interleave ingress drops (two in consecutive cycles, then a gap) with one-word packets on lnk_rx
  task automatic events_from_two_sources();
    link_packet packet;
    phase("events of the packer ingress and the receive checks stored in the same cycles");
    for (int index = 0; index < 6; index++) begin
      send_packer(22, random_bytes(1 + index % 8));
      send_packer(22, random_bytes(index % 2 == 0 ? 0 : 8));
      send_packer(22, random_bytes(25 + index));
    end
    for (int index = 0; index < 18; index++) begin
      packet = new("control");
      packet.words = '{{7'(DEVICE), 20'h0, TYPE_TP}};
      packet.idle_before = 1;
      host_send(packet);
    end
    wait_packer_idle();
    wait_host_idle();
    wait_core(100);
    reg_expect(REG_STATUS, 32'd36, 32'h1FF);
    drain_events();
    model.report_pending_events();
    reg_expect(REG_EVENT_HI, 32'h0);
    reg_expect(REG_STATUS, 32'h0);
  endtask

  task automatic test_regs();
    logic [11:0] unlisted[$];
    logic [31:0] value;
    int kept_before;
    int kept_at_ack;
    int count;
    link_packet packet;
    byte_queue_t data;

    phase("reset values, read-only and unlisted addresses");
    reg_expect(REG_INTERVAL, 32'h0);
    reg_expect(REG_ITP_DELTA, 32'h0);
    reg_expect(REG_EVENT_HI, 32'h0);
    send_itp();
    first_itp_end = itp_last_end;
    reg_expect(REG_ID, ENGINE_ID);
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_STATUS, 32'h0);
    reg_expect(REG_IRQ_ENABLE, 32'h0);
    reg_expect(REG_IRQ_STATUS, 32'h0);
    reg_expect(REG_EVENT_LO, 32'h0);
    expect_irq(0);
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ENGINE_ID);
    unlisted = '{12'h024, 12'h0FC, 12'h400, 12'h7FC, 12'h800, 12'hFFC};
    foreach (unlisted[index]) begin
      reg_write(unlisted[index], 32'hFFFF_FFFF);
      reg_expect(unlisted[index], 32'h0);
    end
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'h7F);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, 32'h3);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reset_values_everywhere();
    setup_device();
    unaligned_accesses();

    phase("contexts and slots read back");
    foreach (unlisted[index]) begin
      int endpoint;
      endpoint = index * 5 + 1;
      reg_write(REG_EP_CFG + 12'(8 * endpoint + 4), 32'h0);
      reg_write(REG_EP_CFG + 12'(8 * endpoint), 32'h3FFF_FFFE ^ (32'(index) << 7));
      reg_expect(REG_EP_CFG + 12'(8 * endpoint), 32'h3FFF_FFFE ^ (32'(index) << 7));
      reg_expect(REG_EP_CFG + 12'(8 * endpoint + 4), 32'h0);
      reg_write(REG_EP_CFG + 12'(8 * endpoint), 32'h0);
    end
    for (int slot = 0; slot < 16; slot += 5) begin
      reg_write(REG_SLOT_CFG + 12'(4 * slot), 32'hFFFF_0000 | slot_word(0, 31 - slot, 13, 15 - slot, 2));
      reg_expect(REG_SLOT_CFG + 12'(4 * slot), slot_word(0, 31 - slot, 13, 15 - slot, 2));
      reg_write(REG_SLOT_CFG + 12'(4 * slot), 32'h0);
      reg_write(REG_SLOT_STAT + 12'(4 * slot), 32'hFFFF_FFFF);
      reg_expect(REG_SLOT_STAT + 12'(4 * slot), 32'h0000_0400);
    end

    phase("event queue overflow, STATUS, IRQ_STATUS and cfg_irq");
    for (int index = 0; index < 130; index++) send_packer(21, random_bytes(index % 9));
    wait_packer_idle();
    wait_core(100);
    reg_expect(REG_STATUS, 32'h180);
    reg_expect(REG_IRQ_STATUS, 32'h3);
    expect_irq(0);
    reg_write(REG_IRQ_ENABLE, 32'h2);
    expect_irq(1);
    reg_write(REG_IRQ_STATUS, 32'h2);
    reg_expect(REG_IRQ_STATUS, 32'h1);
    expect_irq(0);
    reg_write(REG_IRQ_STATUS, 32'h1);
    reg_expect(REG_IRQ_STATUS, 32'h1);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    expect_irq(1);
    drain_events();
    model.report_pending_events();
    model.event_lost = 0;
    reg_expect(REG_STATUS, 32'h0, 32'hFF);
    reg_expect(REG_IRQ_STATUS, 32'h0);
    expect_irq(0);

    phase("EVENT_LO reads racing stored events");
    packer_gap_percent = 70;
    for (int index = 0; index < 60; index++) send_packer(22, random_bytes(8));
    while (packer_busy() || model.events.size() > 0) begin
      drain_events(-1);
      @(posedge clk_cfg);
    end
    packer_gap_percent = 0;
    wait_core(100);
    drain_events(-1);
    model.report_pending_events();

    events_from_two_sources();

    // The first good ITP of the run was sent at its start
    phase("interval length saturates at 65,535 link cycles");
    while (link_cycle - first_itp_end < 65600) wait_link(100);
    send_itp();
    reg_expect(REG_INTERVAL, {16'hFFFF, 2'b00, bus_interval});

    phase("EP_STAT write clears the counters");
    standard_setup();
    configure_endpoint(1, 0, 1024, 0, 1024, 1);
    for (int index = 0; index < 3; index++) host_out(1, index, random_bytes(100));
    host_out(1, 3, random_bytes(100), 1);
    wait_host_idle();
    wait_drained(4000, "EP_STAT");
    expect_ep_stat(1, ep_stat_counts(1), 32'hFFFF_FF00);
    reg_write(REG_EP_STAT + 12'd4, 32'h0);
    expect_ep_stat(1, 32'h0, 32'hFFFF_FF00);
    reg_write(REG_RING_PTR + 12'd4, 32'h0);
    reg_expect(REG_RING_PTR + 12'd4, ring_pointer(model.ring_total_words[1], 1024), 32'h1FFF_1FFF);

    phase("EP_CFG write while a packet is in progress on lnk_rx and on pk_in");
    data = random_bytes(1024);
    host_out(1, 4, data);
    while (!(host_current != null && host_current.label == "data" && host_word >= 64)) @(posedge clk_link);
    cfg_access(1, REG_EP_CFG + 12'd8, context_word(1, 0, 512, 0, 1024, 1), value);
    wait_host_idle();
    wait_link(50);
    model.register_write(REG_EP_CFG + 12'd8, context_word(1, 0, 512, 0, 1024, 1));
    host_out(1, 5, random_bytes(1024));
    host_out(1, 6, random_bytes(512));
    wait_host_idle();
    packer_gap_percent = 50;
    send_packer(17, random_bytes(1024));
    while (packer_in_beats == 0 || packer_current == null || packer_beat < 32) @(posedge clk_core);
    cfg_access(1, REG_EP_CFG + 12'd136, context_word(1, 0, 256, 1152, 1024, 0), value);
    wait_packer_idle();
    wait_core(20);
    model.register_write(REG_EP_CFG + 12'd136, context_word(1, 0, 256, 1152, 1024, 0));
    packer_gap_percent = 0;
    send_packer(17, random_bytes(1024));
    wait_packer_idle();
    wait_core(100);
    host_ack(17, 0, 2);
    wait_host_idle();
    wait_drained(6000, "EP_CFG race");

    // A pick in its loop is issued with the old configuration, and the write clears the request
    phase("SLOT_CFG write racing a pick of that slot");
    for (int index = 0; index < 3; index++) send_packer(19, random_bytes(32 + index));
    wait_packer_idle();
    wait_core(100);
    send_itp();
    model.captured.delete();
    model.capture_endpoint = 19;
    host_ack(19, 9, 3);
    while (!(host_current != null && host_current.label == "request" && host_word >= 2)) @(posedge clk_link);
    reg_write(REG_SLOT_CFG + 12'd16, slot_word(1, 19, 0, 0, 0));
    wait_host_idle();
    wait_link(300);
    count = model.captured.size();
    check_count++;
    if (count > 1) fail($sformatf("%0d data packets after a slot write racing the pick, expected 0 or 1", count));
    foreach (model.captured[index])
      if (model.captured[index][0][4:0] != TYPE_DP || model.captured[index][1][4:0] != 5'd9 || !model.captured[index][1][6])
        fail($sformatf("slot race packet is %s, expected sequence 9 with the last-packet flag", describe(model.captured[index])));
    reg_expect(REG_SLOT_STAT + 12'd16, 32'h0, 32'h1F);
    model.captured.delete();
    reg_write(REG_SLOT_CFG + 12'd16, slot_word(1, 19, 0, 0, 0));
    host_ack(19, 10, 1);
    wait_host_idle();
    wait_link(300);
    check_count++;
    if (model.captured.size() != 1 || model.captured[0][1][4:0] != 5'd10)
      fail($sformatf("a request after a slot write got %0d packets, expected one of sequence 10", model.captured.size()));
    model.capture_endpoint = -1;
    model.forget_link_expectations(19);
    model.ring_packets[19].delete();
    send_itp();

    phase("EP_STAT clearing write while the receive engine counts");
    for (int index = 0; index < 20; index++) host_out(3, index, random_bytes(200));
    while (model.packets_kept[3] < 8) @(posedge clk_link);
    kept_before = model.packets_kept[3];
    cfg_access(1, REG_EP_STAT + 12'd12, 32'h0, value);
    kept_at_ack = model.packets_kept[3];
    model.register_write(REG_EP_STAT + 12'd12, 32'h0);
    wait_host_idle();
    wait_drained(8000, "EP_STAT race");
    reg_read(REG_EP_STAT + 12'd12, value);
    count = int'(value[19:8]);
    check_count++;
    if (count < 20 - kept_at_ack - 1 || count > 20 - kept_before)
      fail($sformatf("EP_STAT counts %0d packets after a clear between packets %0d and %0d of 20", count, kept_before, kept_at_ack));
    check_events_done();
    test_mode_capture();
    test_mode_slot_reset();
  endtask

  // Test mode

  task automatic expect_tready(bit level, string when);
    check_count++;
    if (pk_in_tready !== level) fail($sformatf("test mode: pk_in_tready is %b %s, expected %b", pk_in_tready, when, level));
  endtask

  // Shift one bit of chain 0 and check the bit that leaves it
  task automatic shift_chain0(bit value, bit expected);
    @(negedge clk_scan);
    scan_in[0] = value;
    check_count++;
    if (scan_out[0] !== expected) fail($sformatf("scan_out[0] is %b, expected %b", scan_out[0], expected));
    @(posedge clk_scan);
  endtask

  task automatic test_mode_capture();
    bit pattern[4] = '{1, 1, 0, 1};
    bit setting[4] = '{0, 0, 1, 1};

    // Change scan_mode only while every domain is held in reset
    phase("test mode: chain 0 shifts on clk_scan and programs the OCCs");
    wait_link(50);
    #(0.3);
    rst_core_n = 0;
    rst_link_n = 0;
    rst_cfg_n = 0;
    scan_clock_on = 1;
    repeat (3) @(posedge clk_scan);
    #(1.0);
    scan_mode = 1;
    scan_en = 1;

    // Shift a pattern through, then the program: clk_link OCC off, clk_core OCC on with two pulses
    foreach (pattern[index]) shift_chain0(pattern[index], 1'b0);
    foreach (setting[index]) shift_chain0(setting[index], pattern[index]);

    // Capture with rst_core_n low clears whatever the shift left in the core flops
    phase("test mode: capture with rst_core_n low, then release it with no clock");
    #(1.0);
    scan_en = 0;
    repeat (6) @(posedge clk_scan);
    expect_tready(0, "in reset");
    #(2.0);
    rst_core_n = 1;
    repeat (3) @(posedge clk_scan);
    #(1.0);
    expect_tready(0, "with no capture since the reset ended");

    // Raise scan_en across one rising edge of clk_scan only, so that the mux stays on clk_core and the trigger restarts
    phase("test mode: a second capture passes the clk_core pulses after the trigger");
    @(negedge clk_scan);
    #(1.0);
    scan_en = 1;
    @(posedge clk_scan);
    #(1.0);
    scan_en = 0;
    @(posedge clk_scan);
    #(0.1);
    expect_tready(0, "before the trigger rises");
    repeat (4) @(posedge clk_scan);
    expect_tready(1, "after the capture pulses");

    // Leave test mode with every domain in reset
    rst_core_n = 0;
    repeat (2) @(posedge clk_scan);
    scan_mode = 0;
    scan_in[0] = 0;
    repeat (2) @(posedge clk_scan);
    scan_clock_on = 0;
  endtask

  localparam int SLOT_COUNT = 16;

  // Read every slot's configuration and compare it with the expected words
  task automatic expect_slots(logic [31:0] expected[SLOT_COUNT], string when);
    logic [31:0] value;
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      cfg_access(0, REG_SLOT_CFG + 12'(4 * slot), 32'h0, value);
      check_count++;
      if (value !== expected[slot])
        fail($sformatf("test mode: SLOT_CFG[%0d] reads %08h %s, expected %08h", slot, value, when, expected[slot]));
    end
  endtask

  // Write every slot, pulse rst_core_n alone, and read the slots after each
  task automatic check_slot_resets();
    logic [31:0] written[SLOT_COUNT];
    logic [31:0] cleared[SLOT_COUNT];
    logic [31:0] unused;

    // Release the core and register port pins, and write a distinct word to every slot
    #(2.0);
    rst_core_n = 1;
    rst_cfg_n = 1;
    repeat (2) @(posedge clk_scan);
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      written[slot] = slot_word(0, 16 + slot, slot % 14, slot % 16, slot % 3);
      cleared[slot] = 32'h0;
      cfg_access(1, REG_SLOT_CFG + 12'(4 * slot), written[slot], unused);
    end
    expect_slots(written, "after its write with rst_core_n high");

    // Pulse the core pin alone; the register port keeps running
    @(posedge clk_scan);
    #(2.0);
    rst_core_n = 0;
    repeat (3) @(posedge clk_scan);
    check_count++;
    if (pk_in_tready) fail("test mode: pk_in_tready is high with rst_core_n low");
    #(2.0);
    rst_core_n = 1;
    repeat (2) @(posedge clk_scan);
    expect_slots(cleared, "after rst_core_n was low for three clk_scan cycles");
  endtask

  // Without scan chains, shift clocks every domain's logic on clk_scan, and the reset pins act with no
  // synchronizer or copy. Once chains 1 to 15 are stitched, shift moves their contents instead.
  task automatic test_mode_slot_reset();
    bit chains;

    // Enter test mode with every domain in reset
    phase("test mode: the scheduler slots leave reset with rst_core_n and return to it while the pin is low");
    rst_core_n = 0;
    rst_link_n = 0;
    rst_cfg_n = 0;
    scan_clock_on = 1;
    repeat (3) @(posedge clk_scan);
    #(1.0);
    scan_mode = 1;
    scan_en = 1;

    // Shift ones into chains 1 to 15, longer than any chain, and look for them at scan_out
    chains = 0;
    @(negedge clk_scan);
    scan_in[15:1] = '1;
    for (int shift = 0; shift < 4000 && !chains; shift++) begin
      @(negedge clk_scan);
      if (scan_out[15:1] !== 15'h0) chains = 1;
    end
    scan_in[15:1] = '0;

    if (chains) phase("test mode: scan chains reach scan_out, so shift does not clock the slots and they are not checked");
    else check_slot_resets();

    // Leave test mode with every domain in reset
    rst_core_n = 0;
    rst_cfg_n = 0;
    repeat (2) @(posedge clk_scan);
    scan_en = 0;
    scan_mode = 0;
    repeat (2) @(posedge clk_scan);
    scan_clock_on = 0;
  endtask

  // Resets of one domain in mid-traffic

  bit watch_cfg_reset = 0;

  // cfg_ack falls with the assertion, cfg_irq from the first clk_cfg edge
  always @(negedge rst_cfg_n) begin
    if (watch_cfg_reset) begin
      #0.1;
      if (cfg_ack) fail("cfg_ack is high while rst_cfg_n is asserted");
    end
  end

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n && watch_cfg_reset) begin
      #0.1;
      if (cfg_ack || cfg_irq) fail($sformatf("cfg_ack %b cfg_irq %b while rst_cfg_n is asserted", cfg_ack, cfg_irq));
    end
  end

  always @(negedge clk_core) begin
    if (!rst_core_n && (pk_out_tvalid || pk_in_tready))
      fail($sformatf("pk_out_tvalid %b pk_in_tready %b while rst_core_n is asserted", pk_out_tvalid, pk_in_tready));
  end

  always @(negedge clk_link) begin
    if (!rst_link_n && (lnk_tx_valid || lnk_rx_ready))
      fail($sformatf("lnk_tx_valid %b lnk_rx_ready %b while rst_link_n is asserted", lnk_tx_valid, lnk_rx_ready));
  end

  // After a reset, whatever the transmit side had started may be lost
  task automatic settle_after_reset(string what);
    int quiet;
    feed_video_in = 0;
    feed_video_out = 0;
    wait_packer_idle();
    wait_host_idle();
    isochronous_host_on = 0;
    wait_host_idle();
    quiet = 0;
    while (quiet < 600) begin
      @(posedge clk_link);
      if (lnk_tx_valid || pk_out_tvalid) quiet = 0;
      else quiet++;
    end
    // Isochronous packets lost to the reset stay allowed for; other expectations are dropped
    for (int endpoint = 0; endpoint < ENDPOINTS; endpoint++) begin
      if (model.lost_budget[endpoint] > 0) begin
        model.forget_link_expectations(endpoint);
        if (!(endpoint[EP_DIR_BIT] && !model.ep_interrupt(endpoint))) model.lost_budget[endpoint] = 0;
      end
    end
    open_requests.delete();
    foreach (request_in_flight[endpoint]) request_in_flight[endpoint] = 0;
    phase($sformatf("%s: settled", what));
  endtask

  int itp_count_at_link_reset = 0;
  int probe_sequence = 0;

  // Wait until packets are open at the ports of the domain to reset, away from any ITP
  task automatic wait_mid_packets(bit need_packer, bit need_link_rx, int itp_parity = -1);
    int waited;
    waited = 0;
    while (waited < 40000) begin
      @(posedge clk_link);
      waited++;
      if (!(link_tx_open && link_tx_packet.size() >= 8 && lnk_tx_valid)) continue;
      if (need_link_rx && !(host_current != null && host_current.label == "data" && host_word >= 40 &&
                            host_word < host_current.words.size() - 16 && lnk_rx_valid)) continue;
      if (need_packer && !(packer_current != null && packer_beat > 2 && pk_in_tvalid && packer_out_dest >= 0 && pk_out_tvalid))
        continue;
      if (link_cycle - itp_last_end < 40 || (itp_spacing > 0 && itp_due - link_cycle < 40)) continue;
      if (itp_parity >= 0 && (itp_count - itp_count_at_link_reset) % 2 != itp_parity) continue;
      return;
    end
    fail("traffic never had packets open at the ports of the domain to reset");
  endtask

  // The headless rest of a packet cut by a reset must be taken once lnk_rx_ready rises
  task automatic wait_cut_packet_taken();
    int waited;
    waited = 0;
    while (host_interrupted != null && waited < 2000) begin
      @(posedge clk_link);
      waited++;
    end
    if (host_interrupted != null) begin
      fail($sformatf("the rest of the cut packet was not taken within 2000 link cycles (lnk_rx_ready %b)", lnk_rx_ready));
      host_interrupted = null;
      host_current = null;
    end
  endtask

  // Leave slot 4 with its one burst spent in a service interval of 8,192 bus intervals, so that a false
  // boundary would show as a reloaded burst count
  task automatic set_interval_probe(output logic [31:0] probe);
    reg_write(REG_SLOT_CFG + 12'd16, slot_word(1, 19, 13, 0, 0));
    for (int index = 0; index < 3; index++) send_packer(19, random_bytes(40 + index));
    wait_packer_idle();
    wait_core(100);
    host_ack(19, probe_sequence, 3);
    probe_sequence = (probe_sequence + 1) % 32;
    wait_host_idle();
    wait_drained(4000, "probe");
    reg_read(REG_SLOT_STAT + 12'd16, probe);
    check_count++;
    if (probe[4:0] != 5'd0 || probe[11:10] != 2'd0)
      fail($sformatf("probe slot reads %08h, expected no request and no burst left", probe));
  endtask

  task automatic test_reset_link();
    logic [13:0] interval;
    logic [31:0] probe;
    standard_setup();
    fork
      video_feeders();
    join_none
    trap_out = 1;
    for (int cut = 0; cut < 2; cut++) begin
      phase($sformatf("link reset %0d, after an %s number of good ITPs", cut + 1, cut == 0 ? "odd" : "even"));
      send_itp();
      set_interval_probe(probe);

      // Traffic with an interrupt burst in flight
      itp_spacing = 1000;
      itp_due = link_cycle + 200;
      feed_video_in = 1;
      feed_video_out = 1;
      isochronous_endpoints = '{17};
      isochronous_host_on = 1;
      for (int index = 0; index < 4; index++) send_packer(18, random_bytes(64));
      wait_link(2500);
      host_ack(18, model.next_sequence[18], 4);
      wait_link(800);
      wait_mid_packets(0, 1, cut == 0 ? 1 : 0);

      @(posedge clk_link);
      #(LINK_PERIOD * 0.4);
      phase($sformatf("rst_link_n asserted between edges, %0d good ITPs since the last link reset",
                      itp_count - itp_count_at_link_reset));
      rst_link_n = 0;
      itp_spacing = 0;
      interval = itp_good_interval;
      itp_count_at_link_reset = itp_count;
      host_cut = 1;
      isochronous_host_on = 0;
      model.reset_link();
      link_tx_open = 0;
      link_tx_packet.delete();
      expect_start = 1;
      wait_link(12);
      #(LINK_PERIOD * 0.3);
      rst_link_n = 1;
      phase("rst_link_n released, the headless rest of the cut packet is offered at once (R7, R8, S5, S6)");
      wait_cut_packet_taken();

      // Check that the reset started no bus interval
      reg_expect(REG_INTERVAL, 32'(interval), 32'h0000_3FFF);
      reg_expect(REG_SLOT_STAT + 12'd16, probe, 32'h0003_FFFF);
      itp_spacing = 1000;
      itp_due = link_cycle + 100;
      isochronous_host_on = 1;

      // The first good ITP after the reset sets the number with interval length 0
      while (itp_count == itp_count_at_link_reset) @(posedge clk_link);
      wait_link(20);
      reg_expect(REG_INTERVAL, {16'd0, 2'b00, itp_good_interval});
      wait_link(1300);
      settle_after_reset("link reset");
      itp_spacing = 0;

      // Retry what the reset took from the interrupt endpoint
      if (model.held[18].size() > 0) begin
        host_ack(18, model.held[18][0].sequence_number, 8, 1);
        wait_host_idle();
        wait_drained(6000, "retry after a link reset");
      end
      host_ack(18, model.next_sequence[18], 0, 0, 0);
      wait_host_idle();
      wait_link(100);
      reg_expect(REG_SLOT_STAT + 12'd16, probe, 32'h0000_0C1F);
      model.forget_link_expectations(19);
      model.request_left[19] = 0;
    end
    trap_out = 0;
    wait_drained(8000, "link reset test");
    check_events_done();
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    realtime released;
    realtime acknowledged;
    int waited;
    standard_setup();
    fork
      video_feeders();
    join_none
    itp_spacing = 1000;
    itp_due = link_cycle + 100;
    send_itp();
    feed_video_in = 1;
    feed_video_out = 1;
    isochronous_endpoints = '{17};
    isochronous_host_on = 1;
    packer_stall_percent = 20;
    wait_link(3000);
    wait_mid_packets(1, 1);

    @(posedge clk_core);
    #(core_period * 0.4);
    phase("rst_core_n asserted between edges with packets open at pk_in, pk_out, lnk_tx and lnk_rx (R7, R8, R9)");
    rst_core_n = 0;
    itp_spacing = 0;
    packer_restart = 1;
    host_discard = 1;
    host_cut = 1;
    allow_nullified = 1;
    forbid_start = 1;
    isochronous_host_on = 0;
    feed_video_in = 0;
    feed_video_out = 0;
    packer_queue.delete();
    send_packer(17, random_bytes(64));
    waited = 0;
    while (link_tx_open && waited < 16) begin
      @(posedge clk_link);
      waited++;
    end
    if (link_tx_open) fail("the packet open at lnk_tx was not ended within 16 link cycles of rst_core_n");
    allow_nullified = 0;
    expect_start = 1;
    waited = 0;
    while (lnk_rx_ready && waited < 8) begin
      @(posedge clk_link);
      waited++;
    end
    if (lnk_rx_ready) fail("lnk_rx_ready stayed high 8 link cycles after rst_core_n");
    model.reset_core();
    open_requests.delete();
    foreach (request_in_flight[endpoint]) request_in_flight[endpoint] = 0;

    // A register read issued during the reset waits for its end
    fork
      begin
        cfg_access(0, REG_ID, 32'h0, value);
        acknowledged = $realtime;
        check_count++;
        if (value != ENGINE_ID) fail($sformatf("ID read across a core reset returned %08h", value));
      end
    join_none
    wait_core(40);
    check_count++;
    if (lnk_rx_ready) fail("lnk_rx_ready is high while rst_core_n is asserted");
    @(posedge clk_core);
    #(core_period * 0.5);
    rst_core_n = 1;
    released = $realtime;
    forbid_start = 0;
    phase("rst_core_n released, a packer beat is offered in the first cycle");
    wait_cut_packet_taken();
    host_discard = 0;
    while (cfg_busy) @(posedge clk_cfg);
    check_count++;
    if (acknowledged < released) fail("a register access was acknowledged while clk_core was in reset");
    wait_packer_idle();

    // Every clk_core register is cleared, the interval number too, until the next good ITP
    reg_expect(REG_INTERVAL, 32'h0, 32'h0000_3FFF);
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_EP_CFG + 12'd136, 32'h0);
    reg_expect(REG_SLOT_CFG + 12'd8, 32'h0);
    drain_events();
    model.report_pending_events();
    register_access_across_core_reset();

    phase("traffic after the core reset");
    packer_stall_percent = 0;
    standard_setup();
    itp_spacing = 1000;
    itp_due = link_cycle + 100;
    send_itp();
    feed_video_in = 1;
    feed_video_out = 1;
    isochronous_host_on = 1;
    for (int index = 0; index < 4; index++) send_packer(18, random_bytes(16 + index));
    wait_link(3000);
    host_ack(18, 0, 4);
    feed_video_in = 0;
    feed_video_out = 0;
    wait_packer_idle();
    wait_drained(20000, "after the core reset");
    isochronous_host_on = 0;
    host_ack(18, 4, 0, 0, 0);
    wait_host_idle();
    itp_spacing = 0;
    wait_link(200);
    check_events_done();
  endtask

  // Pulse rst_core_n for 40 core cycles, asserted and released between edges
  task automatic core_reset_pulse();
    @(posedge clk_core);
    #(core_period * 0.25);
    rst_core_n = 0;
    wait_core(40);
    @(posedge clk_core);
    #(core_period * 0.5);
    rst_core_n = 1;
  endtask

  // Register requests that meet a reset of clk_core before, while and after clk_core takes them
  task automatic register_access_across_core_reset();
    logic [31:0] value;
    int answered_zero;
    int answered_id;

    phase("a CTRL write raised just before rst_core_n waits for the reset and is then performed");
    while (cfg_busy) @(posedge clk_cfg);
    cfg_busy = 1;
    @(posedge clk_cfg);
    cfg_raise(1, REG_CTRL, 32'h33);
    @(posedge clk_core);
    #(core_period * 0.25);
    rst_core_n = 0;
    wait_core(40);
    check_count++;
    if (cfg_ack) fail("a CTRL write raised just before rst_core_n was acknowledged during the reset");
    @(posedge clk_core);
    #(core_period * 0.5);
    rst_core_n = 1;
    cfg_finish("CTRL write across a core reset", value);
    cfg_busy = 0;
    model.reset_core();
    model.register_write(REG_CTRL, 32'h33);
    reg_expect(REG_CTRL, 32'h33);

    // Sweep the reset from before clk_core takes the read to after it answers
    phase("an ID read across rst_core_n asserted 5 to 80 ns after cfg_req rises: ID, or 0 once clk_core took it");
    answered_zero = 0;
    answered_id = 0;
    for (int step = 1; step <= 16; step++) begin
      while (cfg_busy) @(posedge clk_cfg);
      cfg_busy = 1;
      @(posedge clk_cfg);
      cfg_raise(0, REG_ID, 32'h0);
      #(5.0 * step);
      core_reset_pulse();
      cfg_finish("ID read across a core reset", value);
      cfg_busy = 0;
      check_count++;
      if (value == ENGINE_ID) answered_id++;
      else if (value == 32'h0) answered_zero++;
      else fail($sformatf("an ID read across a core reset %0d ns after the request returned %08h", 5 * step, value));
    end
    model.reset_core();
    phase($sformatf("%0d reads answered with ID, %0d with 0", answered_id, answered_zero));
    check_count++;
    if (answered_zero == 0 || answered_id == 0)
      fail("the sweep did not show both a read performed and a read taken by clk_core before the reset");

    phase("an EP_CFG read raised during rst_core_n waits for the contexts to be cleared");
    reg_write(REG_EP_CFG + 12'd136, context_word(1, 0, 1024, 1152, 1024, 0));
    while (cfg_busy) @(posedge clk_cfg);
    cfg_busy = 1;
    @(posedge clk_core);
    #(core_period * 0.25);
    rst_core_n = 0;
    @(posedge clk_cfg);
    cfg_raise(0, REG_EP_CFG + 12'd136, 32'h0);
    wait_core(40);
    @(posedge clk_core);
    #(core_period * 0.5);
    rst_core_n = 1;
    cfg_finish("EP_CFG read across a core reset", value);
    cfg_busy = 0;
    model.reset_core();
    check_count++;
    if (value != 32'h0) fail($sformatf("EP_CFG_LO of endpoint 17 reads %08h after a core reset", value));
  endtask

  // Read INTERVAL and compare it with the good ITPs that the host had sent around the read
  task automatic check_interval_current(string what);
    logic [31:0] value;
    logic [13:0] earlier;
    earlier = bus_interval;
    reg_read(REG_INTERVAL, value);
    check_count++;
    if (value[13:0] != earlier && value[13:0] != bus_interval && value[13:0] != 14'(earlier - 1))
      fail($sformatf("%s: INTERVAL reads bus interval %0d, the host had sent %0d", what, value[13:0], bus_interval));
  endtask

  // Raise a register request on clk_cfg outside the server
  task automatic cfg_raise(bit write, logic [11:0] address, logic [31:0] data);
    #(CFG_DRIVE_DELAY);
    cfg_req = 1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
  endtask

  // Finish a request raised by cfg_raise and return its read data
  task automatic cfg_finish(string what, output logic [31:0] read_data);
    int waited;
    waited = 0;
    while (!cfg_ack && waited < cfg_timeout_cycles) begin
      @(posedge clk_cfg);
      waited++;
    end
    check_count++;
    if (!cfg_ack) fail($sformatf("%s: no cfg_ack", what));
    read_data = cfg_rdata;
    #(CFG_DRIVE_DELAY);
    cfg_req = 0;
    while (cfg_ack) @(posedge clk_cfg);
  endtask

  // An EP_STAT write waits in clk_core for the end of the packet on lnk_rx, so the reset meets it at every stage
  task automatic cfg_reset_sweep();
    realtime offsets[8] = '{10.0, 25.0, 40.0, 55.0, 80.0, 120.0, 200.0, 320.0};
    logic [31:0] previous;
    logic [31:0] value;
    foreach (offsets[step]) begin
      reg_read(REG_EP_STAT + 12'd12, previous);
      while (cfg_busy) @(posedge clk_cfg);
      cfg_busy = 1;
      @(posedge clk_cfg);
      cfg_raise(1, REG_EP_STAT + 12'd12, 32'(step + 8));
      #(offsets[step]);
      phase($sformatf("rst_cfg_n asserted %0.0f ns into an EP_STAT write, while 1,024-byte packets arrive", offsets[step]));
      rst_cfg_n = 0;
      repeat (3) @(posedge clk_cfg);
      #(CFG_DRIVE_DELAY);
      cfg_req = 0;
      repeat (3) @(posedge clk_cfg);
      #(CFG_PERIOD * 0.5);
      rst_cfg_n = 1;
      cfg_busy = 0;
      reg_read(REG_EP_STAT + 12'd12, value);
      check_count++;
      if (value[4:0] != previous[4:0] && value[4:0] != 5'(step + 8))
        fail($sformatf("EP_STAT of endpoint 3 reads %08h after a write of %0d cut by rst_cfg_n", value, step + 8));
      if (value[4:0] == 5'(step + 8)) model.register_write(REG_EP_STAT + 12'd12, 32'(step + 8));
      expect_irq(1);
    end
  endtask

  task automatic test_reset_cfg();
    logic [31:0] value;
    logic [31:0] status;
    standard_setup();
    fork
      video_feeders();
    join_none
    itp_spacing = 1000;
    itp_due = link_cycle + 100;
    feed_video_in = 1;
    feed_video_out = 1;
    isochronous_endpoints = '{17};
    isochronous_host_on = 1;
    wait_link(2000);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    for (int index = 0; index < 4; index++) send_packer(21, random_bytes(8));
    while (model.events.size() < 4) @(posedge clk_core);
    wait_core(50);
    expect_irq(1);
    watch_cfg_reset = 1;

    // Requests that clk_core may have started, dropped during the reset
    for (int access = 0; access < 2; access++) begin
      while (cfg_busy) @(posedge clk_cfg);
      cfg_busy = 1;
      @(posedge clk_cfg);
      cfg_raise(access == 0, access == 0 ? REG_IRQ_ENABLE : REG_EVENT_LO, 32'h3);
      @(posedge clk_cfg);
      #(CFG_PERIOD * 0.3);
      phase($sformatf("rst_cfg_n asserted between edges during a %s", access == 0 ? "write of IRQ_ENABLE" : "read of EVENT_LO"));
      rst_cfg_n = 0;
      repeat (3) @(posedge clk_cfg);
      #(CFG_DRIVE_DELAY);
      cfg_req = 0;
      repeat (3) @(posedge clk_cfg);
      #(CFG_PERIOD * 0.5);
      rst_cfg_n = 1;
      cfg_busy = 0;
      phase("rst_cfg_n released, a register read is offered in the first cycle");
      if (access == 0) begin
        reg_read(REG_IRQ_ENABLE, value);
        check_count++;
        if (!(value inside {32'h1, 32'h3})) fail($sformatf("IRQ_ENABLE reads %08h after a write cut by rst_cfg_n", value));
        if (value != 32'h1) reg_write(REG_IRQ_ENABLE, 32'h1);
      end else begin
        reg_read(REG_STATUS, status);
        check_count++;
        if (!(status[7:0] inside {8'd3, 8'd4})) fail($sformatf("%0d events held after a pop cut by rst_cfg_n, expected 3 or 4", status[7:0]));
        if (status[7:0] == 8'd3) void'(model.events.pop_front());
      end
      expect_irq(1);
    end

    // A request held high through the whole reset is acknowledged with 0 and not performed
    for (int access = 0; access < 2; access++) begin
      while (cfg_busy) @(posedge clk_cfg);
      cfg_busy = 1;
      @(posedge clk_cfg);
      cfg_raise(access == 1, access == 0 ? REG_ID : REG_IRQ_ENABLE, 32'h0);
      #(CFG_PERIOD * 0.2);
      phase($sformatf("rst_cfg_n asserted between edges with a %s held through the reset",
                      access == 0 ? "read of ID" : "write of IRQ_ENABLE"));
      rst_cfg_n = 0;
      repeat (5) @(posedge clk_cfg);
      #(CFG_PERIOD * 0.5);
      rst_cfg_n = 1;
      cfg_finish("request held through rst_cfg_n", value);
      cfg_busy = 0;
      check_count++;
      if (value != 32'h0) fail($sformatf("a request held through rst_cfg_n returned %08h, expected 0", value));
      reg_expect(REG_IRQ_ENABLE, 32'h1);
      expect_irq(1);
    end

    // A request that rises during the reset is performed once the reset ends
    while (cfg_busy) @(posedge clk_cfg);
    cfg_busy = 1;
    @(posedge clk_cfg);
    #(CFG_PERIOD * 0.4);
    phase("rst_cfg_n asserted, then a read of ID raised during the reset");
    rst_cfg_n = 0;
    @(posedge clk_cfg);
    cfg_raise(0, REG_ID, 32'h0);
    repeat (4) @(posedge clk_cfg);
    #(CFG_PERIOD * 0.5);
    rst_cfg_n = 1;
    cfg_finish("request raised during rst_cfg_n", value);
    cfg_busy = 0;
    check_count++;
    if (value != ENGINE_ID) fail($sformatf("a read of ID raised during rst_cfg_n returned %08h", value));
    expect_irq(1);

    cfg_reset_sweep();
    watch_cfg_reset = 0;

    // The core side kept its state and traffic
    check_interval_current("after the register port resets");
    drain_events();
    wait_link(1000);
    feed_video_in = 0;
    feed_video_out = 0;
    wait_packer_idle();
    wait_drained(20000, "cfg reset");
    isochronous_host_on = 0;
    itp_spacing = 0;
    check_events_done();
  endtask

  // lnk_rx_ready must fall before the RX FIFO runs out of room, so that no word taken is lost
  task automatic test_rx_fifo_full();
    int waited;
    bit ready_fell;
    standard_setup();
    send_itp();
    phase("lnk_tx held while 60 PINGs arrive: the receive side stops at the sixth answer it cannot place");
    link_hold = 1;
    wait_link(4);
    for (int index = 0; index < 60; index++) host_ping(index % 2 == 0 ? 17 : 3);
    ready_fell = 0;
    waited = 0;
    while (host_busy() && waited < 3000) begin
      @(posedge clk_link);
      waited++;
      if (!lnk_rx_ready) ready_fell = 1;
    end
    check_count++;
    if (!ready_fell) fail("lnk_rx_ready stayed high while the receive side could not go on, so the RX FIFO overflowed");
    link_hold = 0;
    wait_host_idle();
    wait_handshakes();
    check_events_done();
  endtask

  // Link resets near a TP or ERDY

  // Start a sweep point from a core reset
  task automatic fresh_engine();
    @(posedge clk_core);
    #(core_period * 0.25);
    rst_core_n = 0;
    wait_core(40);
    @(posedge clk_core);
    #(core_period * 0.5);
    rst_core_n = 1;
    model.reset_core();
    model.captured.delete();
    wait_core(60);
    setup_device();
  endtask

  function automatic bit is_tp(word_queue_t words, logic [3:0] subtype);
    return words.size() == 4 && words[0][4:0] == TYPE_TP && words[1][3:0] == subtype;
  endfunction

  function automatic int count_tp(logic [3:0] subtype);
    int count;
    count = 0;
    foreach (model.captured[index]) if (is_tp(model.captured[index], subtype)) count++;
    return count;
  endfunction

  // Cut the packet open at lnk_tx, and tell whether it was a TP
  function automatic bit cut_open_packet();
    bit open;
    open = link_tx_open && link_tx_packet.size() > 0 && link_tx_packet[0][4:0] == TYPE_TP;
    link_tx_open = 0;
    link_tx_packet.delete();
    expect_start = 1;
    return open;
  endfunction

  realtime link_edge_time = 0;
  realtime core_edge_time = 0;

  always @(posedge clk_link or negedge clk_link) link_edge_time = $realtime;
  always @(posedge clk_core or negedge clk_core) core_edge_time = $realtime;

  // Move an assertion 100 ps on when it would meet a clock edge, where the port monitors would race it
  task automatic clear_of_link_edge();
    if ($realtime - link_edge_time < 0.05 || link_edge_time + LINK_PERIOD / 2.0 - $realtime < 0.05) #0.1;
  endtask

  task automatic clear_of_edges();
    repeat (4) begin
      clear_of_link_edge();
      if ($realtime - core_edge_time < 0.05 || core_edge_time + core_period / 2.0 - $realtime < 0.05) #0.1;
    end
  endtask

  // Assert rst_link_n between clk_core edges, and release it 12 link cycles later between clk_link edges
  task automatic link_reset_pulse(output bit cut);
    #(core_period * 0.4);
    clear_of_link_edge();
    rst_link_n = 0;
    model.reset_link();
    cut = cut_open_packet();
    wait_link(12);
    #(LINK_PERIOD * 0.3);
    rst_link_n = 1;
  endtask

  function automatic string port_state(int sent_before, bit cut);
    if (sent_before > 0) return ", the packet already sent";
    if (cut) return ", the packet cut at lnk_tx";
    return "";
  endfunction

  // A packet sent whole before the assertion must not come again, one cut at lnk_tx may, and any other
  // must come exactly once after the reset
  string flush_lost_points = "";

  task automatic judge_flush_point(string what, int offset, int sent_before, bit cut, int sent_after);
    check_count++;
    if (sent_before > 0 && sent_after > 0) begin
      fail($sformatf("%s, assertion %0d core cycles in: sent before the link reset and %0d times after it", what, offset, sent_after));
    end else if (sent_before == 0 && cut && sent_after > 1) begin
      fail($sformatf("%s, assertion %0d core cycles in: cut at lnk_tx and sent %0d times after the link reset", what, offset, sent_after));
    end else if (sent_before == 0 && !cut && sent_after != 1) begin
      fail($sformatf("%s, assertion %0d core cycles in: sent %0d times after the link reset, expected once", what, offset, sent_after));
      if (sent_after == 0) flush_lost_points = {flush_lost_points, $sformatf(" %s@%0d", what, offset)};
    end
  endtask

  // ERDY sweep
  task automatic erdy_flush_sweep();
    int sent_before;
    int sent_after;
    bit cut;
    int waited;
    for (int offset = -2; offset <= 28; offset++) begin
      fresh_engine();
      configure_endpoint(18, 1, 64, 2176, 128, 0);
      configure_slot(3, 18, 0, 3, 0);
      model.capture_endpoint = 18;

      // Mark the endpoint with NRDY
      host_ack(18, 0, 1);
      wait_host_idle();
      waited = 0;
      while (count_tp(TP_NRDY) == 0 && waited < 2000) begin
        @(posedge clk_link);
        waited++;
      end
      check_count++;
      if (count_tp(TP_NRDY) != 1) fail($sformatf("ERDY sweep, point %0d: the request to endpoint 18 got no NRDY", offset));
      wait_link(40);

      // Complete a packet, taken on the second clk_core edge after it is queued
      @(posedge clk_core);
      send_packer(18, random_bytes(8));
      wait_core(2 + offset);
      sent_before = count_tp(TP_ERDY);
      link_reset_pulse(cut);
      phase($sformatf("ERDY sweep: rst_link_n asserted %0d core cycles after the packet's last beat%s", offset,
                      port_state(sent_before, cut)));
      wait_link(600);
      sent_after = count_tp(TP_ERDY) - sent_before;
      judge_flush_point("ERDY", offset, sent_before, cut, sent_after);
      check_count++;
      if (count_tp(TP_NRDY) != 1) fail($sformatf("ERDY sweep, point %0d: NRDY sent %0d times", offset, count_tp(TP_NRDY)));
      model.capture_endpoint = -1;
    end
  endtask

  // PING_RESPONSE sweep
  // A data packet that fills the TX FIFO while lnk_tx_ready is low holds the answer back, so that the answer is
  // selected a few cycles after lnk_tx_ready rises.
  task automatic ping_flush_sweep();
    int sent_before;
    int sent_after;
    int data_after;
    int data_before;
    bit cut;
    for (int offset = 0; offset <= 28; offset++) begin
      fresh_engine();
      configure_endpoint(17, 0, 1024, 1152, 1024, 0);
      configure_slot(2, 17, 0, 7, 2);
      model.capture_endpoint = 17;
      send_packer(17, random_bytes(256));
      wait_packer_idle();
      wait_core(100);

      // Fill the TX FIFO with all but a few words of the data packet, then queue the answer
      link_hold = 1;
      wait_link(4);
      host_ack(17, 0, 1);
      wait_host_idle();
      wait_link(100);
      host_ping(17);
      wait_host_idle();
      wait_link(200);
      check_count++;
      if (lnk_tx_ready || !lnk_tx_valid) fail($sformatf("PING sweep, point %0d: no data packet waits at lnk_tx", offset));

      // Release lnk_tx_ready, then reset the link
      @(posedge clk_link);
      link_hold = 0;
      @(posedge clk_link);
      wait_core(offset);
      sent_before = count_tp(TP_PING_RESPONSE);
      data_before = model.captured.size() - sent_before;
      link_reset_pulse(cut);
      phase($sformatf("PING sweep: rst_link_n asserted %0d core cycles after lnk_tx_ready rose%s", offset,
                      port_state(sent_before, cut)));
      wait_link(600);
      sent_after = count_tp(TP_PING_RESPONSE) - sent_before;
      data_after = model.captured.size() - count_tp(TP_PING_RESPONSE) - data_before;
      judge_flush_point("PING_RESPONSE", offset, sent_before, cut, sent_after);
      check_count++;
      if (data_after != 0) fail($sformatf("PING sweep, point %0d: the data packet cut by the link reset was sent again", offset));
      model.capture_endpoint = -1;
    end
  endtask

  task automatic test_flush_select();
    erdy_flush_sweep();
    ping_flush_sweep();
    if (flush_lost_points == "") phase("no sweep point lost its packet");
    else phase($sformatf("packets lost at sweep points (packet@offset):%s", flush_lost_points));
    fresh_engine();
  endtask

  // Held words and first accesses

  // A domain leaves reset on this edge of its clock after its reset pin rises
  localparam int RELEASE_EDGES = 4;

  // Assert rst_core_n in mid-traffic
  task automatic core_reset_assert(bit abandon_packer);
    rst_core_n = 0;
    itp_spacing = 0;
    packer_restart = abandon_packer;
    host_discard = 1;
    host_cut = 1;
    allow_nullified = 1;
    forbid_start = 1;
    isochronous_host_on = 0;
    feed_video_in = 0;
    feed_video_out = 0;
    packer_queue.delete();
  endtask

  // lnk_rx_ready falls within five link cycles of rst_core_n, once the RX FIFO flush reaches the link side
  always @(negedge rst_core_n) begin
    int edges;
    edges = 0;
    while (edges < 5 && rst_link_n && !rst_core_n && !scan_mode) begin
      @(negedge clk_link);
      edges++;
    end
    if (edges == 5 && lnk_rx_ready && rst_link_n && !rst_core_n && !scan_mode)
      fail("lnk_rx_ready is still high five link cycles after rst_core_n fell");
  end

  // Wait for the flush, then clear the model
  task automatic core_reset_settle();
    int waited;
    waited = 0;
    while (link_tx_open && waited < 16) begin
      @(posedge clk_link);
      waited++;
    end
    check_count++;
    if (link_tx_open) fail("the packet open at lnk_tx was not ended within 16 link cycles of rst_core_n");
    allow_nullified = 0;
    expect_start = 1;
    waited = 0;
    while (lnk_rx_ready && waited < 8) begin
      @(posedge clk_link);
      waited++;
    end
    model.reset_core();
    open_requests.delete();
    foreach (request_in_flight[endpoint]) request_in_flight[endpoint] = 0;
  endtask

  // Release rst_core_n between edges after 40 core cycles
  task automatic core_reset_release();
    wait_core(40);
    @(posedge clk_core);
    #(core_period * 0.4);
    rst_core_n = 1;
    forbid_start = 0;
  endtask

  // Start video traffic
  task automatic start_video_traffic(bit out_too = 1);
    itp_spacing = 1000;
    itp_due = link_cycle + 100;
    send_itp();
    feed_video_in = 1;
    feed_video_out = out_too;
    isochronous_endpoints = '{17};
    isochronous_host_on = 1;
  endtask

  // Count transfers of the held beat
  int held_beat_taken = 0;
  bit held_beat_watch = 0;
  logic [77:0] held_beat = '0;

  always @(posedge clk_core) begin
    if (held_beat_watch && pk_in_tvalid && pk_in_tready && {pk_in_tlast, pk_in_tdest, pk_in_tkeep, pk_in_tdata} == held_beat)
      held_beat_taken++;
  end

  // Count rises of cfg_ack
  int cfg_ack_rises = 0;
  bit cfg_ack_watch = 0;
  logic cfg_ack_seen = 0;

  always @(negedge clk_cfg) begin
    if (cfg_ack_watch && cfg_ack && !cfg_ack_seen) cfg_ack_rises++;
    cfg_ack_seen = cfg_ack;
  end

  // Wait until lnk_rx holds a word of the OUT packet, counted from its end
  task automatic wait_out_word(int from_end);
    int waited;
    waited = 0;
    while (waited < 20000) begin
      @(negedge clk_link);
      waited++;
      if (host_current != null && host_current.label == "data" && host_current.words[1][11:8] == 4'd1 &&
          !host_current.headless && lnk_rx_valid && host_word == host_current.words.size() - 1 - from_end) return;
    end
    fail($sformatf("the host never held word %0d from the end of the OUT packet", from_end));
  endtask

  // Link reset with an OUT word held
  task automatic link_reset_once();
    int from_end[5] = '{2, 1, 0, 0, -1};
    realtime phases[5] = '{0.1, 0.1, 0.1, 0.35, 0.0};
    logic [31:0] status_before;
    logic [31:0] status_after;
    byte_queue_t payload;
    int delivered;
    int kept;
    bit cut;
    standard_setup();
    fork
      video_feeders();
    join_none
    packer_out_capture = 1;
    foreach (from_end[point]) begin
      start_video_traffic(0);
      wait_link(1500);
      reg_read(REG_EP_STAT + 12'd4, status_before);
      delivered = packer_out_captured.size();
      payload = random_bytes(40);
      host_out(1, 0, payload);

      // Assert between edges while the word is on lnk_rx, or just after the last word was taken
      if (from_end[point] >= 0) begin
        wait_out_word(from_end[point]);
        #(LINK_PERIOD * phases[point]);
      end else begin
        wait_out_word(0);
        @(posedge clk_link);
        #(LINK_PERIOD * 0.4);
      end
      if (from_end[point] < 0) phase("rst_link_n asserted just after the last word of an OUT packet was taken");
      else phase($sformatf("rst_link_n asserted with word %0d from the end of an OUT packet held at lnk_rx", from_end[point]));
      rst_link_n = 0;
      itp_spacing = 0;
      host_cut = 1;
      isochronous_host_on = 0;
      model.reset_link();
      cut = cut_open_packet();
      wait_link(12);
      #(LINK_PERIOD * 0.3);
      rst_link_n = 1;
      wait_cut_packet_taken();
      isochronous_host_on = 1;

      // Bring the next bus interval, so that a kept packet has a burst to leave in
      itp_spacing = 1000;
      itp_due = link_cycle + 100;
      wait_link(1400);
      settle_after_reset("link reset with an OUT packet");
      itp_spacing = 0;
      delivered = packer_out_captured.size() - delivered;
      reg_read(REG_EP_STAT + 12'd4, status_after);
      kept = int'(status_after[19:8]) - int'(status_before[19:8]);
      check_count++;
      if (from_end[point] >= 0 && (delivered != 0 || kept != 0))
        fail($sformatf("an OUT packet whose word %0d from the end was held across rst_link_n was kept %0d times and delivered %0d times, expected none",
                       from_end[point], kept, delivered));
      if (from_end[point] < 0 && (delivered > 1 || kept > 1 || delivered != kept))
        fail($sformatf("an OUT packet taken whole before rst_link_n was kept %0d times and delivered %0d times, expected once or not at all",
                       kept, delivered));
      if (delivered == 1 && packer_out_captured[packer_out_captured.size() - 1] != payload)
        fail("the OUT packet delivered after rst_link_n differs from the one sent");

      // Remove the packet from the model, which saw it whole when its last word came before the reset
      foreach (model.delivery[1][index]) begin
        if (model.delivery[1][index].data == payload) begin
          model.ring_words_used[1] -= model.packet_ring_words(payload.size());
          model.delivery[1].delete(index);
          break;
        end
      end
      model.packets_kept[1] = int'(status_after[19:8]);
      model.packets_discarded[1] = int'(status_after[31:20]);
      model.expected_out_sequence[1] = int'(status_after[4:0]);
    end
    packer_out_capture = -1;
    check_events_done();
  endtask

  // Core reset with pk_in and pk_out beats held
  task automatic core_reset_once();
    int from_end[4] = '{1, 0, 0, -1};
    realtime phases[4] = '{0.1, 0.1, 0.35, 0.0};
    int out_beats;
    int waited;
    foreach (from_end[point]) begin
      standard_setup();
      start_video_traffic();
      wait_link(3000);

      // Hold pk_out until the engine offers a beat
      packer_hold = 1;
      waited = 0;
      while (!(pk_out_tvalid && !pk_out_tready) && waited < 4000) begin
        @(negedge clk_core);
        waited++;
      end
      check_count++;
      if (!pk_out_tvalid) fail("no beat was held at pk_out");

      // Wait for the chosen beat of a packet to endpoint 17
      waited = 0;
      while (waited < 20000) begin
        @(negedge clk_core);
        waited++;
        if (packer_current != null && pk_in_tvalid && pk_in_tdest == 5'd17 &&
            packer_beat == beat_count(packer_current.data.size()) - 1 - (from_end[point] < 0 ? 0 : from_end[point])) break;
      end
      if (from_end[point] < 0) begin
        while (!(pk_in_tvalid && pk_in_tready)) @(negedge clk_core);
        @(posedge clk_core);
        #(core_period * 0.4);
        held_beat = '0;
      end else begin
        #(core_period * phases[point]);
        held_beat = {pk_in_tlast, pk_in_tdest, pk_in_tkeep, pk_in_tdata};
      end
      if (from_end[point] < 0) phase("rst_core_n asserted just after the last beat of a pk_in packet was taken, a pk_out beat held");
      else phase($sformatf("rst_core_n asserted with beat %0d from the end of a pk_in packet and a pk_out beat held", from_end[point]));
      held_beat_taken = 0;
      held_beat_watch = 1;
      core_reset_assert(0);
      core_reset_settle();
      core_reset_release();
      packer_hold = 0;
      out_beats = packer_out_beats;
      wait_cut_packet_taken();
      host_discard = 0;
      wait_packer_idle();
      wait_core(2000);
      held_beat_watch = 0;
      check_count++;
      if (from_end[point] >= 0 && held_beat_taken != 1)
        fail($sformatf("the pk_in beat held across rst_core_n was taken %0d times, expected once", held_beat_taken));
      if (packer_out_beats != out_beats)
        fail($sformatf("pk_out gave %0d beats after rst_core_n with every ring empty", packer_out_beats - out_beats));
      check_events_done();
    end
  endtask

  // Register port reset with a read held
  task automatic cfg_reset_once();
    realtime offsets[4] = '{2.0, 12.0, 22.0, 32.0};
    logic [31:0] status;
    logic [31:0] value;
    int held_events;
    int popped;
    standard_setup();
    start_video_traffic();
    wait_link(1000);
    watch_cfg_reset = 1;
    foreach (offsets[point]) begin
      for (int index = 0; index < 3; index++) send_packer(21, random_bytes(8));
      while (model.events.size() < 3) @(posedge clk_core);
      wait_core(50);
      reg_read(REG_STATUS, status);
      held_events = int'(status[7:0]);
      while (cfg_busy) @(posedge clk_cfg);
      cfg_busy = 1;
      @(posedge clk_cfg);
      cfg_raise(0, REG_EVENT_LO, 32'h0);
      #(offsets[point] - CFG_DRIVE_DELAY);
      check_count++;
      if (cfg_ack) fail($sformatf("a read of EVENT_LO was answered within %0.0f ns", offsets[point]));
      phase($sformatf("rst_cfg_n asserted %0.0f ns into a read of EVENT_LO held through the reset", offsets[point]));
      cfg_ack_rises = 0;
      cfg_ack_watch = 1;
      rst_cfg_n = 0;
      repeat (5) @(posedge clk_cfg);
      #(CFG_PERIOD * 0.5);
      rst_cfg_n = 1;
      cfg_finish("EVENT_LO read held through rst_cfg_n", value);
      repeat (4) @(posedge clk_cfg);
      cfg_ack_watch = 0;
      cfg_busy = 0;
      check_count++;
      if (value != 32'h0) fail($sformatf("a read held through rst_cfg_n returned %08h, expected 0", value));
      if (cfg_ack_rises != 1) fail($sformatf("cfg_ack rose %0d times for one request held through rst_cfg_n", cfg_ack_rises));
      reg_read(REG_STATUS, status);
      popped = held_events - int'(status[7:0]);
      check_count++;
      if (popped < 0 || popped > 1 || (point == 0 && popped != 0))
        fail($sformatf("a read of EVENT_LO held through rst_cfg_n from %0.0f ns popped %0d events", offsets[point], popped));
      if (popped == 1) void'(model.events.pop_front());
      drain_events();
    end
    watch_cfg_reset = 0;
    feed_video_in = 0;
    feed_video_out = 0;
    wait_packer_idle();
    wait_drained(20000, "register port resets");
    isochronous_host_on = 0;
    itp_spacing = 0;
    check_events_done();
  endtask

  // Fill the RX FIFO with PINGs behind a held lnk_tx, until lnk_rx_ready is low with a word on lnk_rx
  task automatic flood_pings();
    int low;
    int waited;
    link_hold = 1;
    wait_link(4);
    for (int index = 0; index < 90; index++) host_ping(index % 2 == 0 ? 17 : 3);
    low = 0;
    waited = 0;
    while (low < 40 && waited < 4000) begin
      @(negedge clk_link);
      waited++;
      if (!lnk_rx_ready && lnk_rx_valid) low++;
      else low = 0;
    end
    check_count++;
    if (low < 40) fail("lnk_rx_ready did not stay low behind a full RX FIFO");
  endtask

  // Link reset with a word held while a full RX FIFO holds lnk_rx_ready low
  task automatic link_backpressure_once();
    int rise;
    int ahead;
    bit cut;
    standard_setup();
    send_itp();

    // Measure when lnk_rx_ready rises once lnk_tx is released
    phase("lnk_rx_ready held low by a full RX FIFO: release lnk_tx and count the link cycles until it rises");
    flood_pings();
    @(posedge clk_link);
    link_hold = 0;
    rise = 0;
    while (!lnk_rx_ready && rise < 2000) begin
      @(negedge clk_link);
      rise++;
    end
    phase($sformatf("lnk_rx_ready rose %0d link cycles after lnk_tx was released", rise));
    wait_host_idle();
    wait_handshakes();
    check_events_done();

    // Assert rst_link_n two and one link cycles before that rise, and between the edge that raises it and the next
    for (int point = 0; point < 6; point++) begin
      ahead = 2 - point / 2;
      flood_pings();
      @(posedge clk_link);
      link_hold = 0;
      if (ahead > 0) begin
        repeat (rise - 1 - ahead) @(posedge clk_link);
        #(LINK_PERIOD * (point % 2 == 0 ? 0.2 : 0.6));
      end else begin
        while (!lnk_rx_ready) @(negedge clk_link);
        #(LINK_PERIOD * (point % 2 == 0 ? 0.1 : 0.3));
      end
      phase($sformatf("rst_link_n asserted %0d link cycles before a full RX FIFO raises lnk_rx_ready (ready %b, valid %b)",
                      ahead, lnk_rx_ready, lnk_rx_valid));
      rst_link_n = 0;
      host_cut = 1;
      model.reset_link();
      cut = cut_open_packet();
      wait_link(12);
      #(LINK_PERIOD * 0.3);
      rst_link_n = 1;
      wait_cut_packet_taken();
      settle_after_reset("link reset behind a full RX FIFO");
      wait_handshakes();
      check_events_done();
    end
  endtask

  // Core reset with a pk_in beat held while a full IN ring holds pk_in_tready low
  task automatic fill_ring_17();
    standard_setup();
    send_itp();
    reg_write(REG_SLOT_CFG + 12'd8, 32'h0);
    disable_endpoint(17);
    configure_endpoint(17, 0, 256, 1152, 80, 0);
    configure_slot(2, 17, 0, 7, 2);
    for (int index = 0; index < 3; index++) send_packer(17, random_bytes(256));
    wait_core(400);
    check_count++;
    if (pk_in_tready || !pk_in_tvalid) fail("pk_in_tready did not stay low with a beat held behind a full IN ring");
  endtask

  task automatic core_backpressure_once();
    int rise;
    int ahead;

    // Measure when pk_in_tready rises once the host takes the packets of the full ring
    phase("pk_in_tready held low by a full IN ring: count the core cycles from the request until it rises");
    fill_ring_17();
    host_ack(17, 0, 2);
    rise = 0;
    while (!pk_in_tready && rise < 20000) begin
      @(negedge clk_core);
      rise++;
    end
    phase($sformatf("pk_in_tready rose %0d core cycles after the request", rise));
    wait_packer_idle();
    host_ack(17, 2, 1);
    wait_host_idle();
    wait_drained(8000, "full IN ring released");
    check_events_done();

    // Assert rst_core_n two and one core cycles before that rise, and between the edge that raises it and the next
    for (int point = 0; point < 6; point++) begin
      ahead = 2 - point / 2;
      core_reset_assert(0);
      core_reset_settle();
      core_reset_release();
      wait_cut_packet_taken();
      host_discard = 0;
      wait_core(200);
      fill_ring_17();
      host_ack(17, 0, 2);
      if (ahead > 0) repeat (rise - ahead) @(negedge clk_core);
      else while (!pk_in_tready) @(negedge clk_core);
      #(core_period * (point % 2 == 0 ? 0.1 : 0.3));
      phase($sformatf("rst_core_n asserted %0d core cycles before a full IN ring raises pk_in_tready (ready %b, valid %b)",
                      ahead, pk_in_tready, pk_in_tvalid));
      held_beat = {pk_in_tlast, pk_in_tdest, pk_in_tkeep, pk_in_tdata};
      held_beat_taken = 0;
      held_beat_watch = 1;
      core_reset_assert(0);
      core_reset_settle();
      core_reset_release();
      wait_cut_packet_taken();
      host_discard = 0;
      wait_packer_idle();
      wait_core(2000);
      held_beat_watch = 0;
      check_count++;
      if (held_beat_taken != 1)
        fail($sformatf("the pk_in beat held behind a full ring across rst_core_n was taken %0d times, expected once", held_beat_taken));
      check_events_done();
    end
  endtask

  task automatic test_reset_once();
    link_reset_once();
    link_backpressure_once();
    core_reset_once();
    core_backpressure_once();
    cfg_reset_once();
  endtask

  // First access after a core reset
  int first_access_checks_done = 0;

  task automatic first_access_packer();
    for (int edge_count = 1; edge_count < RELEASE_EDGES; edge_count++) begin
      @(posedge clk_core);
      @(negedge clk_core);
      check_count++;
      if (pk_in_tready) fail($sformatf("pk_in_tready is high %0d core edges after rst_core_n rose", edge_count));
    end

    // Queue the packet before the last edge of the reset, so that the packer offers it from that edge on
    #(core_period * 0.1);
    send_packer(17, random_bytes(20));
    @(negedge clk_core);
    check_count++;
    if (!pk_in_tvalid || pk_in_tready)
      fail($sformatf("first cycle after the core reset: pk_in_tvalid %b pk_in_tready %b, expected a beat offered and not taken",
                     pk_in_tvalid, pk_in_tready));
    @(negedge clk_core);
    check_count++;
    if (!pk_in_tready) fail("pk_in_tready did not rise one core cycle after the first cycle after the core reset");
    phase("pk_in_tready rose one core cycle after the first cycle, the packet to the disabled endpoint 17 follows");
    first_access_checks_done++;
  endtask

  task automatic first_access_registers();
    repeat (RELEASE_EDGES) @(posedge clk_core);
    reg_expect(REG_EP_CFG + 12'd136, 32'h0);
    reg_expect(REG_EP_STAT + 12'd4, 32'h0);
    reg_expect(REG_ID, ENGINE_ID);
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_SLOT_CFG + 12'd8, 32'h0);
    reg_expect(REG_INTERVAL, 32'h0);
    phase("register accesses from the first cycle read the reset values");
    first_access_checks_done++;
  endtask

  task automatic first_access_link_quiet();
    bit quiet;
    quiet = 1;
    repeat (2000) begin
      @(posedge clk_link);
      if (lnk_tx_valid) quiet = 0;
    end
    check_count++;
    if (!quiet) fail("lnk_tx_valid rose after the core reset with nothing to send");
    first_access_checks_done++;
  endtask

  task automatic first_access_link_receive();
    wait_cut_packet_taken();
    host_discard = 0;
    phase("lnk_rx_ready rose, an OUT packet and a PING meet disabled endpoints");
    host_out(1, 0, random_bytes(16));
    host_ping(17);
    wait_host_idle();
    first_access_checks_done++;
  endtask

  task automatic core_first_access();
    standard_setup();
    start_video_traffic();
    packer_stall_percent = 20;
    wait_link(3000);
    wait_mid_packets(1, 1);
    @(posedge clk_core);
    #(core_period * 0.4);
    phase("rst_core_n asserted in mid-traffic");
    core_reset_assert(1);
    packer_stall_percent = 0;
    core_reset_settle();
    core_reset_release();
    first_access_checks_done = 0;
    fork
      first_access_packer();
      first_access_registers();
      first_access_link_quiet();
      first_access_link_receive();
    join_none
    wait (first_access_checks_done == 4);
    wait_packer_idle();
    check_events_done();
    setup_device();
    configure_endpoint(17, 0, 1024, 1152, 1024, 0);
    host_ping(17);
    wait_host_idle();
    wait_handshakes();
    phase("the first packet sent after the core reset starts with lnk_tx_sop");
  endtask

  // First access after a link reset
  task automatic link_first_access();
    bit cut;
    standard_setup();
    start_video_traffic();
    wait_link(2500);
    wait_mid_packets(0, 1);
    @(posedge clk_link);
    #(LINK_PERIOD * 0.4);
    phase("rst_link_n asserted in mid-traffic");
    rst_link_n = 0;
    itp_spacing = 0;
    host_cut = 1;
    isochronous_host_on = 0;
    model.reset_link();
    cut = cut_open_packet();
    wait_link(12);
    #(LINK_PERIOD * 0.3);
    rst_link_n = 1;
    for (int edge_count = 1; edge_count <= RELEASE_EDGES; edge_count++) begin
      @(posedge clk_link);
      @(negedge clk_link);
      check_count++;
      if (lnk_rx_ready || lnk_tx_valid)
        fail($sformatf("%0d link edges after rst_link_n rose: lnk_rx_ready %b lnk_tx_valid %b, expected both low", edge_count,
                       lnk_rx_ready, lnk_tx_valid));
    end
    check_count++;
    if (!lnk_rx_valid) fail("the host offered no word in the first cycle after the link reset");
    wait_cut_packet_taken();
    isochronous_host_on = 1;
    phase("lnk_rx_ready rose and the headless rest was taken");

    // Check the number and length 0 after the first ITP
    send_itp();
    reg_expect(REG_INTERVAL, {16'd0, 2'b00, itp_good_interval});
    itp_spacing = 1000;
    itp_due = link_cycle + 100;
    wait_link(1500);
    settle_after_reset("link reset");
    itp_spacing = 0;
    check_events_done();
  endtask

  // First access after a register port reset
  task automatic cfg_first_access();
    logic [31:0] value;
    standard_setup();
    start_video_traffic();
    wait_link(1000);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    for (int index = 0; index < 3; index++) send_packer(21, random_bytes(8));
    while (model.events.size() < 3) @(posedge clk_core);
    wait_core(50);
    expect_irq(1);
    watch_cfg_reset = 1;

    phase("rst_cfg_n asserted with a write of IRQ_ENABLE held through the reset");
    while (cfg_busy) @(posedge clk_cfg);
    cfg_busy = 1;
    @(posedge clk_cfg);
    cfg_raise(1, REG_IRQ_ENABLE, 32'h0);
    #(CFG_PERIOD * 0.1);
    rst_cfg_n = 0;
    repeat (5) @(posedge clk_cfg);
    #(CFG_PERIOD * 0.4);
    rst_cfg_n = 1;
    for (int edge_count = 1; edge_count <= RELEASE_EDGES + 2; edge_count++) begin
      @(posedge clk_cfg);
      @(negedge clk_cfg);
      check_count++;
      if (edge_count <= RELEASE_EDGES && cfg_ack) fail($sformatf("cfg_ack is high %0d clk_cfg edges after rst_cfg_n rose", edge_count));
      if (edge_count < RELEASE_EDGES + 2 && cfg_irq)
        fail($sformatf("cfg_irq is high %0d clk_cfg edges after rst_cfg_n rose, before two edges after the reset ended", edge_count));
      if (edge_count == RELEASE_EDGES + 2 && !cfg_irq)
        fail($sformatf("cfg_irq is low %0d clk_cfg edges after rst_cfg_n rose, two edges after the reset ended", edge_count));
    end
    cfg_finish("write held through rst_cfg_n", value);
    cfg_busy = 0;
    check_count++;
    if (value != 32'h0) fail($sformatf("a write held through rst_cfg_n returned %08h", value));
    reg_expect(REG_IRQ_ENABLE, 32'h1);

    phase("rst_cfg_n, then a write of IRQ_ENABLE raised in the first cycle after the reset ends");
    while (cfg_busy) @(posedge clk_cfg);
    cfg_busy = 1;
    @(posedge clk_cfg);
    #(CFG_PERIOD * 0.3);
    rst_cfg_n = 0;
    repeat (4) @(posedge clk_cfg);
    #(CFG_PERIOD * 0.4);
    rst_cfg_n = 1;
    repeat (RELEASE_EDGES) @(posedge clk_cfg);
    cfg_raise(1, REG_IRQ_ENABLE, 32'h3);
    cfg_finish("write raised in the first cycle after rst_cfg_n", value);
    cfg_busy = 0;
    reg_expect(REG_IRQ_ENABLE, 32'h3);
    reg_write(REG_IRQ_ENABLE, 32'h1);

    phase("rst_cfg_n, then a read of ID raised during the reset");
    while (cfg_busy) @(posedge clk_cfg);
    cfg_busy = 1;
    @(posedge clk_cfg);
    #(CFG_PERIOD * 0.3);
    rst_cfg_n = 0;
    repeat (2) @(posedge clk_cfg);
    cfg_raise(0, REG_ID, 32'h0);
    repeat (3) @(posedge clk_cfg);
    #(CFG_PERIOD * 0.5);
    rst_cfg_n = 1;
    cfg_finish("read raised during rst_cfg_n", value);
    cfg_busy = 0;
    check_count++;
    if (value != ENGINE_ID) fail($sformatf("a read of ID raised during rst_cfg_n returned %08h", value));
    expect_irq(1);
    watch_cfg_reset = 0;

    drain_events();
    feed_video_in = 0;
    feed_video_out = 0;
    wait_packer_idle();
    wait_drained(20000, "register port resets");
    isochronous_host_on = 0;
    itp_spacing = 0;
    check_events_done();
  endtask

  task automatic test_reset_first_access();
    fork
      video_feeders();
    join_none
    core_first_access();
    link_first_access();
    cfg_first_access();
  endtask

  // Fault tests: framing events, retry, transmit depth, slot credits, link reset at an ITP, EP_CFG disable

  function automatic string word_list(logic [31:0] words[$]);
    string text;
    if (words.size() == 0) return "none";
    text = "";
    foreach (words[index]) text = {text, index > 0 ? " " : "", $sformatf("%08hh", words[index])};
    return text;
  endfunction

  // Pop every held event and compare the low words, in order
  task automatic expect_event_words(string what, logic [31:0] expected[$]);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] seen[$];
    bit same;
    forever begin
      reg_read(REG_EVENT_LO, low);
      if (low == 0) break;
      reg_read(REG_EVENT_HI, high);
      seen.push_back(low);
    end
    same = seen.size() == expected.size();
    foreach (seen[index]) if (same && seen[index] != expected[index]) same = 0;
    check_count++;
    if (!same) fail($sformatf("%s: events %s, expected %s", what, word_list(seen), word_list(expected)));
  endtask

  // Words between the release and the write pointer of a RING_PTR value
  function automatic int ring_words_held(logic [31:0] pointers, int size_words);
    int held;
    held = int'(pointers[11:0]) - int'(pointers[27:16]);
    if (pointers[12] != pointers[28]) held += size_words;
    return held;
  endfunction

  function automatic logic [31:0] one_word_packet();
    return {7'(DEVICE), 20'h0, TYPE_TP};
  endfunction

  // Send a fragment and a one-word packet back to back, kept from the model
  task automatic send_cut_pair(word_queue_t words, bit ended);
    link_packet packet;
    packet = raw_packet(words);
    packet.open_end = !ended;
    host_send(packet);
    host_send(raw_packet('{one_word_packet()}));
    wait_host_idle();
    wait_link(100);
  endtask

  task automatic test_framing_endpoint();
    word_queue_t words;
    setup_device();
    host_discard = 1;

    phase("6a: PING to endpoint 5 with eop on DW1, then on DW2");
    words = make_tp(DEVICE, TP_PING, 1'b0, 4'd5, 5'd0, 5'd0, 1'b0);
    send_raw(words[0:1]);
    send_raw(words[0:2]);
    expect_event_words("6a: PING to endpoint 5 ended on DW1, then on DW2", '{32'h0005_0506, 32'h0005_0506});

    phase("6a: ACK to endpoint 23 with eop on DW1");
    words = make_tp(DEVICE, TP_ACK, 1'b1, 4'd7, 5'd0, 5'd1, 1'b0);
    send_raw(words[0:1]);
    expect_event_words("6a: ACK to endpoint 23 ended on DW1", '{32'h0005_1706});
    host_discard = 0;
  endtask

  task automatic test_framing_cut();
    word_queue_t words;
    setup_device();
    configure_endpoint(1, 0, 1024, 0, 1024, 0);
    host_discard = 1;

    phase("6b: DP with D=1 to endpoint 1, refused on its header, cut by a one-word packet");
    words = make_dp(DEVICE, 1'b1, 4'd1, 5'd0, 1'b0, random_bytes(40));
    send_cut_pair(words[0:7], 0);
    expect_event_words("6b: DP to endpoint 17 refused with reason 3, then a one-word packet", '{32'h0003_1106, 32'h0005_0006});

    phase("6b: DPs to OUT endpoint 1 cut after 2, 6 and 9 words by a one-word packet");
    for (int length = 2; length <= 9; length += length == 2 ? 4 : 3) begin
      words = make_dp(DEVICE, 1'b0, 4'd1, 5'(length), 1'b0, random_bytes(40));
      send_cut_pair(words[0:length - 1], 0);
      expect_event_words($sformatf("6b: DP to endpoint 1 cut after %0d words by a one-word packet", length),
                         '{32'h0005_0106, 32'h0005_0006});
    end

    phase("6b: a word with sop and no eop, then a one-word packet");
    send_cut_pair('{one_word_packet()}, 0);
    expect_event_words("6b: an unended word, then a one-word packet", '{32'h0005_0006, 32'h0005_0006});

    phase("6b: one-word packets alone stay one event each");
    send_raw('{one_word_packet()});
    expect_event_words("6b: a one-word packet", '{32'h0005_0006});
    host_discard = 0;
    expect_ep_stat(1, 32'h0, 32'hFFFF_FF00);
  endtask

  // Interrupt IN: an ACK beyond the packet that a retry rewound to
  task automatic test_retry_ahead();
    int seen;
    int waited;
    setup_device();
    configure_endpoint(26, 1, 32, 0, 512, 1);
    configure_slot(0, 26, 0, 7, 0);
    send_itp();
    for (int index = 0; index < 12; index++) send_packer(26, random_bytes(20 + index));
    wait_packer_idle();
    wait_core(100);

    phase("4: ACK Seq 0 NumP 6 sends packets 0 to 5");
    host_ack(26, 0, 6);
    wait_interrupt_packets(26, 6, 4000);

    phase("4: retry from Seq 1 with NumP 1 resends packet 1");
    host_ack(26, 1, 1, 1);
    wait_interrupt_packets(26, 1, 4000);
    send_itp();

    phase("4: ACK Seq 3 NumP 6 resends 3 to 5 and sends 6 to 8");
    seen = data_packets_seen[26];
    host_ack(26, 3, 6);
    waited = 0;
    while (data_packets_seen[26] < seen + 6 && waited < 3000) begin
      @(posedge clk_link);
      waited++;
    end
    check_count++;
    if (data_packets_seen[26] < seen + 6)
      fail($sformatf("4: endpoint 26 sent %0d of the 6 data packets due after ACK Seq 3 NumP 6 (3 to 5 again, then 6 to 8)",
                     data_packets_seen[26] - seen));
    wait_drained(3000, "4: packets after the ACK past the rewind point");
    host_ack(26, 9, 0);
    wait_host_idle();
    wait_link(200);
    check_events_done();
  endtask

  // Eight isochronous IN bursts requested while lnk_tx is held
  task automatic test_transmit_depth();
    logic [31:0] status;
    int busy;
    int seen[8];
    int order[$];
    int waited;
    string reserved;
    setup_device();
    for (int index = 0; index < 8; index++) begin
      configure_endpoint(17 + index, 0, 1024, 272 * index, 272, 0);
      configure_slot(index, 17 + index, 0, 0, 0);
    end
    for (int index = 0; index < 8; index++) send_packer(17 + index, random_bytes(1024));
    wait_packer_idle();
    wait_core(100);
    send_itp();

    phase("3: lnk_tx_ready held low, ACK Seq 0 NumP 1 to endpoints 17 to 24, 100 link cycles apart");
    link_hold = 1;
    for (int index = 0; index < 8; index++) begin
      host_ack(17 + index, 0, 1);
      wait_host_idle();
      wait_link(100);
    end
    busy = 0;
    reserved = "";
    for (int index = 0; index < 8; index++) begin
      reg_read(REG_SLOT_STAT + 12'(4 * index), status);
      reserved = {reserved, $sformatf(" %0d", status[9:5])};
      if (status[9:5] != 0) busy++;
    end
    check_count++;
    if (busy > 2)
      fail($sformatf("3: %0d slots hold reserved packets while lnk_tx_ready is low (slots 0 to 7:%s), at most 2 expected", busy,
                     reserved));

    phase("3: lnk_tx released, the bursts leave in the order of the requests");
    foreach (seen[index]) seen[index] = data_packets_seen[17 + index];
    link_hold = 0;
    waited = 0;
    while (order.size() < 8 && waited < 6000) begin
      @(posedge clk_link);
      waited++;
      foreach (seen[index]) begin
        if (data_packets_seen[17 + index] != seen[index]) begin
          seen[index] = data_packets_seen[17 + index];
          order.push_back(17 + index);
        end
      end
    end
    check_count++;
    foreach (order[index]) if (order[index] != 17 + index) begin
      fail($sformatf("3: data packet %0d came from endpoint %0d, expected %0d", index, order[index], 17 + index));
      break;
    end
    wait_drained(4000, "3: eight bursts");
  endtask

  // Wait until pk_out has been idle for a number of link cycles
  task automatic wait_pk_out_quiet(int quiet_cycles, int limit);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < quiet_cycles && waited < limit) begin
      @(posedge clk_link);
      waited++;
      quiet = pk_out_tvalid ? 0 : quiet + 1;
    end
  endtask

  task automatic wait_out_beats(longint target, int limit = 8000);
    int waited;
    waited = 0;
    while (packer_out_beats < target && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
  endtask

  // Isochronous OUT endpoint 2 loses its slot while a burst leaves
  task automatic test_slot_credit();
    logic [31:0] status;
    longint beats;
    setup_device();
    configure_endpoint(2, 0, 256, 0, 2048, 0);
    configure_slot(3, 2, 0, 15, 2);
    send_itp();

    phase("2a: six packets to endpoint 2, pk_out ready in 10% of cycles, SLOT_CFG[3] written 0 after the first beat");
    packer_stall_percent = 90;
    beats = packer_out_beats;
    for (int index = 0; index < 6; index++) host_out(2, index, random_bytes(200 + 10 * index));
    wait_out_beats(beats + 1);
    reg_write(REG_SLOT_CFG + 12'd12, 32'h0);
    wait_host_idle();
    wait_pk_out_quiet(400, 20000);
    packer_stall_percent = 0;

    phase("2a: slot 3 enabled again, the packets left and four more leave");
    configure_slot(3, 2, 0, 15, 2);
    for (int index = 6; index < 10; index++) host_out(2, index, random_bytes(100));
    wait_host_idle();
    wait_drained(4000, "2a: endpoint 2 after slot 3 is enabled again");
    wait_link(100);
    reg_read(REG_SLOT_STAT + 12'd12, status);
    check_count++;
    if (status[9:5] != 0)
      fail($sformatf("2a: SLOT_STAT[3] reads %08h with every packet of endpoint 2 delivered, %0d packets still reserved", status,
                     status[9:5]));
  endtask

  // SLOT_STAT of a slot whose enable is cleared during its burst
  task automatic test_slot_stat();
    logic [31:0] status;
    logic [31:0] pointers_then;
    logic [31:0] pointers_later;
    longint beats;
    setup_device();
    configure_endpoint(2, 0, 256, 0, 2048, 0);
    for (int index = 0; index < 6; index++) host_out(2, index, random_bytes(256));
    wait_host_idle();
    wait_link(100);
    send_itp();

    phase("2b: one burst of six packets, pk_out ready in 10% of cycles, SLOT_CFG[3] enable cleared after the first beat");
    packer_stall_percent = 90;
    beats = packer_out_beats;
    configure_slot(3, 2, 0, 15, 2);
    wait_out_beats(beats + 1);
    reg_write(REG_SLOT_CFG + 12'd12, slot_word(0, 2, 0, 15, 2));
    reg_read(REG_SLOT_STAT + 12'd12, status);
    reg_read(REG_RING_PTR + 12'd8, pointers_then);
    wait_pk_out_quiet(400, 30000);
    reg_read(REG_RING_PTR + 12'd8, pointers_later);
    check_count++;
    if (status[9:5] == 0 && pointers_later[28:16] != pointers_then[28:16])
      fail($sformatf("2b: SLOT_STAT[3] read %08h (no packets reserved) after its enable was cleared, yet the release pointer of endpoint 2 then moved on by %0d words",
                     status, ring_words_held({3'h0, pointers_then[28:16], 3'h0, pointers_later[28:16]}, 2048)));
    reg_expect(REG_SLOT_STAT + 12'd12, 32'h0, 32'h0000_03E0);
    packer_stall_percent = 0;
    wait_drained(4000, "2b: burst of endpoint 2");
  endtask

  // Send an ITP and assert rst_link_n between the clk_link edges offset and offset + 1 after the edge that takes its last word
  task automatic itp_then_link_reset(logic [13:0] number, logic [12:0] delta, int offset, int hold);
    link_packet packet;
    longint previous_end;
    int waited;
    previous_end = itp_last_end;
    packet = new("ITP");
    packet.words = make_itp(number, delta);
    bus_interval = number;
    host_control.push_front(packet);
    while (itp_last_end == previous_end) @(negedge clk_link);
    while (link_cycle < itp_last_end + 1 + offset) @(negedge clk_link);
    #0.2;
    rst_link_n = 0;
    model.reset_link();
    void'(cut_open_packet());
    itp_count_at_link_reset = itp_count;
    wait_link(hold);
    #(LINK_PERIOD * 0.3);
    rst_link_n = 1;
    waited = 0;
    while (!lnk_rx_ready && waited < 200) begin
      @(posedge clk_link);
      waited++;
    end
    wait_link(40);
  endtask

  task automatic expect_out_packets_of_3(string what, int expected);
    check_count++;
    if (packer_out_packets[3] != expected)
      fail($sformatf("5a: %s: endpoint 3 delivered %0d packets, expected %0d", what, packer_out_packets[3], expected));
  endtask

  // Link reset a few link cycles after a good ITP, with an OUT slot of one packet a bus interval
  task automatic test_itp_link_reset();
    logic [31:0] interval;
    logic [31:0] delta;
    logic [12:0] old_delta;
    logic [12:0] new_delta;
    logic [13:0] number;
    int base;
    setup_device();
    configure_endpoint(3, 0, 64, 0, 512, 0);
    for (int index = 0; index < 16; index++) host_out(3, index, random_bytes(8));
    wait_host_idle();
    number = 14'd5;
    send_itp_number(number);
    wait_link(60);
    base = packer_out_packets[3];
    configure_slot(5, 3, 0, 0, 0);
    wait_link(200);
    expect_out_packets_of_3("slot write", base + 1);

    phase("5a: ITPs repeating bus interval 5, rst_link_n asserted after edge E+3 for 1 to 4 link cycles");
    for (int hold = 1; hold <= 4; hold++) begin
      old_delta = itp_delta_good;
      new_delta = 13'($urandom);
      base = packer_out_packets[3];
      itp_then_link_reset(number, new_delta, 3, hold);
      reg_read(REG_INTERVAL, interval);
      reg_read(REG_ITP_DELTA, delta);
      check_count++;
      if (interval[13:0] != number || (delta[12:0] != old_delta && delta[12:0] != new_delta))
        fail($sformatf("5a: INTERVAL %08h and ITP_DELTA %08h after a link reset %0d link cycles long after an ITP repeating bus interval %0d, expected %0d and %0d or %0d",
                       interval, delta, hold, number, number, old_delta, new_delta));
      wait_link(200);
      expect_out_packets_of_3($sformatf("link reset %0d link cycles long after an ITP repeating the number", hold), base);
      send_itp_number(number);
      wait_link(200);
      expect_out_packets_of_3("an ITP repeating the number after the link reset", base);
    end

    phase("5a: ITPs of a new bus interval, rst_link_n asserted after edge E to E+6");
    for (int offset = 0; offset <= 6; offset++) begin
      old_delta = itp_delta_good;
      new_delta = 13'($urandom);
      base = packer_out_packets[3];
      itp_then_link_reset(number + 14'd1, new_delta, offset, 1 + offset % 4);
      reg_read(REG_INTERVAL, interval);
      reg_read(REG_ITP_DELTA, delta);
      check_count++;
      if (!((interval[13:0] == number && delta[12:0] == old_delta) || (interval[13:0] == number + 14'd1 && delta[12:0] == new_delta)))
        fail($sformatf("5a: INTERVAL %08h and ITP_DELTA %08h after a link reset asserted after edge E+%0d of the ITP of bus interval %0d, expected %0d with %0d, or %0d with %0d",
                       interval, delta, offset, number + 14'd1, number, old_delta, number + 14'd1, new_delta));
      number = number + 14'd1;
      wait_link(200);
      send_itp_number(number);
      wait_link(200);
      reg_expect(REG_INTERVAL, 32'(number), 32'h0000_3FFF);
      expect_out_packets_of_3($sformatf("ITP of bus interval %0d cut by a link reset after edge E+%0d, and its repeat", number, offset),
                              base + 1);
    end

    configure_slot(5, 3, 0, 15, 2);
    wait_drained(4000, "5a: endpoint 3");
  endtask

  // Put the model back in step with an endpoint whose outcome a test judged itself
  task automatic forget_endpoint(int endpoint);
    drain_events();
    model.events.delete();
    model.events_unjudged = 0;
    model.capture_endpoint = -1;
    model.captured.delete();
    model.forget_link_expectations(endpoint);
    model.ring_packets[endpoint].delete();
    model.in_ring_used[endpoint] = 0;
    model.sent_sequences[endpoint].delete();
    model.delivery[endpoint].delete();
    model.ring_words_used[endpoint] = 0;
    foreach (model.space_waits[index]) if (model.space_waits[index].endpoint == endpoint) model.space_waits.delete(index);
  endtask

  function automatic int packet_index(byte_queue_t packets[$], byte_queue_t data);
    foreach (packets[index]) if (packets[index] == data) return index;
    return -1;
  endfunction

  // Packer stream to isochronous IN endpoint 19 disabled after five packets
  task automatic test_clear_stream();
    byte_queue_t packets[$];
    byte_queue_t payload;
    byte_queue_t empty;
    logic [31:0] setting;
    logic [31:0] pointers;
    longint beats;
    int held;
    int index;
    setup_device();
    setting = context_word(1, 0, 64, 0, 1024, 1);
    reg_write(REG_EP_CFG + 12'd156, 32'h0);
    reg_write(REG_EP_CFG + 12'd152, setting);
    configure_slot(0, 19, 0, 15, 2);
    send_itp();
    model.capture_endpoint = 19;
    model.events_unjudged = 1;

    phase("1a: 30 packets of 64 bytes to endpoint 19, EP_CFG_LO[19] enable 0 once 40 beats are taken");
    beats = packer_in_beats;
    for (int packet = 0; packet < 30; packet++) begin
      packets.push_back(random_bytes(64));
      send_packer(19, packets[packet]);
    end
    while (packer_in_beats < beats + 40) @(posedge clk_core);
    reg_write(REG_EP_CFG + 12'd152, setting & ~32'h1);
    wait_packer_idle(4000);
    wait_core(100);
    reg_read(REG_RING_PTR + 12'd76, pointers);
    held = ring_words_held(pointers, 1024);
    check_count++;
    if (held != 0 && held != 9)
      fail($sformatf("1a: RING_PTR[19] reads %08h after the stream, %0d words held, expected an empty ring or the packet in progress at the write (9 words)",
                     pointers, held));

    phase("1a: endpoint 19 enabled again, ITP, ACK Seq 0 NumP 31");
    reg_write(REG_EP_CFG + 12'd152, setting);
    send_itp();
    host_ack(19, 0, 31);
    wait_host_idle();
    wait_link(600);
    check_count++;
    foreach (model.captured[packet]) begin
      payload = words_to_bytes(model.captured[packet], 4, int'(model.captured[packet][1][31:16]));
      index = packet_index(packets, payload);
      if (model.captured[packet][0][4:0] == TYPE_DP && index >= 0 && index < 5)
        fail($sformatf("1a: endpoint 19 sent packet %0d of the stream (%s), complete before the disable", index,
                       describe(model.captured[packet])));
    end
    if (model.captured.size() != 1) begin
      fail($sformatf("1a: endpoint 19 sent %0d packets for ACK Seq 0 NumP 31, expected one", model.captured.size()));
    end else if (held == 0) begin
      if (model.captured[0] != make_dp(DEVICE, 1'b1, 4'd3, 5'd0, 1'b1, empty))
        fail($sformatf("1a: endpoint 19 sent %s from an empty ring, expected the zero-length answer", describe(model.captured[0])));
    end else if (index < 5 || model.captured[0] != make_dp(DEVICE, 1'b1, 4'd3, 5'd0, 1'b1, packets[index])) begin
      fail($sformatf("1a: endpoint 19 sent %s, expected one whole packet of the stream after the fifth, Seq 0 with LPF",
                     describe(model.captured[0])));
    end
    forget_endpoint(19);
  endtask

  // Isochronous OUT endpoint 1 disabled while DPs arrive back to back
  task automatic test_clear_receive();
    byte_queue_t packets[$];
    logic [31:0] setting;
    logic [31:0] pointers;
    int delays[3] = '{40, 150, 270};
    int held;
    int index;
    setup_device();
    setting = context_word(1, 0, 256, 0, 2048, 0);
    reg_write(REG_EP_CFG + 12'd12, 32'h0);
    reg_write(REG_EP_CFG + 12'd8, setting);
    packer_out_capture = 1;
    model.events_unjudged = 1;
    foreach (delays[variant]) begin
      phase($sformatf("1b: 12 DPs to endpoint 1, EP_CFG_LO[1] enable 0 %0d link cycles after the first", delays[variant]));
      packets.delete();
      for (int packet = 0; packet < 12; packet++) begin
        packets.push_back(random_bytes($urandom_range(100, 256)));
        host_out(1, packet, packets[packet]);
      end
      while (!(host_current != null && host_current.label == "data")) @(posedge clk_link);
      wait_link(delays[variant]);
      reg_write(REG_EP_CFG + 12'd8, setting & ~32'h1);
      wait_host_idle();
      wait_link(200);
      reg_read(REG_RING_PTR + 12'd4, pointers);
      held = ring_words_held(pointers, 2048);

      // Deliver what the ring holds
      packer_out_captured.delete();
      reg_write(REG_EP_CFG + 12'd8, setting);
      configure_slot(0, 1, 0, 15, 2);
      wait_pk_out_quiet(300, 4000);
      reg_write(REG_SLOT_CFG, 32'h0);
      check_count++;
      if (packer_out_captured.size() > 1) begin
        fail($sformatf("1b: %0d packets delivered after the disable at %0d link cycles (RING_PTR[1] %08h), expected at most one",
                       packer_out_captured.size(), delays[variant], pointers));
      end else if (packer_out_captured.size() == 1) begin
        index = packet_index(packets, packer_out_captured[0]);
        if (index < 0)
          fail($sformatf("1b: the packet delivered after the disable at %0d link cycles (%0d bytes, RING_PTR[1] %08h) is none of the 12 sent",
                         delays[variant], packer_out_captured[0].size(), pointers));
        else if (held != 1 + (packets[index].size() + 7) / 8)
          fail($sformatf("1b: RING_PTR[1] read %08h (%0d words) for the packet of %0d bytes kept", pointers, held,
                         packets[index].size()));
      end else if (held != 0) begin
        fail($sformatf("1b: RING_PTR[1] read %08h (%0d words) after the disable at %0d link cycles, yet nothing was delivered",
                       pointers, held, delays[variant]));
      end
    end
    packer_out_capture = -1;
    packer_out_captured.delete();
    forget_endpoint(1);
  endtask

  function automatic bit packets_as_sent(byte_queue_t sent[$], byte_queue_t seen[$]);
    if (seen.size() > sent.size()) return 0;
    foreach (seen[index]) if (seen[index] != sent[index]) return 0;
    return 1;
  endfunction

  // Bursts of isochronous OUT endpoint 3 and IN endpoint 21 cut by EP_CFG_LO enable 0
  task automatic test_clear_drain();
    byte_queue_t packets[$];
    byte_queue_t later[$];
    bit sent_whole;
    logic [31:0] setting;
    logic [31:0] pointers;
    longint beats;
    int waited;
    setup_device();

    phase("1c: six packets of endpoint 3 leave to a packer ready in 10% of cycles, EP_CFG_LO[3] enable 0 in the burst");
    setting = context_word(1, 0, 256, 0, 512, 0);
    reg_write(REG_EP_CFG + 12'd28, 32'h0);
    reg_write(REG_EP_CFG + 12'd24, setting);
    packer_out_capture = 3;
    model.events_unjudged = 1;
    for (int packet = 0; packet < 6; packet++) begin
      packets.push_back(random_bytes(256));
      host_out(3, packet, packets[packet]);
    end
    wait_host_idle();
    wait_link(100);
    packer_stall_percent = 90;
    beats = packer_out_beats;
    configure_slot(5, 3, 0, 15, 2);
    wait_out_beats(beats + 40);
    reg_write(REG_EP_CFG + 12'd24, setting & ~32'h1);
    wait_pk_out_quiet(400, 30000);
    packer_stall_percent = 0;
    reg_read(REG_RING_PTR + 12'd12, pointers);
    check_count++;
    if (ring_words_held(pointers, 512) != 0)
      fail($sformatf("1c: RING_PTR[3] reads %08h after the burst cut by the disable, expected an empty ring", pointers));
    if (!packets_as_sent(packets, packer_out_captured))
      fail($sformatf("1c: the %0d packets delivered during the disable are not the first of the ring, whole and in order",
                     packer_out_captured.size()));

    phase("1c: endpoint 3 enabled again, three new packets leave");
    packer_out_captured.delete();
    reg_write(REG_EP_CFG + 12'd24, setting);
    for (int packet = 0; packet < 3; packet++) begin
      later.push_back(random_bytes(64 + packet));
      host_out(3, packet, later[packet]);
    end
    wait_host_idle();
    send_itp();
    wait_pk_out_quiet(300, 4000);
    reg_read(REG_RING_PTR + 12'd12, pointers);
    check_count++;
    if (packer_out_captured.size() != 3 || !packets_as_sent(later, packer_out_captured))
      fail($sformatf("1c: %0d packets delivered for the three sent after the endpoint was enabled again (RING_PTR[3] %08h)",
                     packer_out_captured.size(), pointers));
    if (ring_words_held(pointers, 512) != 0)
      fail($sformatf("1c: RING_PTR[3] reads %08h once the three new packets have left, expected an empty ring", pointers));
    reg_write(REG_SLOT_CFG + 12'd20, 32'h0);
    packer_out_capture = -1;
    packer_out_captured.delete();
    forget_endpoint(3);

    phase("1c: eight packets of endpoint 21 leave on lnk_tx ready in 10% of cycles, EP_CFG_LO[21] enable 0 in the burst");
    packets.delete();
    later.delete();
    setting = context_word(1, 0, 64, 512, 256, 0);
    reg_write(REG_EP_CFG + 12'd172, 32'h0);
    reg_write(REG_EP_CFG + 12'd168, setting);
    configure_slot(6, 21, 0, 15, 0);
    model.capture_endpoint = 21;
    model.events_unjudged = 1;
    for (int packet = 0; packet < 8; packet++) begin
      packets.push_back(random_bytes(64));
      send_packer(21, packets[packet]);
    end
    wait_packer_idle();
    wait_core(100);
    send_itp();
    link_stall_percent = 90;
    host_ack(21, 0, 8);
    waited = 0;
    while (model.captured.size() == 0 && waited < 8000) begin
      @(posedge clk_link);
      waited++;
    end
    reg_write(REG_EP_CFG + 12'd168, setting & ~32'h1);
    waited = 0;
    while (waited < 400) begin
      @(posedge clk_link);
      waited = lnk_tx_valid ? 0 : waited + 1;
    end
    link_stall_percent = 0;
    reg_read(REG_RING_PTR + 12'd84, pointers);
    check_count++;
    if (ring_words_held(pointers, 256) != 0)
      fail($sformatf("1c: RING_PTR[21] reads %08h after the burst cut by the disable, expected an empty ring", pointers));
    sent_whole = model.captured.size() > 0 && model.captured.size() <= 8;
    foreach (model.captured[packet])
      if (sent_whole && model.captured[packet] != make_dp(DEVICE, 1'b1, 4'd5, 5'(packet), model.captured[packet][1][6], packets[packet]))
        sent_whole = 0;
    if (!sent_whole)
      fail($sformatf("1c: the %0d packets sent during the disable are not the first of the ring, whole, in order and numbered from 0",
                     model.captured.size()));

    phase("1c: endpoint 21 enabled again, three new packets leave for ACK Seq 20 NumP 3");
    model.captured.delete();
    reg_write(REG_EP_CFG + 12'd168, setting);
    for (int packet = 0; packet < 3; packet++) begin
      later.push_back(random_bytes(16 + packet));
      send_packer(21, later[packet]);
    end
    wait_packer_idle();
    wait_core(100);
    send_itp();
    host_ack(21, 20, 3);
    wait_host_idle();
    wait_link(400);
    reg_read(REG_RING_PTR + 12'd84, pointers);
    check_count++;
    if (model.captured.size() != 3) begin
      fail($sformatf("1c: endpoint 21 sent %0d packets for ACK Seq 20 NumP 3 after it was enabled again (RING_PTR[21] %08h), expected 3",
                     model.captured.size(), pointers));
    end else begin
      foreach (model.captured[packet])
        if (model.captured[packet] != make_dp(DEVICE, 1'b1, 4'd5, 5'(20 + packet), packet == 2, later[packet]))
          fail($sformatf("1c: endpoint 21 sent %s as packet %0d after it was enabled again, expected Seq %0d of %0d bytes",
                         describe(model.captured[packet]), packet, 20 + packet, later[packet].size()));
    end
    if (ring_words_held(pointers, 256) != 0)
      fail($sformatf("1c: RING_PTR[21] reads %08h once the three new packets have left, expected an empty ring", pointers));
    forget_endpoint(21);
  endtask

  // A full ring of IN endpoint 20 holds pk_in until the endpoint is disabled
  task automatic test_clear_full_ring();
    int lengths[4] = '{64, 40, 64, 40};
    int delays[4] = '{60, 120, 180, 240};
    logic [31:0] pointers;
    longint beats;
    int stalled;
    int waited;
    int held;
    foreach (lengths[variant]) begin
      if (variant == 0) setup_device();
      else fresh_engine();
      configure_endpoint(20, 0, 64, 0, 32, 0);
      configure_endpoint(21, 0, 64, 512, 256, 0);
      configure_slot(6, 21, 0, 15, 0);
      model.events_unjudged = 1;

      phase($sformatf("1d: three packets of 64 bytes and one of %0d to endpoint 20, whose ring holds three, then six to endpoint 21",
                      lengths[variant]));
      for (int packet = 0; packet < 3; packet++) send_packer(20, random_bytes(64));
      send_packer(20, random_bytes(lengths[variant]));
      for (int packet = 0; packet < 6; packet++) send_packer(21, random_bytes(1 + packet));

      // Wait for pk_in_tready to stay low
      stalled = 0;
      waited = 0;
      beats = packer_in_beats;
      while (stalled < 30 && waited < 1000) begin
        @(posedge clk_core);
        waited++;
        stalled = pk_in_tvalid && !pk_in_tready && packer_in_beats == beats ? stalled + 1 : 0;
        beats = packer_in_beats;
      end
      check_count++;
      if (stalled < 30) begin
        fail("1d: pk_in did not stop at the fourth packet to endpoint 20");
        packer_queue.delete();
        packer_restart = 1;
        continue;
      end

      phase($sformatf("1d: EP_CFG_LO[20] enable 0 %0d core cycles after pk_in_tready fell", delays[variant]));
      wait_core(delays[variant] - 30);
      reg_write(REG_EP_CFG + 12'd160, context_word(0, 0, 64, 0, 32, 0));
      waited = 0;
      while (packer_busy() && waited < 3000) begin
        @(posedge clk_core);
        waited++;
      end
      reg_read(REG_RING_PTR + 12'd80, pointers);
      check_count++;
      if (packer_busy()) begin
        fail($sformatf("1d: pk_in_tready stayed low for 3000 core cycles after EP_CFG_LO[20] was written with enable 0 (RING_PTR[20] %08h)",
                       pointers));

        // Drop the waiting packets, as only a core reset frees pk_in
        packer_queue.delete();
        packer_restart = 1;
        model.events_unjudged = 0;
        continue;
      end
      held = ring_words_held(pointers, 32);
      if (held != 0 && held != 1 + lengths[variant] / 8)
        fail($sformatf("1d: RING_PTR[20] reads %08h (%0d words) after the disable, expected an empty ring or the waiting packet (%0d words)",
                       pointers, held, 1 + lengths[variant] / 8));
      reg_read(REG_RING_PTR + 12'd84, pointers);
      check_count++;
      if (ring_words_held(pointers, 256) != 12)
        fail($sformatf("1d: RING_PTR[21] reads %08h after the disable of endpoint 20, expected the six short packets (12 words)", pointers));
      forget_endpoint(20);

      phase("1d: the six packets of endpoint 21 leave whole");
      model.commit_waiting_packets(0);
      send_itp();
      host_ack(21, 0, 6);
      wait_host_idle();
      wait_drained(3000, "1d: endpoint 21");
    end
  endtask

  // Writes outside EP_CFG whose address bits [7:3] name an endpoint in flight
  task automatic test_clear_other_pages();
    logic [11:0] out_addresses[3] = '{REG_IRQ_STATUS, REG_SLOT_CFG + 12'h010, REG_EP_STAT + 12'h010};
    logic [11:0] in_addresses[3] = '{12'h0A8, REG_RING_PTR + 12'h028, REG_SLOT_STAT + 12'h028};
    logic [31:0] pointers;
    longint beats;
    int delivered;
    int seen;
    int waited;
    setup_device();

    phase("eight DPs to endpoint 2 and its burst to a packer ready in 10% of cycles, 010h, 310h and 210h written with 0");
    configure_endpoint(2, 0, 256, 0, 512, 0);
    configure_slot(5, 2, 0, 15, 2);
    send_itp();
    packer_stall_percent = 90;
    beats = packer_out_beats;
    delivered = packer_out_packets[2];
    for (int packet = 0; packet < 8; packet++) host_out(2, packet, random_bytes(200 + packet));
    wait_out_beats(beats + 1);
    foreach (out_addresses[index]) reg_write(out_addresses[index], 32'h0);
    wait_link(100);
    packer_stall_percent = 0;
    wait_host_idle();
    wait_drained(6000, "endpoint 2");
    wait_link(100);
    reg_read(REG_RING_PTR + 12'd8, pointers);
    check_count++;
    if (packer_out_packets[2] - delivered != 8)
      fail($sformatf("endpoint 2 delivered %0d packets after writes to 010h, 310h and 210h, expected 8",
                     packer_out_packets[2] - delivered));
    if (ring_words_held(pointers, 512) != 0)
      fail($sformatf("RING_PTR[2] reads %08h once every packet has left, expected an empty ring", pointers));

    phase("eight packets of endpoint 21 on lnk_tx ready in 10% of cycles, four more from a slow packer, 0A8h, 2A8h and 3A8h written with 0");
    configure_endpoint(21, 0, 64, 512, 256, 0);
    configure_slot(6, 21, 0, 15, 0);
    for (int packet = 0; packet < 8; packet++) send_packer(21, random_bytes(32));
    wait_packer_idle();
    wait_core(100);
    send_itp();
    seen = data_packets_seen[21];
    link_stall_percent = 90;
    host_ack(21, 0, 8);
    packer_gap_percent = 80;
    for (int packet = 0; packet < 4; packet++) send_packer(21, random_bytes(40 + packet));
    waited = 0;
    while (data_packets_seen[21] == seen && waited < 4000) begin
      @(posedge clk_link);
      waited++;
    end
    foreach (in_addresses[index]) reg_write(in_addresses[index], 32'h0);
    waited = 0;
    while (waited < 400) begin
      @(posedge clk_link);
      waited = lnk_tx_valid ? 0 : waited + 1;
    end
    link_stall_percent = 0;
    wait_packer_idle();
    packer_gap_percent = 0;
    check_count++;
    if (data_packets_seen[21] - seen != 8)
      fail($sformatf("endpoint 21 sent %0d packets for ACK Seq 0 NumP 8 during writes to 0A8h, 2A8h and 3A8h, expected 8",
                     data_packets_seen[21] - seen));

    // Ask for the packets that came in during the writes
    wait_core(100);
    send_itp();
    host_ack(21, 8, 4);
    wait_host_idle();
    wait_drained(3000, "endpoint 21");
    wait_link(100);
    reg_read(REG_RING_PTR + 12'd84, pointers);
    check_count++;
    if (data_packets_seen[21] - seen != 12)
      fail($sformatf("endpoint 21 sent %0d packets in all, expected the 12 that the packer gave", data_packets_seen[21] - seen));
    if (ring_words_held(pointers, 256) != 0)
      fail($sformatf("RING_PTR[21] reads %08h once every packet has been sent, expected an empty ring", pointers));
  endtask

  // Where a payload parts from the packet that it should carry
  function automatic string payload_mix(byte_queue_t seen, byte_queue_t expected, byte_queue_t later);
    int first;
    bit later_rest;
    first = -1;
    foreach (seen[index]) if (first < 0 && (index >= expected.size() || seen[index] != expected[index])) first = index;
    if (first < 0) return $sformatf("%0d bytes, the first %0d of P0", seen.size(), seen.size());
    later_rest = 1;
    for (int index = first; index < seen.size(); index++)
      if (index >= later.size() || seen[index] != later[index]) later_rest = 0;
    if (first == 0) return $sformatf("%0d bytes that differ from P0 at byte 0%s", seen.size(), later_rest ? " and are P1's" : "");
    return $sformatf("%0d bytes, P0's up to byte %0d and %s from byte %0d", seen.size(), first - 1,
                     later_rest ? "P1's at the same offsets" : "bytes of neither packet", first);
  endfunction

  // Isochronous IN endpoint 26 disabled and enabled again while its DP goes out
  task automatic test_clear_transmit_whole();
    int words_before[3] = '{1, 1, 100};
    int cycles_after[3] = '{0, 40, 0};
    byte_queue_t first;
    byte_queue_t second;
    byte_queue_t payload;
    logic [31:0] pointers;
    string what;
    int waited;
    foreach (words_before[variant]) begin
      if (variant == 0) setup_device();
      else fresh_engine();
      reg_write(REG_EP_CFG + 12'd212, 32'h0);
      reg_write(REG_EP_CFG + 12'd208, 32'h23F4_1001);
      reg_write(REG_SLOT_CFG, 32'h0000_0035);
      model.capture_endpoint = 26;
      model.events_unjudged = 1;
      what = $sformatf("2a/%0d", variant + 1);
      send_itp();

      phase($sformatf("%s: P0 of 1,024 bytes to endpoint 26, ACK Seq 0 NumP 1, lnk_tx ready in 5%% of cycles", what));
      first = random_bytes(1024);
      second = random_bytes(1024);
      send_packer(26, first);
      wait_packer_idle();
      wait_core(100);
      link_stall_percent = 95;
      host_ack(26, 0, 1);

      // Wait for the DP's words at lnk_tx
      waited = 0;
      while (!(link_tx_open && link_tx_packet.size() >= words_before[variant] && link_tx_packet[0][4:0] == TYPE_DP) &&
             waited < 20000) begin
        @(posedge clk_link);
        waited++;
      end
      check_count++;
      if (waited >= 20000) begin
        fail($sformatf("%s: %0d words of the DP for ACK Seq 0 NumP 1 were not taken at lnk_tx within 20000 link cycles",
                       what, words_before[variant]));
        link_stall_percent = 0;
        forget_endpoint(26);
        continue;
      end
      wait_link(cycles_after[variant]);

      phase($sformatf("%s: EP_CFG_LO[26] 23F41000h then 23F41001h, %0d link cycles after DP word %0d was taken, then P1",
                      what, cycles_after[variant], words_before[variant]));
      reg_write(REG_EP_CFG + 12'd208, 32'h23F4_1000);
      reg_write(REG_EP_CFG + 12'd208, 32'h23F4_1001);
      send_packer(26, second);
      wait_packer_idle();
      wait_core(20);
      link_stall_percent = 0;
      waited = 0;
      while (waited < 200) begin
        @(posedge clk_link);
        waited = lnk_tx_valid ? 0 : waited + 1;
      end

      phase($sformatf("%s: ITP, ACK Seq 1 NumP 1", what));
      send_itp();
      host_ack(26, 1, 1);
      wait_host_idle();
      waited = 0;
      while (waited < 300) begin
        @(posedge clk_link);
        waited = lnk_tx_valid ? 0 : waited + 1;
      end
      reg_read(REG_RING_PTR + 12'd104, pointers);

      // Judge what endpoint 26 sent
      check_count++;
      if (model.captured.size() != 2)
        fail($sformatf("%s: endpoint 26 sent %0d packets for ACK Seq 0 NumP 1 and ACK Seq 1 NumP 1, expected 2 DPs",
                       what, model.captured.size()));
      foreach (model.captured[packet]) begin
        if (packet > 1) break;
        if (model.captured[packet] == make_dp(DEVICE, 1'b1, 4'd10, 5'(packet), 1'b1, packet == 0 ? first : second)) continue;
        payload = words_to_bytes(model.captured[packet], 4, int'(model.captured[packet][1][31:16]));
        if (packet == 0)
          fail($sformatf("%s: the DP sent for ACK Seq 0 NumP 1 is %s and carries %s, expected P0 whole as stored", what,
                         describe(model.captured[packet]), payload_mix(payload, first, second)));
        else
          fail($sformatf("%s: the DP sent for ACK Seq 1 NumP 1 is %s, expected P1 whole, Seq 1 with LPF", what,
                         describe(model.captured[packet])));
      end
      check_count++;
      if (ring_words_held(pointers, 512) != 0)
        fail($sformatf("%s: RING_PTR[26] reads %08h once both DPs have been sent, expected an empty ring", what, pointers));
      forget_endpoint(26);
    end
    model.capture_endpoint = -1;
  endtask

  // Isochronous OUT endpoint 10 disabled and enabled again while its burst leaves
  task automatic test_clear_egress_whole();
    int beats_before[3] = '{1, 32, 64};
    byte_queue_t first;
    byte_queue_t second;
    logic [31:0] pointers;
    longint beats;
    string what;
    packer_out_capture = 10;
    foreach (beats_before[variant]) begin
      if (variant == 0) setup_device();
      else fresh_engine();
      reg_write(REG_EP_CFG + 12'd84, 32'h0);
      reg_write(REG_EP_CFG + 12'd80, 32'h23F8_1001);
      reg_write(REG_SLOT_CFG, 32'h0000_0015);
      model.events_unjudged = 1;
      what = $sformatf("2b/%0d", variant + 1);
      packer_out_captured.delete();
      send_itp();

      phase($sformatf("%s: DP P0 of 1,024 bytes to endpoint 10, pk_out ready in 5%% of cycles", what));
      first = random_bytes(1024);
      second = random_bytes(1024);
      packer_stall_percent = 95;
      beats = packer_out_beats;
      host_out(10, 0, first);
      wait_out_beats(beats + beats_before[variant]);
      check_count++;
      if (packer_out_beats < beats + beats_before[variant]) begin
        fail($sformatf("%s: %0d beats of P0 did not leave at pk_out within 8000 core cycles", what, beats_before[variant]));
        packer_stall_percent = 0;
        forget_endpoint(10);
        continue;
      end

      phase($sformatf("%s: EP_CFG_LO[10] 23F81000h then 23F81001h once beat %0d of P0 has been taken, then DP P1 with Seq 1",
                      what, beats_before[variant]));
      reg_write(REG_EP_CFG + 12'd80, 32'h23F8_1000);
      reg_write(REG_EP_CFG + 12'd80, 32'h23F8_1001);
      host_out(10, 1, second);
      wait_host_idle();
      wait_link(100);
      packer_stall_percent = 0;
      wait_pk_out_quiet(200, 8000);

      phase($sformatf("%s: ITP for the next burst", what));
      send_itp();
      wait_pk_out_quiet(300, 4000);
      reg_read(REG_RING_PTR + 12'd40, pointers);

      // Judge what endpoint 10 delivered
      check_count++;
      if (packer_out_captured.size() != 2)
        fail($sformatf("%s: endpoint 10 delivered %0d packets at pk_out, expected P0 and P1", what, packer_out_captured.size()));
      if (packer_out_captured.size() > 0 && packer_out_captured[0] != first)
        fail($sformatf("%s: the first packet at pk_out has %s, expected P0 whole as kept", what,
                       payload_mix(packer_out_captured[0], first, second)));
      if (packer_out_captured.size() > 1 && packer_out_captured[1] != second)
        fail($sformatf("%s: the second packet at pk_out has %0d bytes and is not P1 whole", what,
                       packer_out_captured[1].size()));
      check_count++;
      if (ring_words_held(pointers, 512) != 0)
        fail($sformatf("%s: RING_PTR[10] reads %08h once both packets have left, expected an empty ring", what, pointers));
      packer_out_captured.delete();
      forget_endpoint(10);
    end
    packer_out_capture = -1;
  endtask

  // Disable while a packet leaves: events, interrupt IN and RING_PTR

  function automatic logic [31:0] event_word(logic [7:0] code, int endpoint, logic [15:0] info);
    return {info, 3'b000, 5'(endpoint), code};
  endfunction

  function automatic string captured_list();
    string text;
    if (model.captured.size() == 0) return "nothing";
    text = "";
    foreach (model.captured[index]) text = {text, index > 0 ? ", " : "", describe(model.captured[index])};
    return text;
  endfunction

  task automatic wait_lnk_tx_quiet(int quiet_cycles, int limit = 20000);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < quiet_cycles && waited < limit) begin
      @(posedge clk_link);
      waited++;
      quiet = lnk_tx_valid ? 0 : quiet + 1;
    end
    if (quiet < quiet_cycles) fail($sformatf("lnk_tx was not idle for %0d link cycles within %0d", quiet_cycles, limit));
  endtask

  task automatic wait_dp_taken(int words, output bit taken);
    int waited;
    waited = 0;
    while (!(link_tx_open && link_tx_packet.size() >= words && link_tx_packet[0][4:0] == TYPE_DP) && waited < 20000) begin
      @(posedge clk_link);
      waited++;
    end
    taken = waited < 20000;
    check_count++;
    if (!taken) fail($sformatf("%0d words of a DP were not taken at lnk_tx within 20000 link cycles", words));
  endtask

  // Isochronous IN endpoint 26 with completion events
  task automatic clear_whole_transmit_events();
    byte_queue_t first;
    byte_queue_t second;
    byte_queue_t payload;
    logic [31:0] expected[$];
    bit taken;
    reg_write(REG_EP_CFG + 12'd212, 32'h0);
    reg_write(REG_EP_CFG + 12'd208, 32'h23F4_1001);
    reg_write(REG_SLOT_CFG, 32'h0000_0035);
    model.capture_endpoint = 26;
    model.events_unjudged = 1;
    send_itp();

    phase("transmit events: P0 of 1,024 bytes to endpoint 26, ACK Seq 0 NumP 1, lnk_tx ready in 5% of cycles");
    first = random_bytes(1024);
    second = random_bytes(1024);
    send_packer(26, first);
    wait_packer_idle();
    wait_core(100);
    link_stall_percent = 95;
    host_ack(26, 0, 1);
    wait_dp_taken(1, taken);
    if (!taken) begin
      link_stall_percent = 0;
      forget_endpoint(26);
      return;
    end

    phase("transmit events: EP_CFG_LO[26] 23F41000h then 23F41001h after DP word 1");
    reg_write(REG_EP_CFG + 12'd208, 32'h23F4_1000);
    reg_write(REG_EP_CFG + 12'd208, 32'h23F4_1001);
    link_stall_percent = 0;
    wait_lnk_tx_quiet(200);
    expect_event_words("transmit events: once P0 has left", expected);

    phase("transmit events: P1 of 1,024 bytes, ITP, ACK Seq 1 NumP 1");
    send_packer(26, second);
    wait_packer_idle();
    wait_core(100);
    send_itp();
    host_ack(26, 1, 1);
    wait_host_idle();
    wait_lnk_tx_quiet(300);
    expected.push_back(event_word(EV_IN_DONE, 26, 16'h0021));
    expect_event_words("transmit events: once P1 has left", expected);

    // Judge what endpoint 26 sent
    check_count++;
    if (model.captured.size() != 2)
      fail($sformatf("transmit events: endpoint 26 sent %s, expected P0 and P1", captured_list()));
    foreach (model.captured[packet]) begin
      if (packet > 1) break;
      if (model.captured[packet] == make_dp(DEVICE, 1'b1, 4'd10, 5'(packet), 1'b1, packet == 0 ? first : second)) continue;
      payload = words_to_bytes(model.captured[packet], 4, int'(model.captured[packet][1][31:16]));
      fail($sformatf("transmit events: DP %0d of endpoint 26 is %s and carries %s, expected P%0d whole, Seq %0d with LPF",
                     packet, describe(model.captured[packet]),
                     payload_mix(payload, packet == 0 ? first : second, packet == 0 ? second : first), packet, packet));
    end
    forget_endpoint(26);
  endtask

  // Isochronous OUT endpoint 10 with completion events
  task automatic clear_whole_egress_events();
    byte_queue_t first;
    byte_queue_t second;
    logic [31:0] expected[$];
    longint beats;
    reg_write(REG_EP_CFG + 12'd84, 32'h0);
    reg_write(REG_EP_CFG + 12'd80, 32'h23F8_1001);
    reg_write(REG_SLOT_CFG, 32'h0000_0015);
    packer_out_capture = 10;
    packer_out_captured.delete();
    model.events_unjudged = 1;
    send_itp();

    phase("egress events: DP P0 of 1,024 bytes to endpoint 10, pk_out ready in 5% of cycles");
    first = random_bytes(1024);
    second = random_bytes(1024);
    packer_stall_percent = 95;
    beats = packer_out_beats;
    host_out(10, 0, first);
    wait_out_beats(beats + 1);
    check_count++;
    if (packer_out_beats < beats + 1) begin
      fail("egress events: no beat of P0 left at pk_out within 8000 core cycles");
      packer_stall_percent = 0;
      packer_out_capture = -1;
      forget_endpoint(10);
      return;
    end

    phase("egress events: EP_CFG_LO[10] 23F81000h then 23F81001h after beat 1 of P0");
    reg_write(REG_EP_CFG + 12'd80, 32'h23F8_1000);
    reg_write(REG_EP_CFG + 12'd80, 32'h23F8_1001);
    packer_stall_percent = 0;
    wait_pk_out_quiet(200, 8000);

    // P0's EV_OUT_DONE comes from its reception, before the disable
    expected.push_back(event_word(EV_OUT_DONE, 10, 16'h0400));
    expect_event_words("egress events: once P0 has left", expected);

    phase("egress events: DP P1 with Seq 1, ITP");
    host_out(10, 1, second);
    wait_host_idle();
    wait_link(100);
    send_itp();
    wait_pk_out_quiet(300, 4000);
    expected.delete();
    expected.push_back(event_word(EV_OUT_DONE, 10, 16'h0C00));
    expect_event_words("egress events: once P1 has left", expected);

    // Judge what endpoint 10 delivered
    check_count++;
    if (packer_out_captured.size() != 2)
      fail($sformatf("egress events: endpoint 10 delivered %0d packets at pk_out, expected P0 and P1", packer_out_captured.size()));
    if (packer_out_captured.size() > 0 && packer_out_captured[0] != first)
      fail($sformatf("egress events: the first packet at pk_out has %s, expected P0 whole",
                     payload_mix(packer_out_captured[0], first, second)));
    if (packer_out_captured.size() > 1 && packer_out_captured[1] != second)
      fail($sformatf("egress events: the second packet at pk_out has %0d bytes and is not P1 whole", packer_out_captured[1].size()));
    packer_out_capture = -1;
    packer_out_captured.delete();
    forget_endpoint(10);
  endtask

  // Interrupt IN endpoint 27 disabled inside a burst of four
  task automatic clear_whole_interrupt();
    int lengths[3] = '{1024, 200, 9};
    byte_queue_t old_packets[$];
    byte_queue_t new_packets[$];
    byte_queue_t payload;
    logic [31:0] setting;
    logic [31:0] pointers;
    logic [31:0] expected[$];
    int index;
    bit taken;
    setting = context_word(1, 1, 1024, 1024, 1024, 1);
    reg_write(REG_EP_CFG + 12'd220, 32'h0);
    reg_write(REG_EP_CFG + 12'd216, setting);
    configure_slot(0, 27, 0, 3, 0);
    model.capture_endpoint = 27;
    model.events_unjudged = 1;
    send_itp();

    phase("interrupt: four packets of 1,024 bytes to endpoint 27, ACK Seq 0 NumP 4, lnk_tx ready in 5% of cycles");
    for (int packet = 0; packet < 4; packet++) begin
      old_packets.push_back(random_bytes(1024));
      send_packer(27, old_packets[packet]);
    end
    wait_packer_idle();
    wait_core(100);
    link_stall_percent = 95;
    host_ack(27, 0, 4);
    wait_dp_taken(2, taken);
    if (!taken) begin
      link_stall_percent = 0;
      forget_endpoint(27);
      return;
    end

    phase("interrupt: EP_CFG_LO[27] enable 0 then 1 after DP word 2");
    reg_write(REG_EP_CFG + 12'd216, setting & ~32'h1);
    reg_write(REG_EP_CFG + 12'd216, setting);
    link_stall_percent = 0;
    wait_lnk_tx_quiet(300);
    reg_read(REG_RING_PTR + 12'd108, pointers);

    // Only the DP in flight may leave, whole, as Seq 0 without EOB
    check_count++;
    foreach (model.captured[packet]) begin
      if (model.captured[packet][0][4:0] != TYPE_DP || packet == 0) continue;
      payload = words_to_bytes(model.captured[packet], 4, int'(model.captured[packet][1][31:16]));
      index = packet_index(old_packets, payload);
      if (index >= 0)
        fail($sformatf("interrupt: endpoint 27 sent old packet %0d (%s) after the DP in flight at the disable", index,
                       describe(model.captured[packet])));
    end
    if (model.captured.size() != 1) begin
      fail($sformatf("interrupt: endpoint 27 sent %s across the disable, expected only the DP in flight", captured_list()));
    end else if (model.captured[0] != make_dp(DEVICE, 1'b1, 4'd11, 5'd0, 1'b0, old_packets[0])) begin
      payload = words_to_bytes(model.captured[0], 4, int'(model.captured[0][1][31:16]));
      fail($sformatf("interrupt: the DP in flight is %s and carries %s, expected packet 0 whole, Seq 0 without EOB",
                     describe(model.captured[0]), payload_mix(payload, old_packets[0], old_packets[1])));
    end
    check_count++;
    if (ring_words_held(pointers, 1024) != 0)
      fail($sformatf("interrupt: RING_PTR[27] reads %08h once the DP in flight has left, expected an empty ring", pointers));
    expect_event_words("interrupt: once the DP in flight has left", expected);

    // Write the slot again to restart the sequence numbers at 0, because the disable leaves them undefined
    phase("interrupt: SLOT_CFG[0] written again, packets of 1,024, 200 and 9 bytes, ACK Seq 0 NumP 3");
    configure_slot(0, 27, 0, 3, 0);
    model.captured.delete();
    foreach (lengths[packet]) begin
      new_packets.push_back(random_bytes(lengths[packet]));
      send_packer(27, new_packets[packet]);
    end
    wait_packer_idle();
    wait_core(100);
    host_ack(27, 0, 3);
    wait_interrupt_packets(27, 3, 8000);
    wait_lnk_tx_quiet(200);
    check_count++;
    if (model.captured.size() != 3)
      fail($sformatf("interrupt: endpoint 27 sent %s for ACK Seq 0 NumP 3, expected the three new packets", captured_list()));
    foreach (model.captured[packet]) begin
      if (packet > 2) break;
      if (model.captured[packet] == make_dp(DEVICE, 1'b1, 4'd11, 5'(packet), packet == 2, new_packets[packet])) continue;
      payload = words_to_bytes(model.captured[packet], 4, int'(model.captured[packet][1][31:16]));
      index = packet_index(old_packets, payload);
      fail($sformatf("interrupt: DP %0d for ACK Seq 0 NumP 3 is %s%s, expected the new packet of %0d bytes whole, Seq %0d%s",
                     packet, describe(model.captured[packet]), index >= 0 ? $sformatf(" with old packet %0d", index) : "",
                     lengths[packet], packet, packet == 2 ? " with EOB" : ""));
    end

    phase("interrupt: ACK Seq 3 NumP 0 acknowledges the three");
    host_ack(27, 3, 0);
    wait_host_idle();
    wait_link(200);
    reg_read(REG_RING_PTR + 12'd108, pointers);
    check_count++;
    if (ring_words_held(pointers, 1024) != 0)
      fail($sformatf("interrupt: RING_PTR[27] reads %08h once the three new packets are acknowledged, expected an empty ring",
                     pointers));
    expected.push_back(event_word(EV_IN_DONE, 27, 16'h0062));
    expect_event_words("interrupt: once the new packets are acknowledged", expected);
    forget_endpoint(27);
  endtask

  // RING_PTR of isochronous IN endpoint 26 while its DP still leaves
  task automatic clear_whole_ring_pointers();
    byte_queue_t first;
    logic [31:0] pointers;
    int taken_words;
    int least;
    int held;
    bit taken;
    reg_write(REG_EP_CFG + 12'd212, 32'h0);
    reg_write(REG_EP_CFG + 12'd208, 32'h23F4_1001);
    reg_write(REG_SLOT_CFG, 32'h0000_0035);
    model.capture_endpoint = 26;
    model.events_unjudged = 1;
    send_itp();

    phase("ring pointers: P0 of 1,024 bytes to endpoint 26, ACK Seq 0 NumP 1, lnk_tx ready in 5% of cycles");
    first = random_bytes(1024);
    send_packer(26, first);
    wait_packer_idle();
    wait_core(100);
    link_stall_percent = 95;
    host_ack(26, 0, 1);
    wait_dp_taken(1, taken);
    if (!taken) begin
      link_stall_percent = 0;
      forget_endpoint(26);
      return;
    end

    phase("ring pointers: EP_CFG_LO[26] enable 0 then 1 after DP word 1, RING_PTR[26] read at once");
    reg_write(REG_EP_CFG + 12'd208, 32'h23F4_1000);
    reg_write(REG_EP_CFG + 12'd208, 32'h23F4_1001);
    reg_read(REG_RING_PTR + 12'd104, pointers);
    taken_words = link_tx_open ? link_tx_packet.size() : 261;

    // The transmit side reads only against free TX FIFO space (64 words, and one more in the port register), so
    // at most taken_words - 4 + 66 payload words of the DP (two a ring word) have left the ring
    least = 128 - (taken_words + 63) / 2;
    if (least < 0) least = 0;
    held = ring_words_held(pointers, 512);
    phase($sformatf("ring pointers: RING_PTR[26] %08h, %0d words held, %0d DP words taken at lnk_tx", pointers, held,
                    taken_words));
    check_count++;
    if (held < least || held > 129)
      fail($sformatf("ring pointers: RING_PTR[26] reads %08h (%0d words) with %0d DP words taken at lnk_tx, expected %0d to 129 words",
                     pointers, held, taken_words, least));

    link_stall_percent = 0;
    wait_lnk_tx_quiet(200);
    reg_read(REG_RING_PTR + 12'd104, pointers);
    check_count++;
    if (ring_words_held(pointers, 512) != 0)
      fail($sformatf("ring pointers: RING_PTR[26] reads %08h once the DP has left, expected an empty ring", pointers));
    if (model.captured.size() != 1 || model.captured[0] != make_dp(DEVICE, 1'b1, 4'd10, 5'd0, 1'b1, first))
      fail($sformatf("ring pointers: endpoint 26 sent %s, expected P0 whole, Seq 0 with LPF", captured_list()));
    forget_endpoint(26);
  endtask

  task automatic test_clear_whole_more();
    setup_device();
    clear_whole_transmit_events();
    fresh_engine();
    clear_whole_egress_events();
    fresh_engine();
    clear_whole_interrupt();
    fresh_engine();
    clear_whole_ring_pointers();
    model.capture_endpoint = -1;
  endtask

  // New rings after a disable that met a leaving packet

  task automatic expect_ring_ptr(string what, int endpoint, logic [31:0] expected);
    logic [31:0] pointers;
    reg_read(REG_RING_PTR + 12'(4 * endpoint), pointers);
    check_count++;
    if (pointers != expected) fail($sformatf("%s: RING_PTR[%0d] reads %08h, expected %08h", what, endpoint, pointers, expected));
  endtask

  // A held ring of 129 words: the write offset stays at P0's end and the release offset at or before it
  task automatic expect_ring_held(string what, int endpoint);
    logic [31:0] pointers;
    reg_read(REG_RING_PTR + 12'(4 * endpoint), pointers);
    check_count++;
    if (pointers[12:0] != 13'd129 || pointers[28:16] > 13'd129 || (pointers & 32'hE000_E000) != 0)
      fail($sformatf("%s: RING_PTR[%0d] reads %08h, expected write offset 081h and the release offset at most 081h",
                     what, endpoint, pointers));
  endtask

  task automatic wait_slot_unreserved(string what, int slot, output int reads);
    logic [31:0] status;
    reads = 0;
    do begin
      reg_read(REG_SLOT_STAT + 12'(4 * slot), status);
      reads++;
    end while (status[9:5] != 0 && reads < 40);
    check_count++;
    if (status[9:5] != 0)
      fail($sformatf("%s: SLOT_STAT[%0d] still reads %08h (%0d packets reserved) after %0d reads", what, slot, status,
                     status[9:5], reads));
  endtask

  function automatic int dp_words_taken();
    return link_tx_open ? link_tx_packet.size() : 0;
  endfunction

  // Isochronous IN endpoint 26 moves to a ring of 128 words at word 0, below the ring of endpoint 27, while its
  // DP of 1,024 bytes leaves. Way 4 gives the held ring its own base and size again.
  task automatic clear_new_ring_transmit(int way);
    byte_queue_t first;
    byte_queue_t fresh[$];
    byte_queue_t neighbour[$];
    byte_queue_t payload;
    word_queue_t expected;
    logic [31:0] setting;
    logic [31:0] pointers;
    logic [31:0] neighbour_pointers;
    string what;
    string setting_text;
    string release_text;
    string flag_text;
    int start;
    int fresh_words;
    int neighbour_words;
    int reads;
    int errors;
    int seen;
    int index;
    bit leaving;
    bit taken;
    what = $sformatf("a%0d", way);
    setting = 32'h20E0_0401;
    setting_text = "20E00401h";
    if (way == 4) begin
      setting = 32'h23F4_1001;
      setting_text = "23F41001h";
    end
    start = way == 4 ? 129 : 0;
    fresh_words = 0;
    neighbour_words = 0;

    phase($sformatf("%s: EP_CFG_LO[26] 23F41001h, EP_CFG_LO[27] 20E10401h with three packets of 150 to 256 bytes, SLOT_CFG[0] 00000035h",
                    what));
    reg_write(REG_EP_CFG + 12'd212, 32'h0);
    reg_write(REG_EP_CFG + 12'd208, 32'h23F4_1001);
    reg_write(REG_EP_CFG + 12'd220, 32'h0);
    reg_write(REG_EP_CFG + 12'd216, 32'h20E1_0401);
    model.capture_endpoint = 26;
    model.events_unjudged = 1;
    for (int packet = 0; packet < 3; packet++) begin
      neighbour.push_back(random_bytes($urandom_range(256, 150)));
      neighbour_words += model.packet_ring_words(neighbour[packet].size());
      send_packer(27, neighbour[packet]);
    end
    wait_packer_idle();
    reg_write(REG_SLOT_CFG, 32'h0000_0035);
    send_itp();

    phase($sformatf("%s: P0 of 1,024 bytes to endpoint 26, ACK Seq 0 NumP 1, lnk_tx ready in 5%% of cycles", what));
    first = random_bytes(1024);
    send_packer(26, first);
    wait_packer_idle();
    wait_core(100);
    link_stall_percent = 95;
    host_ack(26, 0, 1);
    wait_dp_taken(1, taken);
    if (!taken) begin
      link_stall_percent = 0;
      forget_endpoint(26);
      return;
    end
    reg_write(REG_EP_CFG + 12'd208, 32'h23F4_1000);

    // Way to the new context
    case (way)
      1: phase($sformatf("%s: EP_CFG_LO[26] 23F41000h after DP word 1, then 20E00401h and SLOT_CFG[0] 00003C35h at once", what));
      2: begin
        phase($sformatf("%s: EP_CFG_LO[26] 23F41000h after DP word 1, SLOT_CFG[0] 00000034h, SLOT_STAT[0], EP_CFG_LO[26] 23F41000h",
                        what));
        reg_write(REG_SLOT_CFG, 32'h0000_0034);
        wait_slot_unreserved(what, 0, reads);
        reg_write(REG_EP_CFG + 12'd208, 32'h23F4_1000);
        expect_ring_held($sformatf("%s: EP_CFG_LO[26] 23F41000h written again with P0 still leaving", what), 26);
        phase($sformatf("%s: SLOT_STAT[0] showed no packet reserved at read %0d, %0d DP words taken; EP_CFG_LO[26] 20E00401h, SLOT_CFG[0] 00003C35h",
                        what, reads, dp_words_taken()));
      end
      3: begin
        phase($sformatf("%s: EP_CFG_LO[26] 23F41000h after DP word 1, lnk_tx ready held high until P0 has left", what));
        link_stall_percent = 0;
        wait_lnk_tx_quiet(200);
        reg_write(REG_SLOT_CFG, 32'h0000_0034);
        wait_slot_unreserved(what, 0, reads);
        expect_ring_ptr($sformatf("%s: once P0 has left", what), 26, 32'h0081_0081);
        phase($sformatf("%s: SLOT_CFG[0] 00000034h, no packet reserved at SLOT_STAT[0] read %0d; EP_CFG_LO[26] 20E00401h, SLOT_CFG[0] 00003C35h",
                        what, reads));
      end
      default: phase($sformatf("%s: EP_CFG_LO[26] 23F41000h after DP word 1, then 23F41001h and SLOT_CFG[0] 00003C35h at once", what));
    endcase
    reg_write(REG_EP_CFG + 12'd208, setting);
    leaving = model.captured.size() == 0;
    if (way != 4) expect_ring_ptr($sformatf("%s: EP_CFG_LO[26] %s just written", what, setting_text), 26, 32'h0);
    reg_write(REG_SLOT_CFG, 32'h0000_3C35);
    check_count++;
    if (way != 3 && !leaving)
      fail($sformatf("%s: P0 had left lnk_tx before EP_CFG_LO[26] %s, so the write did not meet a leaving DP", what, setting_text));

    phase($sformatf("%s: three packets of 200 to 256 bytes to endpoint 26, %0d DP words of P0 taken", what, dp_words_taken()));
    for (int packet = 0; packet < 3; packet++) begin
      fresh.push_back(random_bytes($urandom_range(256, 200)));
      fresh_words += model.packet_ring_words(fresh[packet].size());
      send_packer(26, fresh[packet]);
    end
    wait_packer_idle();
    wait_core(20);
    reg_read(REG_RING_PTR + 12'd104, pointers);
    release_text = "000h";
    if (way == 4) release_text = "at most 081h";
    check_count++;
    if (pointers[12:0] != 13'(start + fresh_words) || (pointers & 32'hE000_E000) != 0 ||
        (way == 4 ? pointers[28:16] > 13'd129 : pointers[28:16] != 0))
      fail($sformatf("%s: RING_PTR[26] reads %08h once the three packets are written, expected write offset %03h and release offset %s",
                     what, pointers, start + fresh_words, release_text));
    link_stall_percent = 0;
    wait_lnk_tx_quiet(200);

    // The slot write restarts endpoint 26 at sequence 0, so the host asks from Seq 0
    phase($sformatf("%s: SLOT_CFG[1] 00003C37h, ITP, ACK Seq 0 NumP 3 to endpoints 27 and 26", what));
    seen = data_packets_seen[27];
    errors = error_count;
    reg_write(REG_SLOT_CFG + 12'd4, 32'h0000_3C37);
    send_itp();
    host_ack(27, 0, 3);
    host_ack(26, 0, 3);
    wait_host_idle();
    wait_lnk_tx_quiet(300);
    errors = error_count - errors;
    reg_read(REG_RING_PTR + 12'd104, pointers);
    reg_read(REG_RING_PTR + 12'd108, neighbour_pointers);

    // Judge what endpoints 26 and 27 sent
    check_count++;
    if (model.captured.size() != 4)
      fail($sformatf("%s: endpoint 26 sent %s, expected P0 and the three new packets", what, captured_list()));
    foreach (model.captured[packet]) begin
      if (packet > 3) break;
      if (packet == 0) expected = make_dp(DEVICE, 1'b1, 4'd10, 5'd0, 1'b1, first);
      else expected = make_dp(DEVICE, 1'b1, 4'd10, 5'(packet - 1), packet == 3, fresh[packet - 1]);
      if (model.captured[packet] == expected) continue;
      payload = words_to_bytes(model.captured[packet], 4, int'(model.captured[packet][1][31:16]));
      if (packet == 0) begin
        fail($sformatf("%s: the DP in flight at the disable is %s and carries %s, expected P0 whole, Seq 0 with LPF", what,
                       describe(model.captured[packet]), payload_mix(payload, first, fresh[0])));
      end else begin
        index = packet_index(neighbour, payload);
        flag_text = "";
        if (packet == 3) flag_text = " with LPF";
        fail($sformatf("%s: DP %0d of endpoint 26 is %s%s%s, expected new packet %0d of %0d bytes whole, Seq %0d%s", what, packet,
                       describe(model.captured[packet]), index >= 0 ? $sformatf(" with packet %0d of endpoint 27", index) : "",
                       model.first_difference(expected, model.captured[packet]), packet - 1, fresh[packet - 1].size(),
                       packet - 1, flag_text));
      end
    end
    check_count++;
    if (data_packets_seen[27] - seen != 3 || errors != 0)
      fail($sformatf("%s: endpoint 27 sent %0d DPs for ACK Seq 0 NumP 3 with %0d errors above, expected its three packets as written",
                     what, data_packets_seen[27] - seen, errors));
    check_count++;
    if (pointers != ring_pointer(start + fresh_words, way == 4 ? 512 : 128))
      fail($sformatf("%s: RING_PTR[26] reads %08h once every packet has been sent, expected %08h", what, pointers,
                     ring_pointer(start + fresh_words, way == 4 ? 512 : 128)));
    if (neighbour_pointers != ring_pointer(neighbour_words, 128))
      fail($sformatf("%s: RING_PTR[27] reads %08h once its packets have been sent, expected %08h", what, neighbour_pointers,
                     ring_pointer(neighbour_words, 128)));
    forget_endpoint(26);
  endtask

  // Isochronous OUT endpoint 10 moves to a ring of 128 words at word 0, below the ring of endpoint 11, while its
  // packet of 1,024 bytes leaves to the packer
  task automatic clear_new_ring_egress(int way);
    byte_queue_t first;
    byte_queue_t fresh[$];
    byte_queue_t neighbour[$];
    logic [31:0] pointers;
    logic [31:0] neighbour_pointers;
    logic [31:0] status;
    logic [31:0] status_after;
    longint beats;
    string what;
    int fresh_words;
    int neighbour_words;
    int boundary;
    int sequence_number;
    int reads;
    int errors;
    int delivered;
    int index;
    bit leaving;
    bit on_boundary;
    what = $sformatf("b%0d", way);
    fresh_words = 0;
    neighbour_words = 0;

    phase($sformatf("%s: EP_CFG_LO[10] 23F81001h, EP_CFG_LO[11] 20E10401h with three DPs of 150 to 256 bytes, SLOT_CFG[0] 00000015h",
                    what));
    reg_write(REG_EP_CFG + 12'd84, 32'h0);
    reg_write(REG_EP_CFG + 12'd80, 32'h23F8_1001);
    reg_write(REG_EP_CFG + 12'd92, 32'h0);
    reg_write(REG_EP_CFG + 12'd88, 32'h20E1_0401);
    packer_out_capture = 10;
    packer_out_captured.delete();
    model.events_unjudged = 1;
    for (int packet = 0; packet < 3; packet++) begin
      neighbour.push_back(random_bytes($urandom_range(256, 150)));
      neighbour_words += model.packet_ring_words(neighbour[packet].size());
      host_out(11, packet, neighbour[packet]);
    end
    wait_host_idle();
    wait_link(100);
    reg_write(REG_SLOT_CFG, 32'h0000_0015);
    send_itp();

    phase($sformatf("%s: DP P0 of 1,024 bytes to endpoint 10, pk_out ready in 5%% of cycles", what));
    first = random_bytes(1024);
    packer_stall_percent = 95;
    beats = packer_out_beats;
    host_out(10, 0, first);
    wait_out_beats(beats + 1);
    check_count++;
    if (packer_out_beats < beats + 1) begin
      fail($sformatf("%s: no beat of P0 left at pk_out within 8000 core cycles", what));
      packer_stall_percent = 0;
      packer_out_capture = -1;
      forget_endpoint(10);
      return;
    end
    reg_write(REG_EP_CFG + 12'd80, 32'h23F8_1000);

    // Way to the new context
    case (way)
      1: phase($sformatf("%s: EP_CFG_LO[10] 23F81000h after beat 1 of P0, then 20E00401h and SLOT_CFG[0] 00003C15h at once", what));
      2: begin
        phase($sformatf("%s: EP_CFG_LO[10] 23F81000h after beat 1 of P0, SLOT_CFG[0] 00000014h, SLOT_STAT[0], EP_CFG_LO[10] 23F81000h",
                        what));
        reg_write(REG_SLOT_CFG, 32'h0000_0014);
        wait_slot_unreserved(what, 0, reads);
        reg_write(REG_EP_CFG + 12'd80, 32'h23F8_1000);
        expect_ring_held($sformatf("%s: EP_CFG_LO[10] 23F81000h written again with P0 still leaving", what), 10);
        phase($sformatf("%s: SLOT_STAT[0] showed no packet reserved at read %0d, %0d beats of P0 taken; EP_CFG_LO[10] 20E00401h, SLOT_CFG[0] 00003C15h",
                        what, reads, packer_out_beats - beats));
      end
      default: begin
        phase($sformatf("%s: EP_CFG_LO[10] 23F81000h after beat 1 of P0, pk_out ready held high until P0 has left", what));
        packer_stall_percent = 0;
        wait_pk_out_quiet(200, 8000);
        reg_write(REG_SLOT_CFG, 32'h0000_0014);
        wait_slot_unreserved(what, 0, reads);
        expect_ring_ptr($sformatf("%s: once P0 has left", what), 10, 32'h0081_0081);
        phase($sformatf("%s: SLOT_CFG[0] 00000014h, no packet reserved at SLOT_STAT[0] read %0d; EP_CFG_LO[10] 20E00401h, SLOT_CFG[0] 00003C15h",
                        what, reads));
      end
    endcase
    reg_write(REG_EP_CFG + 12'd80, 32'h20E0_0401);
    leaving = packer_out_captured.size() == 0;
    expect_ring_ptr($sformatf("%s: EP_CFG_LO[10] 20E00401h just written", what), 10, 32'h0);
    reg_write(REG_SLOT_CFG, 32'h0000_3C15);
    check_count++;
    if (way != 3 && !leaving)
      fail($sformatf("%s: P0 had left pk_out before EP_CFG_LO[10] 20E00401h, so the write did not meet a leaving packet", what));

    // Isochronous OUT does not check the number, but the host follows EP_STAT all the same
    reg_read(REG_EP_STAT + 12'd40, status);
    sequence_number = int'(status[4:0]);
    phase($sformatf("%s: three DPs of 200 to 256 bytes to endpoint 10 from Seq %0d (EP_STAT[10] %08h), %0d beats of P0 taken",
                    what, sequence_number, status, packer_out_beats - beats));
    for (int packet = 0; packet < 3; packet++) begin
      fresh.push_back(random_bytes($urandom_range(256, 200)));
      fresh_words += model.packet_ring_words(fresh[packet].size());
      host_out(10, (sequence_number + packet) % 32, fresh[packet]);
    end
    wait_host_idle();
    wait_link(100);
    reg_read(REG_RING_PTR + 12'd40, pointers);
    reg_read(REG_EP_STAT + 12'd40, status_after);
    check_count++;
    if (status_after[31:20] != status[31:20] || status_after[19:8] != 12'(status[19:8] + 3))
      fail($sformatf("%s: EP_STAT[10] reads %08h after the three DPs and read %08h before, expected 3 more kept and none more discarded",
                     what, status_after, status));

    // Packets may already leave, so the release offset may sit at the end of any of them
    on_boundary = 0;
    boundary = 0;
    for (int packet = 0; packet <= 3; packet++) begin
      if (pointers[28:16] == 13'(boundary)) on_boundary = 1;
      if (packet < 3) boundary += model.packet_ring_words(fresh[packet].size());
    end
    check_count++;
    if (pointers[12:0] != 13'(fresh_words) || !on_boundary || (pointers & 32'hE000_E000) != 0)
      fail($sformatf("%s: RING_PTR[10] reads %08h once the three DPs are kept, expected write offset %03h and the release offset at a packet's end from 000h",
                     what, pointers, fresh_words));
    packer_stall_percent = 0;
    wait_pk_out_quiet(200, 8000);

    phase($sformatf("%s: SLOT_CFG[1] 00003C17h, ITP", what));
    errors = error_count;
    delivered = packer_out_packets[11];
    reg_write(REG_SLOT_CFG + 12'd4, 32'h0000_3C17);
    send_itp();
    wait_pk_out_quiet(300, 4000);
    errors = error_count - errors;
    reg_read(REG_RING_PTR + 12'd40, pointers);
    reg_read(REG_RING_PTR + 12'd44, neighbour_pointers);

    // Judge what endpoints 10 and 11 delivered
    check_count++;
    if (packer_out_captured.size() != 4)
      fail($sformatf("%s: endpoint 10 gave %0d packets at pk_out, expected P0 and the three new DPs", what, packer_out_captured.size()));
    if (packer_out_captured.size() > 0 && packer_out_captured[0] != first)
      fail($sformatf("%s: the first packet of endpoint 10 at pk_out has %s, expected P0 whole", what,
                     payload_mix(packer_out_captured[0], first, fresh[0])));
    for (int packet = 1; packet < packer_out_captured.size() && packet < 4; packet++) begin
      if (packer_out_captured[packet] == fresh[packet - 1]) continue;
      index = packet_index(neighbour, packer_out_captured[packet]);
      fail($sformatf("%s: packet %0d of endpoint 10 at pk_out has %0d bytes%s%s, expected new DP %0d of %0d bytes whole", what, packet,
                     packer_out_captured[packet].size(), index >= 0 ? $sformatf(", those of endpoint 11's DP %0d", index) : "",
                     model.first_byte_difference(fresh[packet - 1], packer_out_captured[packet]), packet - 1,
                     fresh[packet - 1].size()));
    end
    check_count++;
    if (packer_out_packets[11] - delivered != 3 || model.delivery[11].size() != 0 || errors != 0)
      fail($sformatf("%s: endpoint 11 gave %0d packets at pk_out with %0d errors above, expected its three DPs as received", what,
                     packer_out_packets[11] - delivered, errors));
    check_count++;
    if (pointers != ring_pointer(fresh_words, 128))
      fail($sformatf("%s: RING_PTR[10] reads %08h once every packet has left, expected %08h", what, pointers,
                     ring_pointer(fresh_words, 128)));
    if (neighbour_pointers != ring_pointer(neighbour_words, 128))
      fail($sformatf("%s: RING_PTR[11] reads %08h once its packets have left, expected %08h", what, neighbour_pointers,
                     ring_pointer(neighbour_words, 128)));
    packer_out_captured.delete();
    packer_out_capture = -1;
    forget_endpoint(10);
  endtask

  task automatic test_clear_new_ring();
    setup_device();
    for (int way = 1; way <= 4; way++) begin
      if (way > 1) fresh_engine();
      clear_new_ring_transmit(way);
    end
    packer_out_lanes_checked = 1;
    for (int way = 1; way <= 3; way++) begin
      fresh_engine();
      clear_new_ring_egress(way);
    end
    packer_out_lanes_checked = 0;
    model.capture_endpoint = -1;
  endtask

  // Interrupt IN endpoints 17 to 31 reconfigured after two acknowledged packets each. Every IN endpoint keeps
  // its own sequence state, so all of them take part.
  task automatic test_slot_sequence();
    logic [31:0] setting[32];
    logic [31:0] status;
    int seen[32];
    int waited;
    setup_device();
    for (int endpoint = 17; endpoint < 32; endpoint++) begin
      setting[endpoint] = context_word(1, 1, 8, 16 * (endpoint - 17), 16, 0);
      reg_write(REG_EP_CFG + 12'(8 * endpoint), setting[endpoint]);
      configure_slot(endpoint - 17, endpoint, 0, 3, 0);
    end

    phase("endpoints 17 to 31 send packets 0 and 1, which the host acknowledges");
    for (int endpoint = 17; endpoint < 32; endpoint++) begin
      for (int packet = 0; packet < 2; packet++) send_packer(endpoint, random_bytes(4 + packet));
    end
    wait_packer_idle();
    wait_core(100);
    send_itp();
    for (int endpoint = 17; endpoint < 32; endpoint++) host_ack(endpoint, 0, 2);
    wait_host_idle();
    wait_drained(3000, "first two packets of endpoints 17 to 31");

    // A second burst carries the sequence number that the first one left
    phase("packet 2 of each endpoint in the next interval, for ACK Seq 2 NumP 1");
    for (int endpoint = 17; endpoint < 32; endpoint++) begin
      seen[endpoint] = data_packets_seen[endpoint];
      send_packer(endpoint, random_bytes(5));
    end
    wait_packer_idle();
    wait_core(100);
    send_itp();
    for (int endpoint = 17; endpoint < 32; endpoint++) host_ack(endpoint, 2, 1);
    wait_host_idle();
    wait_drained(3000, "packet 2 of endpoints 17 to 31");
    check_count++;
    for (int endpoint = 17; endpoint < 32; endpoint++)
      if (data_packets_seen[endpoint] - seen[endpoint] != 1)
        fail($sformatf("endpoint %0d sent %0d data packets for ACK Seq 2 NumP 1 after its first burst of two, expected Seq 2",
                       endpoint, data_packets_seen[endpoint] - seen[endpoint]));
    for (int endpoint = 17; endpoint < 32; endpoint++) host_ack(endpoint, 3, 0);
    wait_host_idle();
    wait_link(100);

    // Reconfigure in the documented order
    phase("slots 0 to 14 off, nothing reserved, EP_CFG_LO enable 0 and then 1, SLOT_CFG naming each endpoint again");
    for (int endpoint = 17; endpoint < 32; endpoint++)
      reg_write(REG_SLOT_CFG + 12'(4 * (endpoint - 17)), slot_word(0, endpoint, 0, 3, 0));
    for (int endpoint = 17; endpoint < 32; endpoint++) begin
      waited = 0;
      do begin
        reg_read(REG_SLOT_STAT + 12'(4 * (endpoint - 17)), status);
        waited++;
      end while (status[9:5] != 0 && waited < 10);
      check_register(REG_SLOT_STAT + 12'(4 * (endpoint - 17)), status, 32'h0, 32'h0000_03E0);
    end
    for (int endpoint = 17; endpoint < 32; endpoint++) reg_write(REG_EP_CFG + 12'(8 * endpoint), 32'h0);
    for (int endpoint = 17; endpoint < 32; endpoint++) reg_write(REG_EP_CFG + 12'(8 * endpoint), setting[endpoint]);
    for (int endpoint = 17; endpoint < 32; endpoint++) configure_slot(endpoint - 17, endpoint, 0, 3, 0);

    phase("two new packets each, ACK Seq 0 NumP 2 to every endpoint");
    for (int endpoint = 17; endpoint < 32; endpoint++) begin
      seen[endpoint] = data_packets_seen[endpoint];
      for (int packet = 0; packet < 2; packet++) send_packer(endpoint, random_bytes(6 + packet));
    end
    wait_packer_idle();
    wait_core(100);
    send_itp();
    for (int endpoint = 17; endpoint < 32; endpoint++) host_ack(endpoint, 0, 2);
    wait_host_idle();
    wait_drained(3000, "packets 0 and 1 after the reconfiguration");
    check_count++;
    for (int endpoint = 17; endpoint < 32; endpoint++)
      if (data_packets_seen[endpoint] - seen[endpoint] != 2)
        fail($sformatf("endpoint %0d sent %0d data packets for ACK Seq 0 NumP 2 after SLOT_CFG[%0d] named it again, expected Seq 0 and 1",
                       endpoint, data_packets_seen[endpoint] - seen[endpoint], endpoint - 17));
  endtask

  // Isochronous requests set the next sequence number of every IN endpoint
  task automatic test_request_sequence();
    int seen[32];
    setup_device();
    for (int endpoint = 17; endpoint < 32; endpoint++) begin
      reg_write(REG_EP_CFG + 12'(8 * endpoint), context_word(1, 0, 8, 16 * (endpoint - 17), 16, 0));
      configure_slot(endpoint - 17, endpoint, 0, 0, 0);
    end

    phase("isochronous IN endpoints 17 to 31: ACK Seq 5 NumP 1, then ACK Seq 20 NumP 1 in the next interval");
    for (int endpoint = 17; endpoint < 32; endpoint++) begin
      seen[endpoint] = data_packets_seen[endpoint];
      for (int packet = 0; packet < 2; packet++) send_packer(endpoint, random_bytes(3 + packet));
    end
    wait_packer_idle();
    wait_core(100);
    for (int round = 0; round < 2; round++) begin
      send_itp();
      for (int endpoint = 17; endpoint < 32; endpoint++) host_ack(endpoint, round == 0 ? 5 : 20, 1);
      wait_host_idle();
      wait_drained(3000, round == 0 ? "packets for ACK Seq 5" : "packets for ACK Seq 20");
    end
    check_count++;
    for (int endpoint = 17; endpoint < 32; endpoint++)
      if (data_packets_seen[endpoint] - seen[endpoint] != 2)
        fail($sformatf("endpoint %0d sent %0d data packets for ACK Seq 5 NumP 1 and ACK Seq 20 NumP 1, expected 2",
                       endpoint, data_packets_seen[endpoint] - seen[endpoint]));
  endtask

  // Restart between the tests of one run
  task automatic restart();
    traffic_on = 0;
    event_poll_on = 0;
    feed_video_in = 0;
    feed_video_out = 0;
    trap_out = 0;
    isochronous_host_on = 0;
    itp_spacing = 0;
    wait_packer_idle();
    wait_host_idle();
    while (cfg_busy || cfg_requests.size() > 0) @(posedge clk_cfg);
    packer_gap_percent = 0;
    packer_stall_percent = 0;
    packer_hold = 0;
    host_gap_percent = 0;
    link_stall_percent = 0;
    link_hold = 0;
    watch_cfg_reset = 0;
    wait_link(200);

    // Assert the resets clear of every clock edge, where the port monitors would race them
    @(posedge clk_cfg);
    #(CFG_DRIVE_DELAY);
    clear_of_edges();
    start_clocks_and_reset();
    model = new();
    model.trace = trace;
    link_tx_open = 0;
    link_tx_packet.delete();
    expect_start = 0;
    allow_nullified = 0;
    forbid_start = 0;
    host_interrupted = null;
    host_cut = 0;
    host_discard = 0;
    packer_restart = 0;
    open_requests.delete();
    isochronous_endpoints.delete();
    itp_count_at_link_reset = itp_count;
    for (int endpoint = 0; endpoint < ENDPOINTS; endpoint++) begin
      request_sequence[endpoint] = 0;
      request_in_flight[endpoint] = 0;
      request_taken_cycle[endpoint] = 0;
    end
    phase("every domain reset for the next test");
  endtask

  // Each test runs in its own process, which keeps the compiled processes small. A run may name several tests,
  // separated by commas; they run in turn, with every domain reset between them.
  string known_tests[$] = '{"workload", "reset_core", "reset_link", "reset_cfg", "crc", "retry", "nrdy_erdy", "rings", "stalls", "intervals", "regs", "random", "rx_fifo_full", "flush_select", "reset_once", "reset_first_access", "framing_endpoint", "framing_cut", "retry_ahead", "transmit_depth", "slot_credit", "slot_stat", "itp_link_reset", "clear_stream", "clear_receive", "clear_drain", "clear_full_ring", "clear_other_pages", "slot_sequence", "request_sequence", "clear_transmit_whole", "clear_egress_whole", "clear_whole_more", "clear_new_ring", "nrdy_acknowledge"};
  typedef enum int {TEST_NONE, TEST_WORKLOAD, TEST_RESET_CORE, TEST_RESET_LINK, TEST_RESET_CFG, TEST_CRC, TEST_RETRY, TEST_NRDY_ERDY, TEST_RINGS, TEST_STALLS, TEST_INTERVALS, TEST_REGS, TEST_RANDOM, TEST_RX_FIFO_FULL, TEST_FLUSH_SELECT, TEST_RESET_ONCE, TEST_RESET_FIRST_ACCESS, TEST_FRAMING_ENDPOINT, TEST_FRAMING_CUT, TEST_RETRY_AHEAD, TEST_TRANSMIT_DEPTH, TEST_SLOT_CREDIT, TEST_SLOT_STAT, TEST_ITP_LINK_RESET, TEST_CLEAR_STREAM, TEST_CLEAR_RECEIVE, TEST_CLEAR_DRAIN, TEST_CLEAR_FULL_RING, TEST_CLEAR_OTHER_PAGES, TEST_SLOT_SEQUENCE, TEST_REQUEST_SEQUENCE, TEST_CLEAR_TRANSMIT_WHOLE, TEST_CLEAR_EGRESS_WHOLE, TEST_CLEAR_WHOLE_MORE, TEST_CLEAR_NEW_RING, TEST_NRDY_ACKNOWLEDGE} test_turn_t;
  test_turn_t test_turn = TEST_NONE;
  int tests_finished = 0;

  initial begin
    wait (test_turn == TEST_WORKLOAD);
    if (test_turn == TEST_WORKLOAD) begin
      test_workload();
      tests_finished++;
    end
  end

  initial begin
    wait (test_turn == TEST_RESET_CORE);
    if (test_turn == TEST_RESET_CORE) begin
      test_reset_core();
      tests_finished++;
    end
  end

  initial begin
    wait (test_turn == TEST_RESET_LINK);
    if (test_turn == TEST_RESET_LINK) begin
      test_reset_link();
      tests_finished++;
    end
  end

  initial begin
    wait (test_turn == TEST_RESET_CFG);
    if (test_turn == TEST_RESET_CFG) begin
      test_reset_cfg();
      tests_finished++;
    end
  end

  initial begin
    wait (test_turn == TEST_CRC);
    if (test_turn == TEST_CRC) begin
      test_crc();
      test_rx_fifo_full();
      tests_finished++;
    end
  end

  initial begin
    wait (test_turn == TEST_RETRY);
    if (test_turn == TEST_RETRY) begin
      test_retry();
      tests_finished++;
    end
  end

  initial begin
    wait (test_turn == TEST_NRDY_ERDY);
    if (test_turn == TEST_NRDY_ERDY) begin
      test_nrdy_erdy();
      tests_finished++;
    end
  end

  initial begin
    wait (test_turn == TEST_RINGS);
    if (test_turn == TEST_RINGS) begin
      test_rings();
      tests_finished++;
    end
  end

  initial begin
    wait (test_turn == TEST_STALLS);
    if (test_turn == TEST_STALLS) begin
      test_stalls();
      tests_finished++;
    end
  end

  initial begin
    wait (test_turn == TEST_INTERVALS);
    if (test_turn == TEST_INTERVALS) begin
      test_intervals();
      tests_finished++;
    end
  end

  initial begin
    wait (test_turn == TEST_REGS);
    if (test_turn == TEST_REGS) begin
      test_regs();
      tests_finished++;
    end
  end

  initial begin
    wait (test_turn == TEST_RANDOM);
    if (test_turn == TEST_RANDOM) begin
      test_random();
      tests_finished++;
    end
  end

  initial begin
    wait (test_turn == TEST_RX_FIFO_FULL);
    if (test_turn == TEST_RX_FIFO_FULL) begin
      test_rx_fifo_full();
      tests_finished++;
    end
  end

  initial begin
    wait (test_turn == TEST_FLUSH_SELECT);
    if (test_turn == TEST_FLUSH_SELECT) begin
      test_flush_select();
      tests_finished++;
    end
  end

  initial begin
    wait (test_turn == TEST_RESET_ONCE);
    test_reset_once();
    tests_finished++;
  end

  initial begin
    wait (test_turn == TEST_RESET_FIRST_ACCESS);
    test_reset_first_access();
    tests_finished++;
  end

  initial begin
    wait (test_turn == TEST_FRAMING_ENDPOINT);
    test_framing_endpoint();
    tests_finished++;
  end

  initial begin
    wait (test_turn == TEST_FRAMING_CUT);
    test_framing_cut();
    tests_finished++;
  end

  initial begin
    wait (test_turn == TEST_RETRY_AHEAD);
    test_retry_ahead();
    tests_finished++;
  end

  initial begin
    wait (test_turn == TEST_TRANSMIT_DEPTH);
    test_transmit_depth();
    tests_finished++;
  end

  initial begin
    wait (test_turn == TEST_SLOT_CREDIT);
    test_slot_credit();
    tests_finished++;
  end

  initial begin
    wait (test_turn == TEST_SLOT_STAT);
    test_slot_stat();
    tests_finished++;
  end

  initial begin
    wait (test_turn == TEST_ITP_LINK_RESET);
    test_itp_link_reset();
    tests_finished++;
  end

  initial begin
    wait (test_turn == TEST_CLEAR_STREAM);
    test_clear_stream();
    tests_finished++;
  end

  initial begin
    wait (test_turn == TEST_CLEAR_RECEIVE);
    test_clear_receive();
    tests_finished++;
  end

  initial begin
    wait (test_turn == TEST_CLEAR_DRAIN);
    test_clear_drain();
    tests_finished++;
  end

  initial begin
    wait (test_turn == TEST_CLEAR_FULL_RING);
    test_clear_full_ring();
    tests_finished++;
  end

  initial begin
    wait (test_turn == TEST_CLEAR_OTHER_PAGES);
    test_clear_other_pages();
    tests_finished++;
  end

  initial begin
    wait (test_turn == TEST_SLOT_SEQUENCE);
    test_slot_sequence();
    tests_finished++;
  end

  initial begin
    wait (test_turn == TEST_REQUEST_SEQUENCE);
    test_request_sequence();
    tests_finished++;
  end

  initial begin
    wait (test_turn == TEST_CLEAR_TRANSMIT_WHOLE);
    test_clear_transmit_whole();
    tests_finished++;
  end

  initial begin
    wait (test_turn == TEST_CLEAR_EGRESS_WHOLE);
    test_clear_egress_whole();
    tests_finished++;
  end

  initial begin
    wait (test_turn == TEST_CLEAR_WHOLE_MORE);
    test_clear_whole_more();
    tests_finished++;
  end

  initial begin
    wait (test_turn == TEST_CLEAR_NEW_RING);
    test_clear_new_ring();
    tests_finished++;
  end

  initial begin
    wait (test_turn == TEST_NRDY_ACKNOWLEDGE);
    test_nrdy_acknowledge();
    tests_finished++;
  end

  task automatic run_test();
    string tests[$];
    test_turn_t turns[int];
    int start;
    start = 0;
    for (int index = 0; index <= test_name.len(); index++) begin
      if (index == test_name.len() || test_name[index] == ",") begin
        tests.push_back(test_name.substr(start, index - 1));
        start = index + 1;
      end
    end
    foreach (tests[index]) begin
      turns[index] = TEST_NONE;
      foreach (known_tests[other]) if (known_tests[other] == tests[index]) turns[index] = test_turn_t'(other + 1);
      if (turns[index] == TEST_NONE) begin
        fail($sformatf("unknown test %s", tests[index]));
        return;
      end
    end
    foreach (tests[index]) begin
      if (index > 0) restart();
      if (tests.size() > 1) phase($sformatf("test %s", tests[index]));
      test_turn = turns[index];
      wait (tests_finished == index + 1);
    end
  endtask
