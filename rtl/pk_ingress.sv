// Packer ingress port
module pk_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // a write of EP_CFG_LO with enable 0, a cycle before ring_ctrl empties the ring
  input  logic        ep_clear,
  input  logic [4:0]  ep_clear_ep,

  input  logic        pk_in_tvalid,
  output logic        pk_in_tready,
  input  logic [63:0] pk_in_tdata,
  input  logic [7:0]  pk_in_tkeep,
  input  logic        pk_in_tlast,
  input  logic [4:0]  pk_in_tdest,

  output logic [4:0]  ing_ep,
  output logic [15:0] ing_select,
  input  logic [12:0] ing_wr_ptr,
  input  logic [12:0] ing_free,
  input  logic [11:0] ing_base,
  input  logic [12:0] ing_size,
  input  logic        ing_enable,
  input  logic [10:0] ing_maxp,

  output logic        ing_commit,
  output logic [4:0]  ing_commit_ep,
  output logic [12:0] ing_commit_ptr,

  output logic        inb_req,
  output logic [11:0] inb_addr,
  output logic [63:0] inb_data,
  input  logic        inb_gnt,

  output logic        dsb_req,
  output logic [11:0] dsb_addr,
  output logic [63:0] dsb_data,
  input  logic        dsb_gnt,

  output logic        in_ev_valid,
  output logic [31:0] in_ev_data
);

  import usb_ep_pkg::*;

  // Reset copy
  logic unit_rst_n;
  logic port_rst_n;

  rst_pipe u_rst_pipe (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (unit_rst_n),
    .port_rst_n (port_rst_n)
  );

  localparam int DESCRIPTORS = 4;

  typedef struct packed {
    logic [63:0] data;
    logic [3:0]  bytes;
    logic        last;
    logic [4:0]  dest;
  } beat_t;

  typedef struct packed {
    logic        write;
    logic        mark;
    logic [11:0] offset;
    logic [7:0]  base;
    logic [63:0] data;
  } write_t;

  typedef struct packed {
    logic [4:0]  ep;
    logic [11:0] offset;
    logic [7:0]  base;
    logic [12:0] end_ptr;
    logic [12:0] room;
    logic [10:0] length;
    logic        truncated;
    logic        dead;
  } descriptor_t;

  // bytes of a last beat, whose lanes are contiguous from lane 0
  function automatic logic [3:0] keep_bytes(input logic [7:0] keep);
    logic [3:0] count;
    count = 4'd0;
    for (int lane = 0; lane < 8; lane++) begin
      if (keep[lane]) begin
        count = 4'(lane + 1);
      end
    end
    return count;
  endfunction

  // port registers
  logic        ready_q;
  logic        cap_valid;
  logic [63:0] cap_data;
  logic [7:0]  cap_keep;
  logic        cap_last;
  logic [4:0]  cap_dest;
  beat_t       cap_beat;

  // Take a beat only on the handshake seen at the port, which the synchronizer closes at once
  assign pk_in_tready = ready_q && port_rst_n;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      cap_valid <= 1'b0;
    end else begin
      cap_valid <= pk_in_tvalid && pk_in_tready;
    end
  end

  always_ff @(posedge clk) begin
    cap_data <= pk_in_tdata;
    cap_keep <= pk_in_tkeep;
    cap_last <= pk_in_tlast;
    cap_dest <= pk_in_tdest;
  end

  assign cap_beat.data = cap_data;
  assign cap_beat.bytes = cap_last ? keep_bytes(cap_keep) : 4'd8;
  assign cap_beat.last = cap_last;
  assign cap_beat.dest = cap_dest;

  // skid FIFO and lookup register
  beat_t      fifo [2];
  logic       fifo_read_ptr;
  logic       fifo_write_ptr;
  logic [1:0] fifo_count;
  logic       fifo_empty;
  logic       fifo_push;
  logic       fifo_pop;

  logic       l_valid;
  beat_t      l_beat;
  logic       l_load;
  logic       l_pop;
  logic       cap_to_l;
  logic       l_next_valid;
  beat_t      l_next;

  logic       p_valid;
  beat_t      p_beat;
  logic       p_load;
  logic       p_advance;

  assign fifo_empty = fifo_count == 2'd0;
  assign p_load = !p_valid || p_advance;
  assign l_pop = l_valid && p_load;
  assign l_load = !l_valid || p_load;
  assign cap_to_l = cap_valid && l_load && fifo_empty;
  assign fifo_pop = l_load && !fifo_empty;
  assign fifo_push = cap_valid && !cap_to_l;
  assign l_next_valid = l_load ? (cap_to_l || fifo_pop) : l_valid;
  assign l_next = !l_load ? l_beat : (fifo_pop ? fifo[fifo_read_ptr] : cap_beat);

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      ready_q <= 1'b0;
      fifo_read_ptr <= 1'b0;
      fifo_write_ptr <= 1'b0;
      fifo_count <= '0;
      l_valid <= 1'b0;
      p_valid <= 1'b0;
    end else begin
      // stop in time for the beats that a registered ready still lets in
      ready_q <= 3'(fifo_count) + 3'(l_valid) + 3'(cap_valid) + 3'(ready_q) - 3'(l_pop) <= 3'd2;
      if (fifo_push) begin
        fifo_write_ptr <= !fifo_write_ptr;
      end
      if (fifo_pop) begin
        fifo_read_ptr <= !fifo_read_ptr;
      end
      fifo_count <= fifo_count + 2'(fifo_push) - 2'(fifo_pop);
      l_valid <= l_next_valid;
      if (p_load) begin
        p_valid <= l_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo[fifo_write_ptr] <= cap_beat;
    end
    l_beat <= l_next;
    if (p_load) begin
      p_beat <= l_beat;
    end
  end

  // ring lookup, registered every cycle
  logic [4:0]  lookup_ep;
  logic [12:0] lookup_ptr;
  logic [12:0] lookup_free;
  logic [7:0]  lookup_base;
  logic [12:0] lookup_size;
  logic        lookup_enable;
  logic [10:0] lookup_maxp;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      lookup_ep <= '0;
    end else begin
      lookup_ep <= ing_ep;
    end
  end

  // A lookup taken in the cycle of a clear reads as disabled, so a packet that starts on it is
  // dropped. ring_ctrl shows enable 0 for the ring from the next cycle.
  logic lookup_cleared;

  assign lookup_cleared = ep_clear && ep_clear_ep == ing_ep;

  always_ff @(posedge clk) begin
    lookup_ptr <= ing_wr_ptr;
    lookup_free <= ing_free;
    lookup_base <= ing_base[11:4];
    lookup_size <= ing_size;
    lookup_enable <= ing_enable && !lookup_cleared;
    lookup_maxp <= ing_maxp;
  end

  // open packet
  logic        packet_open;
  logic [4:0]  ctx_ep;
  logic        ctx_drop;
  logic [10:0] ctx_left;
  logic [10:0] ctx_length;
  logic        ctx_truncated;
  logic [7:0]  ctx_base;
  logic [12:0] ctx_size;
  logic [12:0] ctx_desc;
  logic [12:0] ctx_next;
  logic [12:0] ctx_room;
  logic [12:0] ctx_used;

  // descriptor queue, entry 0 oldest, and the commit of the last cycle
  logic [DESCRIPTORS-1:0] queue_valid;
  logic [DESCRIPTORS-1:0] queue_hold;
  logic                   queue_shift_q;
  descriptor_t            queue [DESCRIPTORS];
  logic        recent_valid;
  logic [4:0]  recent_ep;
  logic [12:0] recent_end;
  logic [12:0] recent_room;
  logic        older_valid;
  logic [4:0]  older_ep;
  logic [12:0] older_end;
  logic [12:0] older_room;

  // payload write queue, entry 0 requests
  logic [1:0]  writes_valid;
  write_t      writes [2];

  // start of a packet: the newest packet in flight on the endpoint, else the lookup
  localparam int CANDIDATES = DESCRIPTORS + 3;

  logic                   first;
  logic                   lookup_match;
  logic [DESCRIPTORS-1:0] queue_newest;
  logic [DESCRIPTORS-1:0] queue_match;
  logic                   queue_found;
  logic [12:0]            queue_end;
  logic                   recent_match;
  logic                   older_match;
  logic [12:0]            lookup_last;
  logic [12:0]            lookup_second_last;
  logic [CANDIDATES-1:0]  start_pick;
  logic [12:0]            start_ends [CANDIDATES];
  logic [12:0]            start_rooms [CANDIDATES];
  logic [12:0]            start_ptr;
  logic [12:0]            start_room;
  logic                   start_room1;
  logic                   start_room2;
  logic                   start_wrap1;
  logic                   start_wrap2;

  assign first = !packet_open;
  assign lookup_match = lookup_ep == p_beat.dest;
  assign lookup_last = lookup_size - 13'd1;
  assign lookup_second_last = lookup_size - 13'd2;

  // A packet starts only when its endpoint is the one looked up, so the start search
  // compares against lookup_ep and shares its result with the room refresh.
  always_comb begin
    // mark the newest queue entry of each endpoint
    for (int index = 0; index < DESCRIPTORS; index++) begin
      queue_newest[index] = queue_valid[index];
      for (int later = index + 1; later < DESCRIPTORS; later++) begin
        if (queue_valid[later] && queue[later].ep == queue[index].ep) begin
          queue_newest[index] = 1'b0;
        end
      end
    end

    // gather the candidates, newest first
    for (int index = 0; index < DESCRIPTORS; index++) begin
      queue_match[index] = queue_valid[index] && !queue[index].dead && queue[index].ep == lookup_ep;
      start_pick[index] = queue_newest[index] && !queue[index].dead && queue[index].ep == lookup_ep;
      start_ends[index] = queue[index].end_ptr;
      start_rooms[index] = queue[index].room;
    end
    queue_found = queue_match != '0;
    recent_match = recent_valid && recent_ep == lookup_ep;
    older_match = older_valid && older_ep == lookup_ep;
    start_pick[DESCRIPTORS] = !queue_found && recent_match;
    start_pick[DESCRIPTORS+1] = !queue_found && !recent_match && older_match;
    start_pick[DESCRIPTORS+2] = !queue_found && !recent_match && !older_match;
    start_ends[DESCRIPTORS] = recent_end;
    start_ends[DESCRIPTORS+1] = older_end;
    start_ends[DESCRIPTORS+2] = lookup_ptr;
    start_rooms[DESCRIPTORS] = recent_room;
    start_rooms[DESCRIPTORS+1] = older_room;
    start_rooms[DESCRIPTORS+2] = lookup_free;
  end

  // Select the start. The recent, older and lookup pointers are compared before the
  // select, to keep those compares off the search path.
  always_comb begin
    logic [12:0] queue_room;
    queue_end = '0;
    queue_room = '0;
    for (int index = 0; index < DESCRIPTORS; index++) begin
      queue_end = queue_end | ({13{start_pick[index]}} & start_ends[index]);
      queue_room = queue_room | ({13{start_pick[index]}} & start_rooms[index]);
    end
    start_ptr = queue_end;
    start_room = queue_room;
    start_room1 = queue_found && queue_room != 13'd0;
    start_room2 = queue_found && queue_room[12:1] != 12'd0;
    start_wrap1 = queue_found && {1'b0, queue_end[11:0]} == lookup_last;
    start_wrap2 = queue_found && {1'b0, queue_end[11:0]} == lookup_second_last;
    for (int index = DESCRIPTORS; index < CANDIDATES; index++) begin
      start_ptr = start_ptr | ({13{start_pick[index]}} & start_ends[index]);
      start_room = start_room | ({13{start_pick[index]}} & start_rooms[index]);
      start_room1 = start_room1 || (start_pick[index] && start_rooms[index] != 13'd0);
      start_room2 = start_room2 || (start_pick[index] && start_rooms[index][12:1] != 12'd0);
      start_wrap1 = start_wrap1 || (start_pick[index] && {1'b0, start_ends[index][11:0]} == lookup_last);
      start_wrap2 = start_wrap2 || (start_pick[index] && {1'b0, start_ends[index][11:0]} == lookup_second_last);
    end
  end

  // ring steps from the start pointer or the packet's next word
  logic [12:0] ctx_last;
  logic [12:0] step_ptr;
  logic        ctx_wrap;
  logic [11:0] step_plus1;
  logic [11:0] step_plus2;
  logic        step_wrap1;
  logic [12:0] step_next;
  logic [12:0] step_next2;

  assign ctx_last = ctx_size - 13'd1;
  assign ctx_wrap = {1'b0, ctx_next[11:0]} == ctx_last;
  assign step_ptr = first ? start_ptr : ctx_next;
  assign step_plus1 = step_ptr[11:0] + 12'd1;
  assign step_plus2 = {step_ptr[11:1] + 11'd1, step_ptr[0]};
  assign step_wrap1 = first ? start_wrap1 : ctx_wrap;
  assign step_next = step_wrap1 ? {!step_ptr[12], 12'd0} : {step_ptr[12], step_plus1};

  always_comb begin
    if (step_wrap1) begin
      step_next2 = {!step_ptr[12], 12'd1};
    end else if (start_wrap2) begin
      step_next2 = {!step_ptr[12], 12'd0};
    end else begin
      step_next2 = {step_ptr[12], step_plus2};
    end
  end

  // beat against the packet state
  logic        drop;
  logic [10:0] left;
  logic        fits;
  logic [3:0]  stored;
  logic        write;
  logic        room_ok;
  logic        room_short;
  logic        queue_ok;
  logic        open_now;
  logic [7:0]  lane_keep;
  logic [63:0] masked_data;
  logic [11:0] beat_offset;
  logic [7:0]  beat_base;
  logic [4:0]  beat_ep;
  logic [12:0] next_after;
  logic [12:0] room_base;
  logic [12:0] room_less1;
  logic [12:0] room_less2;
  logic [12:0] room_after;
  logic [12:0] used_after;
  logic [10:0] length_after;
  logic        truncated_after;
  logic [11:0] descriptor_offset;

  assign drop = first ? !p_beat.dest[EP_DIR_BIT] || !lookup_enable : ctx_drop;
  assign left = first ? lookup_maxp : ctx_left;
  assign fits = left >= 11'(p_beat.bytes);
  assign stored = fits ? p_beat.bytes : left[3:0];
  assign write = !drop && stored != 4'd0;
  assign room_ok = first ? (write ? start_room2 : start_room1) : (!write || ctx_room != 13'd0);
  assign queue_ok = (!(write || p_beat.last) || !writes_valid[1])
                    && (!p_beat.last || !queue_valid[DESCRIPTORS-1] || queue_shift_q);
  assign p_advance = p_valid && (!first || lookup_match) && (drop || (room_ok && queue_ok));
  assign open_now = p_valid && first && lookup_match && !drop && start_room1 && !p_advance;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_keep[lane] = 4'(lane) < stored;
      masked_data[8*lane +: 8] = lane_keep[lane] ? p_beat.data[8*lane +: 8] : 8'd0;
    end
  end

  assign beat_offset = first ? step_next[11:0] : ctx_next[11:0];
  assign beat_base = first ? lookup_base : ctx_base;
  assign beat_ep = first ? p_beat.dest : ctx_ep;
  assign descriptor_offset = first ? start_ptr[11:0] : ctx_desc[11:0];
  assign used_after = (first ? 13'd1 : ctx_used) + 13'(write);
  assign length_after = (first ? 11'd0 : ctx_length) + 11'(stored);
  assign truncated_after = (!first && ctx_truncated) || !fits;

  // take one word for the descriptor and one for the beat
  assign room_base = first ? start_room : ctx_room;
  assign room_less1 = room_base - 13'd1;
  assign room_less2 = {room_base[12:1] - 12'd1, room_base[0]};

  always_comb begin
    if (first && write) begin
      room_after = room_less2;
    end else if (first || write) begin
      room_after = room_less1;
    end else begin
      room_after = room_base;
    end
  end

  always_comb begin
    if (first) begin
      next_after = write ? step_next2 : step_next;
    end else begin
      next_after = write ? step_next : ctx_next;
    end
  end

  // room refresh: free words beyond the newest pointer in flight on the looked-up endpoint
  logic        ctx_match;
  logic        newest_found;
  logic [12:0] newest_ptr;
  logic        newest_same_lap;
  logic [12:0] lookup_to_end;
  logic [12:0] newest_offset;
  logic [13:0] newest_sum;
  logic [12:0] newest_distance;
  logic        measure_valid;
  logic [4:0]  measure_ep;
  logic [12:0] measure_ptr;
  logic [12:0] measure_distance;
  logic [12:0] measure_free;
  logic        refresh_valid;
  logic [4:0]  refresh_ep;
  logic [12:0] refresh_ptr;
  logic [12:0] refresh_room;
  logic        refresh_ctx;

  assign ctx_match = packet_open && !ctx_drop && ctx_ep == lookup_ep;
  assign newest_found = ctx_match || queue_found;

  always_comb begin
    if (ctx_match) begin
      newest_ptr = ctx_desc;
    end else if (queue_found) begin
      newest_ptr = queue_end;
    end else begin
      newest_ptr = lookup_ptr;
    end
  end

  // Add the ring size when the newest pointer has wrapped past the write pointer. The
  // write pointer is subtracted ahead of the select, and the carry-in of that
  // subtraction enters as bit 0 of one wider add.
  assign newest_same_lap = newest_ptr[12] == lookup_ptr[12];
  assign lookup_to_end = lookup_size - {1'b0, lookup_ptr[11:0]};
  assign newest_offset = newest_same_lap ? ~{1'b0, lookup_ptr[11:0]} : lookup_to_end;
  assign newest_sum = {1'b0, newest_ptr[11:0], 1'b1} + {newest_offset, newest_same_lap};
  assign newest_distance = newest_sum[13:1];

  // older commits move the write pointer and the free count alike, so the result stays valid
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      measure_valid <= 1'b0;
      refresh_valid <= 1'b0;
    end else begin
      measure_valid <= newest_found;
      refresh_valid <= measure_valid;
    end
  end

  always_ff @(posedge clk) begin
    measure_ep <= lookup_ep;
    measure_ptr <= newest_ptr;
    measure_distance <= newest_distance;
    measure_free <= lookup_free;
    refresh_ep <= measure_ep;
    refresh_ptr <= measure_ptr;
    refresh_room <= measure_free - measure_distance;
  end

  assign refresh_ctx = refresh_valid && packet_open && ctx_ep == refresh_ep && ctx_desc == refresh_ptr;

  assign room_short = p_valid && !first && !ctx_drop && write && ctx_room == 13'd0;

  // look up the endpoint of the beat that P holds next
  logic p_needs_lookup;

  assign p_needs_lookup = p_valid && first && !p_advance && !open_now && (lookup_match || ing_ep != p_beat.dest);

  // once the lookup of a waiting first beat is on its way, move on to the beat behind it
  // The ring is also held one-hot for ring_ctrl, decoded from each source ahead of the select.
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      ing_ep <= '0;
      ing_select <= 16'd1;
    end else if (p_needs_lookup) begin
      ing_ep <= p_beat.dest;
      ing_select <= 16'd1 << p_beat.dest[3:0];
    end else if (room_short) begin
      ing_ep <= ctx_ep;
      ing_select <= 16'd1 << ctx_ep[3:0];
    end else if (l_next_valid) begin
      ing_ep <= l_next.dest;
      ing_select <= 16'd1 << l_next.dest[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      packet_open <= 1'b0;
    end else if (p_advance) begin
      packet_open <= !p_beat.last;
    end else if (open_now) begin
      packet_open <= 1'b1;
    end
  end

  logic clear_packet;

  assign clear_packet = ep_clear && beat_ep == ep_clear_ep;

  always_ff @(posedge clk) begin
    if (p_advance) begin
      ctx_ep <= beat_ep;
      ctx_drop <= drop;
      ctx_left <= left - 11'(stored);
      ctx_length <= length_after;
      ctx_truncated <= truncated_after;
      ctx_base <= beat_base;
      ctx_desc <= first ? start_ptr : ctx_desc;
      ctx_next <= next_after;
      ctx_room <= room_after;
      ctx_used <= used_after;
      if (first) begin
        ctx_size <= lookup_size;
      end
    end else if (open_now) begin
      ctx_ep <= p_beat.dest;
      ctx_drop <= 1'b0;
      ctx_left <= lookup_maxp;
      ctx_length <= '0;
      ctx_truncated <= 1'b0;
      ctx_base <= lookup_base;
      ctx_size <= lookup_size;
      ctx_desc <= start_ptr;
      ctx_next <= step_next;
      ctx_room <= room_less1;
      ctx_used <= 13'd1;
    end
    if (refresh_ctx) begin
      ctx_room <= refresh_room - ctx_used - 13'(p_advance && write);
    end

    // drop the rest of a packet to a cleared endpoint, including a beat waiting for room
    if (clear_packet) begin
      ctx_drop <= 1'b1;
    end
  end

  // payload write queue
  logic       write_retire;
  logic       write_push;
  logic [1:0] writes_valid_next;
  write_t     write_entry;
  write_t     writes_next [2];

  assign write_retire = writes_valid[0] && (!writes[0].write || inb_gnt);
  assign write_push = p_advance && !drop && (write || p_beat.last);

  assign write_entry.write = write;
  assign write_entry.mark = p_beat.last;
  assign write_entry.offset = beat_offset;
  assign write_entry.base = beat_base;
  assign write_entry.data = masked_data;

  always_comb begin
    writes_valid_next = writes_valid;
    writes_next = writes;
    if (write_retire) begin
      writes_valid_next = {1'b0, writes_valid[1]};
      writes_next[0] = writes[1];
    end
    if (write_push) begin
      if (!writes_valid_next[0]) begin
        writes_valid_next[0] = 1'b1;
        writes_next[0] = write_entry;
      end else begin
        writes_valid_next[1] = 1'b1;
        writes_next[1] = write_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      writes_valid <= '0;
    end else begin
      writes_valid <= writes_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    writes <= writes_next;
  end

  assign inb_req = writes_valid[0] && writes[0].write;
  assign inb_addr = {writes[0].base + writes[0].offset[11:4], writes[0].offset[3:0]};
  assign inb_data = writes[0].data;

  // descriptor queue: an entry holds until its last payload write is granted
  logic                   request_ready;
  logic                   queue_pop;
  logic                   queue_push;
  logic                   queue_release;
  logic [DESCRIPTORS-1:0] queue_valid_next;
  logic [DESCRIPTORS-1:0] queue_hold_next;
  descriptor_t            queue_entry;
  descriptor_t            queue_next [DESCRIPTORS];
  descriptor_t            request_entry;
  logic [7:0]             request_row [2];

  // Shift a granted entry out in the cycle after its grant, and meanwhile request the entry
  // behind it. The grant then drives only the commit, while the wide shift takes a flop.
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      queue_shift_q <= 1'b0;
    end else begin
      queue_shift_q <= queue_pop;
    end
  end

  // Add the rows of both candidates ahead of the select
  assign request_row[0] = queue[0].base + queue[0].offset[11:4];
  assign request_row[1] = queue[1].base + queue[1].offset[11:4];
  assign request_entry = queue_shift_q ? queue[1] : queue[0];
  assign request_ready = queue_shift_q ? queue_valid[1] && !queue_hold[1] : queue_valid[0] && !queue_hold[0];
  assign dsb_req = request_ready && !request_entry.dead;
  assign dsb_addr = {request_row[queue_shift_q], request_entry.offset[3:0]};
  assign dsb_data = {52'd0, request_entry.truncated, request_entry.length};
  assign queue_push = p_advance && !drop && p_beat.last;
  assign queue_release = write_retire && writes[0].mark;

  // A dead entry leaves in turn once its payload is written, with no descriptor and no commit
  assign queue_pop = request_ready && (request_entry.dead || dsb_gnt);

  assign ing_commit = dsb_req && dsb_gnt;
  assign ing_commit_ep = request_entry.ep;
  assign ing_commit_ptr = request_entry.end_ptr;

  assign queue_entry.ep = beat_ep;
  assign queue_entry.offset = descriptor_offset;
  assign queue_entry.base = beat_base;
  assign queue_entry.end_ptr = next_after;
  assign queue_entry.room = room_after;
  assign queue_entry.length = length_after;
  assign queue_entry.truncated = truncated_after;
  assign queue_entry.dead = clear_packet;

  always_comb begin
    logic released;
    logic placed;
    queue_valid_next = queue_valid;
    queue_hold_next = queue_hold;
    queue_next = queue;

    // release the oldest held entry
    released = 1'b0;
    for (int index = 0; index < DESCRIPTORS; index++) begin
      if (queue_release && !released && queue_valid[index] && queue_hold[index]) begin
        queue_hold_next[index] = 1'b0;
        released = 1'b1;
      end
    end

    // take a fresh room count
    for (int index = 0; index < DESCRIPTORS; index++) begin
      if (refresh_valid && queue[index].ep == refresh_ep && queue[index].end_ptr == refresh_ptr) begin
        queue_next[index].room = refresh_room;
      end
    end

    // Kill the packets of a cleared endpoint. Each keeps its place, because the payload
    // write marks release the held entries in order.
    for (int index = 0; index < DESCRIPTORS; index++) begin
      if (ep_clear && queue[index].ep == ep_clear_ep) begin
        queue_next[index].dead = 1'b1;
      end
    end

    // shift out the entry granted in the last cycle
    if (queue_shift_q) begin
      for (int index = 0; index < DESCRIPTORS - 1; index++) begin
        queue_valid_next[index] = queue_valid_next[index+1];
        queue_hold_next[index] = queue_hold_next[index+1];
        queue_next[index] = queue_next[index+1];
      end
      queue_valid_next[DESCRIPTORS-1] = 1'b0;
      queue_hold_next[DESCRIPTORS-1] = 1'b0;
    end

    // append behind the valid entries
    placed = 1'b0;
    for (int index = 0; index < DESCRIPTORS; index++) begin
      if (queue_push && !placed && !queue_valid_next[index]) begin
        queue_valid_next[index] = 1'b1;
        queue_hold_next[index] = 1'b1;
        queue_next[index] = queue_entry;
        placed = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      queue_valid <= '0;
      queue_hold <= '0;
    end else begin
      queue_valid <= queue_valid_next;
      queue_hold <= queue_hold_next;
    end
  end

  always_ff @(posedge clk) begin
    queue <= queue_next;
  end

  // Keep the last two commits, because ring_ctrl registers a commit, then moves the write
  // pointer, and the lookup register shows it three cycles after the grant.
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      recent_valid <= 1'b0;
      older_valid <= 1'b0;
    end else begin
      recent_valid <= ing_commit;
      older_valid <= recent_valid;
    end
  end

  always_ff @(posedge clk) begin
    recent_ep <= request_entry.ep;
    recent_end <= request_entry.end_ptr;
    recent_room <= request_entry.room;
    older_ep <= recent_ep;
    older_end <= recent_end;
    older_room <= recent_room;
  end

  // dropped and truncated packets
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      in_ev_valid <= 1'b0;
      in_ev_data <= '0;
    end else begin
      in_ev_valid <= p_advance && p_beat.last && (drop || truncated_after);
      in_ev_data <= '0;
      in_ev_data[12:8] <= beat_ep;
      if (drop) begin
        in_ev_data[7:0] <= EV_DROPPED;
        in_ev_data[19:16] <= beat_ep[EP_DIR_BIT] ? DROP_DISABLED : DROP_DIRECTION;
      end else begin
        in_ev_data[7:0] <= EV_TRUNCATED;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unit_rst_n) begin
      assert (!(fifo_push && fifo_count == 2'd2 && !fifo_pop));
      assert (!(write_push && writes_valid[1] && !write_retire));
      assert (!(queue_push && queue_valid[DESCRIPTORS-1] && !queue_shift_q));
      assert (!(queue_shift_q && (!queue_valid[0] || queue_hold[0])));
      assert (ing_select == 16'd1 << ing_ep[3:0]);
    end
  end

endmodule
