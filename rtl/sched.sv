// Burst scheduler
module sched
  import usb_ep_pkg::*;
#(
  parameter int SLOTS = 24
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_mode,

  // bus interval
  input  logic                   bi_valid,
  input  logic [INTERVAL_W-1:0]  bi_number,

  // ring_ctrl
  input  logic [ENDPOINTS*5-1:0] ep_ready_pkts,
  input  logic [ENDPOINTS-1:0]   ep_enable,
  input  logic [ENDPOINTS-1:0]   ep_interrupt,

  // packet credits
  input  logic                   tx_pkt_done,
  input  logic [4:0]             tx_pkt_slot,
  input  logic                   eg_pkt_done,
  input  logic [4:0]             eg_pkt_slot,

  // host requests
  input  logic                   hreq_valid,
  input  logic [EP_W-1:0]        hreq_ep,
  input  logic [SEQ_W-1:0]       hreq_seq,
  input  logic [NUMP_W-1:0]      hreq_nump,
  input  logic                   hreq_retry,
  output logic                   sched_ev_valid,
  output logic [31:0]            sched_ev_data,

  // retry_queue
  input  logic [16*4-1:0]        rec_free,
  input  logic                   tx_rec_wr,
  input  logic [4:0]             tx_rec_slot,
  input  logic                   rq_retry,
  input  logic [EP_W-1:0]        rq_retry_ep,
  input  logic [SEQ_W-1:0]       rq_retry_seq,
  input  logic [3:0]             rq_retry_count,

  // tx_engine commands
  output logic                   txc_valid,
  output logic [4:0]             txc_slot,
  output logic [EP_W-1:0]        txc_ep,
  output logic [4:0]             txc_count,
  output logic [SEQ_W-1:0]       txc_seq,
  output logic                   txc_interrupt,
  output logic                   txc_retry,
  output logic                   txc_last,
  output logic                   txc_zlp,
  input  logic                   txc_credit,

  // pk_egress commands
  output logic                   egc_valid,
  output logic [4:0]             egc_slot,
  output logic [EP_W-1:0]        egc_ep,
  output logic [4:0]             egc_count,
  input  logic                   egc_credit,

  // configuration bus
  input  logic                   cfgw_valid,
  input  logic [11:0]            cfgw_addr,
  input  logic [31:0]            cfgw_data,
  input  logic                   cfgr_valid,
  input  logic [11:0]            cfgr_addr,
  output logic [31:0]            sched_cfgr_data
);

  // Reset copies
  logic unit_rst_n;
  logic endpoint_rst_n;
  logic reserved_rst_n;
  logic record_rst_n;

  rst_pipe u_rst_pipe (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (unit_rst_n),
    .port_rst_n ()
  );

  rst_pipe u_endpoint_rst_pipe (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (endpoint_rst_n),
    .port_rst_n ()
  );

  rst_pipe u_reserved_rst_pipe (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (reserved_rst_n),
    .port_rst_n ()
  );

  rst_pipe u_record_rst_pipe (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (record_rst_n),
    .port_rst_n ()
  );

  localparam int GROUPS = (SLOTS + 3) / 4;
  localparam int LOWER_GROUPS = GROUPS > 4 ? (GROUPS + 1) / 2 : GROUPS;
  localparam int UPPER_GROUPS = GROUPS - LOWER_GROUPS;
  localparam int IN_EPS = 16;

  // pick loop phase
  logic phase_a;
  logic phase_b;
  logic phase_c;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      phase_a <= 1'b1;
      phase_b <= 1'b0;
      phase_c <= 1'b0;
    end else begin
      phase_a <= phase_c;
      phase_b <= phase_a;
      phase_c <= phase_b;
    end
  end

  // bus interval number
  logic [INTERVAL_W-1:0] interval_q;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      interval_q <= '0;
    end else if (bi_valid) begin
      interval_q <= bi_number;
    end
  end

  // A new interval number crosses a multiple of 2**e for every e up to its highest bit that
  // differs from the last number. The slots take the crossing at the end of cycle 2.
  logic [INTERVAL_W-1:0] interval_change;
  logic [3:0]            change_level;
  logic                  crossing_q;
  logic [3:0]            crossing_level_q;

  assign interval_change = bi_number ^ interval_q;

  always_comb begin
    change_level = '0;
    for (int i = 0; i < INTERVAL_W; i++) begin
      if (interval_change[i]) begin
        change_level = 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      crossing_q       <= 1'b0;
      crossing_level_q <= '0;
    end else if (bi_valid && interval_change != '0) begin
      crossing_q <= 1'b1;
      if (!crossing_q || phase_b || change_level > crossing_level_q) begin
        crossing_level_q <= change_level;
      end
    end else if (phase_b) begin
      crossing_q <= 1'b0;
    end
  end

  // Requests pass two registers before they wait for the pick loop, so that a request that
  // arrives with a new bus interval is applied after the boundary that it starts. A waiting
  // request is looked up in cycle 1 and applied at the end of cycle 2.
  logic                  request_stage1_q;
  logic                  request_stage2_q;
  logic                  request_pending_q;
  logic                  request_armed_q;
  logic [EP_W-1:0]       request_ep_q [3];
  logic [SEQ_W-1:0]      request_seq_q [3];
  logic [NUMP_W-1:0]     request_nump_q [3];
  logic                  request_retry_q [3];
  logic                  request_apply;
  logic                  request_served;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      request_stage1_q  <= 1'b0;
      request_stage2_q  <= 1'b0;
      request_pending_q <= 1'b0;
      request_armed_q   <= 1'b0;
    end else begin
      request_stage1_q <= hreq_valid;
      request_stage2_q <= request_stage1_q;
      if (request_stage2_q) begin
        request_pending_q <= 1'b1;
      end else if (phase_b && request_armed_q) begin
        request_pending_q <= 1'b0;
      end
      request_armed_q <= phase_a & request_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    request_ep_q[0]    <= hreq_ep;
    request_seq_q[0]   <= hreq_seq;
    request_nump_q[0]  <= hreq_nump;
    request_retry_q[0] <= hreq_retry;
    request_ep_q[1]    <= request_ep_q[0];
    request_seq_q[1]   <= request_seq_q[0];
    request_nump_q[1]  <= request_nump_q[0];
    request_retry_q[1] <= request_retry_q[0];
    if (request_stage2_q) begin
      request_ep_q[2]    <= request_ep_q[1];
      request_seq_q[2]   <= request_seq_q[1];
      request_nump_q[2]  <= request_nump_q[1];
      request_retry_q[2] <= request_retry_q[1];
    end
  end

  assign request_apply = phase_b & request_armed_q;

  // rewind reports from retry_queue
  logic              retry_pending_q;
  logic [EP_W-1:0]   retry_ep_q;
  logic [SEQ_W-1:0]  retry_seq_q;
  logic [3:0]        retry_count_q;
  logic              retry_apply;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      retry_pending_q <= 1'b0;
    end else if (rq_retry) begin
      retry_pending_q <= 1'b1;
    end else if (phase_b) begin
      retry_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rq_retry) begin
      retry_ep_q    <= rq_retry_ep;
      retry_seq_q   <= rq_retry_seq;
      retry_count_q <= rq_retry_count;
    end
  end

  assign retry_apply = phase_b & retry_pending_q & retry_ep_q[EP_DIR_BIT];

  // slot configuration writes, applied at the end of a pick
  logic                  cfg_write_hit;
  logic                  cfg_pending_q;
  logic [4:0]            cfg_slot_q;
  logic [SLOT_CFG_W-1:0] cfg_data_q;
  logic                  cfg_apply;
  logic [EP_W-1:0]       cfg_ep;

  assign cfg_write_hit = cfgw_valid
                       & (cfgw_addr[11:7] == REG_SLOT_CFG[11:7])
                       & (cfgw_addr[6:2] < SLOTS);

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      cfg_pending_q <= 1'b0;
    end else if (cfg_write_hit) begin
      cfg_pending_q <= 1'b1;
    end else if (phase_c) begin
      cfg_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_write_hit) begin
      cfg_slot_q <= cfgw_addr[6:2];
      cfg_data_q <= cfgw_data[SLOT_CFG_W-1:0];
    end
  end

  assign cfg_apply = phase_c & cfg_pending_q;
  assign cfg_ep    = cfg_data_q[SLOT_EP_LSB +: EP_W];

  // An EP_CFG_LO write with enable 0 empties the endpoint's ring in the next cycle, and ep_enable
  // falls a cycle after that. Picks of the endpoint are held back until then. Its reservations
  // are dropped two cycles after the write, once the credits of packets finished before it have
  // landed, because the engines finish no packet of the endpoint after the write.
  logic            clear_hit;
  logic [EP_W-1:0] clear_ep;
  logic [1:0]      clear_stage_q;
  logic [EP_W-1:0] clear_ep_q [2];
  logic            drop;
  logic [EP_W-1:0] drop_ep;

  assign clear_hit = cfgw_valid & (cfgw_addr[11:8] == REG_EP_CFG[11:8]) & !cfgw_addr[2]
                   & !cfgw_data[CTX_ENABLE];
  assign clear_ep  = cfgw_addr[7:3];

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      clear_stage_q <= '0;
    end else begin
      clear_stage_q <= {clear_stage_q[0], clear_hit};
    end
  end

  always_ff @(posedge clk) begin
    clear_ep_q[0] <= clear_ep;
    clear_ep_q[1] <= clear_ep_q[0];
  end

  assign drop    = clear_stage_q[1];
  assign drop_ep = clear_ep_q[1];

  // burst count of the written configuration
  logic [1:0] cfg_bursts;
  logic [1:0] cfg_mult;

  logic       cfg_isochronous;

  assign cfg_mult   = cfg_data_q[SLOT_MULT_LSB +: 2];
  assign cfg_bursts = ep_interrupt[cfg_ep] ? 2'd1
                    : cfg_mult == 2'd0 ? 2'd1
                    : cfg_mult == 2'd1 ? 2'd2 : 2'd3;
  assign cfg_isochronous = cfg_ep[EP_DIR_BIT] & !ep_interrupt[cfg_ep];

  // slots
  logic [SLOTS*SLOT_CFG_W-1:0] slot_cfg;
  logic [EP_W-1:0]       slot_ep [SLOTS];
  logic [SLOTS-1:0]      serving_q;
  logic [SLOTS-1:0]      cfg_load;
  logic [SLOTS-1:0]      request_hit;
  logic [SLOTS-1:0]      request_match;
  logic [SLOTS-1:0]      endpoint_match;
  logic [EP_W-1:0]       compare_ep;
  logic [SLOTS-1:0]      eligible_q;
  logic [SLOTS*4-1:0]    slot_key;
  logic [SLOTS*4-1:0]    slot_reach;
  logic [1:0]            bursts_left [SLOTS];
  logic [SLOTS-1:0]      live;
  logic [SLOTS-1:0]      boundary_applied;
  logic [SLOTS-1:0]      direction_in;
  logic [SLOTS-1:0]      issue_slot;
  logic                  issue_retry;

  logic [ENDPOINTS-1:0]  ep_ready;
  logic [IN_EPS-1:0]     ep_retry;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_ep[s]      = slot_cfg[s*SLOT_CFG_W + SLOT_EP_LSB +: EP_W];
      direction_in[s] = slot_ep[s][EP_DIR_BIT];
      cfg_load[s]     = cfg_apply && cfg_slot_q == s;
      request_hit[s]  = serving_q[s] & direction_in[s] & request_match[s];
    end
  end

  for (genvar n = 0; n < SLOTS; n++) begin : g_slot
    sched_slot u_slot (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_mode          (scan_mode),
      .interval           (interval_q),
      .crossing_valid     (crossing_q),
      .crossing_level     (crossing_level_q),
      .cfg_load           (cfg_load[n]),
      .cfg_data           (cfg_data_q),
      .cfg_bursts         (cfg_bursts),
      .cfg_isochronous    (cfg_isochronous),
      .cfg_q              (slot_cfg[n*SLOT_CFG_W +: SLOT_CFG_W]),
      .serving            (serving_q[n]),
      .ep_ready           (ep_ready),
      .ep_retry           (ep_retry),
      .event_apply        (phase_b),
      .request_apply      (request_apply),
      .request_ep         (request_ep_q[2]),
      .request_match_q    (request_match[n]),
      .compare_ep         (compare_ep),
      .endpoint_match     (endpoint_match[n]),
      .issue              (issue_slot[n]),
      .issue_retry        (issue_retry),
      .eligible_q         (eligible_q[n]),
      .key                (slot_key[n*4 +: 4]),
      .reach_q            (slot_reach[n*4 +: 4]),
      .bursts_left_q      (bursts_left[n]),
      .live_q             (live[n]),
      .boundary_applied_q (boundary_applied[n])
    );
  end

  // The lowest enabled slot that names an endpoint serves it. A configuration write can change
  // that only for the endpoints named before and after the write, so only those two are
  // searched, in the cycle after the write.
  logic            loaded_q;
  logic [EP_W-1:0] old_ep_q;
  logic [EP_W-1:0] old_ep;

  always_comb begin
    old_ep = '0;
    for (int s = 0; s < SLOTS; s++) begin
      old_ep = old_ep | ({EP_W{cfg_slot_q == s}} & slot_ep[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      loaded_q <= 1'b0;
      old_ep_q <= '0;
    end else begin
      loaded_q <= cfg_apply;
      if (cfg_apply) begin
        old_ep_q <= old_ep;
      end
    end
  end

  logic [EP_W-1:0]  new_ep_q;
  logic [SLOTS-1:0] names_new;
  logic [SLOTS-1:0] names_old;
  logic [SLOTS-1:0] first_new;
  logic [SLOTS-1:0] first_old;
  logic [SLOTS-1:0] below_new;
  logic [SLOTS-1:0] below_old;
  logic [SLOTS-1:0] slot_enable;

  always_ff @(posedge clk) begin
    if (cfg_apply) begin
      new_ep_q <= cfg_ep;
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_enable[s] = slot_cfg[s*SLOT_CFG_W + SLOT_ENABLE];
      names_new[s] = slot_ep[s] == new_ep_q;
      names_old[s] = endpoint_match[s];
    end
  end

  // enabled slots below each slot that name the endpoint, prefix OR in log steps
  always_comb begin
    below_new = names_new & slot_enable;
    below_old = names_old & slot_enable;
    for (int step = 1; step < SLOTS; step = step * 2) begin
      below_new = below_new | (below_new << step);
      below_old = below_old | (below_old << step);
    end
    below_new = below_new << 1;
    below_old = below_old << 1;
    first_new = names_new & slot_enable & ~below_new;
    first_old = names_old & slot_enable & ~below_old;
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      serving_q <= '0;
    end else if (loaded_q) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (names_new[s]) begin
          serving_q[s] <= first_new[s];
        end else if (names_old[s]) begin
          serving_q[s] <= first_old[s];
        end
      end
    end
  end

  assign compare_ep     = old_ep_q;
  assign request_served = |request_hit;

  // report requests that no slot serves
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      sched_ev_valid <= 1'b0;
    end else begin
      sched_ev_valid <= request_apply && !request_served && !(lookup_interrupt_q && request_nump_q[2] == '0);
    end
  end

  always_ff @(posedge clk) begin
    sched_ev_data <= {12'd0, DROP_NO_SLOT, 3'd0, request_ep_q[2], EV_DROPPED};
  end

  // Credits wait two cycles and then land on the endpoint of their burst, so that a reservation
  // falls in the same cycle as the count it covers: ring_ctrl and retry_queue show a pulse in
  // their registered outputs three cycles after it.
  logic       tx_done_q [2];
  logic       eg_done_q [2];
  logic       rec_done_q [2];
  logic [3:0] tx_credit_ep;
  logic [3:0] eg_credit_ep;
  logic [3:0] rec_credit_ep;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      tx_done_q  <= '{1'b0, 1'b0};
      eg_done_q  <= '{1'b0, 1'b0};
      rec_done_q <= '{1'b0, 1'b0};
    end else begin
      tx_done_q[0]  <= tx_pkt_done;
      tx_done_q[1]  <= tx_done_q[0];
      eg_done_q[0]  <= eg_pkt_done;
      eg_done_q[1]  <= eg_done_q[0];
      rec_done_q[0] <= tx_rec_wr;
      rec_done_q[1] <= rec_done_q[0];
    end
  end

  // issued command, applied to the endpoint at the end of cycle 2 of the next pick
  logic                   command_update_q;
  logic [EP_W-1:0]        command_ep_q;
  logic [4:0]             command_count_q;
  logic                   command_in_q;
  logic                   command_interrupt_q;
  logic                   command_retry_q;
  logic                   command_last_q;
  logic                   command_zlp_q;
  logic                   command_kill_q;
  logic [SEQ_W-1:0]       command_next_q;
  logic [NUMP_W-1:0]      command_nump_q;
  logic                   command_apply;

  assign command_apply = phase_b & command_update_q;

  // endpoint state: reservations of every endpoint, window and retry of the IN endpoints
  logic [4:0]        reserved_q [ENDPOINTS];
  logic [3:0]        records_reserved_q [IN_EPS];
  logic [NUMP_W-1:0] nump_left_q [IN_EPS];
  logic [SEQ_W-1:0]  next_seq_q [IN_EPS];
  logic [SEQ_W-1:0]  window_seq_q [IN_EPS];
  logic [IN_EPS-1:0] hold_q;
  logic [NUMP_W-1:0] window_nump_q [IN_EPS];
  logic [IN_EPS-1:0] retry_q;
  logic [3:0]        retry_count_ep_q [IN_EPS];

  // Reservations rise by the applied burst and fall by one for each credit. The sums are formed
  // once for the burst's endpoint and once for each credit stream's endpoint.
  logic              tx_credit;
  logic              eg_credit;
  logic              rec_credit;
  logic              burst_reserves;
  logic              burst_records;
  logic              burst_credit;
  logic              burst_record_credit;
  logic [4:0]        burst_reserved;
  logic [3:0]        burst_records_reserved;
  logic [4:0]        tx_credit_reserved;
  logic [4:0]        eg_credit_reserved;
  logic [3:0]        rec_credit_reserved;

  assign tx_credit      = tx_done_q[1];
  assign eg_credit      = eg_done_q[1];
  assign rec_credit     = rec_done_q[1];
  assign burst_reserves = command_apply & !command_zlp_q;
  assign burst_records  = command_apply & command_in_q & command_interrupt_q & !command_retry_q;

  // Keep the endpoint and the unfinished packets of each engine's bursts that reserved packets,
  // oldest first, so that a credit lands on the endpoint that its burst was issued for even after
  // a SLOT_CFG write has renamed the slot. An engine finishes packets in issue order.
  logic [1:0] owed_push;
  logic [1:0] owed_credit;
  logic [1:0] owed_valid_q [2];
  logic [3:0] owed_ep_q [2][2];
  logic [4:0] owed_left_q [2][2];

  assign owed_push   = {burst_reserves & !command_in_q, burst_reserves & command_in_q};
  assign owed_credit = {eg_credit, tx_credit};

  for (genvar k = 0; k < 2; k++) begin : g_owed
    logic [1:0] valid;
    logic [3:0] ep [2];
    logic [4:0] left [2];

    always_comb begin
      valid = owed_valid_q[k];
      ep    = owed_ep_q[k];
      left  = owed_left_q[k];

      // take the credit off the oldest burst
      if (owed_credit[k]) begin
        if (left[0] == 5'd1) begin
          valid   = {1'b0, valid[1]};
          ep[0]   = ep[1];
          left[0] = left[1];
        end else begin
          left[0] = left[0] - 5'd1;
        end
      end

      // remove the bursts of a disabled endpoint
      if (drop && drop_ep[EP_DIR_BIT] == (k == 0)) begin
        if (valid[1] && ep[1] == drop_ep[3:0]) begin
          valid[1] = 1'b0;
        end
        if (valid[0] && ep[0] == drop_ep[3:0]) begin
          valid   = {1'b0, valid[1]};
          ep[0]   = ep[1];
          left[0] = left[1];
        end
      end

      // add the applied burst behind it
      if (owed_push[k]) begin
        if (valid[0]) begin
          valid[1] = 1'b1;
          ep[1]    = command_ep_q[3:0];
          left[1]  = command_count_q;
        end else begin
          valid[0] = 1'b1;
          ep[0]    = command_ep_q[3:0];
          left[0]  = command_count_q;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reserved_rst_n) begin
        owed_valid_q[k] <= '0;
      end else begin
        owed_valid_q[k] <= valid;
      end
    end

    always_ff @(posedge clk) begin
      owed_ep_q[k]   <= ep;
      owed_left_q[k] <= left;
    end

    always_ff @(posedge clk) begin
      if (reserved_rst_n) begin
        assert (!(owed_credit[k] && !owed_valid_q[k][0]));
        assert (!(k == 0 && rec_credit && !tx_credit));
        assert (!(owed_push[k] && owed_valid_q[k][1] && !(owed_credit[k] && owed_left_q[k][0] == 5'd1)));
      end
    end
  end

  // A record is written with the completion of the same packet.
  assign tx_credit_ep  = owed_ep_q[0][0];
  assign eg_credit_ep  = owed_ep_q[1][0];
  assign rec_credit_ep = owed_ep_q[0][0];

  assign burst_credit        = command_in_q ? (tx_credit & (tx_credit_ep == command_ep_q[3:0]))
                                            : (eg_credit & (eg_credit_ep == command_ep_q[3:0]));
  assign burst_record_credit = rec_credit & (rec_credit_ep == command_ep_q[3:0]);

  assign burst_reserved         = reserved_q[command_ep_q] + command_count_q - {4'b0, burst_credit};
  assign burst_records_reserved = records_reserved_q[command_ep_q[3:0]] + command_count_q[3:0]
                                - {3'b0, burst_record_credit};
  assign tx_credit_reserved     = reserved_q[{1'b1, tx_credit_ep}] - 5'd1;
  assign eg_credit_reserved     = reserved_q[{1'b0, eg_credit_ep}] - 5'd1;
  assign rec_credit_reserved    = records_reserved_q[rec_credit_ep] - 4'd1;

  for (genvar e = 0; e < ENDPOINTS; e++) begin : g_reserved
    logic burst_hit;
    logic credit_hit;

    assign burst_hit = burst_reserves && command_ep_q == e;

    if (e >= IN_EPS) begin : g_in
      assign credit_hit = tx_credit && tx_credit_ep == e % IN_EPS;
    end else begin : g_out
      assign credit_hit = eg_credit && eg_credit_ep == e;
    end

    always_ff @(posedge clk) begin
      if (!reserved_rst_n) begin
        reserved_q[e] <= '0;
      end else if (drop && drop_ep == e) begin
        reserved_q[e] <= '0;
      end else if (burst_hit) begin
        reserved_q[e] <= burst_reserved;
      end else if (credit_hit) begin
        reserved_q[e] <= (e >= IN_EPS) ? tx_credit_reserved : eg_credit_reserved;
      end
    end

    always_ff @(posedge clk) begin
      if (reserved_rst_n) begin
        assert (!(credit_hit && !burst_hit && reserved_q[e] == '0));
      end
    end
  end

  for (genvar i = 0; i < IN_EPS; i++) begin : g_records
    logic burst_hit;
    logic credit_hit;

    assign burst_hit  = burst_records && command_ep_q[3:0] == i;
    assign credit_hit = rec_credit && rec_credit_ep == i;

    always_ff @(posedge clk) begin
      if (!record_rst_n) begin
        records_reserved_q[i] <= '0;
      end else if (drop && drop_ep == {1'b1, 4'(i)}) begin
        records_reserved_q[i] <= '0;
      end else if (burst_hit) begin
        records_reserved_q[i] <= burst_records_reserved;
      end else if (credit_hit) begin
        records_reserved_q[i] <= rec_credit_reserved;
      end
    end

    always_ff @(posedge clk) begin
      if (record_rst_n) begin
        assert (!(credit_hit && !burst_hit && records_reserved_q[i] == '0));
      end
    end
  end

  // look up the waiting request's endpoint in cycle 1
  logic [3:0]       request_index;
  logic [SEQ_W-1:0] lookup_in_flight_q;
  logic [SEQ_W-1:0] lookup_span_q;
  logic [SEQ_W-1:0] lookup_offset_q;
  logic [SEQ_W-1:0] lookup_held_span_q;
  logic             lookup_interrupt_q;

  assign request_index = request_ep_q[2][3:0];

  always_ff @(posedge clk) begin
    if (phase_a) begin
      lookup_in_flight_q <= next_seq_q[request_index] - request_seq_q[2];
      lookup_span_q      <= next_seq_q[request_index] - window_seq_q[request_index];
      lookup_offset_q    <= request_seq_q[2] - window_seq_q[request_index];
      lookup_held_span_q <= next_seq_q[request_index] - window_seq_q[request_index]
                          + (retry_q[request_index] ? {1'b0, retry_count_ep_q[request_index]} : '0);
      lookup_interrupt_q <= ep_interrupt[{1'b1, request_index}];
    end
  end

  // A burst of the same endpoint that is applied in the same cycle moves the next sequence
  // number, so it is added to the looked-up distances.
  logic              request_after_burst_q;
  logic [SEQ_W-1:0]  request_burst;
  logic [SEQ_W-1:0]  in_flight;
  logic [SEQ_W-1:0]  window_span;
  logic              request_in_window;
  logic [NUMP_W-1:0] request_left;

  // While a retry resends held packets, the host may acknowledge packets that have not been
  // resent yet. Such a request is taken, and the endpoint waits for the rewind that retry_queue
  // then makes to the new oldest held packet. A retry burst in the same cycle leaves the span
  // of held packets as it is.
  logic [SEQ_W-1:0] held_span;
  logic             request_skips;

  assign request_burst       = request_after_burst_q ? command_count_q : 5'd0;
  assign in_flight           = lookup_in_flight_q + request_burst;
  assign window_span         = lookup_span_q + request_burst;
  assign held_span           = lookup_held_span_q + ((request_after_burst_q && !command_retry_q) ? command_count_q : 5'd0);
  assign request_in_window   = lookup_offset_q <= held_span;
  assign request_skips       = lookup_offset_q > window_span;
  assign request_left        = (request_nump_q[2] > in_flight) ? request_nump_q[2] - in_flight : '0;

  // sequence state after the burst
  logic [SEQ_W-1:0]  burst_next_seq;
  logic [NUMP_W-1:0] burst_nump_left;

  assign burst_next_seq  = command_next_q + command_count_q;
  assign burst_nump_left = (!command_interrupt_q && command_last_q) ? '0 : command_nump_q - command_count_q;

  // A rewind restarts the endpoint at the retry's sequence number, inside the host's window.
  logic [3:0]        retry_index;
  logic [SEQ_W-1:0]  retry_offset;
  logic [NUMP_W-1:0] retry_nump_left;

  assign retry_index     = retry_ep_q[3:0];
  assign retry_offset    = retry_seq_q - window_seq_q[retry_index];
  assign retry_nump_left = (window_nump_q[retry_index] > retry_offset) ? window_nump_q[retry_index] - retry_offset : '0;

  // A rewind with nothing held to the first packet never sent ends a retry whose packets left
  // to resend have all been acknowledged.
  logic retry_ends;

  assign retry_ends = retry_seq_q == next_seq_q[retry_index] + {1'b0, retry_count_ep_q[retry_index]};

  // IN endpoint state: the issued burst first, then the rewind report, then the host request.
  // Held packets are resent from the rewound ring as retry bursts, which write no records and
  // advance the sequence number and the window like any burst.
  for (genvar i = 0; i < IN_EPS; i++) begin : g_in_state
    logic burst_hit;
    logic retry_hit;
    logic request_hit_ep;
    logic clear;

    assign burst_hit      = command_apply & command_in_q & !command_kill_q & (command_ep_q[3:0] == i);
    assign retry_hit      = retry_apply & (retry_ep_q[3:0] == i);
    assign request_hit_ep = request_apply & request_served & (request_index == i);
    assign clear          = cfg_apply & cfg_ep[EP_DIR_BIT] & (cfg_ep[3:0] == i);

    always_ff @(posedge clk) begin
      if (!endpoint_rst_n) begin
        nump_left_q[i]      <= '0;
        next_seq_q[i]       <= '0;
        window_seq_q[i]     <= '0;
        window_nump_q[i]    <= '0;
        hold_q[i]           <= 1'b0;
        retry_q[i]          <= 1'b0;
        retry_count_ep_q[i] <= '0;
      end else if (clear) begin
        nump_left_q[i]      <= '0;
        next_seq_q[i]       <= '0;
        window_seq_q[i]     <= '0;
        window_nump_q[i]    <= '0;
        hold_q[i]           <= 1'b0;
        retry_q[i]          <= 1'b0;
        retry_count_ep_q[i] <= '0;
      end else begin
        if (burst_hit) begin
          next_seq_q[i]  <= burst_next_seq;
          nump_left_q[i] <= burst_nump_left;
          if (command_retry_q) begin
            retry_count_ep_q[i] <= retry_count_ep_q[i] - command_count_q[3:0];
            retry_q[i]          <= retry_count_ep_q[i] != command_count_q[3:0];
          end
        end
        if (retry_hit) begin
          hold_q[i] <= 1'b0;
          if (retry_count_q != 4'd0) begin
            retry_q[i]          <= 1'b1;
            retry_count_ep_q[i] <= retry_count_q;
            next_seq_q[i]       <= retry_seq_q;
            nump_left_q[i]      <= retry_nump_left;
          end else if (retry_q[i] && retry_ends) begin
            retry_q[i]          <= 1'b0;
            retry_count_ep_q[i] <= '0;
            next_seq_q[i]       <= retry_seq_q;
            nump_left_q[i]      <= retry_nump_left;
          end
        end
        if (request_hit_ep) begin
          if (!lookup_interrupt_q) begin
            next_seq_q[i]  <= request_seq_q[2];
            nump_left_q[i] <= request_nump_q[2];
          end else if (request_in_window) begin
            window_seq_q[i]  <= request_seq_q[2];
            window_nump_q[i] <= request_nump_q[2];
            nump_left_q[i]   <= request_left;
            if (request_retry_q[2] || request_skips) begin
              hold_q[i] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // endpoint eligibility: OUT endpoints need a packet, interrupt IN endpoints a packet, a record
  // and a request, isochronous IN endpoints a request
  always_comb begin
    for (int e = 0; e < IN_EPS; e++) begin
      ep_ready[e] = ep_enable[e] & (ep_ready_pkts[e*5 +: 5] > reserved_q[e]);
    end
    for (int i = 0; i < IN_EPS; i++) begin
      ep_ready[IN_EPS + i] = ep_enable[IN_EPS + i] & (nump_left_q[i] != '0)
                           & (!ep_interrupt[IN_EPS + i]
                              | (!hold_q[i] & !retry_q[i]
                                 & (ep_ready_pkts[(IN_EPS + i)*5 +: 5] > reserved_q[IN_EPS + i])
                                 & (rec_free[i*4 +: 4] > records_reserved_q[i])));
      ep_retry[i]          = ep_enable[IN_EPS + i] & ep_interrupt[IN_EPS + i] & !hold_q[i] & retry_q[i]
                           & (nump_left_q[i] != '0);
    end
  end

  // engine credits: one command waiting at each engine
  logic tx_free_q;
  logic eg_free_q;
  logic issue_tx;
  logic issue_eg;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      tx_free_q <= 1'b1;
      eg_free_q <= 1'b1;
    end else begin
      tx_free_q <= (tx_free_q & !issue_tx) | txc_credit;
      eg_free_q <= (eg_free_q & !issue_eg) | egc_credit;
    end
  end

  // Hold back an engine's next burst while two of its bursts still owe credits, so that every
  // burst in the engine has its entry whatever the engine's credit timing.
  logic tx_free;
  logic eg_free;

  assign tx_free = tx_free_q & !owed_valid_q[0][1];
  assign eg_free = eg_free_q & !owed_valid_q[1][1];

  // pick cycle 1: groups of four
  logic [SLOTS-1:0]   issued_q;
  logic [GROUPS*4-1:0] candidate;
  logic [GROUPS*4*4-1:0] candidate_key;
  logic [GROUPS*4*4-1:0] candidate_reach;
  logic [GROUPS-1:0]  group_valid_q;
  logic [3:0]         group_key_q [GROUPS];
  logic [3:0]         group_reach_q [GROUPS];
  logic [1:0]         group_member_q [GROUPS];
  logic [EP_W-1:0]    group_ep_q [GROUPS];

  always_comb begin
    candidate       = '0;
    candidate_key   = '0;
    candidate_reach = '0;
    for (int s = 0; s < SLOTS; s++) begin
      candidate[s] = eligible_q[s] & !issued_q[s] & (direction_in[s] ? tx_free : eg_free);
      candidate_key[s*4 +: 4]   = slot_key[s*4 +: 4];
      candidate_reach[s*4 +: 4] = slot_reach[s*4 +: 4];
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [3:0]       select;
    logic             any_valid;
    logic [3:0]       key_min;
    logic [3:0]       reach_min;
    logic [EP_W-1:0]  member_ep;

    sched_group #(.N(4), .KEY_W(4)) u_group (
      .valid     (candidate[g*4 +: 4]),
      .key       (candidate_key[g*16 +: 16]),
      .reach     (candidate_reach[g*16 +: 16]),
      .select    (select),
      .any_valid (any_valid),
      .key_min   (key_min),
      .reach_min (reach_min)
    );

    always_comb begin
      member_ep = '0;
      for (int m = 0; m < 4; m++) begin
        if (g * 4 + m < SLOTS) begin
          member_ep = member_ep | ({EP_W{select[m]}} & slot_ep[g*4 + m]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!unit_rst_n) begin
        group_valid_q[g] <= 1'b0;
      end else if (phase_a) begin
        group_valid_q[g] <= any_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (phase_a) begin
        group_key_q[g]    <= key_min;
        group_reach_q[g]  <= reach_min;
        group_member_q[g] <= {select[3] | select[2], select[3] | select[1]};
        group_ep_q[g]     <= member_ep;
      end
    end
  end

  // pick cycle 2: groups of up to four candidates, then one comparison
  logic [GROUPS-1:0]         group_select;
  logic [GROUPS*4-1:0]       group_key;
  logic [GROUPS*4-1:0]       group_reach;
  logic [LOWER_GROUPS-1:0]   lower_select;
  logic                      lower_valid;
  logic [3:0]                lower_key;
  logic [3:0]                lower_reach;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_key[g*4 +: 4]   = group_key_q[g];
      group_reach[g*4 +: 4] = group_reach_q[g];
    end
  end

  sched_group #(.N(LOWER_GROUPS), .KEY_W(4)) u_lower (
    .valid     (group_valid_q[LOWER_GROUPS-1:0]),
    .key       (group_key[LOWER_GROUPS*4-1:0]),
    .reach     (group_reach[LOWER_GROUPS*4-1:0]),
    .select    (lower_select),
    .any_valid (lower_valid),
    .key_min   (lower_key),
    .reach_min (lower_reach)
  );

  if (UPPER_GROUPS > 0) begin : g_upper
    logic [UPPER_GROUPS-1:0] upper_select;
    logic                    upper_valid;
    logic [3:0]              upper_key;
    logic [3:0]              upper_reach;
    logic                    lower_wins;

    sched_group #(.N(UPPER_GROUPS), .KEY_W(4)) u_upper (
      .valid     (group_valid_q[GROUPS-1:LOWER_GROUPS]),
      .key       (group_key[GROUPS*4-1:LOWER_GROUPS*4]),
      .reach     (group_reach[GROUPS*4-1:LOWER_GROUPS*4]),
      .select    (upper_select),
      .any_valid (upper_valid),
      .key_min   (upper_key),
      .reach_min (upper_reach)
    );

    assign lower_wins   = lower_valid & (!upper_valid | lower_key <= upper_reach);
    assign group_select = {upper_select & {UPPER_GROUPS{!lower_wins}},
                           lower_select & {LOWER_GROUPS{lower_wins}}};
  end else begin : g_single
    assign group_select = lower_select;
  end

  logic [4:0]      winner;
  logic [EP_W-1:0] winner_ep;
  logic            winner_valid_q;
  logic [4:0]      winner_q;
  logic [EP_W-1:0] winner_ep_q;

  always_comb begin
    winner    = '0;
    winner_ep = '0;
    for (int g = 0; g < GROUPS; g++) begin
      winner    = winner | ({5{group_select[g]}} & 5'(g * 4 + group_member_q[g]));
      winner_ep = winner_ep | ({EP_W{group_select[g]}} & group_ep_q[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      winner_valid_q <= 1'b0;
      winner_q       <= '0;
      winner_ep_q    <= '0;
    end else if (phase_b) begin
      winner_valid_q <= |group_select;
      winner_q       <= winner;
      winner_ep_q    <= winner_ep;
    end
  end

  // Events applied at the end of cycle 2 are not yet in the registered eligibility, so a winner
  // whose slot or endpoint has just taken one waits for the next pick.
  logic            request_applied_q;
  logic [EP_W-1:0] request_applied_ep_q;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      request_applied_q <= 1'b0;
    end else begin
      request_applied_q <= request_apply & request_served;
    end
  end

  always_ff @(posedge clk) begin
    request_applied_ep_q <= request_ep_q[2];
  end

  // pick cycle 3: check the winner against the current state and issue
  logic [SLOTS-1:0] winner_hot;
  logic             winner_eligible;
  logic             winner_event;
  logic             winner_in;
  logic             issue;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      winner_hot[s] = winner_valid_q && winner_q == s;
    end
  end

  // A host request of the winner's endpoint that is still on its way to the loop may close the
  // window that the pick saw (an ACK answered with NRDY), so the winner waits for a later pick.
  logic request_coming;

  assign request_coming = (hreq_valid & (hreq_ep == winner_ep_q))
                        | (request_stage1_q & (request_ep_q[0] == winner_ep_q))
                        | (request_stage2_q & (request_ep_q[1] == winner_ep_q))
                        | (request_pending_q & (request_ep_q[2] == winner_ep_q));

  // the winner's endpoint is being disabled
  logic winner_clearing;

  assign winner_clearing = (clear_hit & (clear_ep == winner_ep_q))
                         | (clear_stage_q[0] & (clear_ep_q[0] == winner_ep_q))
                         | (clear_stage_q[1] & (clear_ep_q[1] == winner_ep_q));

  assign winner_in       = winner_ep_q[EP_DIR_BIT];
  assign winner_eligible = |(winner_hot & eligible_q);
  assign winner_event    = |(winner_hot & boundary_applied)
                         | (request_applied_q & (request_applied_ep_q == winner_ep_q))
                         | request_coming
                         | winner_clearing;
  assign issue           = phase_c & winner_eligible & !winner_event & (winner_in ? tx_free : eg_free);
  assign issue_tx        = issue & winner_in;
  assign issue_eg        = issue & !winner_in;
  assign issue_slot      = {SLOTS{issue}} & winner_hot;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      issued_q <= '0;
    end else if (phase_c) begin
      issued_q <= issue_slot;
    end
  end

  // the winner's slot and endpoint values
  logic [3:0]        winner_index;
  logic [3:0]        winner_max_burst;
  logic              winner_last_burst;
  logic              winner_interrupt;
  logic [4:0]        winner_ready;
  logic [4:0]        winner_reserved;
  logic [3:0]        winner_records;
  logic [3:0]        winner_records_reserved;

  assign winner_index = winner_ep_q[3:0];

  always_comb begin
    winner_max_burst  = '0;
    winner_last_burst = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      winner_max_burst  = winner_max_burst | ({4{winner_hot[s]}} & slot_cfg[s*SLOT_CFG_W + SLOT_BURST_LSB +: 4]);
      winner_last_burst = winner_last_burst | (winner_hot[s] & bursts_left[s] == 2'd1);
    end
  end

  assign winner_interrupt        = winner_in & ep_interrupt[winner_ep_q];
  assign winner_ready            = ep_ready_pkts[winner_ep_q*5 +: 5];
  assign winner_reserved         = reserved_q[winner_ep_q];
  assign winner_records          = rec_free[winner_index*4 +: 4];
  assign winner_records_reserved = records_reserved_q[winner_index];
  assign issue_retry             = winner_interrupt & retry_q[winner_index];

  // take the winner's limits
  logic              limits_valid_q;
  logic [EP_W-1:0]   limits_ep_q;
  logic [4:0]        limits_slot_q;
  logic              limits_in_q;
  logic              limits_interrupt_q;
  logic              limits_retry_q;
  logic              limits_kill_q;
  logic              limits_last_burst_q;
  logic [4:0]        limits_burst_q;
  logic [4:0]        limits_packets_q;
  logic [3:0]        limits_records_q;
  logic [NUMP_W-1:0] limits_nump_q;
  logic [SEQ_W-1:0]  limits_next_q;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      limits_valid_q <= 1'b0;
    end else begin
      limits_valid_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      limits_ep_q          <= winner_ep_q;
      limits_slot_q        <= winner_q;
      limits_in_q          <= winner_in;
      limits_interrupt_q   <= winner_interrupt;
      limits_retry_q       <= issue_retry;
      limits_kill_q        <= cfg_apply & (cfg_ep == winner_ep_q);
      limits_last_burst_q  <= winner_last_burst;
      limits_burst_q       <= {1'b0, winner_max_burst} + 5'd1;
      limits_packets_q     <= issue_retry ? {1'b0, retry_count_ep_q[winner_index]}
                            : (winner_ready > winner_reserved) ? winner_ready - winner_reserved : '0;
      limits_records_q     <= (winner_records > winner_records_reserved) ? winner_records - winner_records_reserved : '0;
      limits_nump_q        <= nump_left_q[winner_index];
      limits_next_q        <= next_seq_q[winner_index];
    end
  end

  // A burst's limits in cycle 1 become its command at the end of that cycle, so the compare with
  // the waiting request runs in cycle 1 and is registered for the apply in cycle 2.
  always_ff @(posedge clk) begin
    request_after_burst_q <= limits_valid_q & limits_in_q & !limits_kill_q & (limits_ep_q == request_ep_q[2]);
  end

  // burst size: the smallest limit, comparisons in parallel
  logic [4:0] limit_burst;
  logic [4:0] limit_window;
  logic [4:0] limit_packets;
  logic [4:0] limit_records;
  logic       interrupt_in;
  logic       isochronous_in;

  assign interrupt_in   = limits_in_q & limits_interrupt_q;
  assign isochronous_in = limits_in_q & !limits_interrupt_q;
  assign limit_burst    = limits_burst_q;
  assign limit_window   = limits_in_q ? limits_nump_q : 5'd31;
  assign limit_packets  = limits_packets_q;
  assign limit_records  = (interrupt_in && !limits_retry_q) ? {1'b0, limits_records_q} : 5'd31;

  logic burst_le_window;
  logic burst_le_packets;
  logic burst_le_records;
  logic window_le_packets;
  logic window_le_records;
  logic packets_le_records;
  logic window_le_burst;
  logic packets_le_burst;
  logic packets_le_window;

  assign burst_le_window    = limit_burst <= limit_window;
  assign burst_le_packets   = limit_burst <= limit_packets;
  assign burst_le_records   = limit_burst <= limit_records;
  assign window_le_packets  = limit_window <= limit_packets;
  assign window_le_records  = limit_window <= limit_records;
  assign packets_le_records = limit_packets <= limit_records;
  assign window_le_burst    = limit_window <= limit_burst;
  assign packets_le_burst   = limit_packets <= limit_burst;
  assign packets_le_window  = limit_packets <= limit_window;

  logic       take_burst;
  logic       take_window;
  logic       take_packets;
  logic       take_records;
  logic [4:0] burst_size;

  assign take_burst   = burst_le_window & burst_le_packets & burst_le_records;
  assign take_window  = !burst_le_window & window_le_packets & window_le_records;
  assign take_packets = !burst_le_packets & !window_le_packets & packets_le_records;
  assign take_records = !burst_le_records & !window_le_records & !packets_le_records;

  assign burst_size = ({5{take_burst}} & limit_burst)
                    | ({5{take_window}} & limit_window)
                    | ({5{take_packets}} & limit_packets)
                    | ({5{take_records}} & limit_records);

  // an isochronous burst is the last in the interval when it uses up the request, the ring or the bursts
  logic       zlp;
  logic       last;
  logic [4:0] count;

  assign zlp  = isochronous_in & (limit_packets == 5'd0);
  assign last = interrupt_in
              | zlp
              | (window_le_burst & window_le_packets)
              | (packets_le_burst & packets_le_window)
              | limits_last_burst_q;

  assign count = zlp ? 5'd1 : burst_size;

  // command registers, in cycle 1 of the next pick
  logic [SEQ_W-1:0] command_seq_q;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      txc_valid        <= 1'b0;
      egc_valid        <= 1'b0;
      command_update_q <= 1'b0;
    end else begin
      txc_valid        <= limits_valid_q & limits_in_q;
      egc_valid        <= limits_valid_q & !limits_in_q;
      command_update_q <= limits_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (limits_valid_q) begin
      command_ep_q        <= limits_ep_q;
      command_count_q     <= count;
      command_in_q        <= limits_in_q;
      command_interrupt_q <= interrupt_in;
      command_retry_q     <= limits_retry_q;
      command_last_q      <= last;
      command_zlp_q       <= zlp;
      command_kill_q      <= limits_kill_q;
      command_next_q      <= limits_next_q;
      command_nump_q      <= limits_nump_q;
      command_seq_q       <= limits_next_q;
      txc_slot            <= limits_slot_q;
      egc_slot            <= limits_slot_q;
    end
  end

  assign txc_ep        = command_ep_q;
  assign txc_count     = command_count_q;
  assign txc_seq       = command_seq_q;
  assign txc_interrupt = command_interrupt_q;
  assign txc_retry     = command_retry_q;
  assign txc_last      = command_last_q;
  assign txc_zlp       = command_zlp_q;
  assign egc_ep        = command_ep_q;
  assign egc_count     = command_count_q;

  // SLOT_CFG and SLOT_STAT reads
  logic [SLOT_CFG_W-1:0] read_cfg;
  logic [1:0]            read_bursts;
  logic                  read_live;
  logic                  read_serving;
  logic [EP_W-1:0]       read_ep;
  logic [3:0]            read_index;
  logic                  read_in;
  logic                  read_interrupt;
  logic [NUMP_W-1:0]     read_nump;
  logic [SEQ_W-1:0]      read_next;
  logic                  read_retry;
  logic [4:0]            read_reserved;
  logic [31:0]           read_data;

  always_comb begin
    read_cfg     = '0;
    read_bursts  = '0;
    read_live    = 1'b0;
    read_serving = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (cfgr_addr[6:2] == s) begin
        read_cfg     = slot_cfg[s*SLOT_CFG_W +: SLOT_CFG_W];
        read_bursts  = bursts_left[s];
        read_live    = live[s];
        read_serving = serving_q[s];
      end
    end
  end

  // An enabled slot that does not serve its endpoint shows none of the endpoint's state. A
  // disabled slot shows the reserved packets of the endpoint it names, so that software can
  // wait for the engine to finish the slot's last burst.
  assign read_ep        = read_cfg[SLOT_EP_LSB +: EP_W];
  assign read_index     = read_ep[3:0];
  assign read_in        = read_serving & read_ep[EP_DIR_BIT];
  assign read_interrupt = ep_interrupt[read_ep];
  assign read_nump      = (read_in && (read_interrupt || read_live)) ? nump_left_q[read_index] : '0;
  assign read_next      = read_in ? next_seq_q[read_index] : '0;
  assign read_retry     = read_in & retry_q[read_index];
  assign read_reserved  = (read_serving || !read_cfg[SLOT_ENABLE]) ? reserved_q[read_ep] : '0;

  always_comb begin
    if (cfgr_addr[11:8] != REG_SLOT_CFG[11:8]) begin
      read_data = '0;
    end else if (cfgr_addr[7]) begin
      read_data = {14'b0, read_next, read_retry, read_bursts, read_reserved, read_nump};
    end else begin
      read_data = {{(32 - SLOT_CFG_W){1'b0}}, read_cfg};
    end
    if (cfgr_addr[6:2] >= SLOTS) begin
      read_data = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      sched_cfgr_data <= '0;
    end else if (cfgr_valid) begin
      sched_cfgr_data <= read_data;
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (unit_rst_n) begin
      assert (!(request_stage2_q && request_pending_q && !(phase_b && request_armed_q)));
      assert (!(rq_retry && retry_pending_q && !phase_b));
      assert (!(cfg_write_hit && cfg_pending_q && !phase_c));
      assert (!(issue_tx && issue_eg));
      assert (!(txc_credit && tx_free_q && !issue_tx));
      assert (!(egc_credit && eg_free_q && !issue_eg));
      assert (!(limits_valid_q && !zlp && count == 5'd0));
      assert (!(limits_valid_q && limits_in_q && count > limits_nump_q));
      assert (!(request_apply && request_after_burst_q
                != (command_update_q & command_in_q & !command_kill_q & (command_ep_q == request_ep_q[2]))));
    end
  end

endmodule
