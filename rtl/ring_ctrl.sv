// Ring pointers and packet counts
module ring_ctrl
  import usb_ep_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_mode,

  // pk_ingress
  input  logic [EP_W-1:0]        ing_ep,
  input  logic [15:0]            ing_select,
  output logic [12:0]            ing_wr_ptr,
  output logic [12:0]            ing_free,
  output logic [11:0]            ing_base,
  output logic [12:0]            ing_size,
  output logic                   ing_enable,
  output logic [LEN_W-1:0]       ing_maxp,
  input  logic                   ing_commit,
  input  logic [EP_W-1:0]        ing_commit_ep,
  input  logic [12:0]            ing_commit_ptr,

  // rx_engine
  input  logic [15:0]            rxr_select,
  output logic [12:0]            rxr_wr_ptr,
  output logic [12:0]            rxr_rel,
  output logic [11:0]            rxr_base,
  output logic [12:0]            rxr_size,
  input  logic                   rx_commit,
  input  logic [EP_W-1:0]        rx_commit_ep,
  input  logic [12:0]            rx_commit_ptr,

  // tx_engine
  input  logic [15:0]            txr_select,
  output logic [12:0]            txr_rd_ptr,
  output logic [11:0]            txr_base,
  output logic [12:0]            txr_size,
  input  logic                   tx_pkt_done,
  input  logic [EP_W-1:0]        tx_pkt_ep,
  input  logic [4:0]             tx_pkt_slot,
  input  logic [12:0]            tx_pkt_next,
  input  logic                   tx_pkt_release,
  input  logic                   tx_open,
  input  logic [EP_W-1:0]        tx_open_ep,
  input  logic                   tx_end,

  // pk_egress
  input  logic [EP_W-1:0]        egr_ep,
  output logic [12:0]            egr_rd_ptr,
  output logic [11:0]            egr_base,
  output logic [12:0]            egr_size,
  input  logic                   eg_pkt_done,
  input  logic [EP_W-1:0]        eg_pkt_ep,
  input  logic [4:0]             eg_pkt_slot,
  input  logic [12:0]            eg_pkt_next,
  input  logic                   eg_open,
  input  logic [EP_W-1:0]        eg_open_ep,
  input  logic                   eg_end,

  // retry_queue
  input  logic                   rq_release,
  input  logic [EP_W-1:0]        rq_release_ep,
  input  logic [12:0]            rq_release_ptr,
  input  logic                   rq_rewind,
  input  logic [EP_W-1:0]        rq_rewind_ep,
  input  logic [12:0]            rq_rewind_ptr,
  input  logic [4:0]             rq_rewind_count,

  // endpoint state
  output logic [ENDPOINTS*5-1:0] ep_ready_pkts,
  output logic [ENDPOINTS-1:0]   ep_room,
  output logic [ENDPOINTS-1:0]   ep_enable,
  output logic [ENDPOINTS-1:0]   ep_interrupt,
  output logic [ENDPOINTS-1:0]   ep_events,

  // configuration bus
  input  logic                   cfgw_valid,
  input  logic [11:0]            cfgw_addr,
  input  logic [31:0]            cfgw_data,
  input  logic                   cfgr_valid,
  input  logic [11:0]            cfgr_addr,
  output logic [31:0]            ring_cfgr_data
);

  // Reset copy
  logic unit_rst_n;

  rst_pipe u_rst_pipe (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (unit_rst_n),
    .port_rst_n ()
  );

  // One more copy for each group of eight rings, which hold most of the reset flops
  localparam int RING_GROUPS = 4;

  logic [RING_GROUPS-1:0] group_rst_n;
  logic [ENDPOINTS-1:0]   endpoint_rst_n;

  for (genvar g = 0; g < RING_GROUPS; g++) begin : g_group_reset
    rst_pipe u_rst_pipe (
      .clk        (clk),
      .rst_n_in   (rst_n),
      .scan_mode  (scan_mode),
      .rst_n_out  (group_rst_n[g]),
      .port_rst_n ()
    );
  end

  localparam int RINGS = 16;

  // Register the updates and decode their endpoints. rx_engine commits the packet that it has
  // looked up, so its commit takes the lookup's one-hot ring.
  logic [RINGS-1:0] ing_hit_q;
  logic [RINGS-1:0] rx_hit_q;
  logic [RINGS-1:0] tx_hit_q;
  logic [RINGS-1:0] eg_hit_q;
  logic [RINGS-1:0] release_hit_q;
  logic [RINGS-1:0] rewind_hit_q;
  logic [ENDPOINTS-1:0] cfg_hit_q;
  logic [12:0]      ing_ptr_q;
  logic [12:0]      rx_ptr_q;
  logic [12:0]      tx_next_q;
  logic             tx_release_q;
  logic             tx_held_q;
  logic [12:0]      eg_next_q;
  logic             eg_held_q;
  logic [12:0]      release_ptr_q;
  logic [12:0]      rewind_ptr_q;
  logic [4:0]       rewind_count_q;
  logic [31:0]      cfg_data_q;

  logic cfg_write_hit;

  assign cfg_write_hit = cfgw_valid & (cfgw_addr[11:8] == REG_EP_CFG[11:8]) & !cfgw_addr[2];

  // Drop an update raised in the cycle that a ring is emptied, which a unit's pipeline can
  // still hold. An update raised a cycle earlier lands with the emptying, which wins.
  logic [ENDPOINTS-1:0] emptying;

  assign emptying = cfg_hit_q & {ENDPOINTS{!cfg_data_q[CTX_ENABLE]}};

  // Restarts
  // A context write to a disabled endpoint starts its ring empty at offset 0, so that a new
  // base or size never works from the old ring's offsets. The one exception is a ring whose
  // packet is still held, with the held ring's base and size, whose new packets follow the
  // held words. Comparing the fields a cycle early keeps the compare off the pointers' selects;
  // cfg_regs leaves at least two cycles between writes, so a hold that starts is registered
  // before the next write is compared.
  logic [ENDPOINTS-1:0] restart;
  logic [ENDPOINTS-1:0] clearing;
  logic                 cfg_tx_same_q;
  logic                 cfg_eg_same_q;
  logic [15:0]          tx_hold_geometry_q;
  logic [15:0]          eg_hold_geometry_q;

  // Packets that end whole across an emptying
  // The streamer and the egress go on reading a packet of the endpoint that they have started.
  // Such an emptying keeps the ring's pointers, so no word from the release pointer on is free,
  // and only sets the count to 0 and the read pointer to the write pointer. The packet's end then
  // moves the release pointer to the write pointer of the emptying without counting a completion.
  // The reader's state is registered here first, so the emptying sees it as it was in the cycle
  // of the write.
  logic            tx_open_q;
  logic [EP_W-1:0] tx_open_ep_q;
  logic            eg_open_q;
  logic [EP_W-1:0] eg_open_ep_q;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      tx_open_q <= 1'b0;
      eg_open_q <= 1'b0;
    end else begin
      tx_open_q <= tx_open;
      eg_open_q <= eg_open;
    end
  end

  always_ff @(posedge clk) begin
    tx_open_ep_q <= tx_open_ep;
    eg_open_ep_q <= eg_open_ep;
  end

  logic [ENDPOINTS-1:0] tx_holds;
  logic [ENDPOINTS-1:0] eg_holds;
  logic                 tx_holding;
  logic                 eg_holding;

  for (genvar e = 0; e < ENDPOINTS; e++) begin : g_holds
    if (e >= RINGS) begin : g_in
      assign tx_holds[e] = emptying[e] & tx_open_q & (tx_open_ep_q == e) & !tx_end;
      assign eg_holds[e] = 1'b0;
    end else begin : g_out
      assign tx_holds[e] = 1'b0;
      assign eg_holds[e] = emptying[e] & eg_open_q & (eg_open_ep_q == e) & !eg_end;
    end
  end

  assign tx_holding = |tx_holds;
  assign eg_holding = |eg_holds;

  // one held packet at a time on each side, released at the next packet end
  logic             tx_hold_q;
  logic [RINGS-1:0] tx_hold_ring_q;
  logic [12:0]      tx_hold_next_q;
  logic             eg_hold_q;
  logic [RINGS-1:0] eg_hold_ring_q;
  logic [12:0]      eg_hold_next_q;
  logic             tx_hold_release;
  logic             eg_hold_release;
  logic [12:0]      in_cfg_wr;
  logic [12:0]      cfg_wr;

  assign tx_hold_release = tx_hold_q & tx_end;
  assign eg_hold_release = eg_hold_q & eg_end;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      tx_hold_q <= 1'b0;
      eg_hold_q <= 1'b0;
    end else begin
      tx_hold_q <= tx_holding | (tx_hold_q & !tx_end);
      eg_hold_q <= eg_holding | (eg_hold_q & !eg_end);
    end
  end

  // a restart of the held ring cancels its release
  always_ff @(posedge clk) begin
    if (tx_holding) begin
      tx_hold_ring_q     <= tx_holds[ENDPOINTS-1:RINGS];
      tx_hold_next_q     <= in_cfg_wr;
      tx_hold_geometry_q <= cfg_data_q[CTX_BASE_LSB +: 16];
    end else begin
      tx_hold_ring_q <= tx_hold_ring_q & ~restart[ENDPOINTS-1:RINGS];
    end
    if (eg_holding) begin
      eg_hold_ring_q     <= eg_holds[RINGS-1:0];
      eg_hold_next_q     <= cfg_wr;
      eg_hold_geometry_q <= cfg_data_q[CTX_BASE_LSB +: 16];
    end else begin
      eg_hold_ring_q <= eg_hold_ring_q & ~restart[RINGS-1:0];
    end
  end

  // compare a write's base and size with the held rings'
  always_ff @(posedge clk) begin
    cfg_tx_same_q <= cfgw_data[CTX_BASE_LSB +: 16] == tx_hold_geometry_q;
    cfg_eg_same_q <= cfgw_data[CTX_BASE_LSB +: 16] == eg_hold_geometry_q;
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      ing_hit_q     <= '0;
      rx_hit_q      <= '0;
      tx_hit_q      <= '0;
      eg_hit_q      <= '0;
      release_hit_q <= '0;
      rewind_hit_q  <= '0;
      cfg_hit_q     <= '0;
    end else begin
      for (int i = 0; i < RINGS; i++) begin
        ing_hit_q[i]     <= ing_commit & ing_commit_ep[EP_DIR_BIT] & (ing_commit_ep[3:0] == i) & !clearing[RINGS+i];
        rx_hit_q[i]      <= rx_commit & !rx_commit_ep[EP_DIR_BIT] & rxr_select[i] & !clearing[i];
        tx_hit_q[i]      <= ((tx_pkt_done & tx_pkt_ep[EP_DIR_BIT] & (tx_pkt_ep[3:0] == i)) | (tx_hold_release & tx_hold_ring_q[i]))
                            & !clearing[RINGS+i];
        eg_hit_q[i]      <= ((eg_pkt_done & !eg_pkt_ep[EP_DIR_BIT] & (eg_pkt_ep[3:0] == i)) | (eg_hold_release & eg_hold_ring_q[i]))
                            & !clearing[i];
        release_hit_q[i] <= rq_release & rq_release_ep[EP_DIR_BIT] & (rq_release_ep[3:0] == i) & !clearing[RINGS+i];
        rewind_hit_q[i]  <= rq_rewind & rq_rewind_ep[EP_DIR_BIT] & (rq_rewind_ep[3:0] == i) & !clearing[RINGS+i];
      end
      for (int e = 0; e < ENDPOINTS; e++) begin
        cfg_hit_q[e] <= cfg_write_hit & (cfgw_addr[7:3] == e);
      end
    end
  end

  always_ff @(posedge clk) begin
    ing_ptr_q      <= ing_commit_ptr;
    rx_ptr_q       <= rx_commit_ptr;
    tx_next_q      <= tx_hold_release ? tx_hold_next_q : tx_pkt_next;
    tx_release_q   <= tx_hold_release | tx_pkt_release;
    tx_held_q      <= tx_hold_release;
    eg_next_q      <= eg_hold_release ? eg_hold_next_q : eg_pkt_next;
    eg_held_q      <= eg_hold_release;
    release_ptr_q  <= rq_release_ptr;
    rewind_ptr_q   <= rq_rewind_ptr;
    rewind_count_q <= rq_rewind_count;
    cfg_data_q     <= cfgw_data;
  end

  // The read pointer of a held IN ring takes the write pointer through the completion's input,
  // which no completion uses in that cycle: the packet is open and has not ended.
  logic [12:0] in_rd_next;

  assign in_rd_next = tx_holding ? in_cfg_wr : tx_next_q;

  // words that a packet of the maximum size takes with its descriptor
  logic [7:0] cfg_need_words;
  logic [LEN_W-1:0] cfg_maxp;

  assign cfg_maxp       = cfg_data_q[CTX_MAXP_LSB +: LEN_W];
  assign cfg_need_words = 8'((cfg_maxp + 11'd7) >> 3) + 8'd1;

  // free words of a ring from its pointers
  function automatic logic [12:0] free_words(input logic [12:0] write, input logic [12:0] release_ptr,
                                             input logic [8:0] size);
    logic [12:0] size_words;
    size_words = {size, 4'b0};
    return {1'b0, release_ptr[11:0]} - {1'b0, write[11:0]} + ((write[12] == release_ptr[12]) ? size_words : 13'd0);
  endfunction

  // select one ring by a one-hot vector, 0 for none
  function automatic logic [12:0] pick(input logic [RINGS-1:0][12:0] values, input logic [RINGS-1:0] select);
    logic [12:0] result;
    result = '0;
    for (int r = 0; r < RINGS; r++) begin
      result |= values[r] & {13{select[r]}};
    end
    return result;
  endfunction

  // ring state, OUT rings in the lower half; an OUT ring is read and released together, so
  // its read pointer is its release pointer
  logic [ENDPOINTS-1:0][12:0] wr_q;
  logic [ENDPOINTS-1:0][12:0] rel_q;
  logic [RINGS-1:0][12:0]     rd_in_q;
  logic [ENDPOINTS-1:0][12:0] count_q;
  logic [RINGS-1:0][LEN_W-1:0] maxp_q;
  logic [RINGS-1:0][7:0]      need_q;
  logic [ENDPOINTS-1:0][7:0]  base_q;
  logic [ENDPOINTS-1:0][8:0]  size_q;
  logic [ENDPOINTS-1:0]       enable_q;
  logic [ENDPOINTS-1:0]       interrupt_q;
  logic [ENDPOINTS-1:0]       events_q;

  // A cleared write pointer and a context not written since reset read as 0 through these
  // flags. Only the flags take the reset, which saves a reset gate on every data bit.
  logic [ENDPOINTS-1:0]       wr_zero_q;
  logic [ENDPOINTS-1:0]       context_valid_q;

  // restarts of disabled endpoints
  for (genvar e = 0; e < ENDPOINTS; e++) begin : g_restart
    if (e >= RINGS) begin : g_in
      assign restart[e] = cfg_hit_q[e] & !enable_q[e] & !(tx_hold_q & tx_hold_ring_q[e - RINGS] & cfg_tx_same_q);
    end else begin : g_out
      assign restart[e] = cfg_hit_q[e] & !enable_q[e] & !(eg_hold_q & eg_hold_ring_q[e] & cfg_eg_same_q);
    end
  end

  assign clearing = emptying | restart;

  // next counts, one adder per update source
  logic [12:0] in_up_count;
  logic [12:0] in_down_count;
  logic [12:0] out_up_count;
  logic [12:0] out_down_count;

  assign in_up_count    = pick(count_q[ENDPOINTS-1:RINGS], ing_hit_q) + 13'd1;
  assign in_down_count  = pick(count_q[ENDPOINTS-1:RINGS], tx_hit_q) - 13'd1;
  assign out_up_count   = pick(count_q[RINGS-1:0], rx_hit_q) + 13'd1;
  assign out_down_count = pick(count_q[RINGS-1:0], eg_hit_q) - 13'd1;

  // count of the ring being rewound, with the same cycle's commit and completion
  logic        rewind_commit;
  logic        rewind_done;
  logic [12:0] rewind_count_sum;

  assign rewind_commit    = |(rewind_hit_q & ing_hit_q);
  assign rewind_done      = |(rewind_hit_q & tx_hit_q) & !tx_held_q;
  assign rewind_count_sum = pick(count_q[ENDPOINTS-1:RINGS], rewind_hit_q) + {{8{rewind_count_q[4]}}, rewind_count_q}
                          + {12'b0, rewind_commit} - {12'b0, rewind_done};

  // context fields
  logic [ENDPOINTS-1:0] cfg_load;
  logic                 cfg_clear;
  logic                 cfg_empty;
  logic [8:0]           cfg_size;
  logic [2:0]           cfg_flags;

  assign cfg_load  = cfg_hit_q | ~endpoint_rst_n;
  assign cfg_clear = !cfg_data_q[CTX_ENABLE];
  assign cfg_empty = cfg_clear | (|restart[RINGS-1:0]);
  assign cfg_size  = {1'b0, cfg_data_q[CTX_SIZE_LSB +: 8]} + 9'd1;
  assign cfg_flags = {cfg_data_q[CTX_EVENTS], cfg_data_q[CTX_INTERRUPT], cfg_data_q[CTX_ENABLE]};

  // Room is worked out only for a ring that has just changed, by one unit per source of change
  // that registers the ring's fields as the update leaves them. A context write wins because it
  // may clear the pointers. After reset every ring is empty with size 0 and need 0, so it has room.
  localparam int ROOM_COMMIT = 0;
  localparam int ROOM_DONE = 1;
  localparam int ROOM_CFG = 2;

  logic [RINGS-1:0] room_commit_q;
  logic [RINGS-1:0] room_done_q;
  logic [RINGS-1:0] room_cfg_q;
  logic             room_reset_q;
  logic [2:0][12:0] room_wr_q;
  logic [2:0][12:0] room_rel_q;
  logic [2:0][8:0]  room_size_q;
  logic [2:0][7:0]  room_need_q;
  logic [RINGS-1:0] room_changed;
  logic [RINGS-1:0] room_value;

  // look up the fields the update keeps
  logic [12:0] commit_rel;
  logic [8:0]  commit_size;
  logic [7:0]  commit_need;
  logic [12:0] done_wr;
  logic [8:0]  done_size;
  logic [7:0]  done_need;
  logic [12:0] cfg_rel;

  always_comb begin
    commit_rel  = '0;
    commit_size = '0;
    commit_need = '0;
    done_wr     = '0;
    done_size   = '0;
    done_need   = '0;
    cfg_wr      = '0;
    in_cfg_wr   = '0;
    cfg_rel     = '0;
    for (int r = 0; r < RINGS; r++) begin
      commit_rel  |= rel_q[r] & {13{rx_hit_q[r]}};
      commit_size |= size_q[r] & {9{rx_hit_q[r] & context_valid_q[r]}};
      commit_need |= need_q[r] & {8{rx_hit_q[r] & context_valid_q[r]}};
      done_wr     |= wr_q[r] & {13{eg_hit_q[r] & !wr_zero_q[r]}};
      done_size   |= size_q[r] & {9{eg_hit_q[r] & context_valid_q[r]}};
      done_need   |= need_q[r] & {8{eg_hit_q[r] & context_valid_q[r]}};
      cfg_wr      |= wr_q[r] & {13{cfg_hit_q[r] & !wr_zero_q[r]}};
      in_cfg_wr   |= wr_q[RINGS + r] & {13{cfg_hit_q[RINGS + r] & !wr_zero_q[RINGS + r]}};
      cfg_rel     |= rel_q[r] & {13{cfg_hit_q[r]}};
    end
  end

  // forward a second update of the same ring
  logic commit_and_done;
  logic cfg_and_commit;
  logic cfg_and_done;

  assign commit_and_done = |(rx_hit_q & eg_hit_q);
  assign cfg_and_commit  = |(cfg_hit_q[RINGS-1:0] & rx_hit_q);
  assign cfg_and_done    = |(cfg_hit_q[RINGS-1:0] & eg_hit_q);

  // register the fields of each unit
  always_ff @(posedge clk) begin
    room_commit_q <= rx_hit_q;
    room_done_q   <= eg_hit_q;
    room_cfg_q    <= cfg_hit_q[RINGS-1:0];
    room_reset_q  <= !unit_rst_n;

    room_wr_q[ROOM_COMMIT]   <= rx_ptr_q;
    room_rel_q[ROOM_COMMIT]  <= commit_and_done ? eg_next_q : commit_rel;
    room_size_q[ROOM_COMMIT] <= commit_size;
    room_need_q[ROOM_COMMIT] <= commit_need;

    room_wr_q[ROOM_DONE]   <= commit_and_done ? rx_ptr_q : done_wr;
    room_rel_q[ROOM_DONE]  <= eg_next_q;
    room_size_q[ROOM_DONE] <= done_size;
    room_need_q[ROOM_DONE] <= done_need;

    room_wr_q[ROOM_CFG]   <= cfg_empty ? (eg_holding ? cfg_wr : '0) : (cfg_and_commit ? rx_ptr_q : cfg_wr);
    room_rel_q[ROOM_CFG]  <= cfg_empty ? (eg_holding ? cfg_rel : '0) : (cfg_and_done ? eg_next_q : cfg_rel);
    room_size_q[ROOM_CFG] <= cfg_size;
    room_need_q[ROOM_CFG] <= cfg_need_words;
  end

  assign room_changed = room_commit_q | room_done_q | room_cfg_q;

  // compare free words with need
  logic [2:0] room_unit;

  for (genvar unit = 0; unit < 3; unit++) begin : g_room_unit
    assign room_unit[unit] = free_words(room_wr_q[unit], room_rel_q[unit], room_size_q[unit]) >= {5'b0, room_need_q[unit]};
  end

  // pick the unit of each ring
  for (genvar r = 0; r < RINGS; r++) begin : g_room
    assign room_value[r] = room_cfg_q[r] ? room_unit[ROOM_CFG] : (room_commit_q[r] ? room_unit[ROOM_COMMIT] : room_unit[ROOM_DONE]);
  end

  for (genvar e = 0; e < ENDPOINTS; e++) begin : g_ring
    localparam int RING = e % RINGS;
    localparam bit IN = e >= RINGS;

    logic ring_rst_n;

    assign ring_rst_n = group_rst_n[e / (ENDPOINTS / RING_GROUPS)];
    assign endpoint_rst_n[e] = ring_rst_n;

    logic        commit;
    logic [12:0] commit_ptr;
    logic        done;
    logic        counted;
    logic        holds;
    logic [12:0] done_next;
    logic        release_done;
    logic        release_retry;
    logic        rewind;
    logic [12:0] up_count;
    logic [12:0] down_count;
    logic        zero;

    // updates that land on this ring
    if (IN) begin : g_in
      assign commit        = ing_hit_q[RING];
      assign commit_ptr    = ing_ptr_q;
      assign done          = tx_hit_q[RING];
      assign counted       = tx_hit_q[RING] & !tx_held_q;
      assign holds         = ring_rst_n & tx_holds[e];
      assign done_next     = tx_next_q;
      assign release_done  = tx_hit_q[RING] & tx_release_q;
      assign release_retry = release_hit_q[RING];
      assign rewind        = rewind_hit_q[RING];
      assign up_count      = in_up_count;
      assign down_count    = in_down_count;
    end else begin : g_out
      assign commit        = rx_hit_q[RING];
      assign commit_ptr    = rx_ptr_q;
      assign done          = eg_hit_q[RING];
      assign counted       = eg_hit_q[RING] & !eg_held_q;
      assign holds         = ring_rst_n & eg_holds[e];
      assign done_next     = eg_next_q;
      assign release_done  = eg_hit_q[RING];
      assign release_retry = 1'b0;
      assign rewind        = 1'b0;
      assign up_count      = out_up_count;
      assign down_count    = out_down_count;
    end

    // reset, a context write with enable 0 and a restart empty the ring; a hold keeps the pointers
    assign zero = !ring_rst_n | clearing[e];

    // write pointer
    always_ff @(posedge clk) begin
      if (zero && !holds) begin
        wr_zero_q[e] <= 1'b1;
      end else if (commit && !zero) begin
        wr_zero_q[e] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (commit && !zero) begin
        wr_q[e] <= commit_ptr;
      end
    end

    // select the release pointer source, a retry release first
    logic rel_retry;
    logic rel_done;
    logic rel_hold;

    assign rel_retry = !zero & release_retry;
    assign rel_done  = !zero & !release_retry & release_done;
    assign rel_hold  = (!zero & !release_retry & !release_done) | holds;

    always_ff @(posedge clk) begin
      rel_q[e] <= ({13{rel_retry}} & release_ptr_q) | ({13{rel_done}} & done_next) | ({13{rel_hold}} & rel_q[e]);
    end

    // a rewind is later than any packet completion of the same cycle
    if (IN) begin : g_in_read
      logic rd_rewind;
      logic rd_done;
      logic rd_hold;

      assign rd_rewind = !zero & rewind;
      assign rd_done   = (!zero & !rewind & done) | holds;
      assign rd_hold   = !zero & !rewind & !done;

      always_ff @(posedge clk) begin
        rd_in_q[RING] <= ({13{rd_rewind}} & rewind_ptr_q) | ({13{rd_done}} & in_rd_next) | ({13{rd_hold}} & rd_in_q[RING]);
      end
    end

    // select the next count; a rewind adds its count in the one adder shared by all rings
    logic count_rewind;
    logic count_up;
    logic count_down;
    logic count_hold;

    assign count_rewind = !zero & rewind;
    assign count_up     = !zero & !rewind & commit & !counted;
    assign count_down   = !zero & !rewind & counted & !commit;
    assign count_hold   = !zero & !rewind & (commit == counted);

    always_ff @(posedge clk) begin
      count_q[e] <= ({13{count_rewind}} & rewind_count_sum) | ({13{count_up}} & up_count)
                  | ({13{count_down}} & down_count) | ({13{count_hold}} & count_q[e]);
    end

    // context fields
    always_ff @(posedge clk) begin
      if (!ring_rst_n) begin
        context_valid_q[e] <= 1'b0;
      end else if (cfg_hit_q[e]) begin
        context_valid_q[e] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (cfg_hit_q[e]) begin
        base_q[e] <= cfg_data_q[CTX_BASE_LSB +: 8];
        size_q[e] <= cfg_size;
      end
    end

    always_ff @(posedge clk) begin
      if (cfg_load[e]) begin
        enable_q[e]    <= ring_rst_n && cfg_flags[0];
        interrupt_q[e] <= ring_rst_n && cfg_flags[1];
        events_q[e]    <= ring_rst_n && cfg_flags[2];
      end
    end

    // registered packet count for the scheduler and the engines
    always_ff @(posedge clk) begin
      ep_ready_pkts[e*5 +: 5] <= {5{ring_rst_n}} & ({5{|count_q[e][12:5]}} | count_q[e][4:0]);
    end

    // Only OUT rings report room: it decides ERDY of interrupt OUT endpoints.
    if (IN) begin : g_in_context
      always_ff @(posedge clk) begin
        if (cfg_hit_q[e]) begin
          maxp_q[RING] <= cfg_maxp;
        end
      end

      assign ep_room[e] = 1'b0;
    end else begin : g_out_context
      always_ff @(posedge clk) begin
        if (cfg_hit_q[e]) begin
          need_q[RING] <= cfg_need_words;
        end
      end

      always_ff @(posedge clk) begin
        ep_room[e] <= ring_rst_n & (room_reset_q | (room_changed[RING] ? room_value[RING] : ep_room[e]));
      end
    end

    always_ff @(posedge clk) begin
      if (ring_rst_n) begin
        assert (!(counted && !commit && !rewind && count_q[e] == '0));
        assert (!(release_done && release_retry));
      end
    end
  end

  assign ep_enable    = enable_q;
  assign ep_interrupt = interrupt_q;
  assign ep_events    = events_q;

  // Lookups of IN rings serve pk_ingress and tx_engine, of OUT rings rx_engine and pk_egress.
  // The first three name their ring one-hot from a flop, because their lookups already carry
  // long wires both ways. The egress lookup has the time to decode its endpoint.
  logic [RINGS-1:0] egr_select;

  for (genvar r = 0; r < RINGS; r++) begin : g_select
    assign egr_select[r] = egr_ep[3:0] == r;
  end

  // mask the selects with the flags of the fields looked up
  logic [RINGS-1:0] ing_wr_select;
  logic [RINGS-1:0] ing_context_select;
  logic [RINGS-1:0] rxr_wr_select;
  logic [RINGS-1:0] rxr_context_select;
  logic [RINGS-1:0] txr_context_select;
  logic [RINGS-1:0] egr_context_select;

  assign ing_wr_select      = ing_select & ~wr_zero_q[ENDPOINTS-1:RINGS];
  assign ing_context_select = ing_select & context_valid_q[ENDPOINTS-1:RINGS];
  assign rxr_wr_select      = rxr_select & ~wr_zero_q[RINGS-1:0];
  assign rxr_context_select = rxr_select & context_valid_q[RINGS-1:0];
  assign txr_context_select = txr_select & context_valid_q[ENDPOINTS-1:RINGS];
  assign egr_context_select = egr_select & context_valid_q[RINGS-1:0];

  // look up every field once per port
  logic [12:0]      ing_rel;
  logic [8:0]       ing_size_words;
  logic [7:0]       ing_base_row;
  logic [8:0]       rxr_size_words;
  logic [7:0]       rxr_base_row;
  logic [8:0]       txr_size_words;
  logic [7:0]       txr_base_row;
  logic [8:0]       egr_size_words;
  logic [7:0]       egr_base_row;

  always_comb begin
    ing_wr_ptr     = '0;
    ing_rel        = '0;
    ing_size_words = '0;
    ing_base_row   = '0;
    ing_enable     = 1'b0;
    ing_maxp       = '0;
    rxr_wr_ptr     = '0;
    rxr_rel        = '0;
    rxr_size_words = '0;
    rxr_base_row   = '0;
    txr_rd_ptr     = '0;
    txr_size_words = '0;
    txr_base_row   = '0;
    egr_rd_ptr     = '0;
    egr_size_words = '0;
    egr_base_row   = '0;
    for (int r = 0; r < RINGS; r++) begin
      ing_wr_ptr     |= wr_q[RINGS + r] & {13{ing_wr_select[r]}};
      ing_rel        |= rel_q[RINGS + r] & {13{ing_select[r]}};
      ing_size_words |= size_q[RINGS + r] & {9{ing_context_select[r]}};
      ing_base_row   |= base_q[RINGS + r] & {8{ing_context_select[r]}};
      // show a ring being emptied as disabled to pk_ingress, whose lookup still carries its old pointers
      ing_enable     |= enable_q[RINGS + r] & !emptying[RINGS + r] & ing_select[r];
      ing_maxp       |= maxp_q[r] & {LEN_W{ing_context_select[r]}};
      rxr_wr_ptr     |= wr_q[r] & {13{rxr_wr_select[r]}};
      rxr_rel        |= rel_q[r] & {13{rxr_select[r]}};
      rxr_size_words |= size_q[r] & {9{rxr_context_select[r]}};
      rxr_base_row   |= base_q[r] & {8{rxr_context_select[r]}};
      txr_rd_ptr     |= rd_in_q[r] & {13{txr_select[r]}};
      txr_size_words |= size_q[RINGS + r] & {9{txr_context_select[r]}};
      txr_base_row   |= base_q[RINGS + r] & {8{txr_context_select[r]}};
      egr_rd_ptr     |= rel_q[r] & {13{egr_select[r]}};
      egr_size_words |= size_q[r] & {9{egr_context_select[r]}};
      egr_base_row   |= base_q[r] & {8{egr_context_select[r]}};
    end
    ing_enable &= ing_ep[EP_DIR_BIT];
  end

  // Give pk_ingress the free words of its ring. rx_engine gets the release pointer instead and
  // works out its room after the lookup register.
  assign ing_free = free_words(ing_wr_ptr, ing_rel, ing_size_words);
  assign ing_base = {ing_base_row, 4'b0};
  assign ing_size = {ing_size_words, 4'b0};

  assign rxr_base = {rxr_base_row, 4'b0};
  assign rxr_size = {rxr_size_words, 4'b0};

  assign txr_base = {txr_base_row, 4'b0};
  assign txr_size = {txr_size_words, 4'b0};

  assign egr_base = {egr_base_row, 4'b0};
  assign egr_size = {egr_size_words, 4'b0};

  // RING_PTR reads; reset loads 0 through an empty select
  logic                 cfgr_load;
  logic [ENDPOINTS-1:0] cfgr_select;
  logic [12:0]          cfgr_wr;
  logic [12:0]          cfgr_rel;

  assign cfgr_load = cfgr_valid | !unit_rst_n;

  always_comb begin
    cfgr_wr  = '0;
    cfgr_rel = '0;
    for (int e = 0; e < ENDPOINTS; e++) begin
      cfgr_select[e] = unit_rst_n & (cfgr_addr[11:7] == REG_RING_PTR[11:7]) & (cfgr_addr[6:2] == e);
      cfgr_wr  |= wr_q[e] & {13{cfgr_select[e] & !wr_zero_q[e]}};
      cfgr_rel |= rel_q[e] & {13{cfgr_select[e]}};
    end
  end

  always_ff @(posedge clk) begin
    if (cfgr_load) begin
      ring_cfgr_data <= {3'b0, cfgr_rel, 3'b0, cfgr_wr};
    end
  end

  // Invariants
  always_ff @(posedge clk) begin
    if (unit_rst_n) begin
      assert (!(rx_commit && rxr_select != 16'd1 << rx_commit_ep[3:0]));
      assert (!(tx_pkt_done && tx_hold_release));
      assert (!(eg_pkt_done && eg_hold_release));
      assert (!(tx_holding && tx_hit_q != '0));
      assert (!(eg_holding && eg_hit_q != '0));
      assert (!(tx_holding && restart != '0));
      assert (!(eg_holding && restart != '0));
      assert (!(cfgw_valid && cfg_hit_q != '0));
    end
  end

endmodule
