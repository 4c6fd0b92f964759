// Sent-header records of interrupt IN endpoints
module retry_queue
  import usb_ep_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_mode,

  // records from tx_engine
  input  logic                   tx_rec_wr,
  input  logic [EP_W-1:0]        tx_rec_ep,
  input  logic [4:0]             tx_rec_slot,
  input  logic [SEQ_W-1:0]       tx_rec_seq,
  input  logic [12:0]            tx_rec_ptr,
  input  logic [12:0]            tx_rec_next,
  input  logic [LEN_W-1:0]       tx_rec_len,

  // acknowledgements from rx_engine
  input  logic                   ack_valid,
  output logic                   ack_ready,
  input  logic [EP_W-1:0]        ack_ep,
  input  logic [SEQ_W-1:0]       ack_seq,
  input  logic                   ack_retry,
  output logic                   ack_known,
  output logic [3:0]             ack_held_after,

  input  logic [ENDPOINTS-1:0]   tx_active_mask,
  input  logic [ENDPOINTS-1:0]   ep_events,

  // packet completions from tx_engine
  input  logic                   tx_pkt_done,
  input  logic [EP_W-1:0]        tx_pkt_ep,
  input  logic                   tx_pkt_release,

  // configuration bus
  input  logic                   cfgw_valid,
  input  logic [11:0]            cfgw_addr,
  input  logic [31:0]            cfgw_data,

  output logic [16*4-1:0]        rec_free,

  // ring_ctrl
  output logic                   rq_release,
  output logic [EP_W-1:0]        rq_release_ep,
  output logic [12:0]            rq_release_ptr,
  output logic                   rq_rewind,
  output logic [EP_W-1:0]        rq_rewind_ep,
  output logic [12:0]            rq_rewind_ptr,
  output logic [4:0]             rq_rewind_count,

  // sched
  output logic                   rq_retry,
  output logic [EP_W-1:0]        rq_retry_ep,
  output logic [SEQ_W-1:0]       rq_retry_seq,
  output logic [3:0]             rq_retry_count,

  // event_queue
  output logic                   rq_ev_valid,
  output logic [31:0]            rq_ev_data
);

  // Reset copies
  logic unit_rst_n;
  logic [1:0] region_rst_n;

  rst_pipe u_rst_pipe (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (unit_rst_n),
    .port_rst_n ()
  );

  for (genvar half = 0; half < 2; half++) begin : g_region_reset
    rst_pipe u_rst_pipe (
      .clk        (clk),
      .rst_n_in   (rst_n),
      .scan_mode  (scan_mode),
      .rst_n_out  (region_rst_n[half]),
      .port_rst_n ()
    );
  end

  localparam int QUEUES = 16;

  localparam int REWIND_GUARD = 8;

  // record fields in the macro word
  localparam int REC_PTR_LSB  = 5;
  localparam int REC_NEXT_LSB = 18;
  localparam int REC_LEN_LSB  = 31;

  // register the record write
  logic             write_q;
  logic [3:0]       write_queue_q;
  logic [SEQ_W-1:0] write_seq_q;
  logic [63:0]      write_data_q;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= tx_rec_wr & tx_rec_ep[EP_DIR_BIT];
    end
  end

  always_ff @(posedge clk) begin
    write_queue_q <= tx_rec_ep[3:0];
    write_seq_q   <= tx_rec_seq;
    write_data_q  <= {{(64 - REC_LEN_LSB - LEN_W){1'b0}}, tx_rec_len, tx_rec_next, tx_rec_ptr, tx_rec_seq};
  end

  // A context write that disables an IN endpoint discards its records. ring_ctrl empties the
  // ring a cycle later, so a release or rewind of the endpoint that would reach ring_ctrl after
  // that is dropped here, and an acknowledgement in progress on it is abandoned.
  logic       clear_hit;
  logic [3:0] clear_queue;

  assign clear_hit = cfgw_valid & (cfgw_addr[11:8] == REG_EP_CFG[11:8]) & !cfgw_addr[2]
                   & cfgw_addr[7] & !cfgw_data[CTX_ENABLE];
  assign clear_queue = cfgw_addr[6:3];

  // per endpoint region: head, tail and count in flops, with the retry state
  logic [2:0]        head_q [QUEUES];
  logic [2:0]        tail_q [QUEUES];
  logic [3:0]        count_q [QUEUES];
  logic [SEQ_W-1:0]  head_seq_q [QUEUES];
  logic [3:0]        unread_q [QUEUES];
  logic [QUEUES-1:0] park_q;
  logic [QUEUES-1:0] quiet_q;
  logic [3:0]        guard_q [QUEUES];
  logic [QUEUES-1:0] active_before_q;

  // acknowledgement sequence
  typedef enum logic [2:0] {
    ACK_IDLE,
    ACK_CHECK,
    ACK_RELEASE,
    ACK_WAIT,
    ACK_REWIND
  } ack_state_t;

  ack_state_t       state_q;
  logic             ready_q;
  logic [3:0]       ack_queue_q;
  logic [SEQ_W-1:0] ack_seq_q;
  logic             ack_retry_q;
  logic [3:0]       distance_q;
  logic             skip_q;

  logic [SEQ_W-1:0] distance;
  logic             ack_held;
  logic             take_ack;

  assign distance = ack_seq_q - head_seq_q[ack_queue_q];
  assign ack_held = distance <= {1'b0, count_q[ack_queue_q]};

  // An ACK past the packets resent since the last rewind acknowledges held packets that the ring
  // still has to read. The ring's read pointer is then behind the released space, so the
  // endpoint is rewound to its new head as for a retry.
  logic ack_skips;

  assign ack_skips = {1'b0, distance[3:0]} > {1'b0, count_q[ack_queue_q]} - {1'b0, unread_q[ack_queue_q]};

  // An ACK of an endpoint whose retry waits for its rewind is held back at rx_engine. Every
  // other ACK is taken, in the cycle after rx_engine sees ready. The park bit of the presented
  // endpoint is registered from its next value, to keep the 16-way select out of rx_engine's
  // decision path, and ack_ep is stable for two cycles before a decision.
  logic [QUEUES-1:0] park_next;
  logic              ack_parked_q;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      ack_parked_q <= 1'b0;
    end else begin
      ack_parked_q <= park_next[ack_ep[3:0]];
    end
  end

  assign ack_ready = ready_q && !ack_parked_q;
  assign take_ack  = ack_valid && (state_q == ACK_IDLE || state_q == ACK_WAIT);

  // A parked retry is rewound once this many cycles have passed since its ACK, so that a burst
  // that the scheduler picked before it held the slot has reached tx_engine and shows in
  // tx_active_mask, and once tx_engine holds no packet of the endpoint.
  logic [QUEUES-1:0] rewind_ready;
  logic              rewind_any;
  logic [3:0]        rewind_pick;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      rewind_ready[q] = park_q[q] && guard_q[q] >= 4'(REWIND_GUARD)
                      && !tx_active_mask[QUEUES + q] && !active_before_q[q]
                      && !(write_q && write_queue_q == q)
                      && !(tx_rec_wr && tx_rec_ep == {1'b1, 4'(q)});
    end
    rewind_any = |rewind_ready;
    rewind_pick = '0;
    for (int q = QUEUES - 1; q >= 0; q--) begin
      if (rewind_ready[q]) begin
        rewind_pick = 4'(q);
      end
    end
  end

  // Tell rx_engine whether the ACK that it holds names a held packet or the next one to be sent,
  // and how many held packets it leaves, so that an ACK outside them, or one whose window the
  // held packets already fill, gets no NRDY. rx_engine decides two cycles after the header word
  // that carries the sequence number, so the answers are registered.
  logic [SEQ_W-1:0] known_distance;

  assign known_distance = ack_seq - head_seq_q[ack_ep[3:0]];

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      ack_known <= 1'b0;
      ack_held_after <= '0;
    end else begin
      ack_known <= known_distance <= {1'b0, count_q[ack_ep[3:0]]};
      ack_held_after <= count_q[ack_ep[3:0]] - known_distance[3:0];
    end
  end

  // record memory
  logic        read_enable;
  logic [6:0]  read_addr;
  logic [63:0] read_data;

  always_comb begin
    read_enable = 1'b0;
    read_addr   = {ack_queue_q, head_q[ack_queue_q]};
    if (state_q == ACK_CHECK && ack_held && distance != '0) begin
      read_enable = 1'b1;
      read_addr   = {ack_queue_q, head_q[ack_queue_q] + distance[2:0] - 3'd1};
    end else if (state_q == ACK_WAIT && !ack_valid && rewind_ready[ack_queue_q] && count_q[ack_queue_q] != '0) begin
      read_enable = 1'b1;
    end else if (state_q == ACK_WAIT && !ack_valid && rewind_ready[ack_queue_q] && unread_q[ack_queue_q] != '0) begin
      // with no packet held, rewind to the end of the last released one
      read_enable = 1'b1;
      read_addr   = {ack_queue_q, head_q[ack_queue_q] - 3'd1};
    end
  end

  sram_128x64 u_records (
    .clk         (clk),
    .test_enable (1'b0),
    .wen         (write_q),
    .waddr       ({write_queue_q, tail_q[write_queue_q]}),
    .wdata       (write_data_q),
    .ren         (read_enable),
    .raddr       (read_addr),
    .rdata       (read_data)
  );

  // acknowledgement state machine
  logic release_now;
  logic park_now;
  logic rewind_now;
  logic rewind_empty;
  logic abandon;

  assign release_now  = state_q == ACK_RELEASE;
  assign park_now     = (state_q == ACK_CHECK && ack_held && distance == '0 && ack_retry_q)
                      || (state_q == ACK_RELEASE && (ack_retry_q || skip_q));
  assign rewind_now   = state_q == ACK_REWIND;
  assign rewind_empty = state_q == ACK_WAIT && !ack_valid && rewind_ready[ack_queue_q] && count_q[ack_queue_q] == '0
                      && unread_q[ack_queue_q] == '0;
  assign abandon      = clear_hit && clear_queue == ack_queue_q && state_q != ACK_IDLE
                      && !(state_q == ACK_WAIT && ack_valid);

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      state_q <= ACK_IDLE;
      ready_q <= 1'b0;
    end else if (abandon) begin
      ready_q <= 1'b1;
      state_q <= ACK_IDLE;
    end else begin
      case (state_q)
        ACK_IDLE: begin
          ready_q <= 1'b1;
          if (ack_valid) begin
            ready_q <= 1'b0;
            state_q <= ACK_CHECK;
          end else if (rewind_any) begin
            // hold off rx_engine, then take an ACK that it fired in this cycle first
            ready_q <= 1'b0;
            state_q <= ACK_WAIT;
          end
        end
        ACK_CHECK: begin
          if (ack_held && distance != '0) begin
            state_q <= ACK_RELEASE;
          end else begin
            ready_q <= 1'b1;
            state_q <= ACK_IDLE;
          end
        end
        ACK_RELEASE: begin
          ready_q <= 1'b1;
          state_q <= ACK_IDLE;
        end
        ACK_WAIT: begin
          if (ack_valid) begin
            state_q <= ACK_CHECK;
          end else if (!rewind_ready[ack_queue_q]) begin
            ready_q <= 1'b1;
            state_q <= ACK_IDLE;
          end else if (count_q[ack_queue_q] != '0 || unread_q[ack_queue_q] != '0) begin
            state_q <= ACK_REWIND;
          end else begin
            ready_q <= 1'b1;
            state_q <= ACK_IDLE;
          end
        end
        ACK_REWIND: begin
          ready_q <= 1'b1;
          state_q <= ACK_IDLE;
        end
        default: begin
          state_q <= ACK_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take_ack) begin
      ack_queue_q <= ack_ep[3:0];
      ack_seq_q   <= ack_seq;
      ack_retry_q <= ack_retry;
    end else if (state_q == ACK_IDLE && rewind_any) begin
      ack_queue_q <= rewind_pick;
    end
    if (state_q == ACK_CHECK) begin
      distance_q <= distance[3:0];
      skip_q     <= ack_skips;
    end
  end

  // Packets resent since the last rewind are counted off the unread ones, which are the newest
  // held packets. An isochronous packet releases its ring space at once, and an interrupt packet
  // sent for the first time writes its record in the same cycle.
  logic       resend;
  logic [3:0] resend_queue;

  assign resend       = tx_pkt_done && tx_pkt_ep[EP_DIR_BIT] && !tx_pkt_release && !tx_rec_wr;
  assign resend_queue = tx_pkt_ep[3:0];

  // region updates
  for (genvar q = 0; q < QUEUES; q++) begin : g_region
    logic queue_rst_n;

    assign queue_rst_n = region_rst_n[q / (QUEUES / 2)];

    logic       write_hit;
    logic       release_hit;
    logic       resend_hit;
    logic       clear;
    logic [3:0] count_next;
    logic [3:0] unread_next;

    assign write_hit   = write_q && write_queue_q == q;
    assign release_hit = release_now && ack_queue_q == q;
    assign resend_hit  = resend && resend_queue == q;
    assign clear       = clear_hit && clear_queue == q;
    assign count_next  = count_q[q] + {3'b0, write_hit} - (release_hit ? distance_q : 4'd0);

    always_comb begin
      park_next[q] = park_q[q];
      if (clear) begin
        park_next[q] = 1'b0;
      end else if (park_now && ack_queue_q == q) begin
        park_next[q] = 1'b1;
      end else if ((rewind_now || rewind_empty) && ack_queue_q == q) begin
        park_next[q] = 1'b0;
      end
    end

    always_comb begin
      unread_next = unread_q[q];
      if (rewind_now && ack_queue_q == q) begin
        unread_next = count_q[q];
      end else if (resend_hit && unread_q[q] != '0) begin
        unread_next = unread_q[q] - 4'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!queue_rst_n || clear) begin
        head_q[q]     <= '0;
        tail_q[q]     <= '0;
        count_q[q]    <= '0;
        head_seq_q[q] <= '0;
        unread_q[q]   <= '0;
        park_q[q]     <= 1'b0;
        quiet_q[q]    <= 1'b0;
        guard_q[q]    <= '0;
      end else begin
        count_q[q]  <= count_next;
        unread_q[q] <= unread_next;
        if (write_hit) begin
          tail_q[q] <= tail_q[q] + 3'd1;
        end
        if (release_hit) begin
          head_q[q]     <= head_q[q] + distance_q[2:0];
          head_seq_q[q] <= ack_seq_q;
        end else if (write_hit && count_q[q] == '0) begin
          head_seq_q[q] <= write_seq_q;
        end
        park_q[q] <= park_next[q];
        if (park_now && ack_queue_q == q) begin
          quiet_q[q] <= !ack_retry_q;
          guard_q[q] <= '0;
        end else if (guard_q[q] != 4'hF) begin
          guard_q[q] <= guard_q[q] + 4'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!queue_rst_n) begin
        active_before_q[q] <= 1'b0;
      end else begin
        active_before_q[q] <= tx_active_mask[QUEUES + q];
      end
    end

    always_ff @(posedge clk) begin
      if (!queue_rst_n) begin
        rec_free[q*4 +: 4] <= 4'd8;
      end else begin
        rec_free[q*4 +: 4] <= 4'd8 - count_q[q];
      end
    end

    always_ff @(posedge clk) begin
      if (queue_rst_n) begin
        assert (!(write_hit && count_q[q] == 4'd8 && !release_hit));
        assert (count_q[q] <= 4'd8);
        assert (unread_q[q] <= count_q[q] || park_q[q]);
      end
    end
  end

  // release, rewind and retry reports
  logic [EP_W-1:0] ack_ep_full;

  assign ack_ep_full = {1'b1, ack_queue_q};

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      rq_release <= 1'b0;
      rq_rewind  <= 1'b0;
      rq_retry   <= 1'b0;
    end else begin
      rq_release <= release_now && !abandon;
      rq_rewind  <= rewind_now && !abandon;
      // a retry that holds nothing still reports, so that the scheduler releases the slot
      rq_retry   <= (rewind_now || rewind_empty || (state_q == ACK_CHECK && !ack_held && ack_retry_q))
                  && !abandon;
    end
  end

  // The ring's count changes by the held packets that have been read since the last rewind, less
  // the acknowledged packets that it has not read yet, which can make the change negative.
  always_ff @(posedge clk) begin
    rq_release_ep   <= ack_ep_full;
    rq_release_ptr  <= read_data[REC_NEXT_LSB +: 13];
    rq_rewind_ep    <= ack_ep_full;
    rq_rewind_ptr   <= (count_q[ack_queue_q] == '0) ? read_data[REC_NEXT_LSB +: 13] : read_data[REC_PTR_LSB +: 13];
    rq_rewind_count <= {1'b0, count_q[ack_queue_q]} - {1'b0, unread_q[ack_queue_q]};
    rq_retry_ep     <= ack_ep_full;
    rq_retry_seq    <= head_seq_q[ack_queue_q];
    rq_retry_count  <= rewind_now ? count_q[ack_queue_q] : 4'd0;
  end

  // events
  logic [7:0]  event_code;
  logic [15:0] event_info;
  logic        event_valid;

  always_comb begin
    event_valid = 1'b0;
    event_code  = EV_IN_DONE;
    event_info  = {7'b0, distance_q, ack_seq_q - 5'd1};
    case (state_q)
      ACK_CHECK: begin
        event_valid = !ack_held;
        event_code  = EV_ACK_ERROR;
        event_info  = {11'b0, ack_seq_q};
      end
      ACK_RELEASE: begin
        event_valid = ep_events[ack_ep_full];
      end
      ACK_REWIND: begin
        event_valid = !quiet_q[ack_queue_q];
        event_code  = EV_RETRY;
        event_info  = {7'b0, count_q[ack_queue_q], head_seq_q[ack_queue_q]};
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      rq_ev_valid <= 1'b0;
    end else begin
      rq_ev_valid <= event_valid && !abandon;
    end
  end

  always_ff @(posedge clk) begin
    rq_ev_data <= {event_info, 3'b0, ack_ep_full, event_code};
  end

endmodule
