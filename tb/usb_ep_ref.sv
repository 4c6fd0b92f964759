// Engine reference model
package usb_ep_ref;
  import usb_ep_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  typedef byte unsigned byte_queue_t[$];
  typedef logic [31:0] word_queue_t[$];

  localparam int ANY_ENDPOINT = 32;
  localparam int BEATS_TAKEN_BEHIND = 4;
  localparam int MODEL_SLOTS = 16;

  // Error count shared by model and bench
  int unsigned error_count = 0;
  int unsigned check_count = 0;

  function automatic void report_error(string text);
    error_count++;
    $display("ERROR %0t: %s", $realtime, text);
  endfunction

  // Header CRC-16, bitwise, byte 0 first, bit 0 first
  function automatic logic [15:0] crc16_bytes(byte_queue_t data);
    logic [15:0] crc;
    crc = 16'hFFFF;
    foreach (data[index]) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (crc[0] ^ data[index][bit_index]) crc = (crc >> 1) ^ 16'hD008;
        else crc = crc >> 1;
      end
    end
    return ~crc;
  endfunction

  // Payload CRC-32, bitwise, byte 0 first, bit 0 first
  function automatic logic [31:0] crc32_bytes(byte_queue_t data);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (data[index]) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (crc[0] ^ data[index][bit_index]) crc = (crc >> 1) ^ 32'hEDB8_8320;
        else crc = crc >> 1;
      end
    end
    return ~crc;
  endfunction

  function automatic byte_queue_t ascii_check_string();
    byte_queue_t text;
    for (int digit = 1; digit <= 9; digit++) text.push_back(8'h30 + digit);
    return text;
  endfunction

  // Check both CRCs against their published check values
  function automatic void crc_self_test();
    byte_queue_t empty;
    if (crc16_bytes(ascii_check_string()) != 16'h0A3D)
      report_error($sformatf("bench CRC-16 of 123456789 is %04h, expected 0A3D", crc16_bytes(ascii_check_string())));
    if (crc32_bytes(ascii_check_string()) != 32'hCBF4_3926)
      report_error($sformatf("bench CRC-32 of 123456789 is %08h, expected CBF43926", crc32_bytes(ascii_check_string())));
    if (crc32_bytes(empty) != 32'h0)
      report_error("bench CRC-32 of no bytes is not 0");
  endfunction

  function automatic byte_queue_t words_to_bytes(word_queue_t words, int first, int count);
    byte_queue_t bytes;
    for (int index = 0; index < count; index++) bytes.push_back(words[first + index / 4][8 * (index % 4) +: 8]);
    return bytes;
  endfunction

  // Header packets
  function automatic word_queue_t seal_header(logic [31:0] dw0, logic [31:0] dw1, logic [31:0] dw2);
    word_queue_t words;
    words = '{dw0, dw1, dw2};
    words.push_back({16'h0000, crc16_bytes(words_to_bytes(words, 0, 12))});
    return words;
  endfunction

  function automatic word_queue_t make_tp(logic [6:0] address, logic [3:0] subtype, bit direction, logic [3:0] number,
                                          logic [4:0] sequence_number, logic [4:0] packets, bit retry);
    logic [31:0] dw0;
    logic [31:0] dw1;
    dw0 = {address, 20'h0, TYPE_TP};
    dw1 = {6'h0, sequence_number, packets, 4'h0, number, direction, retry, 2'b00, subtype};
    return seal_header(dw0, dw1, 32'h0);
  endfunction

  function automatic word_queue_t make_dp(logic [6:0] address, bit direction, logic [3:0] number, logic [4:0] sequence_number,
                                          bit last_flag, byte_queue_t payload);
    word_queue_t words;
    logic [31:0] dw0;
    logic [31:0] dw1;
    logic [31:0] word;
    dw0 = {address, 20'h0, TYPE_DP};
    dw1 = {16'(payload.size()), 4'h0, number, direction, last_flag, 1'b0, sequence_number};
    words = seal_header(dw0, dw1, 32'h0);
    for (int index = 0; index < payload.size(); index += 4) begin
      word = '0;
      for (int lane = 0; lane < 4; lane++)
        if (index + lane < payload.size()) word[8 * lane +: 8] = payload[index + lane];
      words.push_back(word);
    end
    words.push_back(crc32_bytes(payload));
    return words;
  endfunction

  function automatic word_queue_t make_itp(logic [13:0] interval, logic [12:0] delta);
    return seal_header({delta, interval, TYPE_ITP}, 32'h0, 32'h0);
  endfunction

  function automatic string describe(word_queue_t words);
    if (words.size() < 4) return $sformatf("%0d-word fragment", words.size());
    case (words[0][4:0])
      TYPE_TP:
        return $sformatf("TP subtype %0d D%0d ep %0d seq %0d NumP %0d Rty %0d", words[1][3:0], words[1][7], words[1][11:8],
                         words[1][25:21], words[1][20:16], words[1][6]);
      TYPE_DP:
        return $sformatf("DP D%0d ep %0d seq %0d flag %0d length %0d (%0d words)", words[1][7], words[1][11:8], words[1][4:0],
                         words[1][6], words[1][31:16], words.size());
      TYPE_ITP:
        return $sformatf("ITP interval %0d", words[0][18:5]);
      default:
        return $sformatf("packet of type %02h", words[0][4:0]);
    endcase
  endfunction

  class link_packet;
    logic [31:0] words[$];
    bit bad;
    bit headless;
    string label;
    int idle_before;
    int bad_word;
    bit open_end;

    function new(string packet_label = "");
      bad = 0;
      headless = 0;
      label = packet_label;
      idle_before = 0;
      bad_word = -1;
      open_end = 0;
    endfunction
  endclass

  // A good ITP as the ITP receiver takes it
  function automatic bit itp_good(link_packet packet);
    if (packet.label != "ITP" || packet.headless || packet.open_end || packet.bad || packet.bad_word >= 0) return 0;
    if (packet.words.size() != 4 || packet.words[0][4:0] != TYPE_ITP) return 0;
    return packet.words[3][15:0] == crc16_bytes(words_to_bytes(packet.words, 0, 12));
  endfunction

  class in_packet;
    byte unsigned data[$];
    bit truncated;
    int endpoint;
    longint done_cycle;
    int sequence_number;
    bit last_flag;

    function new();
      truncated = 0;
      endpoint = 0;
      done_cycle = 0;
      sequence_number = 0;
      last_flag = 0;
    endfunction
  endclass

  class out_packet;
    byte unsigned data[$];
    int endpoint;
    int sequence_number;

    function new();
      endpoint = 0;
      sequence_number = 0;
    endfunction
  endclass

  // Event sources, each of which keeps its own events in order
  typedef enum {SOURCE_RECEIVE, SOURCE_TRANSMIT, SOURCE_RETRY, SOURCE_INGRESS, SOURCE_SCHEDULER} event_source_t;

  class expected_event;
    logic [7:0] code;
    int endpoint;
    logic [15:0] info;
    logic [15:0] info_mask;
    int interval;
    bit check_interval;
    event_source_t source;
    bit optional;
  endclass

  // Transaction-level model of what the engine sends and delivers
  class usb_ep_model;
    logic [6:0] device_address;

    // static contexts and slots as written
    logic [31:0] context_low[ENDPOINTS];
    logic [13:0] context_high[ENDPOINTS];
    bit context_valid[ENDPOINTS];
    logic [15:0] slot_config[MODEL_SLOTS];

    // bus interval
    int interval_number;
    bit interval_known;

    // IN endpoints: complete packets not yet sent, and packets expected at lnk_tx
    in_packet ring_packets[ENDPOINTS][$];
    in_packet expected_data[ENDPOINTS][$];
    word_queue_t expected_data_words[ENDPOINTS][$];
    word_queue_t expected_handshakes[ENDPOINTS][$];
    int lost_budget[ENDPOINTS];

    // interrupt IN state
    in_packet held[ENDPOINTS][$];
    int next_sequence[ENDPOINTS];
    int window_sequence[ENDPOINTS];
    int window_packets[ENDPOINTS];
    bit burst_ready[ENDPOINTS];
    bit not_ready_mark[ENDPOINTS];
    int resend_index[ENDPOINTS];

    // isochronous IN requests, checked as packets leave, and packets awaiting their EV_IN_DONE
    int request_left[ENDPOINTS];
    int request_next[ENDPOINTS];
    int request_grace[ENDPOINTS];
    int previous_next[ENDPOINTS];
    int previous_grace[ENDPOINTS];
    int interval_requests[ENDPOINTS];
    int zero_length_answers[ENDPOINTS];
    bit zero_answer_grace[ENDPOINTS];
    int sent_sequences[ENDPOINTS][$];
    int ring_total_words[ENDPOINTS];
    int in_ring_used[ENDPOINTS];
    in_packet space_waits[$];

    // packets of one endpoint kept aside for a test to judge
    int capture_endpoint;
    word_queue_t captured[$];

    // OUT endpoints
    out_packet delivery[ENDPOINTS][$];
    int ring_words_used[ENDPOINTS];
    int expected_out_sequence[ENDPOINTS];
    int packets_kept[ENDPOINTS];
    int packets_discarded[ENDPOINTS];

    // progress lines for debugging, and a phase whose events are not judged
    bit trace;
    bit events_unjudged;

    // events
    expected_event events[$];
    bit check_events;
    bit event_lost;

    function new();
      reset_core();
      device_address = 0;
      interval_number = 0;
      interval_known = 0;
      check_events = 1;
      capture_endpoint = -1;
    endfunction

    // Core reset clears every clk_core state
    function void reset_core();
      space_waits.delete();
      device_address = 0;
      interval_number = 0;
      for (int endpoint = 0; endpoint < ENDPOINTS; endpoint++) begin
        context_low[endpoint] = '0;
        context_high[endpoint] = '0;
        context_valid[endpoint] = 0;
        ring_packets[endpoint].delete();
        expected_data[endpoint].delete();
        expected_data_words[endpoint].delete();
        expected_handshakes[endpoint].delete();
        lost_budget[endpoint] = 0;
        held[endpoint].delete();
        next_sequence[endpoint] = 0;
        window_sequence[endpoint] = 0;
        window_packets[endpoint] = 0;
        burst_ready[endpoint] = 0;
        not_ready_mark[endpoint] = 0;
        resend_index[endpoint] = 0;
        sent_sequences[endpoint].delete();
        request_left[endpoint] = 0;
        request_next[endpoint] = 0;
        request_grace[endpoint] = 0;
        previous_grace[endpoint] = 0;
        zero_length_answers[endpoint] = 0;
        ring_total_words[endpoint] = 0;
        in_ring_used[endpoint] = 0;
        delivery[endpoint].delete();
        ring_words_used[endpoint] = 0;
        expected_out_sequence[endpoint] = 0;
        packets_kept[endpoint] = 0;
        packets_discarded[endpoint] = 0;
      end
      for (int slot = 0; slot < MODEL_SLOTS; slot++) begin
        slot_config[slot] = '0;
      end
      events.delete();
      event_lost = 0;
    endfunction

    // Link reset may lose whatever the transmit side had started
    function void reset_link();
      for (int endpoint = 0; endpoint < ENDPOINTS; endpoint++) begin
        lost_budget[endpoint] = expected_data_words[endpoint].size() + expected_handshakes[endpoint].size();
        if (endpoint[EP_DIR_BIT] && !ep_interrupt(endpoint)) lost_budget[endpoint] += ring_packets[endpoint].size();
      end
    endfunction

    // Context fields
    function bit ep_enabled(int endpoint);
      return context_valid[endpoint] && context_low[endpoint][CTX_ENABLE];
    endfunction

    function bit ep_interrupt(int endpoint);
      return context_low[endpoint][CTX_INTERRUPT];
    endfunction

    function int ep_max_packet(int endpoint);
      return int'(context_low[endpoint][CTX_MAXP_LSB +: 11]);
    endfunction

    function int ep_ring_words(int endpoint);
      return 16 * (int'(context_low[endpoint][CTX_SIZE_LSB +: 8]) + 1);
    endfunction

    function bit ep_events(int endpoint);
      return context_low[endpoint][CTX_EVENTS];
    endfunction

    function int packet_ring_words(int length);
      return 1 + (length + 7) / 8;
    endfunction

    function int slot_of(int endpoint);
      for (int slot = 0; slot < MODEL_SLOTS; slot++)
        if (slot_config[slot][SLOT_ENABLE] && int'(slot_config[slot][SLOT_EP_LSB +: 5]) == endpoint) return slot;
      return -1;
    endfunction

    function int slot_max_burst(int slot);
      return int'(slot_config[slot][SLOT_BURST_LSB +: 4]) + 1;
    endfunction

    // Register writes that the model follows
    function void register_write(logic [11:0] address, logic [31:0] data);
      int index;
      int endpoint;
      if (trace) $display("[%0t] model takes register write %03h %08h", $realtime, address, data);
      if (address == REG_CTRL) device_address = data[6:0];
      else if (address >= REG_EP_CFG && address < REG_EP_CFG + 12'h100) begin
        index = int'(address - REG_EP_CFG) / 8;
        if (address[2]) context_high[index] = data[13:0];
        else begin
          context_low[index] = data;
          context_valid[index] = 1;
          if (!data[CTX_ENABLE]) empty_endpoint(index);
        end
      end else if (address >= REG_EP_STAT && address < REG_EP_STAT + 12'h80) begin
        index = int'(address - REG_EP_STAT) / 4;
        packets_kept[index] = 0;
        packets_discarded[index] = 0;
        expected_out_sequence[index] = int'(data[4:0]);
      end else if (address >= REG_SLOT_CFG && address < REG_SLOT_CFG + 12'h80) begin
        index = int'(address - REG_SLOT_CFG) / 4;
        if (index < MODEL_SLOTS) begin
          slot_config[index] = data[15:0];
          endpoint = int'(data[SLOT_EP_LSB +: 5]);
          if (endpoint[EP_DIR_BIT]) begin
            request_left[endpoint] = 0;
            request_next[endpoint] = 0;
            request_grace[endpoint] = 0;
            window_sequence[endpoint] = 0;
            window_packets[endpoint] = 0;
            next_sequence[endpoint] = 0;
            resend_index[endpoint] = held[endpoint].size();
          end
          if (data[SLOT_ENABLE]) begin
            burst_ready[endpoint] = 1;
            interval_requests[endpoint] = 0;
          end
        end
      end
    endfunction

    // Burst count at a service interval boundary or a slot write; Mult 3 acts as 2
    function int slot_bursts(int slot);
      int endpoint;
      int mult;
      endpoint = int'(slot_config[slot][SLOT_EP_LSB +: 5]);
      mult = int'(slot_config[slot][SLOT_MULT_LSB +: 2]);
      if (ep_interrupt(endpoint)) return 1;
      return mult > 2 ? 3 : mult + 1;
    endfunction

    // An endpoint disabled by its context loses its ring and its unacknowledged packets
    function void empty_endpoint(int endpoint);
      ring_packets[endpoint].delete();
      held[endpoint].delete();
      resend_index[endpoint] = 0;
      delivery[endpoint].delete();
      ring_words_used[endpoint] = 0;
      ring_total_words[endpoint] = 0;
      in_ring_used[endpoint] = 0;
      not_ready_mark[endpoint] = 0;
      foreach (space_waits[index]) if (space_waits[index].endpoint == endpoint) space_waits.delete(index);
    endfunction

    // Events
    function void post_event(logic [7:0] code, int endpoint, logic [15:0] info, logic [15:0] info_mask = 16'hFFFF,
                            event_source_t source = SOURCE_RECEIVE, bit optional = 0);
      expected_event item;
      item = new();
      item.code = code;
      item.endpoint = endpoint;
      item.info = info & info_mask;
      item.info_mask = info_mask;
      item.interval = interval_number;
      item.check_interval = interval_known;
      item.source = source;
      item.optional = optional;
      if (trace) $display("[%0t] model expects event %02h endpoint %0d info %04h", $realtime, code, endpoint, item.info);
      if (!check_events) return;
      if (events.size() >= 128) event_lost = 1;
      else events.push_back(item);
    endfunction

    // Compare one popped event with the oldest expected event of its endpoint
    function void check_event(logic [63:0] value, int interval_slack);
      int endpoint;
      int found;
      expected_event item;
      check_count++;
      endpoint = int'(value[12:8]);
      if (events_unjudged) return;
      if (value[7:0] == EV_IN_DONE && ep_enabled(endpoint) && !ep_interrupt(endpoint) && endpoint[EP_DIR_BIT]) begin
        check_isochronous_done(value);
        return;
      end
      if (value[63:46] != 0 || value[15:13] != 0)
        report_error($sformatf("event %016h has bits set outside its fields", value));

      // Prefer an expectation whose information matches, so that events of one code may interleave
      found = -1;
      foreach (events[index]) begin
        if (events[index].code == value[7:0] &&
            (events[index].endpoint == ANY_ENDPOINT || events[index].endpoint == endpoint) &&
            (value[31:16] & events[index].info_mask) == events[index].info) begin
          found = index;
          break;
        end
      end
      if (found < 0) begin
        foreach (events[index]) begin
          if (events[index].code == value[7:0] && !events[index].optional &&
              (events[index].endpoint == ANY_ENDPOINT || events[index].endpoint == endpoint)) begin
            found = index;
            break;
          end
        end
      end
      if (found < 0) begin
        report_error($sformatf("event %016h (code %02h, endpoint %0d, info %04h) was not expected", value, value[7:0],
                               value[12:8], value[31:16]));
        return;
      end
      item = events[found];
      for (int index = 0; index < found; index++)
        if (events[index].endpoint == item.endpoint && item.endpoint != ANY_ENDPOINT && events[index].source == item.source &&
            !events[index].optional)
          report_error($sformatf("event code %02h of endpoint %0d arrived before expected code %02h", value[7:0], endpoint,
                                 events[index].code));
      if ((value[31:16] & item.info_mask) != item.info)
        report_error($sformatf("event code %02h endpoint %0d: information %04h, expected %04h", value[7:0], endpoint,
                               value[31:16] & item.info_mask, item.info));
      if (item.check_interval && interval_slack >= 0) begin
        if ((int'(value[45:32]) - item.interval + 16384) % 16384 > interval_slack &&
            (item.interval - int'(value[45:32]) + 16384) % 16384 > interval_slack)
          report_error($sformatf("event code %02h endpoint %0d: bus interval %0d, expected %0d", value[7:0], endpoint,
                                 value[45:32], item.interval));
      end
      events.delete(found);
    endfunction

    // Isochronous EV_IN_DONE may report one packet or several; each report covers the oldest sent packets
    function void check_isochronous_done(logic [63:0] value);
      int endpoint;
      int count;
      int last;
      endpoint = int'(value[12:8]);
      count = int'(value[24:21]);
      if (count == 0) count = 16;
      if (!ep_events(endpoint)) begin
        report_error($sformatf("EV_IN_DONE for endpoint %0d, whose events are off", endpoint));
        return;
      end
      if (sent_sequences[endpoint].size() < count) begin
        report_error($sformatf("EV_IN_DONE for endpoint %0d reports %0d packets, %0d were sent", endpoint, count,
                               sent_sequences[endpoint].size()));
        sent_sequences[endpoint].delete();
        return;
      end
      last = sent_sequences[endpoint][count - 1];
      if (int'(value[20:16]) != last)
        report_error($sformatf("EV_IN_DONE for endpoint %0d: last sequence %0d, expected %0d", endpoint, value[20:16], last));
      repeat (count) void'(sent_sequences[endpoint].pop_front());
    endfunction

    // Packer input: a complete packet
    function void packer_packet(int endpoint, byte_queue_t data, longint cycle);
      in_packet packet;
      packet = new();
      packet.endpoint = endpoint;
      packet.done_cycle = cycle;
      packet.truncated = 0;
      packet.data = data;
      if (endpoint[EP_DIR_BIT] && ep_enabled(endpoint) && data.size() > ep_max_packet(endpoint)) begin
        while (packet.data.size() > ep_max_packet(endpoint)) void'(packet.data.pop_back());
        packet.truncated = 1;
      end

      // A packet whose words do not fit waits for ring space, and the few beats taken behind it wait
      // in order. A packet of more beats than the engine takes after a waiting beat shows that the
      // packets ahead of it are complete, which covers the engine's release of isochronous space
      // before the packet's last word reaches lnk_tx.
      if ((data.size() + 7) / 8 > BEATS_TAKEN_BEHIND) commit_waiting_packets(1);
      space_waits.push_back(packet);
      commit_waiting_packets(0);
    endfunction

    // Packets leave the ingress in order: drops at once, stored packets once their words fit
    function void commit_waiting_packets(bit known_complete);
      int endpoint;
      in_packet packet;
      while (space_waits.size() > 0) begin
        packet = space_waits[0];
        endpoint = packet.endpoint;
        if (!endpoint[EP_DIR_BIT]) begin
          post_event(EV_DROPPED, endpoint, 16'(DROP_DIRECTION), 16'h000F, SOURCE_INGRESS);
          void'(space_waits.pop_front());
          continue;
        end
        if (!ep_enabled(endpoint)) begin
          post_event(EV_DROPPED, endpoint, 16'(DROP_DISABLED), 16'h000F, SOURCE_INGRESS);
          void'(space_waits.pop_front());
          continue;
        end
        if (!known_complete && in_ring_used[endpoint] + packet_ring_words(packet.data.size()) > ep_ring_words(endpoint)) return;
        void'(space_waits.pop_front());
        if (packet.truncated) post_event(EV_TRUNCATED, endpoint, 16'h0, 16'h0, SOURCE_INGRESS);
        in_ring_used[endpoint] += packet_ring_words(packet.data.size());
        ring_packets[endpoint].push_back(packet);
        ring_total_words[endpoint] += packet_ring_words(packet.data.size());
        if (ep_interrupt(endpoint)) begin
          if (not_ready_mark[endpoint]) begin
            not_ready_mark[endpoint] = 0;
            expect_handshake(endpoint, TP_ERDY, 0, 1, 0);
          end
          issue_interrupt_burst(endpoint);
        end
      end
    endfunction

    // Space is released at once; waiting packets complete after the caller's own decisions
    function void release_in_space(int endpoint, in_packet packet);
      in_ring_used[endpoint] -= packet_ring_words(packet.data.size());
      if (in_ring_used[endpoint] < 0) in_ring_used[endpoint] = 0;
    endfunction

    function void expect_handshake(int endpoint, logic [3:0] subtype, int sequence_number, int packets, bit retry);
      if (trace) $display("[%0t] model expects TP subtype %0d endpoint %0d seq %0d NumP %0d Rty %0d", $realtime, subtype, endpoint,
                          sequence_number, packets, retry);
      expected_handshakes[endpoint].push_back(make_tp(device_address, subtype, endpoint[EP_DIR_BIT], 4'(endpoint),
                                                      5'(sequence_number), 5'(packets), retry));
    endfunction

    function void expect_data(int endpoint, in_packet packet);
      if (trace) $display("[%0t] model expects DP endpoint %0d seq %0d flag %0d length %0d", $realtime, endpoint,
                          packet.sequence_number, packet.last_flag, packet.data.size());
      expected_data[endpoint].push_back(packet);
      expected_data_words[endpoint].push_back(make_dp(device_address, 1'b1, 4'(endpoint), 5'(packet.sequence_number),
                                                      packet.last_flag, packet.data));
    endfunction

    function bit sequence_in_window(int endpoint, int sequence_number);
      return ((sequence_number - window_sequence[endpoint] + 32) % 32) < window_packets[endpoint];
    endfunction

    // Interrupt IN: one burst a service interval within the host window, the records and the complete packets
    function void issue_interrupt_burst(int endpoint);
      int slot;
      int count;
      in_packet packet;
      slot = slot_of(endpoint);
      if (slot < 0 || !ep_enabled(endpoint)) return;

      // Resends of a retry go first, outside the burst count and the records
      if (resend_index[endpoint] < held[endpoint].size()) begin
        while (resend_index[endpoint] < held[endpoint].size() &&
               sequence_in_window(endpoint, held[endpoint][resend_index[endpoint]].sequence_number)) begin
          count = 0;
          while (count < slot_max_burst(slot) && resend_index[endpoint] < held[endpoint].size() &&
                 sequence_in_window(endpoint, held[endpoint][resend_index[endpoint]].sequence_number)) begin
            packet = held[endpoint][resend_index[endpoint]];
            packet.last_flag = 0;
            resend_index[endpoint]++;
            count++;
          end
          held[endpoint][resend_index[endpoint] - 1].last_flag = 1;
          for (int index = resend_index[endpoint] - count; index < resend_index[endpoint]; index++)
            expect_data(endpoint, held[endpoint][index]);
        end
        if (resend_index[endpoint] < held[endpoint].size()) return;
      end

      if (!burst_ready[endpoint]) return;
      count = 0;
      while (count < slot_max_burst(slot) && ring_packets[endpoint].size() > 0 && held[endpoint].size() < RECORDS_PER_ENDPOINT &&
             sequence_in_window(endpoint, next_sequence[endpoint])) begin
        packet = ring_packets[endpoint].pop_front();
        packet.sequence_number = next_sequence[endpoint];
        next_sequence[endpoint] = (next_sequence[endpoint] + 1) % 32;
        packet.last_flag = 0;
        held[endpoint].push_back(packet);
        count++;
      end
      if (count == 0) return;
      burst_ready[endpoint] = 0;
      resend_index[endpoint] = held[endpoint].size();
      held[endpoint][held[endpoint].size() - 1].last_flag = 1;
      for (int index = held[endpoint].size() - count; index < held[endpoint].size(); index++)
        expect_data(endpoint, held[endpoint][index]);
    endfunction

    // Isochronous IN: a request replaces the last one, whose packets already issued may still leave
    function void isochronous_request(int endpoint, int sequence_number, int packets);
      int slot;
      slot = slot_of(endpoint);
      previous_grace[endpoint] = 0;
      if (request_left[endpoint] + request_grace[endpoint] > 0 && slot >= 0) begin
        previous_next[endpoint] = request_next[endpoint];
        previous_grace[endpoint] = request_left[endpoint] + request_grace[endpoint];
        if (previous_grace[endpoint] > 2 * slot_max_burst(slot)) previous_grace[endpoint] = 2 * slot_max_burst(slot);
      end
      request_next[endpoint] = sequence_number;
      request_left[endpoint] = packets;
      request_grace[endpoint] = 0;
      zero_answer_grace[endpoint] = 0;
      interval_requests[endpoint]++;
    endfunction

    function void isochronous_sent(word_queue_t words);
      int endpoint;
      int sequence_number;
      int skip;
      bit flag;
      bit zero_length;
      in_packet packet;
      endpoint = {words[1][7], words[1][11:8]};
      sequence_number = int'(words[1][4:0]);
      flag = words[1][6];
      zero_length = words[1][31:16] == 0;

      // The rest of a replaced request
      skip = previous_grace[endpoint] > 0 ? ring_match(words, previous_next[endpoint]) : -1;

      // A packet beyond that rest shows that a link reset took the rest, so drop it and go on with the new request
      if (skip >= previous_grace[endpoint] && previous_grace[endpoint] <= lost_budget[endpoint]) begin
        repeat (previous_grace[endpoint]) begin
          packet = ring_packets[endpoint].pop_front();
          release_in_space(endpoint, packet);
          if (ep_events(endpoint)) sent_sequences[endpoint].push_back(previous_next[endpoint]);
          previous_next[endpoint] = (previous_next[endpoint] + 1) % 32;
        end
        lost_budget[endpoint] -= previous_grace[endpoint];
        previous_grace[endpoint] = 0;
        skip = -1;
      end
      if (skip >= 0) begin
        lost_budget[endpoint] -= skip;
        repeat (skip + 1) begin
          packet = ring_packets[endpoint].pop_front();
          release_in_space(endpoint, packet);
          if (ep_events(endpoint)) sent_sequences[endpoint].push_back(previous_next[endpoint]);
          previous_next[endpoint] = (previous_next[endpoint] + 1) % 32;
        end
        previous_grace[endpoint] = flag || previous_grace[endpoint] <= skip + 1 ? 0 : previous_grace[endpoint] - skip - 1;
        return;
      end
      previous_grace[endpoint] = 0;
      if (request_left[endpoint] == 0 && request_grace[endpoint] == 0 && !(zero_length && zero_answer_grace[endpoint])) begin
        report_error($sformatf("lnk_tx sent %s, which no live request asked for", describe(words)));
        return;
      end

      // The zero-length answer to a request that found no packet
      if (zero_length && (ring_packets[endpoint].size() == 0 || ring_packets[endpoint][0].data.size() != 0)) begin
        if (sequence_number != request_next[endpoint] || !flag)
          report_error($sformatf("zero-length answer %s, expected sequence %0d with the last-packet flag", describe(words),
                                 request_next[endpoint]));
        post_event(EV_ZLP_SENT, endpoint, 16'(sequence_number), 16'h001F, SOURCE_TRANSMIT);
        zero_length_answers[endpoint]++;
        request_left[endpoint] = 0;
        request_grace[endpoint] = 0;
        zero_answer_grace[endpoint] = 0;
        return;
      end

      // Packets lost to a link reset count as sent, with their sequence numbers
      skip = ring_match(words, request_next[endpoint]);
      if (skip < 0) begin
        if (ring_packets[endpoint].size() == 0)
          report_error($sformatf("lnk_tx sent %s, the ring holds no packet", describe(words)));
        else
          report_error($sformatf("lnk_tx sent %s, expected the ring's next packet as sequence %0d: %s%s", describe(words),
                                 request_next[endpoint], describe(make_dp(device_address, 1'b1, 4'(endpoint),
                                 5'(request_next[endpoint]), flag, ring_packets[endpoint][0].data)),
                                 first_difference(make_dp(device_address, 1'b1, 4'(endpoint), 5'(request_next[endpoint]), flag,
                                                          ring_packets[endpoint][0].data), words)));
        release_in_space(endpoint, ring_packets[endpoint].pop_front());
        request_next[endpoint] = (request_next[endpoint] + 1) % 32;
        return;
      end
      lost_budget[endpoint] -= skip;
      repeat (skip + 1) begin
        packet = ring_packets[endpoint].pop_front();
        release_in_space(endpoint, packet);
        if (ep_events(endpoint)) sent_sequences[endpoint].push_back(request_next[endpoint]);
        request_next[endpoint] = (request_next[endpoint] + 1) % 32;
        if (request_grace[endpoint] > 0 && request_left[endpoint] == 0) request_grace[endpoint]--;
        else if (request_left[endpoint] > 0) request_left[endpoint]--;
      end
      if (request_left[endpoint] == 0 && request_grace[endpoint] == 0 && !flag)
        report_error($sformatf("%s uses up its request without the last-packet flag", describe(words)));
      if (flag) begin
        request_left[endpoint] = 0;
        request_grace[endpoint] = 0;
      end
    endfunction

    // Position in the ring of the packet sent, counted from the next one, within the packets that a link reset may have lost
    function int ring_match(word_queue_t words, int next_sequence);
      int endpoint;
      int sequence_number;
      endpoint = {words[1][7], words[1][11:8]};
      sequence_number = int'(words[1][4:0]);
      for (int skip = 0; skip < ring_packets[endpoint].size() && skip <= lost_budget[endpoint]; skip++)
        if (sequence_number == (next_sequence + skip) % 32 &&
            words == make_dp(device_address, 1'b1, 4'(endpoint), 5'(sequence_number), words[1][6], ring_packets[endpoint][skip].data))
          return skip;
      return -1;
    endfunction

    // Packets that an isochronous request can still take from the ring
    function int isochronous_pending(int endpoint);
      if (request_left[endpoint] == 0) return 0;
      return request_left[endpoint] < ring_packets[endpoint].size() ? request_left[endpoint] : ring_packets[endpoint].size();
    endfunction

    // Host ACK TP to an IN endpoint
    function void acknowledge(int endpoint, int sequence_number, int packets, bit retry);
      int position;
      int count;
      bit served;
      served = slot_of(endpoint) >= 0;
      if (!ep_interrupt(endpoint)) begin
        if (!served) post_event(EV_DROPPED, endpoint, 16'(DROP_NO_SLOT), 16'h000F, SOURCE_SCHEDULER);
        else isochronous_request(endpoint, sequence_number, packets);
        return;
      end

      // Acknowledge every held packet before the Sequence Number
      position = -1;
      foreach (held[endpoint][index])
        if (held[endpoint][index].sequence_number == sequence_number) position = index;
      if (position < 0 && sequence_number == next_sequence[endpoint]) position = held[endpoint].size();
      if (position < 0) begin
        post_event(EV_ACK_ERROR, endpoint, 16'(sequence_number), 16'h001F, SOURCE_RETRY);
        return;
      end
      count = position;
      if (count > 0) begin
        if (ep_events(endpoint))
          post_event(EV_IN_DONE, endpoint, {7'h0, 4'(count), 5'(held[endpoint][count - 1].sequence_number)}, 16'h01FF,
                     SOURCE_RETRY);
        repeat (count) release_in_space(endpoint, held[endpoint].pop_front());
        resend_index[endpoint] = resend_index[endpoint] > count ? resend_index[endpoint] - count : 0;
      end

      // NRDY when the request finds no packet that has not been sent
      if (packets != 0 && !retry && ring_packets[endpoint].size() == 0 && resend_index[endpoint] >= held[endpoint].size()) begin
        expect_handshake(endpoint, TP_NRDY, 0, 0, 0);
        not_ready_mark[endpoint] = 1;
        window_sequence[endpoint] = sequence_number;
        window_packets[endpoint] = 0;
        return;
      end
      if (!served) begin
        if (packets != 0) post_event(EV_DROPPED, endpoint, 16'(DROP_NO_SLOT), 16'h000F, SOURCE_SCHEDULER);
        return;
      end
      window_sequence[endpoint] = sequence_number;
      window_packets[endpoint] = packets;

      // A retry rewinds to the Sequence Number and resends the held packets within the window
      if (retry && held[endpoint].size() > 0) begin
        post_event(EV_RETRY, endpoint, {7'h0, 4'(held[endpoint].size()), 5'(sequence_number)}, 16'h01FF, SOURCE_RETRY);
        resend_index[endpoint] = 0;
      end
      issue_interrupt_burst(endpoint);
    endfunction

    // Host data packet to an OUT endpoint
    function void out_data(int endpoint, int sequence_number, byte_queue_t payload, bit crc_good);
      bit fits;
      int room;
      fits = ring_words_used[endpoint] + packet_ring_words(payload.size()) <= ep_ring_words(endpoint);
      if (!ep_interrupt(endpoint)) begin
        if (!fits) begin
          post_event(EV_RING_FULL, endpoint, 16'(sequence_number), 16'h001F);
          packets_discarded[endpoint]++;
        end else if (!crc_good) begin
          post_event(EV_DATA_CRC, endpoint, 16'(sequence_number), 16'h001F);
          packets_discarded[endpoint]++;
        end else begin
          keep_out_packet(endpoint, sequence_number, payload);
        end
        return;
      end
      if (sequence_number != expected_out_sequence[endpoint]) begin
        post_event(EV_SEQ_ERROR, endpoint, 16'(sequence_number), 16'h001F);
        packets_discarded[endpoint]++;
        expect_handshake(endpoint, TP_ACK, expected_out_sequence[endpoint], out_room(endpoint, 0) ? 1 : 0, 1);
      end else if (!fits) begin
        post_event(EV_RING_FULL, endpoint, 16'(sequence_number), 16'h001F);
        packets_discarded[endpoint]++;
        expect_handshake(endpoint, TP_NRDY, 0, 0, 0);
        not_ready_mark[endpoint] = 1;
      end else if (!crc_good) begin
        post_event(EV_DATA_CRC, endpoint, 16'(sequence_number), 16'h001F);
        packets_discarded[endpoint]++;
        expect_handshake(endpoint, TP_ACK, expected_out_sequence[endpoint], out_room(endpoint, 0) ? 1 : 0, 1);
      end else begin
        keep_out_packet(endpoint, sequence_number, payload);
        expected_out_sequence[endpoint] = (expected_out_sequence[endpoint] + 1) % 32;
        room = out_room(endpoint, 0);
        expect_handshake(endpoint, TP_ACK, expected_out_sequence[endpoint], room ? 1 : 0, 0);
        if (!room) not_ready_mark[endpoint] = 1;
      end
    endfunction

    // Sequence and space checks, which come before the payload's framing
    function bit out_refused(int endpoint, int sequence_number, int length);
      if (ring_words_used[endpoint] + packet_ring_words(length) > ep_ring_words(endpoint)) return 1;
      return ep_interrupt(endpoint) && sequence_number != expected_out_sequence[endpoint];
    endfunction

    function bit out_room(int endpoint, int extra_words);
      return ring_words_used[endpoint] + packet_ring_words(ep_max_packet(endpoint)) + extra_words <= ep_ring_words(endpoint);
    endfunction

    function void keep_out_packet(int endpoint, int sequence_number, byte_queue_t payload);
      out_packet packet;
      packet = new();
      packet.endpoint = endpoint;
      packet.sequence_number = sequence_number;
      packet.data = payload;
      delivery[endpoint].push_back(packet);
      ring_words_used[endpoint] += packet_ring_words(payload.size());
      ring_total_words[endpoint] += packet_ring_words(payload.size());
      packets_kept[endpoint]++;
      if (ep_events(endpoint)) post_event(EV_OUT_DONE, endpoint, {5'(sequence_number), 11'(payload.size())});
    endfunction

    // Receive side: one packet as the link layer gave it
    function void receive(link_packet packet);
      word_queue_t words;
      int endpoint;
      int length;
      int previous;
      byte_queue_t payload;
      words = packet.words;
      if (packet.headless) return;

      // A header cut or ended before DW3 names the endpoint of DW1 once DW1 has arrived
      if (words.size() < 4) begin
        post_event(EV_DROPPED, words.size() > 1 ? int'({words[1][7], words[1][11:8]}) : 0, 16'(DROP_FRAMING), 16'h000F);
        return;
      end
      endpoint = {words[1][7], words[1][11:8]};

      // Header checks in receive order
      if (packet.bad && words.size() == 4) begin
        post_event(EV_DROPPED, ANY_ENDPOINT, 16'(DROP_FRAMING), 16'h000F);
        return;
      end
      if (words[3][15:0] != crc16_bytes(words_to_bytes(words, 0, 12))) begin
        post_event(EV_HDR_CRC, 0, 16'h0, 16'h0);
        return;
      end
      if (words[0][4:0] == TYPE_ITP) begin
        if (packet.bad || packet.open_end || packet.bad_word >= 0 || words.size() != 4) return;
        previous = interval_number;
        interval_number = int'(words[0][18:5]);
        interval_known = 1;
        if (interval_number != previous) service_boundaries(previous);
        return;
      end
      if (!(words[0][4:0] inside {TYPE_TP, TYPE_DP})) begin
        post_event(EV_DROPPED, ANY_ENDPOINT, 16'(DROP_TYPE), 16'h000F);
        return;
      end
      if (words[0][31:25] != device_address) begin
        post_event(EV_DROPPED, ANY_ENDPOINT, 16'(DROP_ADDRESS), 16'h000F);
        return;
      end
      if (words[0][4:0] == TYPE_TP) begin
        if (words.size() != 4 || packet.open_end) begin
          post_event(EV_DROPPED, ANY_ENDPOINT, 16'(DROP_FRAMING), 16'h000F);
          return;
        end
        if (!(words[1][3:0] inside {TP_ACK, TP_PING})) begin
          post_event(EV_DROPPED, ANY_ENDPOINT, 16'(DROP_TYPE), 16'h000F);
          return;
        end
        if (words[1][3:0] == TP_ACK && !endpoint[EP_DIR_BIT]) begin
          post_event(EV_DROPPED, endpoint, 16'(DROP_DIRECTION), 16'h000F);
          return;
        end
        if (!ep_enabled(endpoint)) begin
          post_event(EV_DROPPED, endpoint, 16'(DROP_DISABLED), 16'h000F);
          return;
        end
        if (words[1][3:0] == TP_PING) begin
          expect_handshake(endpoint, TP_PING_RESPONSE, 0, 0, 0);
          return;
        end
        acknowledge(endpoint, int'(words[1][25:21]), int'(words[1][20:16]), words[1][6]);
        commit_waiting_packets(0);
        return;
      end

      // Data packets
      length = int'(words[1][31:16]);
      if (words.size() == 4 && !packet.open_end) begin
        post_event(EV_DROPPED, ANY_ENDPOINT, 16'(DROP_FRAMING), 16'h000F);
        return;
      end
      if (endpoint[EP_DIR_BIT]) begin
        post_event(EV_DROPPED, endpoint, 16'(DROP_DIRECTION), 16'h000F);
        return;
      end
      if (!ep_enabled(endpoint)) begin
        post_event(EV_DROPPED, endpoint, 16'(DROP_DISABLED), 16'h000F);
        return;
      end
      if (length > ep_max_packet(endpoint)) begin
        post_event(EV_DROPPED, endpoint, 16'(DROP_OVERSIZE), 16'h000F);
        return;
      end

      // A refused packet is answered at its last word, unless that word is bad or a new packet starts first
      if (out_refused(endpoint, int'(words[1][4:0]), length)) begin
        payload.delete();
        repeat (length) payload.push_back(8'h00);
        if (packet.open_end || packet.bad) post_event(EV_DROPPED, ANY_ENDPOINT, 16'(DROP_FRAMING), 16'h000F);
        else out_data(endpoint, int'(words[1][4:0]), payload, 1'b1);
        return;
      end
      if (packet.open_end || words.size() != 5 + (length + 3) / 4 || packet.bad) begin
        post_event(EV_DROPPED, ANY_ENDPOINT, 16'(DROP_FRAMING), 16'h000F);
        return;
      end
      payload = words_to_bytes(words, 4, length);
      out_data(endpoint, int'(words[1][4:0]), payload, crc32_bytes(payload) == words[words.size() - 1]);
    endfunction

    // A new bus interval passes the boundaries of the slots whose exponent it crosses
    function void service_boundaries(int previous);
      int endpoint;
      int exponent;
      for (int slot = 0; slot < MODEL_SLOTS; slot++) begin
        if (!slot_config[slot][SLOT_ENABLE]) continue;
        exponent = int'(slot_config[slot][SLOT_EXP_LSB +: 4]);
        if (exponent > 13 || ((previous ^ interval_number) >> exponent) == 0) continue;
        endpoint = int'(slot_config[slot][SLOT_EP_LSB +: 5]);
        if (slot_of(endpoint) != slot) continue;
        burst_ready[endpoint] = 1;
        interval_requests[endpoint] = 0;
        // Bursts issued before the boundary still leave: complete packets, or the zero-length answer
        if (request_left[endpoint] > 0) begin
          request_grace[endpoint] = 2 * slot_max_burst(slot);
          if (request_grace[endpoint] > request_left[endpoint]) request_grace[endpoint] = request_left[endpoint];
          if (request_grace[endpoint] > ring_packets[endpoint].size()) request_grace[endpoint] = ring_packets[endpoint].size();
          zero_answer_grace[endpoint] = ring_packets[endpoint].size() == 0;
        end
        request_left[endpoint] = 0;
      end
      for (int slot = 0; slot < MODEL_SLOTS; slot++) begin
        if (!slot_config[slot][SLOT_ENABLE]) continue;
        endpoint = int'(slot_config[slot][SLOT_EP_LSB +: 5]);
        if (ep_enabled(endpoint) && endpoint[EP_DIR_BIT] && ep_interrupt(endpoint)) issue_interrupt_burst(endpoint);
      end
    endfunction

    // Transmit side: one packet seen at lnk_tx
    function void transmit(word_queue_t words);
      int endpoint;
      int position;
      check_count++;
      if (words.size() < 4) begin
        report_error($sformatf("lnk_tx sent a %0d-word packet", words.size()));
        return;
      end
      if (words[3][15:0] != crc16_bytes(words_to_bytes(words, 0, 12)))
        report_error($sformatf("lnk_tx header CRC-16 %04h, expected %04h in %s", words[3][15:0],
                               crc16_bytes(words_to_bytes(words, 0, 12)), describe(words)));
      endpoint = {words[1][7], words[1][11:8]};
      if (endpoint == capture_endpoint) begin
        captured.push_back(words);
        if (words[0][4:0] == TYPE_DP && endpoint[EP_DIR_BIT] && !ep_interrupt(endpoint) && ep_events(endpoint) &&
            words[1][31:16] != 0)
          sent_sequences[endpoint].push_back(int'(words[1][4:0]));
        return;
      end
      if (words[0][4:0] == TYPE_TP) begin
        position = find_match(expected_handshakes[endpoint], words, endpoint);
        if (position < 0) return;
        expected_handshakes[endpoint].delete(position);
      end else if (words[0][4:0] == TYPE_DP && endpoint[EP_DIR_BIT] && !ep_interrupt(endpoint)) begin
        if (words[words.size() - 1] != crc32_bytes(words_to_bytes(words, 4, int'(words[1][31:16]))) &&
            words.size() == 5 + (int'(words[1][31:16]) + 3) / 4)
          report_error($sformatf("lnk_tx payload CRC-32 %08h is wrong in %s", words[words.size() - 1], describe(words)));
        isochronous_sent(words);
        commit_waiting_packets(0);
      end else if (words[0][4:0] == TYPE_DP) begin
        if (words[words.size() - 1] != crc32_bytes(words_to_bytes(words, 4, int'(words[1][31:16]))) &&
            words.size() == 5 + (int'(words[1][31:16]) + 3) / 4)
          report_error($sformatf("lnk_tx payload CRC-32 %08h is wrong in %s", words[words.size() - 1], describe(words)));
        position = find_match(expected_data_words[endpoint], words, endpoint);
        if (position < 0) return;
        for (int index = 0; index <= position; index++) begin
          void'(expected_data[endpoint].pop_front());
          void'(expected_data_words[endpoint].pop_front());
        end
      end else begin
        report_error($sformatf("lnk_tx sent an unexpected %s", describe(words)));
      end
    endfunction

    // Find the expected packet; after a link reset earlier ones may have been lost
    function int find_match(word_queue_t expected[$], word_queue_t words, int endpoint);
      int limit;
      if (expected.size() == 0) begin
        report_error($sformatf("lnk_tx sent %s, nothing was expected for endpoint %0d", describe(words), endpoint));
        return -1;
      end
      if (expected[0] == words) return 0;
      limit = lost_budget[endpoint] < expected.size() ? lost_budget[endpoint] : expected.size() - 1;
      for (int index = 1; index <= limit; index++) begin
        if (expected[index] == words) begin
          lost_budget[endpoint] -= index;
          return index;
        end
      end
      report_error($sformatf("lnk_tx sent %s, expected %s%s", describe(words), describe(expected[0]), first_difference(expected[0], words)));
      return -1;
    endfunction

    function string first_difference(word_queue_t expected, word_queue_t actual);
      for (int index = 0; index < expected.size() && index < actual.size(); index++)
        if (expected[index] != actual[index])
          return $sformatf("; word %0d is %08h, expected %08h", index, actual[index], expected[index]);
      if (expected.size() != actual.size()) return $sformatf("; %0d words, expected %0d", actual.size(), expected.size());
      return "";
    endfunction

    // A packet nullified at lnk_tx counts as lost
    function void transmit_nullified(word_queue_t words);
      int endpoint;
      if (words.size() < 2) return;
      endpoint = {words[1][7], words[1][11:8]};
      if (lost_budget[endpoint] == 0) lost_budget[endpoint] = 1;
    endfunction

    // Packer output: one packet delivered
    function void packer_delivery(int endpoint, byte_queue_t data);
      out_packet packet;
      check_count++;
      if (delivery[endpoint].size() == 0) begin
        report_error($sformatf("pk_out delivered %0d bytes to endpoint %0d, nothing was expected", data.size(), endpoint));
        return;
      end
      packet = delivery[endpoint].pop_front();
      if (packet.data != data) begin
        report_error($sformatf("pk_out endpoint %0d packet of sequence %0d: %0d bytes delivered, %0d expected%s", endpoint,
                               packet.sequence_number, data.size(), packet.data.size(), first_byte_difference(packet.data, data)));
      end
      ring_words_used[endpoint] -= packet_ring_words(packet.data.size());
      if (ep_interrupt(endpoint) && not_ready_mark[endpoint] && out_room(endpoint, 0)) begin
        not_ready_mark[endpoint] = 0;
        expect_handshake(endpoint, TP_ERDY, 0, 1, 0);
      end
    endfunction

    function string first_byte_difference(byte_queue_t expected, byte_queue_t actual);
      for (int index = 0; index < expected.size() && index < actual.size(); index++)
        if (expected[index] != actual[index])
          return $sformatf(", byte %0d is %02h, expected %02h", index, actual[index], expected[index]);
      return "";
    endfunction

    // Outstanding work for the end of a test
    function int pending_link();
      int total;
      total = 0;
      for (int endpoint = 0; endpoint < ENDPOINTS; endpoint++)
        total += expected_data_words[endpoint].size() + expected_handshakes[endpoint].size() + isochronous_pending(endpoint);
      return total;
    endfunction

    function int pending_packer();
      int total;
      total = 0;
      for (int endpoint = 0; endpoint < ENDPOINTS; endpoint++) total += delivery[endpoint].size();
      return total;
    endfunction

    function void report_pending();
      for (int endpoint = 0; endpoint < ENDPOINTS; endpoint++) begin
        if (expected_data_words[endpoint].size() > 0)
          report_error($sformatf("endpoint %0d: %0d data packets were never sent, first %s", endpoint,
                                 expected_data_words[endpoint].size(), describe(expected_data_words[endpoint][0])));
        if (isochronous_pending(endpoint) > 0)
          report_error($sformatf("endpoint %0d: %0d requested packets were never sent, the next as sequence %0d", endpoint,
                                 isochronous_pending(endpoint), request_next[endpoint]));
        if (expected_handshakes[endpoint].size() > 0)
          report_error($sformatf("endpoint %0d: %0d transaction packets were never sent, first %s", endpoint,
                                 expected_handshakes[endpoint].size(), describe(expected_handshakes[endpoint][0])));
        if (delivery[endpoint].size() > 0)
          report_error($sformatf("endpoint %0d: %0d packets were never delivered on pk_out", endpoint, delivery[endpoint].size()));
      end
    endfunction

    // Forget what a reset may have taken
    function void forget_link_expectations(int endpoint);
      expected_data[endpoint].delete();
      expected_data_words[endpoint].delete();
      expected_handshakes[endpoint].delete();
      request_left[endpoint] = 0;
      request_grace[endpoint] = 0;
    endfunction

    function void report_pending_events();
      foreach (events[index])
        if (!events[index].optional)
          report_error($sformatf("event code %02h for endpoint %0d was never posted", events[index].code, events[index].endpoint));
      events.delete();
    endfunction
  endclass

endpackage
