// Receive engine
module rx_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,

  // a write of EP_CFG_LO with enable 0, a cycle before ring_ctrl empties the ring
  input  logic         ep_clear,
  input  logic [4:0]   ep_clear_ep,

  input  logic         rxf_valid,
  input  logic [34:0]  rxf_entry,
  output logic         rxf_rd,
  input  logic         rxf_flush,

  output logic         ctxs_rd_req,
  output logic [4:0]   ctxs_rd_ep,
  input  logic         ctxs_rd_gnt,
  input  logic [45:0]  ctxs_rdata,

  input  logic         ctxst_req,
  input  logic         ctxst_write,
  input  logic [4:0]   ctxst_ep,
  input  logic [31:0]  ctxst_wdata,
  output logic         ctxst_done,
  output logic [31:0]  ctxst_rdata,

  output logic [15:0]  rxr_select,
  input  logic [12:0]  rxr_wr_ptr,
  input  logic [12:0]  rxr_rel,
  input  logic [11:0]  rxr_base,
  input  logic [12:0]  rxr_size,

  output logic         rx_commit,
  output logic [4:0]   rx_commit_ep,
  output logic [12:0]  rx_commit_ptr,

  output logic         rxb_req,
  output logic [11:0]  rxb_addr,
  output logic [63:0]  rxb_data,
  input  logic         rxb_gnt,

  output logic         hreq_valid,
  output logic [4:0]   hreq_ep,
  output logic [4:0]   hreq_seq,
  output logic [4:0]   hreq_nump,
  output logic         hreq_retry,

  output logic         ack_valid,
  output logic [4:0]   ack_ep,
  output logic [4:0]   ack_seq,
  output logic         ack_retry,
  input  logic         ack_ready,
  input  logic         ack_known,
  input  logic [3:0]   ack_held_after,

  output logic         tpq_valid,
  output logic [3:0]   tpq_subtype,
  output logic [4:0]   tpq_ep,
  output logic [4:0]   tpq_seq,
  output logic [4:0]   tpq_nump,
  output logic         tpq_retry,
  input  logic         tpq_ready,

  input  logic [159:0] ep_ready_pkts,
  input  logic [31:0]  ep_mark,
  input  logic [6:0]   dev_addr,

  output logic         rx_ev_valid,
  output logic [31:0]  rx_ev_data
);

  import usb_ep_pkg::*;

  // Reset copies
  logic header_rst_n;
  logic write_rst_n;

  rst_pipe u_header_rst_pipe (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (header_rst_n),
    .port_rst_n ()
  );

  rst_pipe u_write_rst_pipe (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (write_rst_n),
    .port_rst_n ()
  );

  localparam logic [3:0] RX_INIT = 4'd0;
  localparam logic [3:0] RX_IDLE = 4'd1;
  localparam logic [3:0] RX_SEEK = 4'd2;
  localparam logic [3:0] RX_HEADER = 4'd3;
  localparam logic [3:0] RX_DECIDE = 4'd4;
  localparam logic [3:0] RX_PAYLOAD = 4'd5;
  localparam logic [3:0] RX_CRC = 4'd6;
  localparam logic [3:0] RX_DRAIN = 4'd7;
  localparam logic [3:0] RX_CHECK = 4'd8;
  localparam logic [3:0] RX_COMMIT = 4'd9;
  localparam logic [3:0] RX_CLOSE = 4'd10;
  localparam logic [3:0] RX_ACCESS = 4'd11;
  localparam logic [3:0] RX_REPLY = 4'd12;

  localparam logic [1:0] OUTCOME_KEEP = 2'd0;
  localparam logic [1:0] OUTCOME_CRC = 2'd1;
  localparam logic [1:0] OUTCOME_SEQUENCE = 2'd2;
  localparam logic [1:0] OUTCOME_FULL = 2'd3;

  logic [3:0]  state_q;
  logic [3:0]  state_next;
  logic [4:0]  init_index_q;

  logic [34:0] input_q [2];
  logic        input_write_q;
  logic        input_read_q;
  logic [1:0]  input_count_q;
  logic        head_valid;
  logic [31:0] head_word;
  logic        head_sop;
  logic        head_eop;
  logic        head_bad;
  logic        consume;

  logic        take_dw0;
  logic        take_header;
  logic        take_payload;
  logic        take_crc;
  logic        open_packet;

  logic [1:0]  header_index_q;
  logic [4:0]  type_q;
  logic        address_ok_q;
  logic [31:0] dw1_q;
  logic [15:0] ring_select_q;
  logic        eop3_q;
  logic        bad3_q;
  logic [15:0] header_crc_q;
  logic        header_crc_ok_q;
  logic [4:0]  packet_ep;
  logic        type_tp;
  logic        type_dp;
  logic        type_itp;
  logic [3:0]  tp_subtype;
  logic        tp_retry;
  logic [4:0]  tp_nump;
  logic [4:0]  tp_seq;
  logic [4:0]  dp_seq;
  logic        dp_lpf;
  logic [10:0] dp_len;
  logic        dp_len_large;

  logic [2:0]  since_q;
  logic        needs_context_q;
  logic        context_req_q;
  logic [4:0]  context_ep_q;
  logic        context_data_q;
  logic        context_valid_q;
  logic        context_enable_q;
  logic        context_interrupt_q;
  logic [10:0] context_maxp_q;
  logic        context_events_q;

  logic [12:0] ring_ptr_q;
  logic [12:0] ring_rel_q;
  logic [7:0]  ring_base_row_q;
  logic [12:0] ring_size_q;
  logic [8:0]  ring_words_q;
  logic [8:0]  link_words_q;
  logic        ready_nonzero_q;
  logic        fits_q;
  logic [13:0] remaining;
  logic [13:0] remaining_q;
  logic [12:0] sum_q;
  logic [13:0] sum_wrapped;
  logic [12:0] next_ptr_q;
  logic [11:0] desc_address_q;
  logic [7:0]  last_row_q;
  logic [8:0]  max_words_q;
  logic        room_after_q;
  logic        sequence_ok_q;

  logic        state_ren_q;
  logic [4:0]  state_raddr_q;
  logic        state_wen_q;
  logic [4:0]  state_waddr_q;
  logic [31:0] state_wdata_q;
  logic [45:0] state_rdata;
  logic [4:0]  expected_seq;
  logic [11:0] kept_count;
  logic [11:0] discarded_count;

  logic [8:0]  payload_left_q;
  logic        payload_half_q;
  logic [31:0] payload_low_q;
  logic [11:0] payload_address_q;
  logic [11:0] first_address;
  logic        payload_last;
  logic [2:0]  payload_bytes;
  logic [31:0] payload_mask;
  logic [31:0] payload_word;
  logic [31:0] payload_crc_q;
  logic        payload_crc_ok_q;

  logic [11:0] write_address_q [2];
  logic [63:0] write_data_q [2];
  logic        write_in_q;
  logic        write_out_q;
  logic [1:0]  write_count_q;
  logic        write_push;
  logic        write_pop;
  logic [11:0] push_address;
  logic [63:0] push_data;
  logic        desc_req_q;
  logic        desc_request;
  logic        commit_ready_q;
  logic        commit_granted_q;
  logic        clear_hit;
  logic        clear_drop_q;

  logic [1:0]  outcome_q;
  logic        answer_pending_q;

  logic        decide_ready;
  logic        decide_fire;
  logic        decide_later;
  logic [1:0]  decide_outcome;
  logic        decide_hreq;
  logic        decide_ack;
  logic        decide_tp;
  logic [3:0]  decide_tp_subtype;
  logic [4:0]  decide_tp_ep;
  logic        decide_event;
  logic [7:0]  decide_event_code;
  logic [15:0] decide_event_info;
  logic [4:0]  decide_event_ep;
  logic [3:0]  decide_state;

  logic        close_fire;
  logic        close_answer;
  logic [1:0]  close_outcome;
  logic        close_event;
  logic [7:0]  close_event_code;
  logic [15:0] close_event_info;
  logic [3:0]  close_tp_subtype;
  logic [4:0]  close_tp_seq;
  logic [4:0]  close_tp_nump;
  logic        close_tp_retry;
  logic [31:0] close_state;

  logic        framing_event;
  logic [4:0]  framing_ep;

  logic        tpq_free;
  logic        tpq_valid_q;
  logic [3:0]  tpq_subtype_q;
  logic [4:0]  tpq_ep_q;
  logic [4:0]  tpq_seq_q;
  logic [4:0]  tpq_nump_q;
  logic        tpq_retry_q;

  logic        hreq_valid_q;
  logic        hreq_close_q;
  logic        ack_valid_q;
  logic        event_q;
  logic [31:0] event_data_q;

  logic        access_pending_q;
  logic        access_write_q;
  logic [4:0]  access_ep_q;
  logic [4:0]  access_seq_q;
  logic        access_return_seek_q;
  logic        access_done_q;
  logic [31:0] access_rdata_q;
  logic        access_enter;

  // Pop the RX FIFO only against a free input buffer entry
  assign rxf_rd = rxf_valid && !rxf_flush && input_count_q != 2'd2;
  assign head_valid = input_count_q != 2'd0;
  assign head_word = input_q[input_read_q][31:0];
  assign head_sop = input_q[input_read_q][LINK_SOP];
  assign head_eop = input_q[input_read_q][LINK_EOP];
  assign head_bad = input_q[input_read_q][LINK_BAD];

  always_ff @(posedge clk) begin
    if (!header_rst_n) begin
      input_q[0] <= '0;
      input_q[1] <= '0;
      input_write_q <= 1'b0;
      input_read_q <= 1'b0;
      input_count_q <= '0;
    end else if (rxf_flush) begin
      input_write_q <= 1'b0;
      input_read_q <= 1'b0;
      input_count_q <= '0;
    end else begin
      if (rxf_rd) begin
        input_q[input_write_q] <= rxf_entry;
        input_write_q <= !input_write_q;
      end
      if (consume) begin
        input_read_q <= !input_read_q;
      end
      input_count_q <= input_count_q + {1'b0, rxf_rd} - {1'b0, consume};
    end
  end

  // Header fields
  assign packet_ep = {dw1_q[7], dw1_q[11:8]};
  assign type_tp = type_q == TYPE_TP;
  assign type_dp = type_q == TYPE_DP;
  assign type_itp = type_q == TYPE_ITP;
  assign tp_subtype = dw1_q[3:0];
  assign tp_retry = dw1_q[6];
  assign tp_nump = dw1_q[20:16];
  assign tp_seq = dw1_q[25:21];
  assign dp_seq = dw1_q[4:0];
  assign dp_lpf = dw1_q[6];
  assign dp_len = dw1_q[26:16];
  assign dp_len_large = |dw1_q[31:27];

  assign expected_seq = state_rdata[4:0];
  assign kept_count = state_rdata[19:8];
  assign discarded_count = state_rdata[31:20];

  assign tpq_free = !tpq_valid_q || tpq_ready;

  // Payload word handling
  assign payload_last = payload_left_q == 9'd1;
  assign payload_bytes = payload_last && dp_len[1:0] != 2'd0 ? {1'b0, dp_len[1:0]} : 3'd4;

  always_comb begin
    case (payload_bytes)
      3'd1: payload_mask = 32'h0000_00FF;
      3'd2: payload_mask = 32'h0000_FFFF;
      3'd3: payload_mask = 32'h00FF_FFFF;
      default: payload_mask = 32'hFFFF_FFFF;
    endcase
  end

  assign payload_word = head_word & payload_mask;

  // Decide a complete header
  assign decide_ready = !needs_context_q || context_valid_q;

  always_comb begin
    decide_fire = 1'b0;
    decide_later = 1'b0;
    decide_outcome = OUTCOME_KEEP;
    decide_hreq = 1'b0;
    decide_ack = 1'b0;
    decide_tp = 1'b0;
    decide_tp_subtype = TP_NRDY;
    decide_tp_ep = packet_ep;
    decide_event = 1'b0;
    decide_event_code = EV_DROPPED;
    decide_event_info = '0;
    decide_event_ep = packet_ep;
    decide_state = eop3_q ? RX_IDLE : RX_DRAIN;
    if (state_q == RX_DECIDE && decide_ready && !rxf_flush) begin
      decide_fire = 1'b1;
      if (eop3_q && bad3_q) begin
        decide_event = 1'b1;
        decide_event_info = {12'd0, DROP_FRAMING};
      end else if (!header_crc_ok_q) begin
        decide_event = 1'b1;
        decide_event_code = EV_HDR_CRC;
        decide_event_ep = '0;
      end else if (type_itp) begin
        decide_event = 1'b0;
      end else if (!type_tp && !type_dp) begin
        decide_event = 1'b1;
        decide_event_info = {12'd0, DROP_TYPE};
      end else if (!address_ok_q) begin
        decide_event = 1'b1;
        decide_event_info = {12'd0, DROP_ADDRESS};
      end else if (type_tp) begin
        if (!eop3_q) begin
          decide_event = 1'b1;
          decide_event_info = {12'd0, DROP_FRAMING};
        end else if (tp_subtype == TP_ACK) begin
          if (!packet_ep[EP_DIR_BIT]) begin
            decide_event = 1'b1;
            decide_event_info = {12'd0, DROP_DIRECTION};
          end else if (!context_enable_q) begin
            decide_event = 1'b1;
            decide_event_info = {12'd0, DROP_DISABLED};
          end else if (context_interrupt_q && !tp_retry && tp_nump > {1'b0, ack_held_after} && !ready_nonzero_q
                       && ack_known) begin
            decide_fire = tpq_free && ack_ready;
            decide_hreq = 1'b1;
            decide_ack = 1'b1;
            decide_tp = 1'b1;
            decide_tp_subtype = TP_NRDY;
          end else begin
            decide_fire = ack_ready || !context_interrupt_q;
            decide_ack = context_interrupt_q;
            decide_hreq = 1'b1;
          end
        end else if (tp_subtype == TP_PING) begin
          if (!context_enable_q) begin
            decide_event = 1'b1;
            decide_event_info = {12'd0, DROP_DISABLED};
          end else begin
            decide_fire = tpq_free;
            decide_tp = 1'b1;
            decide_tp_subtype = TP_PING_RESPONSE;
          end
        end else begin
          decide_event = 1'b1;
          decide_event_info = {12'd0, DROP_TYPE};
        end
      end else begin
        if (eop3_q) begin
          decide_event = 1'b1;
          decide_event_info = {12'd0, DROP_FRAMING};
        end else if (packet_ep[EP_DIR_BIT]) begin
          decide_event = 1'b1;
          decide_event_info = {12'd0, DROP_DIRECTION};
        end else if (!context_enable_q) begin
          decide_event = 1'b1;
          decide_event_info = {12'd0, DROP_DISABLED};
        end else if (dp_len_large || dp_len > context_maxp_q) begin
          decide_event = 1'b1;
          decide_event_info = {12'd0, DROP_OVERSIZE};
        end else if (context_interrupt_q && !sequence_ok_q) begin
          decide_later = 1'b1;
          decide_outcome = OUTCOME_SEQUENCE;
        end else if (!fits_q) begin
          decide_later = 1'b1;
          decide_outcome = OUTCOME_FULL;
        end else begin
          decide_state = link_words_q == 9'd0 ? RX_CRC : RX_PAYLOAD;
        end
      end
    end
  end

  // Outcome of a finished data packet
  assign close_outcome = state_q == RX_CHECK ? OUTCOME_CRC : outcome_q;
  assign close_answer = context_interrupt_q;
  assign close_fire = (state_q == RX_CLOSE || state_q == RX_CHECK && !payload_crc_ok_q || state_q == RX_COMMIT && commit_granted_q)
                      && (tpq_free || !close_answer);

  always_comb begin
    close_event = 1'b1;
    close_event_code = EV_DATA_CRC;
    close_event_info = {11'd0, dp_seq};
    close_tp_subtype = TP_ACK;
    close_tp_seq = expected_seq;
    close_tp_nump = 5'd1;
    close_tp_retry = 1'b1;
    close_state = {discarded_count + 12'd1, kept_count, 3'd0, expected_seq};
    case (close_outcome)
      OUTCOME_KEEP: begin
        close_event = context_events_q;
        close_event_code = EV_OUT_DONE;
        close_event_info = {dp_seq, dp_len};
        close_tp_seq = dp_seq + 5'd1;
        close_tp_nump = {4'd0, room_after_q};
        close_tp_retry = 1'b0;
        close_state = {discarded_count, kept_count + 12'd1, 3'd0, dp_seq + 5'd1};
      end
      OUTCOME_SEQUENCE: begin
        close_event_code = EV_SEQ_ERROR;
      end
      OUTCOME_FULL: begin
        close_event_code = EV_RING_FULL;
        close_tp_subtype = TP_NRDY;
        close_tp_seq = '0;
        close_tp_nump = '0;
        close_tp_retry = 1'b0;
      end
      default: begin
        close_event_code = EV_DATA_CRC;
      end
    endcase
  end

  // Word consumption and next state
  assign open_packet = state_q == RX_SEEK || state_q == RX_HEADER || state_q == RX_DECIDE || state_q == RX_PAYLOAD
                       || state_q == RX_CRC || state_q == RX_DRAIN;

  // Decode the step into RX_ACCESS from the state alone, which keeps the protocol state read off
  // the next-state logic.
  assign access_enter = access_pending_q && (state_q == RX_IDLE || (state_q == RX_SEEK && !rxf_flush));

  always_comb begin
    state_next = state_q;
    consume = 1'b0;
    take_dw0 = 1'b0;
    take_header = 1'b0;
    take_payload = 1'b0;
    take_crc = 1'b0;
    framing_event = 1'b0;
    framing_ep = '0;
    case (state_q)
      RX_INIT: begin
        if (init_index_q == 5'd31) begin
          state_next = RX_IDLE;
        end
      end
      RX_IDLE: begin
        if (access_pending_q) begin
          state_next = RX_ACCESS;
        end else if (head_valid) begin
          consume = 1'b1;
          if (head_sop) begin
            take_dw0 = 1'b1;
          end else begin
            framing_event = 1'b1;
            state_next = RX_SEEK;
          end
        end
      end
      RX_SEEK: begin
        if (access_pending_q) begin
          state_next = RX_ACCESS;
        end else if (head_valid) begin
          consume = 1'b1;
          take_dw0 = head_sop;
        end
      end
      RX_HEADER: begin
        if (head_valid) begin
          consume = 1'b1;
          if (head_sop) begin
            framing_event = 1'b1;
            framing_ep = header_index_q > 2'd1 ? packet_ep : 5'd0;
            take_dw0 = 1'b1;
          end else if (head_eop && header_index_q != 2'd3) begin
            // A DW1 that carries eop names the endpoint itself
            framing_event = 1'b1;
            framing_ep = header_index_q > 2'd1 ? packet_ep : {head_word[7], head_word[11:8]};
            state_next = RX_IDLE;
          end else begin
            take_header = 1'b1;
            if (header_index_q == 2'd3) begin
              state_next = RX_DECIDE;
            end
          end
        end
      end
      RX_DECIDE: begin
        if (decide_fire) begin
          state_next = decide_state;
        end
      end
      RX_PAYLOAD: begin
        if (head_valid && write_count_q != 2'd2) begin
          consume = 1'b1;
          if (head_sop) begin
            framing_event = 1'b1;
            framing_ep = packet_ep;
            take_dw0 = 1'b1;
          end else if (head_eop) begin
            framing_event = 1'b1;
            framing_ep = packet_ep;
            state_next = RX_IDLE;
          end else begin
            take_payload = 1'b1;
            if (payload_last) begin
              state_next = RX_CRC;
            end
          end
        end
      end
      RX_CRC: begin
        if (head_valid) begin
          consume = 1'b1;
          if (head_sop) begin
            framing_event = 1'b1;
            framing_ep = packet_ep;
            take_dw0 = 1'b1;
          end else if (!head_eop) begin
            framing_event = 1'b1;
            framing_ep = packet_ep;
            state_next = RX_DRAIN;
          end else if (head_bad) begin
            framing_event = 1'b1;
            framing_ep = packet_ep;
            state_next = RX_IDLE;
          end else begin
            take_crc = 1'b1;
            state_next = RX_CHECK;
          end
        end
      end
      RX_DRAIN: begin
        if (head_valid) begin
          consume = 1'b1;
          if (head_sop) begin
            framing_event = answer_pending_q;
            framing_ep = packet_ep;
            take_dw0 = 1'b1;
          end else if (head_eop) begin
            if (answer_pending_q && head_bad) begin
              framing_event = 1'b1;
              framing_ep = packet_ep;
              state_next = RX_IDLE;
            end else if (answer_pending_q) begin
              state_next = RX_CLOSE;
            end else begin
              state_next = RX_IDLE;
            end
          end
        end
      end
      RX_CHECK: begin
        if (payload_crc_ok_q) begin
          if (write_count_q == 2'd0) begin
            state_next = RX_COMMIT;
          end
        end else if (close_fire) begin
          state_next = RX_IDLE;
        end
      end
      RX_COMMIT: begin
        if (close_fire) begin
          state_next = RX_IDLE;
        end else if (commit_granted_q) begin
          state_next = RX_CLOSE;
        end else if (clear_drop_q) begin
          state_next = RX_IDLE;
        end
      end
      RX_CLOSE: begin
        if (close_fire) begin
          state_next = RX_IDLE;
        end
      end
      RX_ACCESS: begin
        state_next = RX_REPLY;
      end
      RX_REPLY: begin
        state_next = access_return_seek_q ? RX_SEEK : RX_IDLE;
      end
      default: begin
        state_next = RX_IDLE;
      end
    endcase

    // End a single-word packet at its first word
    // A single word that cuts an open packet is left in the input buffer and taken again from
    // RX_IDLE, so that the cut packet and the single word each post their own event.
    if (take_dw0) begin
      if (head_eop && state_q != RX_IDLE && state_q != RX_SEEK) begin
        consume = 1'b0;
        take_dw0 = 1'b0;
        state_next = RX_IDLE;
      end else if (head_eop) begin
        framing_event = 1'b1;
        framing_ep = '0;
        state_next = RX_IDLE;
      end else begin
        state_next = RX_HEADER;
      end
    end

    // Abandon the open packet on a flush
    if (rxf_flush && open_packet) begin
      state_next = RX_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (!header_rst_n) begin
      state_q <= RX_INIT;
      init_index_q <= '0;
    end else begin
      state_q <= state_next;
      if (state_q == RX_INIT) begin
        init_index_q <= init_index_q + 5'd1;
      end
    end
  end

  // Header words and header CRC-16
  always_ff @(posedge clk) begin
    if (!header_rst_n) begin
      header_index_q <= '0;
      type_q <= '0;
      address_ok_q <= 1'b0;
      dw1_q <= '0;
      ring_select_q <= 16'd1;
      eop3_q <= 1'b0;
      bad3_q <= 1'b0;
      header_crc_q <= CRC16_SEED;
      header_crc_ok_q <= 1'b0;
    end else if (take_dw0) begin
      header_index_q <= 2'd1;
      type_q <= head_word[4:0];
      address_ok_q <= head_word[31:25] == dev_addr;
      header_crc_q <= crc16_word(CRC16_SEED, head_word);
    end else if (take_header) begin
      header_index_q <= header_index_q + 2'd1;
      if (header_index_q == 2'd1) begin
        dw1_q <= head_word;
        ring_select_q <= 16'd1 << head_word[11:8];
      end
      if (header_index_q == 2'd3) begin
        eop3_q <= head_eop;
        bad3_q <= head_bad;
        header_crc_ok_q <= ~header_crc_q == head_word[15:0];
      end else begin
        header_crc_q <= crc16_word(header_crc_q, head_word);
      end
    end
  end

  // Static context read, requested when the second header word arrives
  // A grant in the cycle that a new second word arrives belongs to the packet before, so its data is dropped.
  always_ff @(posedge clk) begin
    if (!header_rst_n) begin
      needs_context_q <= 1'b0;
      context_req_q <= 1'b0;
      context_ep_q <= '0;
      context_data_q <= 1'b0;
      context_valid_q <= 1'b0;
      context_enable_q <= 1'b0;
      context_interrupt_q <= 1'b0;
      context_maxp_q <= '0;
      context_events_q <= 1'b0;
    end else begin
      context_data_q <= context_req_q && ctxs_rd_gnt && !(take_header && header_index_q == 2'd1);
      if (take_header && header_index_q == 2'd1) begin
        needs_context_q <= type_tp || type_dp;
        context_req_q <= type_tp || type_dp;
        context_ep_q <= {head_word[7], head_word[11:8]};
        context_valid_q <= 1'b0;
      end else begin
        if (ctxs_rd_gnt) begin
          context_req_q <= 1'b0;
        end
        if (context_data_q) begin
          context_valid_q <= 1'b1;
          context_enable_q <= ctxs_rdata[CTX_ENABLE];
          context_interrupt_q <= ctxs_rdata[CTX_INTERRUPT];
          context_maxp_q <= ctxs_rdata[CTX_MAXP_LSB +: 11];
          context_events_q <= ctxs_rdata[CTX_EVENTS];
        end
      end
    end
  end

  assign ctxs_rd_req = context_req_q;
  assign ctxs_rd_ep = context_ep_q;

  // Ring lookup and packet checks, settled two cycles after the second header word
  // The ring goes to ring_ctrl one-hot, decoded as the second header word is taken.
  assign rxr_select = ring_select_q;

  // Work out the room after the packet from the registered pointers, in one sum. ring_ctrl
  // returns the release pointer rather than the free words, which keeps the sum off the lookup.
  // A ring never holds more than its size, so the free words never wrap.
  assign remaining = {2'b0, ring_rel_q[11:0]} - {2'b0, ring_ptr_q[11:0]}
                   + ((ring_ptr_q[12] == ring_rel_q[12]) ? {1'b0, ring_size_q} : 14'd0) - {5'd0, ring_words_q};
  assign sum_wrapped = {1'b0, sum_q} - {1'b0, ring_size_q};
  assign first_address = desc_address_q == {last_row_q, 4'hF} ? {ring_base_row_q, 4'h0} : desc_address_q + 12'd1;

  always_ff @(posedge clk) begin
    if (!header_rst_n) begin
      since_q <= '0;
      ring_ptr_q <= '0;
      ring_rel_q <= '0;
      ring_base_row_q <= '0;
      ring_size_q <= '0;
      ring_words_q <= '0;
      link_words_q <= '0;
      ready_nonzero_q <= 1'b0;
      fits_q <= 1'b0;
      remaining_q <= '0;
      sum_q <= '0;
      next_ptr_q <= '0;
      desc_address_q <= '0;
      last_row_q <= '0;
      max_words_q <= '0;
      room_after_q <= 1'b0;
      sequence_ok_q <= 1'b0;
    end else begin
      if (take_header && header_index_q == 2'd1) begin
        since_q <= '0;
      end else if (since_q != 3'd7) begin
        since_q <= since_q + 3'd1;
      end
      ring_ptr_q <= rxr_wr_ptr;
      ring_rel_q <= rxr_rel;
      ring_base_row_q <= rxr_base[11:4];
      ring_size_q <= rxr_size;
      ring_words_q <= 9'd1 + {1'b0, dp_len[10:3]} + {8'd0, |dp_len[2:0]};
      link_words_q <= dp_len[10:2] + {8'd0, |dp_len[1:0]};
      ready_nonzero_q <= |ep_ready_pkts[5*packet_ep +: 5];
      fits_q <= !remaining[13];
      remaining_q <= remaining;
      sum_q <= {1'b0, ring_ptr_q[11:0]} + {4'd0, ring_words_q};
      if (sum_wrapped[13]) begin
        next_ptr_q <= {ring_ptr_q[12], sum_q[11:0]};
      end else begin
        next_ptr_q <= {!ring_ptr_q[12], sum_wrapped[11:0]};
      end
      desc_address_q <= {ring_base_row_q + ring_ptr_q[11:4], ring_ptr_q[3:0]};
      last_row_q <= ring_base_row_q + ring_size_q[11:4] - 8'd1;
      max_words_q <= 9'd1 + {1'b0, context_maxp_q[10:3]} + {8'd0, |context_maxp_q[2:0]};
      room_after_q <= !remaining_q[13] && remaining_q >= {5'd0, max_words_q};
      sequence_ok_q <= expected_seq == dp_seq;
    end
  end

  // Protocol state macro
  sram_32x46 u_state (
    .clk         (clk),
    .test_enable (1'b0),
    .wen         (state_wen_q),
    .waddr       (state_waddr_q),
    .wdata       ({14'd0, state_wdata_q}),
    .ren         (state_ren_q),
    .raddr       (state_raddr_q),
    .rdata       (state_rdata)
  );

  // Clear every entry after reset, read at the second header word of a data packet, write back at its end
  always_ff @(posedge clk) begin
    if (!header_rst_n) begin
      state_ren_q <= 1'b0;
      state_raddr_q <= '0;
      state_wen_q <= 1'b0;
      state_waddr_q <= '0;
      state_wdata_q <= '0;
    end else begin
      state_ren_q <= 1'b0;
      state_wen_q <= 1'b0;
      if (take_header && header_index_q == 2'd1 && type_dp) begin
        state_ren_q <= 1'b1;
        state_raddr_q <= {head_word[7], head_word[11:8]};
      end else if (access_enter) begin
        state_ren_q <= 1'b1;
        state_raddr_q <= access_ep_q;
      end
      if (state_q == RX_INIT) begin
        state_wen_q <= 1'b1;
        state_waddr_q <= init_index_q;
        state_wdata_q <= '0;
      end else if (close_fire) begin
        state_wen_q <= 1'b1;
        state_waddr_q <= packet_ep;
        state_wdata_q <= close_state;
      end else if (state_q == RX_REPLY && access_write_q) begin
        state_wen_q <= 1'b1;
        state_waddr_q <= access_ep_q;
        state_wdata_q <= {27'd0, access_seq_q};
      end
    end
  end

  // Register access, served between packets
  // The request is taken once and then ignored in the cycle of its done pulse, so a level held until done is not served twice.
  always_ff @(posedge clk) begin
    if (!write_rst_n) begin
      access_pending_q <= 1'b0;
      access_write_q <= 1'b0;
      access_ep_q <= '0;
      access_seq_q <= '0;
      access_return_seek_q <= 1'b0;
      access_done_q <= 1'b0;
      access_rdata_q <= '0;
    end else begin
      access_done_q <= state_q == RX_REPLY;
      if (ctxst_req && !access_pending_q && !access_done_q) begin
        access_pending_q <= 1'b1;
        access_write_q <= ctxst_write;
        access_ep_q <= ctxst_ep;
        access_seq_q <= ctxst_wdata[4:0];
      end else if (state_q == RX_REPLY) begin
        access_pending_q <= 1'b0;
      end
      if (access_enter) begin
        access_return_seek_q <= state_q == RX_SEEK;
      end
      if (state_q == RX_REPLY) begin
        access_rdata_q <= {state_rdata[31:8], 2'd0, ep_mark[access_ep_q], state_rdata[4:0]};
      end
    end
  end

  assign ctxst_done = access_done_q;
  assign ctxst_rdata = access_rdata_q;

  // Pack the payload into ring words, two link words to a word
  // The counters are loaded in every decide cycle, which keeps the accept decision off their path.
  always_ff @(posedge clk) begin
    if (!write_rst_n) begin
      payload_left_q <= '0;
      payload_half_q <= 1'b0;
      payload_low_q <= '0;
      payload_address_q <= '0;
      payload_crc_q <= CRC32_SEED;
      payload_crc_ok_q <= 1'b0;
    end else begin
      if (state_q == RX_DECIDE) begin
        payload_left_q <= link_words_q;
        payload_half_q <= 1'b0;
        payload_address_q <= first_address;
        payload_crc_q <= CRC32_SEED;
      end else if (take_payload) begin
        payload_left_q <= payload_left_q - 9'd1;
        payload_crc_q <= crc32_word(payload_crc_q, head_word, payload_bytes);
        if (!payload_half_q && !payload_last) begin
          payload_low_q <= payload_word;
          payload_half_q <= 1'b1;
        end else begin
          payload_half_q <= 1'b0;
          if (payload_address_q == {last_row_q, 4'hF}) begin
            payload_address_q <= {ring_base_row_q, 4'h0};
          end else begin
            payload_address_q <= payload_address_q + 12'd1;
          end
        end
      end
      if (take_crc) begin
        payload_crc_ok_q <= head_word == ~payload_crc_q;
      end
    end
  end

  assign write_push = take_payload && (payload_half_q || payload_last) && !clear_drop_q;
  assign push_address = payload_address_q;
  assign push_data = payload_half_q ? {payload_word, payload_low_q} : {32'd0, payload_word};

  // Bank writes, payload first and the descriptor once the payload is written
  // The words of an abandoned packet are dropped. They lie beyond the write pointer and are never read.
  assign write_pop = write_count_q != 2'd0 && !desc_req_q && rxb_gnt;

  always_ff @(posedge clk) begin
    if (!write_rst_n) begin
      write_in_q <= 1'b0;
      write_out_q <= 1'b0;
      write_count_q <= '0;
      write_address_q[0] <= '0;
      write_address_q[1] <= '0;
      write_data_q[0] <= '0;
      write_data_q[1] <= '0;
    end else if (rxf_flush && open_packet) begin
      write_in_q <= 1'b0;
      write_out_q <= 1'b0;
      write_count_q <= '0;
    end else begin
      if (write_push) begin
        write_address_q[write_in_q] <= push_address;
        write_data_q[write_in_q] <= push_data;
        write_in_q <= !write_in_q;
      end
      if (write_pop) begin
        write_out_q <= !write_out_q;
      end
      write_count_q <= write_count_q + {1'b0, write_push} - {1'b0, write_pop};
    end
  end

  // Request the descriptor write in the check cycle, and close on the registered grant in the
  // next. A packet thus still spends three cycles beyond its words, and the grant drives only
  // this request and the write queue. A flop marks the check cycle of a good packet, so that
  // the request starts at flops.
  always_ff @(posedge clk) begin
    if (!write_rst_n) begin
      commit_ready_q <= 1'b0;
    end else begin
      commit_ready_q <= state_next == RX_CHECK && (take_crc ? head_word == ~payload_crc_q : payload_crc_ok_q);
    end
  end

  assign desc_request = (desc_req_q || (commit_ready_q && write_count_q == 2'd0)) && !clear_drop_q;

  always_ff @(posedge clk) begin
    if (!write_rst_n) begin
      desc_req_q <= 1'b0;
      commit_granted_q <= 1'b0;
    end else begin
      desc_req_q <= desc_request && !rxb_gnt;
      commit_granted_q <= desc_request && rxb_gnt && !clear_hit;
    end
  end

  // Drop on a disable
  // A write of EP_CFG_LO with enable 0 empties the ring while an open packet still holds the
  // pointers looked up at its second header word. A packet whose second word came by the cycle of
  // the write stops writing and ends with no commit, state update, event or answer.
  assign clear_hit = ep_clear && ep_clear_ep == packet_ep;

  always_ff @(posedge clk) begin
    if (!write_rst_n) begin
      clear_drop_q <= 1'b0;
    end else if (take_header && header_index_q == 2'd1) begin
      clear_drop_q <= ep_clear && ep_clear_ep == {head_word[7], head_word[11:8]};
    end else if (clear_hit) begin
      clear_drop_q <= 1'b1;
    end
  end

  // The payload writes and the descriptor request never meet, so the address is selected by the
  // payload writes, which settle first, and the wide data by the descriptor request.
  assign rxb_req = ((desc_req_q || commit_ready_q) && !clear_drop_q) || write_count_q != 2'd0;
  assign rxb_addr = write_count_q != 2'd0 ? write_address_q[write_out_q] : desc_address_q;
  assign rxb_data = desc_request ? {46'd0, dp_lpf, dp_seq, 1'b0, dp_len} : write_data_q[write_out_q];

  assign rx_commit = desc_request && rxb_gnt && !clear_hit;
  assign rx_commit_ep = packet_ep;
  assign rx_commit_ptr = next_ptr_q;

  // Outcome held while the rest of a refused packet drains
  always_ff @(posedge clk) begin
    if (!write_rst_n) begin
      outcome_q <= OUTCOME_KEEP;
      answer_pending_q <= 1'b0;
    end else begin
      if (decide_fire) begin
        outcome_q <= decide_outcome;
        answer_pending_q <= decide_later;
      end else if (state_q == RX_CHECK) begin
        outcome_q <= payload_crc_ok_q ? OUTCOME_KEEP : OUTCOME_CRC;
      end
      if (take_dw0 || (rxf_flush && open_packet)) begin
        answer_pending_q <= 1'b0;
      end
    end
  end

  // Requests to the scheduler and the retry queue
  always_ff @(posedge clk) begin
    if (!write_rst_n) begin
      hreq_valid_q <= 1'b0;
      hreq_close_q <= 1'b0;
      ack_valid_q <= 1'b0;
    end else begin
      hreq_valid_q <= decide_fire && decide_hreq;
      hreq_close_q <= decide_fire && decide_tp && decide_hreq;
      ack_valid_q <= decide_fire && decide_ack;
    end
  end

  assign hreq_valid = hreq_valid_q;
  assign hreq_ep = packet_ep;
  assign hreq_seq = tp_seq;
  // An ACK answered with NRDY reaches the scheduler with NumP 0, which closes the host's window.
  assign hreq_nump = hreq_close_q ? 5'd0 : tp_nump;
  assign hreq_retry = tp_retry;
  assign ack_valid = ack_valid_q;
  assign ack_ep = packet_ep;
  assign ack_seq = tp_seq;
  assign ack_retry = tp_retry;

  // Transaction packet requests to the transmit engine, held until taken
  always_ff @(posedge clk) begin
    if (!write_rst_n) begin
      tpq_valid_q <= 1'b0;
      tpq_subtype_q <= '0;
      tpq_ep_q <= '0;
      tpq_seq_q <= '0;
      tpq_nump_q <= '0;
      tpq_retry_q <= 1'b0;
    end else if (decide_fire && decide_tp) begin
      tpq_valid_q <= 1'b1;
      tpq_subtype_q <= decide_tp_subtype;
      tpq_ep_q <= decide_tp_ep;
      tpq_seq_q <= '0;
      tpq_nump_q <= '0;
      tpq_retry_q <= 1'b0;
    end else if (close_fire && close_answer) begin
      tpq_valid_q <= 1'b1;
      tpq_subtype_q <= close_tp_subtype;
      tpq_ep_q <= packet_ep;
      tpq_seq_q <= close_tp_seq;
      tpq_nump_q <= close_tp_nump;
      tpq_retry_q <= close_tp_retry;
    end else if (tpq_ready) begin
      tpq_valid_q <= 1'b0;
    end
  end

  assign tpq_valid = tpq_valid_q;
  assign tpq_subtype = tpq_subtype_q;
  assign tpq_ep = tpq_ep_q;
  assign tpq_seq = tpq_seq_q;
  assign tpq_nump = tpq_nump_q;
  assign tpq_retry = tpq_retry_q;

  // Events
  always_ff @(posedge clk) begin
    if (!write_rst_n) begin
      event_q <= 1'b0;
      event_data_q <= '0;
    end else begin
      event_q <= 1'b0;
      if (framing_event && !rxf_flush) begin
        event_q <= 1'b1;
        event_data_q <= {12'd0, DROP_FRAMING, 3'd0, framing_ep, EV_DROPPED};
      end else if (decide_fire && decide_event) begin
        event_q <= 1'b1;
        event_data_q <= {decide_event_info, 3'd0, decide_event_ep, decide_event_code};
      end else if (close_fire && close_event) begin
        event_q <= 1'b1;
        event_data_q <= {close_event_info, 3'd0, packet_ep, close_event_code};
      end
    end
  end

  assign rx_ev_valid = event_q;
  assign rx_ev_data = event_data_q;

  // Invariants
  always_ff @(posedge clk) begin
    if (write_rst_n) begin
      assert (!(write_push && write_count_q == 2'd2));
      assert (!(decide_fire && since_q < 3'd2));
      assert (!(decide_fire && decide_tp && !tpq_free));
      assert (!(close_fire && close_answer && !tpq_free));
      assert (!(desc_request && write_count_q != 2'd0));
      assert (!(commit_granted_q && state_q != RX_COMMIT));
      assert (commit_ready_q == (state_q == RX_CHECK && payload_crc_ok_q));
      assert (!(consume && !head_valid));
      assert (access_enter == (state_q != RX_ACCESS && state_next == RX_ACCESS));
      assert (ring_select_q == 16'd1 << packet_ep[3:0]);
    end
  end

endmodule
