// Transmit engine
module tx_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,

  // a write of EP_CFG_LO with enable 0, a cycle before ring_ctrl empties the ring
  input  logic         ep_clear,
  input  logic [4:0]   ep_clear_ep,

  input  logic         txc_valid,
  input  logic [4:0]   txc_slot,
  input  logic [4:0]   txc_ep,
  input  logic [4:0]   txc_count,
  input  logic [4:0]   txc_seq,
  input  logic         txc_interrupt,
  input  logic         txc_retry,
  input  logic         txc_last,
  input  logic         txc_zlp,
  output logic         txc_credit,

  output logic [15:0]  txr_select,
  input  logic [12:0]  txr_rd_ptr,
  input  logic [11:0]  txr_base,
  input  logic [12:0]  txr_size,

  output logic         tx_pkt_done,
  output logic [4:0]   tx_pkt_ep,
  output logic [4:0]   tx_pkt_slot,
  output logic [12:0]  tx_pkt_next,
  output logic         tx_pkt_release,

  // endpoint of the data packet in the streamer, and the end of each
  output logic         tx_open,
  output logic [4:0]   tx_open_ep,
  output logic         tx_end,

  output logic         txb_req,
  output logic [11:0]  txb_addr,
  output logic [7:0]   txb_tag,
  input  logic         txb_gnt,
  input  logic         txb_rvalid,
  input  logic [63:0]  txb_rdata,
  input  logic [7:0]   txb_rtag,

  output logic         txf_wr,
  output logic [34:0]  txf_entry,
  input  logic [6:0]   txf_free,
  input  logic         txf_flush,
  input  logic [7:0]   txf_taken,

  output logic         tx_rec_wr,
  output logic [4:0]   tx_rec_ep,
  output logic [4:0]   tx_rec_slot,
  output logic [4:0]   tx_rec_seq,
  output logic [12:0]  tx_rec_ptr,
  output logic [12:0]  tx_rec_next,
  output logic [10:0]  tx_rec_len,

  input  logic         tpq_valid,
  input  logic [3:0]   tpq_subtype,
  input  logic [4:0]   tpq_ep,
  input  logic [4:0]   tpq_seq,
  input  logic [4:0]   tpq_nump,
  input  logic         tpq_retry,
  output logic         tpq_ready,

  input  logic [159:0] ep_ready_pkts,
  input  logic [31:0]  ep_room,
  input  logic [31:0]  ep_interrupt,
  input  logic [31:0]  ep_events,
  input  logic [6:0]   dev_addr,

  output logic [31:0]  tx_active_mask,
  output logic [31:0]  ep_mark,
  output logic         tx_ev_valid,
  output logic [31:0]  tx_ev_data
);

  import usb_ep_pkg::*;

  // Reset copies
  logic command_rst_n;
  logic fetch_rst_n;
  logic stream_rst_n;

  rst_pipe u_command_rst_pipe (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (command_rst_n),
    .port_rst_n ()
  );

  rst_pipe u_fetch_rst_pipe (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (fetch_rst_n),
    .port_rst_n ()
  );

  rst_pipe u_stream_rst_pipe (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (stream_rst_n),
    .port_rst_n ()
  );

  localparam logic [7:0] TAG_DESCRIPTOR = 8'h80;
  localparam logic [7:0] TAG_PAYLOAD = 8'h00;

  localparam int TP_DEPTH = 4;
  localparam int PACKET_DEPTH = 2;
  localparam int BUFFER_DEPTH = 4;
  localparam int HELD_DEPTH = 18;

  localparam logic [2:0] CHAIN_IDLE = 3'd0;
  localparam logic [2:0] CHAIN_LOOKUP = 3'd1;
  localparam logic [2:0] CHAIN_ADDRESS = 3'd2;
  localparam logic [2:0] CHAIN_ISSUE = 3'd3;
  localparam logic [2:0] CHAIN_WAIT = 3'd4;
  localparam logic [2:0] CHAIN_NEXT = 3'd5;

  localparam logic [1:0] FETCH_IDLE = 2'd0;
  localparam logic [1:0] FETCH_SKIP = 2'd1;
  localparam logic [1:0] FETCH_READ = 2'd2;

  localparam logic [1:0] STREAM_IDLE = 2'd0;
  localparam logic [1:0] STREAM_HEADER = 2'd1;
  localparam logic [1:0] STREAM_PAYLOAD = 2'd2;
  localparam logic [1:0] STREAM_CRC = 2'd3;

  logic       clear_active;
  logic [4:0] clear_ep;
  logic [2:0] clear_left_q;
  logic [4:0] clear_ep_q;
  logic       clear_incoming;
  logic       clear_wait;
  logic       clear_exec;
  logic       clear_stream;
  logic       clear_done;

  logic       wait_valid_q;
  logic       wait_cancel_q;
  logic [4:0] wait_slot_q;
  logic [4:0] wait_ep_q;
  logic [4:0] wait_count_q;
  logic [4:0] wait_seq_q;
  logic       wait_interrupt_q;
  logic       wait_retry_q;
  logic       wait_last_q;
  logic       wait_zlp_q;

  logic       exec_valid_q;
  logic       exec_cancel_q;
  logic [4:0] exec_slot_q;
  logic [4:0] exec_ep_q;
  logic [15:0] exec_ring_q;
  logic [4:0] exec_left_q;
  logic [4:0] exec_seq_q;
  logic       exec_interrupt_q;
  logic       exec_retry_q;
  logic       exec_last_q;
  logic       exec_zlp_q;
  logic       exec_events_q;
  logic       exec_load;
  logic       exec_finish;
  logic       credit_q;
  logic       credit_owed_q;
  logic       credit_return;
  logic [2:0] burst_bits;

  logic       packet_push;
  logic       zlp_push;

  logic [4:0]  entry_ep_q [PACKET_DEPTH];
  logic [4:0]  entry_slot_q [PACKET_DEPTH];
  logic [4:0]  entry_seq_q [PACKET_DEPTH];
  logic        entry_lpf_q [PACKET_DEPTH];
  logic [10:0] entry_len_q [PACKET_DEPTH];
  logic [8:0]  entry_words_q [PACKET_DEPTH];
  logic [12:0] entry_ptr_q [PACKET_DEPTH];
  logic [12:0] entry_next_q [PACKET_DEPTH];
  logic        entry_interrupt_q [PACKET_DEPTH];
  logic        entry_record_q [PACKET_DEPTH];
  logic        entry_zlp_q [PACKET_DEPTH];
  logic        entry_end_q [PACKET_DEPTH];
  logic        entry_cancel_q [PACKET_DEPTH];
  logic        entry_events_q [PACKET_DEPTH];
  logic        entry_valid_q [PACKET_DEPTH];
  logic        entry_write_q;
  logic        entry_read_q;
  logic [1:0]  entry_count_q;
  logic [1:0]  entry_count_next;
  logic        entry_pop;
  logic [4:0]  push_ep;
  logic [4:0]  push_slot;
  logic [4:0]  push_seq;
  logic        push_lpf;
  logic [10:0] push_len;
  logic [8:0]  push_words;
  logic [12:0] push_ptr;
  logic [12:0] push_next;
  logic        push_interrupt;
  logic        push_record;
  logic        push_zlp;
  logic        push_end;
  logic        push_events;
  logic        entry_push;

  logic [11:0] job_address_q [PACKET_DEPTH];
  logic [7:0]  job_words_q [PACKET_DEPTH];
  logic [7:0]  job_base_q [PACKET_DEPTH];
  logic [7:0]  job_last_q [PACKET_DEPTH];
  logic        job_write_q;
  logic        job_read_q;
  logic [1:0]  job_count_q;
  logic [1:0]  job_count_next;
  logic        job_pop;
  logic [11:0] push_job_address;
  logic [7:0]  push_job_words;

  logic [2:0]  chain_state_q;
  logic        chain_inflight_q;
  logic        chain_hit;
  logic [4:0]  last_ep_q;
  logic [11:0] desc_offset_q;
  logic        desc_wrap_q;
  logic [11:0] desc_address_q;
  logic [7:0]  base_row_q;
  logic [12:0] size_q;
  logic [7:0]  last_row_q;
  logic [11:0] plus_offset_q;
  logic [13:0] wrap_offset_q;
  logic [11:0] plus_address_q;
  logic [11:0] wrap_address_q;
  logic        desc_ready_q;
  logic [10:0] desc_len_q;
  logic [7:0]  ring_words_q;
  logic [8:0]  link_words_q;
  logic        descriptor_request_q;
  logic        chain_issue_hold;
  logic        descriptor_grant;
  logic        same_ep_inflight;
  logic [13:0] wrapped_sum;
  logic        wrapped;
  logic [11:0] straight_sum;
  logic [11:0] next_offset;
  logic [11:0] next_address;

  logic [1:0]  fetch_state_q;
  logic [11:0] fetch_address_q;
  logic [7:0]  fetch_left_q;
  logic [7:0]  fetch_base_q;
  logic [7:0]  fetch_last_q;
  logic [2:0]  buffer_used_q;
  logic        buffer_room_q;
  logic        fetch_request;
  logic        fetch_grant;
  logic        fetch_at_last;
  logic [11:0] fetch_advance;
  logic        buffer_pop;

  logic [63:0] buffer_q [BUFFER_DEPTH];
  logic [1:0]  buffer_write_q;
  logic [1:0]  buffer_read_q;
  logic [2:0]  buffer_count_q;
  logic        buffer_push;

  logic [3:0] tp_subtype_q [TP_DEPTH];
  logic [4:0] tp_ep_q [TP_DEPTH];
  logic [4:0] tp_seq_q [TP_DEPTH];
  logic [4:0] tp_nump_q [TP_DEPTH];
  logic       tp_retry_q [TP_DEPTH];
  logic [1:0] tp_write_q;
  logic [1:0] tp_read_q;
  logic [2:0] tp_count_q;
  logic [2:0] tp_count_next;
  logic       tp_ready_q;
  logic       tp_push;
  logic       tp_pop;

  logic [3:0] held_subtype_q [HELD_DEPTH];
  logic [4:0] held_ep_q [HELD_DEPTH];
  logic [4:0] held_seq_q [HELD_DEPTH];
  logic [4:0] held_nump_q [HELD_DEPTH];
  logic       held_retry_q [HELD_DEPTH];
  logic [7:0] held_end_q [HELD_DEPTH];
  logic       held_ended_q [HELD_DEPTH];
  logic [4:0] held_write_q;
  logic [4:0] held_send_q;
  logic [4:0] held_retire_q;
  logic [4:0] held_count_q;
  logic [4:0] held_count_next;
  logic [4:0] held_unsent_q;
  logic       held_resend;
  logic       held_full;
  logic       held_store;
  logic       held_stamp;
  logic [7:0] held_lead;
  logic       held_retire;
  logic       taken_stale_q;
  logic       flush_end;
  logic [7:0] word_count_q;
  logic [4:0] stream_held_q;

  logic [31:0] mark_q;
  logic [31:0] erdy_candidates_q;
  logic        erdy_valid_q;
  logic [4:0]  erdy_ep_q;
  logic        mark_set;
  logic        mark_clear;
  logic [4:0]  mark_ep;
  logic        mark_set_q;
  logic        mark_clear_q;
  logic [4:0]  mark_ep_q;

  logic [1:0]  stream_state_q;
  logic [1:0]  header_index_q;
  logic        stream_busy_q;
  logic        packet_ended_q;
  logic        stream_data_q;
  logic        stream_zlp_q;
  logic        stream_end_q;
  logic        stream_cancel_q;
  logic [4:0]  stream_ep_q;
  logic [4:0]  stream_slot_q;
  logic [4:0]  stream_seq_q;
  logic [10:0] stream_len_q;
  logic [12:0] stream_ptr_q;
  logic [12:0] stream_next_q;
  logic        stream_interrupt_q;
  logic        stream_record_q;
  logic        stream_events_q;
  logic [8:0]  stream_left_q;
  logic        stream_half_q;
  logic [31:0] header_dw0_q;
  logic [31:0] header_dw1_q;
  logic [15:0] header_crc0_q;
  logic [15:0] header_crc1_q;
  logic [15:0] header_crc2_q;

  logic        flush_q;
  logic        select_resend;
  logic        select_tp;
  logic        select_erdy;
  logic        tp_request;
  logic        select_data;
  logic        payload_ready;
  logic [3:0]  tp_subtype;
  logic [4:0]  tp_ep;
  logic [4:0]  tp_seq;
  logic [4:0]  tp_nump;
  logic        tp_retry;
  logic [3:0]  tp_head_subtype;
  logic [4:0]  tp_head_ep;
  logic [4:0]  tp_head_nump;
  logic        fifo_room;
  logic        packet_start;
  logic        emit_drop;
  logic        emit_ok;
  logic        emit;
  logic [31:0] emit_data;
  logic        emit_sop;
  logic        emit_eop;
  logic        emit_payload;
  logic        emit_crc;
  logic [2:0]  emit_bytes;
  logic        payload_last;
  logic [63:0] buffer_head;

  logic        s_valid_q;
  logic [31:0] s_data_q;
  logic        s_sop_q;
  logic        s_eop_q;
  logic        s_payload_q;
  logic        s_crc_q;
  logic [2:0]  s_bytes_q;
  logic [31:0] payload_crc_q;
  logic        drop_q;
  logic        s_drop_q;
  logic        fifo_wr_q;
  logic [34:0] fifo_entry_q;

  logic        packet_end;
  logic        done_q;
  logic [4:0]  done_ep_q;
  logic [4:0]  done_slot_q;
  logic [12:0] done_next_q;
  logic        done_release_q;
  logic        record_q;
  logic [4:0]  record_seq_q;
  logic [12:0] record_ptr_q;
  logic [10:0] record_len_q;
  logic        event_q;
  logic [31:0] event_data_q;

  logic [31:0] active_q;
  logic [31:0] active_next;

  // Endpoint clear
  // Keep the clear for four more cycles, in which sched can still issue a burst that it picked
  // while the endpoint was enabled. Every burst and packet of the endpoint that the engine holds
  // or takes in that time is dropped.
  always_ff @(posedge clk) begin
    if (!command_rst_n) begin
      clear_left_q <= '0;
      clear_ep_q <= '0;
    end else if (ep_clear) begin
      clear_left_q <= 3'd4;
      clear_ep_q <= ep_clear_ep;
    end else if (clear_left_q != 3'd0) begin
      clear_left_q <= clear_left_q - 3'd1;
    end
  end

  assign clear_active = ep_clear || clear_left_q != 3'd0;
  assign clear_ep = ep_clear ? ep_clear_ep : clear_ep_q;
  assign clear_incoming = clear_active && txc_ep == clear_ep;
  assign clear_wait = clear_active && wait_ep_q == clear_ep;
  assign clear_exec = clear_active && exec_valid_q && exec_ep_q == clear_ep;
  assign clear_stream = clear_active && stream_ep_q == clear_ep;

  // Burst commands
  // A burst counts against the engine from its command until its last packet has left the
  // streamer, so that the engine holds at most one executing and one waiting burst. The next
  // burst's descriptor reads still start once the chain has queued the last packet of the one before.
  assign exec_load = wait_valid_q && !exec_valid_q;

  // Count bursts held in the engine, at most two
  assign burst_bits = {1'b0, wait_valid_q} + {1'b0, exec_valid_q}
                      + {1'b0, entry_valid_q[0] && entry_end_q[0]} + {1'b0, entry_valid_q[1] && entry_end_q[1]}
                      + {1'b0, stream_busy_q && stream_end_q};
  assign credit_return = credit_owed_q && burst_bits < 3'd2;

  always_ff @(posedge clk) begin
    if (!command_rst_n) begin
      wait_valid_q <= 1'b0;
      wait_cancel_q <= 1'b0;
      wait_slot_q <= '0;
      wait_ep_q <= '0;
      wait_count_q <= '0;
      wait_seq_q <= '0;
      wait_interrupt_q <= 1'b0;
      wait_retry_q <= 1'b0;
      wait_last_q <= 1'b0;
      wait_zlp_q <= 1'b0;
      credit_q <= 1'b0;
      credit_owed_q <= 1'b0;
    end else begin
      if (txc_valid) begin
        wait_valid_q <= 1'b1;
        wait_cancel_q <= clear_incoming;
        wait_slot_q <= txc_slot;
        wait_ep_q <= txc_ep;
        wait_count_q <= txc_count;
        wait_seq_q <= txc_seq;
        wait_interrupt_q <= txc_interrupt;
        wait_retry_q <= txc_retry;
        wait_last_q <= txc_last;
        wait_zlp_q <= txc_zlp;
      end else if (exec_load) begin
        wait_valid_q <= 1'b0;
      end else if (clear_wait) begin
        wait_cancel_q <= 1'b1;
      end
      credit_q <= credit_return;
      credit_owed_q <= txc_valid || (credit_owed_q && !credit_return);
    end
  end

  assign txc_credit = credit_q;

  always_ff @(posedge clk) begin
    if (!command_rst_n) begin
      exec_valid_q <= 1'b0;
      exec_cancel_q <= 1'b0;
      exec_slot_q <= '0;
      exec_ep_q <= '0;
      exec_ring_q <= 16'd1;
      exec_left_q <= '0;
      exec_seq_q <= '0;
      exec_interrupt_q <= 1'b0;
      exec_retry_q <= 1'b0;
      exec_last_q <= 1'b0;
      exec_zlp_q <= 1'b0;
    end else if (exec_load) begin
      exec_valid_q <= 1'b1;
      exec_cancel_q <= wait_cancel_q || clear_wait;
      exec_slot_q <= wait_slot_q;
      exec_ep_q <= wait_ep_q;
      exec_ring_q <= 16'd1 << wait_ep_q[3:0];
      exec_left_q <= wait_count_q;
      exec_seq_q <= wait_seq_q;
      exec_interrupt_q <= wait_interrupt_q;
      exec_retry_q <= wait_retry_q;
      exec_last_q <= wait_last_q;
      exec_zlp_q <= wait_zlp_q;
    end else if (exec_finish) begin
      exec_valid_q <= 1'b0;
      exec_cancel_q <= 1'b0;
    end else begin
      if (clear_exec) begin
        exec_cancel_q <= 1'b1;
      end
      if (packet_push) begin
        exec_left_q <= exec_left_q - 5'd1;
        exec_seq_q <= exec_seq_q + 5'd1;
      end
    end
  end

  // Look up the ring of the executing command, one-hot
  assign txr_select = exec_ring_q;

  // Packet queue between the descriptor chain and the streamer
  assign entry_push = packet_push || zlp_push;
  assign entry_count_next = entry_count_q + {1'b0, entry_push} - {1'b0, entry_pop};

  always_ff @(posedge clk) begin
    if (!command_rst_n) begin
      entry_write_q <= 1'b0;
      entry_read_q <= 1'b0;
      entry_count_q <= '0;
      for (int index = 0; index < PACKET_DEPTH; index++) begin
        entry_valid_q[index] <= 1'b0;
        entry_ep_q[index] <= '0;
        entry_slot_q[index] <= '0;
        entry_seq_q[index] <= '0;
        entry_lpf_q[index] <= 1'b0;
        entry_len_q[index] <= '0;
        entry_words_q[index] <= '0;
        entry_ptr_q[index] <= '0;
        entry_next_q[index] <= '0;
        entry_interrupt_q[index] <= 1'b0;
        entry_record_q[index] <= 1'b0;
        entry_zlp_q[index] <= 1'b0;
        entry_end_q[index] <= 1'b0;
        entry_cancel_q[index] <= 1'b0;
        entry_events_q[index] <= 1'b0;
      end
    end else begin
      if (entry_push) begin
        entry_write_q <= !entry_write_q;
      end
      if (entry_pop) begin
        entry_read_q <= !entry_read_q;
      end
      entry_count_q <= entry_count_next;
      for (int index = 0; index < PACKET_DEPTH; index++) begin
        if (entry_push && entry_write_q == index[0]) begin
          entry_valid_q[index] <= 1'b1;
          entry_ep_q[index] <= push_ep;
          entry_slot_q[index] <= push_slot;
          entry_seq_q[index] <= push_seq;
          entry_lpf_q[index] <= push_lpf;
          entry_len_q[index] <= push_len;
          entry_words_q[index] <= push_words;
          entry_ptr_q[index] <= push_ptr;
          entry_next_q[index] <= push_next;
          entry_interrupt_q[index] <= push_interrupt;
          entry_record_q[index] <= push_record;
          entry_zlp_q[index] <= push_zlp;
          entry_end_q[index] <= push_end;
          entry_cancel_q[index] <= clear_exec;
          entry_events_q[index] <= push_events;
        end else if (entry_pop && entry_read_q == index[0]) begin
          entry_valid_q[index] <= 1'b0;
        end else if (clear_active && entry_ep_q[index] == clear_ep) begin
          entry_cancel_q[index] <= 1'b1;
        end
      end
    end
  end

  // Payload read jobs between the descriptor chain and the fetcher
  assign job_count_next = job_count_q + {1'b0, packet_push} - {1'b0, job_pop};

  always_ff @(posedge clk) begin
    if (!command_rst_n) begin
      job_write_q <= 1'b0;
      job_read_q <= 1'b0;
      job_count_q <= '0;
      for (int index = 0; index < PACKET_DEPTH; index++) begin
        job_address_q[index] <= '0;
        job_words_q[index] <= '0;
        job_base_q[index] <= '0;
        job_last_q[index] <= '0;
      end
    end else begin
      if (packet_push) begin
        job_write_q <= !job_write_q;
      end
      if (job_pop) begin
        job_read_q <= !job_read_q;
      end
      job_count_q <= job_count_next;
      for (int index = 0; index < PACKET_DEPTH; index++) begin
        if (packet_push && job_write_q == index[0]) begin
          job_address_q[index] <= push_job_address;
          job_words_q[index] <= push_job_words;
          job_base_q[index] <= base_row_q;
          job_last_q[index] <= last_row_q;
        end
      end
    end
  end

  // Descriptor chain
  // Find packets of the executing endpoint that are not yet done. A packet stays in flight for
  // the cycle of its completion pulse, because ring_ctrl moves the read pointer a cycle later.
  always_comb begin
    same_ep_inflight = (stream_busy_q && !stream_zlp_q && !stream_cancel_q && stream_ep_q == exec_ep_q)
                       || (done_q && done_ep_q == exec_ep_q);
    for (int index = 0; index < PACKET_DEPTH; index++) begin
      if (entry_valid_q[index] && !entry_zlp_q[index] && !entry_cancel_q[index] && entry_ep_q[index] == exec_ep_q) begin
        same_ep_inflight = 1'b1;
      end
    end
  end

  // Continue from the chain's own pointer while the ring pointer still lags behind
  assign chain_hit = chain_inflight_q && last_ep_q == exec_ep_q;

  // Register the descriptor request from the chain's next state and the queues' next counts,
  // so that the shared read request starts at flops. A grant can only end the request, so it
  // comes last.
  assign chain_issue_hold = (chain_state_q == CHAIN_LOOKUP && chain_hit)
                            || chain_state_q == CHAIN_ADDRESS
                            || (chain_state_q == CHAIN_NEXT && exec_left_q != 5'd1)
                            || chain_state_q == CHAIN_ISSUE;

  always_ff @(posedge clk) begin
    if (!fetch_rst_n) begin
      descriptor_request_q <= 1'b0;
    end else begin
      descriptor_request_q <= chain_issue_hold && entry_count_next != 2'd2 && job_count_next != 2'd2 && !descriptor_grant
                              && !exec_cancel_q;
    end
  end

  assign descriptor_grant = descriptor_request_q && txb_gnt;

  assign zlp_push = chain_state_q == CHAIN_IDLE && exec_valid_q && !exec_cancel_q && exec_zlp_q && entry_count_q != 2'd2;
  assign packet_push = chain_state_q == CHAIN_NEXT && !exec_cancel_q;
  assign exec_finish = zlp_push || (packet_push && exec_left_q == 5'd1)
                       || (chain_state_q == CHAIN_IDLE && exec_valid_q && !exec_zlp_q && exec_left_q == 5'd0)
                       || (chain_state_q == CHAIN_IDLE && exec_cancel_q);

  // Add the ring words to both candidates and pick one by the sign of the wrapped sum
  assign wrapped_sum = wrap_offset_q + {6'd0, ring_words_q};
  assign wrapped = !wrapped_sum[13];
  assign straight_sum = plus_offset_q + {4'd0, ring_words_q};
  assign next_offset = wrapped ? wrapped_sum[11:0] : straight_sum;
  assign next_address = wrapped ? wrap_address_q + {4'd0, ring_words_q} : plus_address_q + {4'd0, ring_words_q};

  always_ff @(posedge clk) begin
    if (!fetch_rst_n) begin
      chain_state_q <= CHAIN_IDLE;
      chain_inflight_q <= 1'b0;
      last_ep_q <= '0;
      desc_offset_q <= '0;
      desc_wrap_q <= 1'b0;
      desc_address_q <= '0;
      base_row_q <= '0;
      size_q <= '0;
      last_row_q <= '0;
      exec_events_q <= 1'b0;
      ring_words_q <= '0;
      link_words_q <= '0;
    end else begin
      case (chain_state_q)
        CHAIN_IDLE: begin
          chain_inflight_q <= same_ep_inflight;
          if (exec_valid_q && !exec_cancel_q && !exec_zlp_q && exec_left_q != 5'd0) begin
            chain_state_q <= CHAIN_LOOKUP;
          end
        end
        CHAIN_LOOKUP: begin
          exec_events_q <= ep_events[exec_ep_q];
          if (exec_cancel_q) begin
            chain_state_q <= CHAIN_IDLE;
          end else if (chain_hit) begin
            chain_state_q <= CHAIN_ISSUE;
          end else if (chain_inflight_q) begin
            chain_state_q <= CHAIN_IDLE;
          end else begin
            desc_offset_q <= txr_rd_ptr[11:0];
            desc_wrap_q <= txr_rd_ptr[12];
            base_row_q <= txr_base[11:4];
            size_q <= txr_size;
            chain_state_q <= CHAIN_ADDRESS;
          end
        end
        CHAIN_ADDRESS: begin
          desc_address_q <= {base_row_q + desc_offset_q[11:4], desc_offset_q[3:0]};
          last_row_q <= base_row_q + size_q[11:4] - 8'd1;
          chain_state_q <= exec_cancel_q ? CHAIN_IDLE : CHAIN_ISSUE;
        end
        CHAIN_ISSUE: begin
          if (descriptor_grant) begin
            chain_state_q <= CHAIN_WAIT;
          end else if (exec_cancel_q) begin
            chain_state_q <= CHAIN_IDLE;
          end
        end

        // Let a descriptor read already granted return before a dropped burst leaves the chain
        CHAIN_WAIT: begin
          if (desc_ready_q && exec_cancel_q) begin
            chain_state_q <= CHAIN_IDLE;
          end else if (desc_ready_q) begin
            ring_words_q <= desc_len_q[10:3] + {7'd0, |desc_len_q[2:0]};
            link_words_q <= desc_len_q[10:2] + {8'd0, |desc_len_q[1:0]};
            chain_state_q <= CHAIN_NEXT;
          end
        end
        CHAIN_NEXT: begin
          if (exec_cancel_q) begin
            chain_state_q <= CHAIN_IDLE;
          end else begin
            last_ep_q <= exec_ep_q;
            desc_offset_q <= next_offset;
            desc_wrap_q <= desc_wrap_q ^ wrapped;
            desc_address_q <= next_address;
            if (exec_left_q == 5'd1) begin
              chain_state_q <= CHAIN_IDLE;
            end else begin
              chain_state_q <= CHAIN_ISSUE;
            end
          end
        end
        default: begin
          chain_state_q <= CHAIN_IDLE;
        end
      endcase
    end
  end

  // Prepare both candidate sums while the descriptor read is in flight
  always_ff @(posedge clk) begin
    if (!fetch_rst_n) begin
      plus_offset_q <= '0;
      wrap_offset_q <= '0;
      plus_address_q <= '0;
      wrap_address_q <= '0;
    end else begin
      plus_offset_q <= desc_offset_q + 12'd1;
      wrap_offset_q <= {2'b0, desc_offset_q} + 14'd1 - {1'b0, size_q};
      plus_address_q <= desc_address_q + 12'd1;
      wrap_address_q <= desc_address_q + 12'd1 - size_q[11:0];
    end
  end

  // Queue entries from the chain
  always_comb begin
    push_ep = exec_ep_q;
    push_slot = exec_slot_q;
    push_seq = exec_seq_q;
    push_lpf = exec_last_q && exec_left_q == 5'd1;
    push_len = desc_len_q;
    push_words = link_words_q;
    push_ptr = {desc_wrap_q, desc_offset_q};
    push_next = {desc_wrap_q ^ wrapped, next_offset};
    push_interrupt = exec_interrupt_q;
    push_record = exec_interrupt_q && !exec_retry_q;
    push_zlp = 1'b0;
    push_end = exec_left_q == 5'd1;
    push_events = exec_events_q;
    push_job_address = desc_address_q;
    push_job_words = ring_words_q;
    if (zlp_push) begin
      push_lpf = 1'b1;
      push_len = '0;
      push_words = '0;
      push_zlp = 1'b1;
      push_end = 1'b1;
      push_record = 1'b0;
    end
  end

  // Payload fetcher
  assign fetch_request = fetch_state_q == FETCH_READ && buffer_room_q && !descriptor_request_q;
  assign fetch_grant = fetch_request && txb_gnt;
  assign fetch_at_last = fetch_address_q == {fetch_last_q, 4'hF};
  assign fetch_advance = fetch_at_last ? {fetch_base_q, 4'h0} : fetch_address_q + 12'd1;
  assign job_pop = fetch_state_q == FETCH_IDLE && job_count_q != 2'd0;

  always_ff @(posedge clk) begin
    if (!fetch_rst_n) begin
      fetch_state_q <= FETCH_IDLE;
      fetch_address_q <= '0;
      fetch_left_q <= '0;
      fetch_base_q <= '0;
      fetch_last_q <= '0;
    end else begin
      case (fetch_state_q)
        FETCH_IDLE: begin
          if (job_pop) begin
            fetch_address_q <= job_address_q[job_read_q];
            fetch_left_q <= job_words_q[job_read_q];
            fetch_base_q <= job_base_q[job_read_q];
            fetch_last_q <= job_last_q[job_read_q];
            fetch_state_q <= FETCH_SKIP;
          end
        end
        FETCH_SKIP: begin
          fetch_address_q <= fetch_advance;
          if (fetch_left_q == 8'd0) begin
            fetch_state_q <= FETCH_IDLE;
          end else begin
            fetch_state_q <= FETCH_READ;
          end
        end
        FETCH_READ: begin
          if (fetch_grant) begin
            fetch_address_q <= fetch_advance;
            fetch_left_q <= fetch_left_q - 8'd1;
            if (fetch_left_q == 8'd1) begin
              fetch_state_q <= FETCH_IDLE;
            end
          end
        end
        default: begin
          fetch_state_q <= FETCH_IDLE;
        end
      endcase
    end
  end

  // Count buffer entries held or in flight
  // A granted read cannot be held back, so a read is issued only against a free entry.
  always_ff @(posedge clk) begin
    if (!fetch_rst_n) begin
      buffer_used_q <= '0;
      buffer_room_q <= 1'b0;
    end else begin
      buffer_used_q <= buffer_used_q + {2'd0, fetch_grant} - {2'd0, buffer_pop};
      buffer_room_q <= buffer_used_q + {2'd0, fetch_request} < 3'(BUFFER_DEPTH);
    end
  end

  // Shared read port, descriptors first
  assign txb_req = descriptor_request_q || fetch_request;
  assign txb_addr = descriptor_request_q ? desc_address_q : fetch_address_q;
  assign txb_tag = descriptor_request_q ? TAG_DESCRIPTOR : TAG_PAYLOAD;

  // Read returns
  assign buffer_push = txb_rvalid && txb_rtag == TAG_PAYLOAD;

  always_ff @(posedge clk) begin
    if (!fetch_rst_n) begin
      desc_ready_q <= 1'b0;
      desc_len_q <= '0;
    end else begin
      desc_ready_q <= txb_rvalid && txb_rtag == TAG_DESCRIPTOR;
      if (txb_rvalid && txb_rtag == TAG_DESCRIPTOR) begin
        desc_len_q <= txb_rdata[10:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!fetch_rst_n) begin
      buffer_write_q <= '0;
      buffer_read_q <= '0;
      buffer_count_q <= '0;
    end else begin
      if (buffer_push) begin
        buffer_write_q <= buffer_write_q + 2'd1;
      end
      if (buffer_pop) begin
        buffer_read_q <= buffer_read_q + 2'd1;
      end
      buffer_count_q <= buffer_count_q + {2'd0, buffer_push} - {2'd0, buffer_pop};
    end
  end

  // Store payload words without reset
  // Every entry is written before it is read.
  always_ff @(posedge clk) begin
    if (buffer_push) begin
      buffer_q[buffer_write_q] <= txb_rdata;
    end
  end

  // Transaction packet queue
  assign tp_push = tpq_valid && tp_ready_q;
  assign tp_count_next = tp_count_q + {2'd0, tp_push} - {2'd0, tp_pop};

  always_ff @(posedge clk) begin
    if (!fetch_rst_n) begin
      tp_write_q <= '0;
      tp_read_q <= '0;
      tp_count_q <= '0;
      tp_ready_q <= 1'b0;
      for (int index = 0; index < TP_DEPTH; index++) begin
        tp_subtype_q[index] <= '0;
        tp_ep_q[index] <= '0;
        tp_seq_q[index] <= '0;
        tp_nump_q[index] <= '0;
        tp_retry_q[index] <= 1'b0;
      end
    end else begin
      if (tp_push) begin
        tp_write_q <= tp_write_q + 2'd1;
        tp_subtype_q[tp_write_q] <= tpq_subtype;
        tp_ep_q[tp_write_q] <= tpq_ep;
        tp_seq_q[tp_write_q] <= tpq_seq;
        tp_nump_q[tp_write_q] <= tpq_nump;
        tp_retry_q[tp_write_q] <= tpq_retry;
      end
      if (tp_pop) begin
        tp_read_q <= tp_read_q + 2'd1;
      end
      tp_count_q <= tp_count_next;
      tp_ready_q <= tp_count_next != 3'(TP_DEPTH);
    end
  end

  assign tpq_ready = tp_ready_q;

  // Marks and ERDY
  always_ff @(posedge clk) begin
    if (!fetch_rst_n) begin
      erdy_candidates_q <= '0;
      erdy_valid_q <= 1'b0;
      erdy_ep_q <= '0;
    end else begin
      for (int index = 0; index < ENDPOINTS; index++) begin
        if (index >= 16) begin
          erdy_candidates_q[index] <= mark_q[index] && ep_interrupt[index] && |ep_ready_pkts[5*index +: 5];
        end else begin
          erdy_candidates_q[index] <= mark_q[index] && ep_interrupt[index] && ep_room[index];
        end
      end
      erdy_valid_q <= |erdy_candidates_q;
      erdy_ep_q <= '0;
      for (int index = ENDPOINTS - 1; index >= 0; index--) begin
        if (erdy_candidates_q[index]) begin
          erdy_ep_q <= 5'(index);
        end
      end
    end
  end

  // Apply a mark a cycle after its packet is selected. The next packet is selected no earlier than
  // four cycles later, so ERDY still sees every mark that an earlier packet set or cleared.
  always_ff @(posedge clk) begin
    if (!fetch_rst_n) begin
      mark_set_q <= 1'b0;
      mark_clear_q <= 1'b0;
      mark_ep_q <= '0;
    end else begin
      mark_set_q <= mark_set;
      mark_clear_q <= mark_clear;
      mark_ep_q <= mark_ep;
    end
  end

  always_ff @(posedge clk) begin
    if (!fetch_rst_n) begin
      mark_q <= '0;
    end else if (mark_set_q) begin
      mark_q[mark_ep_q] <= 1'b1;
    end else if (mark_clear_q) begin
      mark_q[mark_ep_q] <= 1'b0;
    end
  end

  assign ep_mark = mark_q;

  // Register the TX FIFO flush
  // The FIFO discards writes from the cycle that the flush rises, so the one word that the engine
  // still writes before it sees the flush is lost with the words already in the FIFO.
  always_ff @(posedge clk) begin
    if (!fetch_rst_n) begin
      flush_q <= 1'b1;
    end else begin
      flush_q <= txf_flush;
    end
  end

  assign flush_end = flush_q && !txf_flush;

  // Held transaction packets and ERDYs
  // Each TP or ERDY stays held from its select until txf_taken shows its end word taken at lnk_tx.
  // The flush empties the FIFO, so when it ends every held packet not yet taken is sent again whole,
  // in order and ahead of new ones. The FIFO and its read-ahead hold at most 17 of them and the
  // streamer one more, so a new packet waits for a held entry only when it would wait for room anyway.
  // Step an index around the held entries
  function automatic logic [4:0] held_step(input logic [4:0] index);
    return index == 5'(HELD_DEPTH - 1) ? 5'd0 : index + 5'd1;
  endfunction

  assign held_resend = held_unsent_q != 5'd0;
  assign held_full = held_count_q == 5'(HELD_DEPTH);
  assign held_store = select_tp || select_erdy;
  assign held_stamp = stream_state_q == STREAM_HEADER && header_index_q == 2'd3 && !stream_data_q && emit && !emit_drop;
  assign held_lead = txf_taken - held_end_q[held_retire_q];
  assign held_retire = held_count_q != held_unsent_q && held_ended_q[held_retire_q] && !held_lead[7] && !taken_stale_q;
  assign held_count_next = held_count_q + {4'd0, held_store} - {4'd0, held_retire};

  always_ff @(posedge clk) begin
    if (!fetch_rst_n) begin
      held_write_q <= '0;
      held_send_q <= '0;
      held_retire_q <= '0;
      held_count_q <= '0;
      held_unsent_q <= '0;
      for (int index = 0; index < HELD_DEPTH; index++) begin
        held_subtype_q[index] <= '0;
        held_ep_q[index] <= '0;
        held_seq_q[index] <= '0;
        held_nump_q[index] <= '0;
        held_retry_q[index] <= 1'b0;
        held_end_q[index] <= '0;
        held_ended_q[index] <= 1'b0;
      end
    end else begin
      held_count_q <= held_count_next;

      // Store a new packet
      if (held_store) begin
        held_write_q <= held_step(held_write_q);
        for (int index = 0; index < HELD_DEPTH; index++) begin
          if (held_write_q == 5'(index)) begin
            held_subtype_q[index] <= tp_subtype;
            held_ep_q[index] <= tp_ep;
            held_seq_q[index] <= tp_seq;
            held_nump_q[index] <= tp_nump;
            held_retry_q[index] <= tp_retry;
          end
        end
      end

      // Rewind to the oldest packet not taken when the flush ends
      if (flush_end) begin
        held_send_q <= held_retire ? held_step(held_retire_q) : held_retire_q;
        held_unsent_q <= held_count_next;
      end else if (held_store) begin
        held_send_q <= held_step(held_send_q);
      end else if (select_resend) begin
        held_send_q <= held_step(held_send_q);
        held_unsent_q <= held_unsent_q - 5'd1;
      end

      if (held_retire) begin
        held_retire_q <= held_step(held_retire_q);
      end

      // Note where the end word of each sent packet falls in the FIFO's word count
      for (int index = 0; index < HELD_DEPTH; index++) begin
        if ((held_store || select_resend) && held_send_q == 5'(index)) begin
          held_ended_q[index] <= 1'b0;
        end else if (held_stamp && stream_held_q == 5'(index)) begin
          held_ended_q[index] <= 1'b1;
          held_end_q[index] <= word_count_q + 8'd1;
        end
      end
    end
  end

  // Hold off retiring from the end of each flush until txf_taken has restarted at 0
  // Until then it still gives the words taken before the flush, which the new end words do not count from.
  always_ff @(posedge clk) begin
    if (!fetch_rst_n) begin
      taken_stale_q <= 1'b1;
    end else if (flush_end) begin
      taken_stale_q <= 1'b1;
    end else if (txf_taken == 8'd0) begin
      taken_stale_q <= 1'b0;
    end
  end

  // Count the words that reach the FIFO since the last flush, as txf_taken does at the link side
  always_ff @(posedge clk) begin
    if (!stream_rst_n) begin
      word_count_q <= '0;
    end else if (flush_q) begin
      word_count_q <= '0;
    end else if (emit && !emit_drop) begin
      word_count_q <= word_count_q + 8'd1;
    end
  end

  // Streamer
  // Choose the next packet: held packets to send again, transaction packets, ERDY, then data
  // Transaction packets wait out a flush, so that an answer or an ERDY is never lost. Data waits
  // behind them also while all held entries are in use, and starts during a flush to be dropped.
  // A data packet starts once its first payload word is buffered, so that the link never waits inside its header.
  assign payload_ready = entry_words_q[entry_read_q] == 9'd0 || buffer_count_q != 3'd0;
  assign tp_request = held_resend || tp_count_q != 3'd0 || erdy_valid_q;
  assign select_resend = stream_state_q == STREAM_IDLE && held_resend && !flush_q;
  assign select_tp = stream_state_q == STREAM_IDLE && !held_resend && !held_full && tp_count_q != 3'd0 && !flush_q;
  assign select_erdy = stream_state_q == STREAM_IDLE && !held_resend && !held_full && tp_count_q == 3'd0 && erdy_valid_q
                       && !flush_q;
  assign select_data = stream_state_q == STREAM_IDLE && (!tp_request || flush_q) && entry_count_q != 2'd0 && payload_ready;
  assign tp_pop = select_tp;
  assign entry_pop = select_data;

  assign tp_head_subtype = tp_subtype_q[tp_read_q];
  assign tp_head_ep = tp_ep_q[tp_read_q];
  assign tp_head_nump = tp_nump_q[tp_read_q];

  always_comb begin
    tp_subtype = tp_head_subtype;
    tp_ep = tp_head_ep;
    tp_seq = tp_seq_q[tp_read_q];
    tp_nump = tp_head_nump;
    tp_retry = tp_retry_q[tp_read_q];
    if (held_resend) begin
      tp_subtype = held_subtype_q[held_send_q];
      tp_ep = held_ep_q[held_send_q];
      tp_seq = held_seq_q[held_send_q];
      tp_nump = held_nump_q[held_send_q];
      tp_retry = held_retry_q[held_send_q];
    end else if (tp_count_q == 3'd0) begin
      tp_subtype = TP_ERDY;
      tp_ep = erdy_ep_q;
      tp_seq = '0;
      tp_nump = 5'd1;
      tp_retry = 1'b0;
    end
  end

  // Set the mark on NRDY or on ACK with NumP 0 to an interrupt OUT endpoint, and clear it on ERDY
  assign mark_ep = tp_ep;
  assign mark_set = select_tp && (tp_head_subtype == TP_NRDY
                                  || (tp_head_subtype == TP_ACK && tp_head_nump == 5'd0 && !tp_head_ep[EP_DIR_BIT]
                                      && ep_interrupt[tp_head_ep]));
  assign mark_clear = select_erdy;

  // Allow words into the output pipeline only against free FIFO entries
  // A packet open when the flush rises, or started while it is high, is dropped to its end, so its words need no entry.
  assign fifo_room = txf_free > {5'd0, {1'b0, fifo_wr_q} + {1'b0, s_valid_q}};
  assign packet_start = stream_state_q == STREAM_HEADER && header_index_q == 2'd0;
  assign emit_drop = flush_q || (drop_q && !packet_start) || (stream_cancel_q && packet_start);

  assign emit_ok = fifo_room || emit_drop;
  assign payload_last = stream_left_q == 9'd1;
  assign buffer_head = buffer_q[buffer_read_q];

  always_comb begin
    emit = 1'b0;
    emit_data = '0;
    emit_sop = 1'b0;
    emit_eop = 1'b0;
    emit_payload = 1'b0;
    emit_crc = 1'b0;
    emit_bytes = 3'd4;
    case (stream_state_q)
      STREAM_HEADER: begin
        emit = emit_ok;
        emit_sop = header_index_q == 2'd0;
        emit_eop = header_index_q == 2'd3 && !stream_data_q;
        case (header_index_q)
          2'd0: emit_data = header_dw0_q;
          2'd1: emit_data = header_dw1_q;
          2'd2: emit_data = '0;
          default: emit_data = {16'd0, ~header_crc2_q};
        endcase
      end
      STREAM_PAYLOAD: begin
        emit = emit_ok && buffer_count_q != 3'd0;
        emit_payload = 1'b1;
        emit_data = stream_half_q ? buffer_head[63:32] : buffer_head[31:0];
        if (payload_last && stream_len_q[1:0] != 2'd0) begin
          emit_bytes = {1'b0, stream_len_q[1:0]};
        end
      end
      STREAM_CRC: begin
        emit = emit_ok;
        emit_crc = 1'b1;
        emit_eop = 1'b1;
      end
      default: begin
        emit = 1'b0;
      end
    endcase
  end

  assign buffer_pop = stream_state_q == STREAM_PAYLOAD && emit && (stream_half_q || payload_last);

  always_ff @(posedge clk) begin
    if (!stream_rst_n) begin
      stream_state_q <= STREAM_IDLE;
      header_index_q <= '0;
      stream_busy_q <= 1'b0;
      stream_data_q <= 1'b0;
      stream_zlp_q <= 1'b0;
      stream_end_q <= 1'b0;
      stream_cancel_q <= 1'b0;
      stream_held_q <= '0;
      stream_ep_q <= '0;
      stream_slot_q <= '0;
      stream_seq_q <= '0;
      stream_len_q <= '0;
      stream_ptr_q <= '0;
      stream_next_q <= '0;
      stream_interrupt_q <= 1'b0;
      stream_record_q <= 1'b0;
      stream_events_q <= 1'b0;
      stream_left_q <= '0;
      stream_half_q <= 1'b0;
      header_dw0_q <= '0;
      header_dw1_q <= '0;
    end else begin
      case (stream_state_q)
        STREAM_IDLE: begin
          header_index_q <= '0;
          stream_half_q <= 1'b0;
          if (select_resend || select_tp || select_erdy) begin
            stream_data_q <= 1'b0;
            stream_cancel_q <= 1'b0;
            stream_held_q <= held_send_q;
            stream_ep_q <= tp_ep;
            header_dw0_q <= {dev_addr, 20'd0, TYPE_TP};
            header_dw1_q <= {6'd0, tp_seq, tp_nump, 1'b0, 3'd0, tp_ep[3:0], tp_ep[EP_DIR_BIT], tp_retry, 2'd0, tp_subtype};
            stream_state_q <= STREAM_HEADER;
          end else if (select_data) begin
            stream_busy_q <= 1'b1;
            stream_data_q <= 1'b1;
            stream_zlp_q <= entry_zlp_q[entry_read_q];
            stream_end_q <= entry_end_q[entry_read_q];
            stream_cancel_q <= entry_cancel_q[entry_read_q] || (clear_active && entry_ep_q[entry_read_q] == clear_ep);
            stream_ep_q <= entry_ep_q[entry_read_q];
            stream_slot_q <= entry_slot_q[entry_read_q];
            stream_seq_q <= entry_seq_q[entry_read_q];
            stream_len_q <= entry_len_q[entry_read_q];
            stream_ptr_q <= entry_ptr_q[entry_read_q];
            stream_next_q <= entry_next_q[entry_read_q];
            stream_interrupt_q <= entry_interrupt_q[entry_read_q];
            stream_record_q <= entry_record_q[entry_read_q];
            stream_events_q <= entry_events_q[entry_read_q];
            stream_left_q <= entry_words_q[entry_read_q];
            header_dw0_q <= {dev_addr, 20'd0, TYPE_DP};
            header_dw1_q <= {5'd0, entry_len_q[entry_read_q], 1'b0, 3'd0, entry_ep_q[entry_read_q][3:0], 1'b1,
                             entry_lpf_q[entry_read_q], 1'b0, entry_seq_q[entry_read_q]};
            stream_state_q <= STREAM_HEADER;
          end
        end
        STREAM_HEADER: begin
          if (clear_stream && stream_data_q) begin
            stream_cancel_q <= 1'b1;
          end
          if (emit) begin
            header_index_q <= header_index_q + 2'd1;
            if (header_index_q == 2'd3) begin
              if (!stream_data_q) begin
                stream_state_q <= STREAM_IDLE;
              end else if (stream_left_q == 9'd0) begin
                stream_state_q <= STREAM_CRC;
              end else begin
                stream_state_q <= STREAM_PAYLOAD;
              end
            end
          end
        end
        STREAM_PAYLOAD: begin
          if (clear_stream) begin
            stream_cancel_q <= 1'b1;
          end
          if (emit) begin
            stream_left_q <= stream_left_q - 9'd1;
            stream_half_q <= !stream_half_q;
            if (payload_last) begin
              stream_state_q <= STREAM_CRC;
            end
          end
        end
        STREAM_CRC: begin
          if (clear_stream) begin
            stream_cancel_q <= 1'b1;
          end
          if (emit) begin
            stream_busy_q <= 1'b0;
            stream_state_q <= STREAM_IDLE;
          end
        end
        default: begin
          stream_state_q <= STREAM_IDLE;
        end
      endcase
    end
  end

  // Compute the header CRC-16 one word a cycle
  // The fourth header word leaves no earlier than the fourth cycle after the select, when the CRC has settled.
  always_ff @(posedge clk) begin
    if (!stream_rst_n) begin
      header_crc0_q <= CRC16_SEED;
      header_crc1_q <= CRC16_SEED;
      header_crc2_q <= CRC16_SEED;
    end else begin
      header_crc0_q <= crc16_word(CRC16_SEED, header_dw0_q);
      header_crc1_q <= crc16_word(header_crc0_q, header_dw1_q);
      header_crc2_q <= crc16_word(header_crc1_q, 32'd0);
    end
  end

  // Stage each word, then write it to the FIFO with the payload CRC-32 filled in
  always_ff @(posedge clk) begin
    if (!stream_rst_n) begin
      s_valid_q <= 1'b0;
      s_drop_q <= 1'b0;
      s_data_q <= '0;
      s_sop_q <= 1'b0;
      s_eop_q <= 1'b0;
      s_payload_q <= 1'b0;
      s_crc_q <= 1'b0;
      s_bytes_q <= 3'd4;
    end else begin
      s_valid_q <= emit;
      if (emit) begin
        s_drop_q <= emit_drop;
        s_data_q <= emit_data;
        s_sop_q <= emit_sop;
        s_eop_q <= emit_eop;
        s_payload_q <= emit_payload;
        s_crc_q <= emit_crc;
        s_bytes_q <= emit_bytes;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stream_rst_n) begin
      payload_crc_q <= CRC32_SEED;
    end else if (s_valid_q && s_sop_q) begin
      payload_crc_q <= CRC32_SEED;
    end else if (s_valid_q && s_payload_q) begin
      payload_crc_q <= crc32_word(payload_crc_q, s_data_q, s_bytes_q);
    end
  end

  // Drop the open packet when the flush rises, and every word while it is high
  always_ff @(posedge clk) begin
    if (!stream_rst_n) begin
      drop_q <= 1'b0;
    end else if (emit && packet_start) begin
      drop_q <= flush_q || stream_cancel_q;
    end else if (flush_q) begin
      drop_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!stream_rst_n) begin
      fifo_wr_q <= 1'b0;
      fifo_entry_q <= '0;
    end else begin
      fifo_wr_q <= s_valid_q && !s_drop_q && !flush_q;
      if (s_valid_q) begin
        fifo_entry_q <= {1'b0, s_eop_q, s_sop_q, s_crc_q ? ~payload_crc_q : s_data_q};
      end
    end
  end

  assign txf_wr = fifo_wr_q;
  assign txf_entry = fifo_entry_q;

  // Packet completion, records and events
  assign packet_end = stream_state_q == STREAM_CRC && emit;

  always_ff @(posedge clk) begin
    if (!stream_rst_n) begin
      done_q <= 1'b0;
      done_ep_q <= '0;
      done_slot_q <= '0;
      done_next_q <= '0;
      done_release_q <= 1'b0;
      record_q <= 1'b0;
      record_seq_q <= '0;
      record_ptr_q <= '0;
      record_len_q <= '0;
      event_q <= 1'b0;
      event_data_q <= '0;
    end else begin
      done_q <= packet_end && !stream_zlp_q && !stream_cancel_q && !clear_stream;
      record_q <= packet_end && stream_record_q && !stream_cancel_q && !clear_stream;
      event_q <= packet_end && (stream_zlp_q || (!stream_interrupt_q && stream_events_q)) && !stream_cancel_q
                 && !clear_stream;
      if (packet_end) begin
        done_ep_q <= stream_ep_q;
        done_slot_q <= stream_slot_q;
        done_next_q <= stream_next_q;
        done_release_q <= !stream_interrupt_q;
        record_seq_q <= stream_seq_q;
        record_ptr_q <= stream_ptr_q;
        record_len_q <= stream_len_q;
        if (stream_zlp_q) begin
          event_data_q <= {11'd0, stream_seq_q, 3'd0, stream_ep_q, EV_ZLP_SENT};
        end else begin
          event_data_q <= {7'd0, 4'd1, stream_seq_q, 3'd0, stream_ep_q, EV_IN_DONE};
        end
      end
    end
  end

  // Note the end of every data packet, sent or cancelled
  always_ff @(posedge clk) begin
    if (!stream_rst_n) begin
      packet_ended_q <= 1'b0;
    end else begin
      packet_ended_q <= packet_end && !stream_zlp_q;
    end
  end

  assign tx_open = stream_busy_q && !stream_zlp_q;
  assign tx_open_ep = stream_ep_q;
  assign tx_end = packet_ended_q;

  // Drop a completion already registered when the clear of its endpoint arrives
  assign clear_done = ep_clear && done_ep_q == ep_clear_ep;
  assign tx_pkt_done = done_q && !clear_done;
  assign tx_pkt_ep = done_ep_q;
  assign tx_pkt_slot = done_slot_q;
  assign tx_pkt_next = done_next_q;
  assign tx_pkt_release = done_release_q;

  assign tx_rec_wr = record_q && !clear_done;
  assign tx_rec_ep = done_ep_q;
  assign tx_rec_slot = done_slot_q;
  assign tx_rec_seq = record_seq_q;
  assign tx_rec_ptr = record_ptr_q;
  assign tx_rec_next = done_next_q;
  assign tx_rec_len = record_len_q;

  assign tx_ev_valid = event_q;
  assign tx_ev_data = event_data_q;

  // Endpoints with a command or a packet in the engine
  always_comb begin
    active_next = '0;
    if (txc_valid) begin
      active_next[txc_ep] = 1'b1;
    end
    if (wait_valid_q) begin
      active_next[wait_ep_q] = 1'b1;
    end
    if (exec_valid_q) begin
      active_next[exec_ep_q] = 1'b1;
    end
    for (int index = 0; index < PACKET_DEPTH; index++) begin
      if (entry_valid_q[index]) begin
        active_next[entry_ep_q[index]] = 1'b1;
      end
    end
    if (stream_busy_q) begin
      active_next[stream_ep_q] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!fetch_rst_n) begin
      active_q <= '0;
    end else begin
      active_q <= active_next;
    end
  end

  assign tx_active_mask = active_q;

  // Invariants
  always_ff @(posedge clk) begin
    if (stream_rst_n) begin
      assert (!(txc_valid && wait_valid_q && !exec_load));
      assert (!(txc_valid && credit_owed_q));
      assert (burst_bits <= 3'd2);
      assert (!(txb_rvalid && txb_rtag != TAG_DESCRIPTOR && txb_rtag != TAG_PAYLOAD));
      assert (!(buffer_push && buffer_count_q == 3'(BUFFER_DEPTH)));
      assert (!(desc_ready_q && desc_len_q > 11'(MAX_PACKET_BYTES)));
      assert (!(select_erdy && !mark_q[erdy_ep_q]));
      assert (descriptor_request_q == (chain_state_q == CHAIN_ISSUE && entry_count_q != 2'd2 && job_count_q != 2'd2));
      assert (exec_ring_q == 16'd1 << exec_ep_q[3:0]);
      assert (!(fifo_wr_q && !txf_flush && txf_free == 7'd0));
      assert (!(held_store && (held_full || held_resend)));
    end
  end

endmodule
