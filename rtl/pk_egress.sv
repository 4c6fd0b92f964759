// Packer egress port
module pk_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // a write of EP_CFG_LO with enable 0, a cycle before ring_ctrl empties the ring
  input  logic        ep_clear,
  input  logic [4:0]  ep_clear_ep,

  input  logic        egc_valid,
  input  logic [4:0]  egc_slot,
  input  logic [4:0]  egc_ep,
  input  logic [4:0]  egc_count,
  output logic        egc_credit,

  output logic [4:0]  egr_ep,
  input  logic [12:0] egr_rd_ptr,
  input  logic [11:0] egr_base,
  input  logic [12:0] egr_size,

  output logic        eg_pkt_done,
  output logic [4:0]  eg_pkt_ep,
  output logic [4:0]  eg_pkt_slot,
  output logic [12:0] eg_pkt_next,

  // endpoint of the packet whose payload is landing, and the end of each
  output logic        eg_open,
  output logic [4:0]  eg_open_ep,
  output logic        eg_end,

  output logic        egb_req,
  output logic [11:0] egb_addr,
  output logic [7:0]  egb_tag,
  input  logic        egb_gnt,
  input  logic        egb_rvalid,
  input  logic [63:0] egb_rdata,
  input  logic [7:0]  egb_rtag,

  output logic        pk_out_tvalid,
  input  logic        pk_out_tready,
  output logic [63:0] pk_out_tdata,
  output logic [7:0]  pk_out_tkeep,
  output logic        pk_out_tlast,
  output logic [4:0]  pk_out_tdest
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

  localparam int DEPTH = 8;

  // ring pointer plus one
  function automatic logic [12:0] ring_next(input logic [12:0] pointer, input logic [11:0] last_offset);
    if (pointer[11:0] == last_offset) begin
      return {~pointer[12], 12'd0};
    end
    return {pointer[12], pointer[11:0] + 12'd1};
  endfunction

  // Endpoint clear
  // Keep the clear for four more cycles, in which sched can still issue a burst that it picked
  // while the endpoint was enabled. Every burst of the endpoint held or taken in that time is
  // dropped, and a packet already landing is finished without its completion.
  logic       clear_active;
  logic [4:0] clear_ep;
  logic [2:0] clear_left_q;
  logic [4:0] clear_ep_q;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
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

  // waiting command, whose endpoint is looked up
  logic       wait_valid;
  logic [4:0] wait_slot;
  logic [4:0] wait_count;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      egr_ep <= '0;
    end else if (egc_valid) begin
      egr_ep <= egc_ep;
    end
  end

  always_ff @(posedge clk) begin
    if (egc_valid) begin
      wait_slot <= egc_slot;
      wait_count <= egc_count;
    end
  end

  // ring lookup of the waiting endpoint
  logic [4:0]  lookup_ep;
  logic [12:0] lookup_ptr;
  logic [7:0]  lookup_base;
  logic [11:0] lookup_last;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      lookup_ep <= '0;
    end else begin
      lookup_ep <= egr_ep;
    end
  end

  always_ff @(posedge clk) begin
    lookup_ptr <= egr_rd_ptr;
    lookup_base <= egr_base[11:4];
    lookup_last <= 12'(egr_size - 13'd1);
  end

  // A packet ended in this or the last two cycles is not yet in the lookup: ring_ctrl registers
  // the completion, or the release of a packet cancelled by a clear, then moves the pointer, and
  // the lookup register follows a cycle later.
  logic       packet_done;
  logic       packet_ended;
  logic       done_last;
  logic [4:0] done_last_ep;
  logic       done_older;
  logic [4:0] done_older_ep;
  logic       lookup_stale;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      done_last <= 1'b0;
      done_last_ep <= '0;
      done_older <= 1'b0;
      done_older_ep <= '0;
    end else begin
      done_last <= packet_ended;
      done_last_ep <= eg_pkt_ep;
      done_older <= done_last;
      done_older_ep <= done_last_ep;
    end
  end

  assign lookup_stale = (packet_ended && eg_pkt_ep == egr_ep)
                      || (done_last && done_last_ep == egr_ep)
                      || (done_older && done_older_ep == egr_ep);

  // Drop a completion already registered when the clear of its endpoint arrives
  assign eg_pkt_done = packet_done && !(ep_clear && eg_pkt_ep == ep_clear_ep);

  // issue side
  logic        issue_active;
  logic [4:0]  issue_ep;
  logic [12:0] issue_ptr;
  logic [7:0]  issue_base;
  logic [11:0] issue_last;
  logic        issue_parity;
  logic        limit_known;
  logic [8:0]  remaining;
  logic        end_exact;

  logic [3:0]  credits;
  logic [3:0]  in_flight;
  logic        issue;

  assign egb_req = issue_active && credits != 4'd0;
  // Form the bank address from the issue pointer. Only the row passes the adder, and
  // the bank select in bits [3:0] comes straight from the flops.
  assign egb_addr = {issue_base + issue_ptr[11:4], issue_ptr[3:0]};
  assign egb_tag = {7'd0, issue_parity};
  assign issue = egb_req && egb_gnt;

  // interpreting side
  logic        interp_active;
  logic [4:0]  interp_ep;
  logic [4:0]  interp_slot;
  logic [4:0]  interp_left;
  logic        interp_parity;
  logic [12:0] interp_ptr;
  logic [11:0] interp_last;
  logic        interp_payload;
  logic        interp_cancel;
  logic [7:0]  words_left;
  logic [2:0]  tail_bytes;

  // Burst issued but not yet interpreted. Its endpoint, ring end and tag parity are
  // taken from the issue registers, which load with it at a start.
  logic        pending_valid;
  logic        interp_load;
  logic [4:0]  pending_slot;
  logic [4:0]  pending_count;
  logic [12:0] pending_ptr;

  // start of the next burst
  logic        use_local;
  logic        start_ok;
  logic        start;
  logic [12:0] start_ptr;
  logic [7:0]  start_base;
  logic [11:0] start_last;

  // drops at the clear
  logic       clear_command;
  logic       clear_wait;
  logic       clear_issue;
  logic       clear_interp;
  logic       interp_stop;
  logic       interp_finish;
  logic       issue_trim;
  logic [8:0] trim_remaining;

  assign clear_command = clear_active && egc_valid && egc_ep == clear_ep;
  assign clear_wait = clear_active && wait_valid && egr_ep == clear_ep;
  assign clear_issue = clear_active && issue_active && issue_ep == clear_ep;
  assign clear_interp = clear_active && interp_active && interp_ep == clear_ep;

  // A packet cancelled by a clear still reads the words before the release pointer, so the
  // endpoint's next burst waits for its end.
  logic cancel_landing;

  assign cancel_landing = interp_active && interp_cancel && interp_ep == egr_ep;
  assign use_local = interp_active && !interp_cancel && interp_ep == egr_ep;
  assign start_ok = use_local ? end_exact : (lookup_ep == egr_ep && !lookup_stale && !cancel_landing);
  assign start = wait_valid && !issue_active && start_ok;
  assign start_ptr = use_local ? issue_ptr : lookup_ptr;
  assign start_base = use_local ? issue_base : lookup_base;
  assign start_last = use_local ? issue_last : lookup_last;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      wait_valid <= 1'b0;
      egc_credit <= 1'b0;
    end else begin
      // Return one credit for a command dropped here. A start in the cycle of the write is
      // dropped a cycle later with the issue side.
      egc_credit <= start || clear_command || clear_wait;
      if (egc_valid) begin
        wait_valid <= !clear_command;
      end else if (start || clear_wait) begin
        wait_valid <= 1'b0;
      end
    end
  end

  // returned words
  logic       accept;
  logic       descriptor;
  logic [7:0] packet_words;
  logic       packet_end;
  logic       burst_end;
  logic       push;
  logic       discard;
  logic       limit_set;
  logic [8:0] limit_remaining;

  assign accept = egb_rvalid && interp_active && egb_rtag[0] == interp_parity;
  assign descriptor = accept && !interp_payload;
  assign packet_words = egb_rdata[10:3] + 8'(|egb_rdata[2:0]);
  assign packet_end = accept && (interp_payload ? words_left == 8'd1 : packet_words == 8'd0);
  assign burst_end = packet_end && interp_left == 5'd1;
  assign push = accept && (interp_payload || packet_words == 8'd0);
  assign discard = egb_rvalid && !push;
  assign limit_set = descriptor && interp_left == 5'd1;
  assign limit_remaining = 9'(packet_words) + 9'd1 - 9'(in_flight) - 9'(issue);

  // A packet whose payload is landing at the clear ends whole, and its burst ends with it
  assign interp_stop = clear_interp && (!interp_payload || packet_end);
  assign interp_finish = clear_interp && interp_payload && !packet_end;

  // Issue only the rest of that packet's words, when the issue side is still on its burst
  assign issue_trim = clear_issue && !pending_valid && interp_finish;
  assign trim_remaining = 9'(words_left) - 9'(in_flight) - 9'(issue);

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      issue_active <= 1'b0;
      issue_parity <= 1'b0;
      limit_known <= 1'b0;
      end_exact <= 1'b0;
    end else begin
      if (start) begin
        issue_active <= 1'b1;
        issue_parity <= !issue_parity;
        limit_known <= 1'b0;
        end_exact <= 1'b0;
      end else if (issue_trim) begin
        limit_known <= 1'b1;
        end_exact <= 1'b0;
        if (trim_remaining[8] || trim_remaining == 9'd0) begin
          issue_active <= 1'b0;
        end
      end else if (clear_issue) begin
        issue_active <= 1'b0;
        end_exact <= 1'b0;
      end else if (limit_set) begin
        limit_known <= 1'b1;
        if (limit_remaining[8] || limit_remaining == 9'd0) begin
          issue_active <= 1'b0;
          end_exact <= limit_remaining == 9'd0;
        end
      end else if (limit_known && issue && remaining == 9'd1) begin
        issue_active <= 1'b0;
        end_exact <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      issue_ep <= egr_ep;
      issue_ptr <= start_ptr;
      issue_base <= start_base;
      issue_last <= start_last;
    end else if (issue) begin
      issue_ptr <= ring_next(issue_ptr, issue_last);
    end
    if (issue_trim) begin
      remaining <= trim_remaining;
    end else if (limit_set) begin
      remaining <= limit_remaining;
    end else if (issue) begin
      remaining <= remaining - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      pending_valid <= 1'b0;
    end else if (start) begin
      pending_valid <= 1'b1;
    end else if (interp_load || (clear_issue && pending_valid)) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pending_slot <= wait_slot;
      pending_count <= wait_count;
      pending_ptr <= start_ptr;
    end
  end

  // interpret descriptors and payload in ring order
  assign interp_load = pending_valid && (!interp_active || burst_end || interp_stop) && !clear_issue;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      interp_active <= 1'b0;
      interp_payload <= 1'b0;
      interp_cancel <= 1'b0;
      packet_done <= 1'b0;
      packet_ended <= 1'b0;
    end else begin
      packet_done <= packet_end && !interp_cancel && !clear_interp;
      packet_ended <= packet_end;
      if (interp_load) begin
        interp_active <= 1'b1;
        interp_payload <= 1'b0;
        interp_cancel <= 1'b0;
      end else if (burst_end || interp_stop) begin
        interp_active <= 1'b0;
        interp_payload <= 1'b0;
      end else begin
        if (interp_finish) begin
          interp_cancel <= 1'b1;
        end
        if (accept) begin
          interp_payload <= interp_payload ? words_left != 8'd1 : packet_words != 8'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (interp_load) begin
      interp_ep <= issue_ep;
      interp_slot <= pending_slot;
      interp_left <= pending_count;
      interp_parity <= issue_parity;
      interp_ptr <= pending_ptr;
      interp_last <= issue_last;
    end else begin
      if (accept) begin
        interp_ptr <= ring_next(interp_ptr, interp_last);
      end
      if (interp_finish) begin
        interp_left <= 5'd1;
      end else if (packet_end) begin
        interp_left <= interp_left - 5'd1;
      end
    end
    if (descriptor) begin
      words_left <= packet_words;
      tail_bytes <= egb_rdata[2:0];
    end else if (accept) begin
      words_left <= words_left - 8'd1;
    end
    if (packet_end) begin
      eg_pkt_ep <= interp_ep;
      eg_pkt_slot <= interp_slot;
      eg_pkt_next <= ring_next(interp_ptr, interp_last);
    end
  end

  assign eg_open = interp_active && interp_payload;
  assign eg_open_ep = interp_ep;
  assign eg_end = packet_ended;

  // landing FIFO
  logic [63:0] fifo_data [DEPTH];
  logic [3:0]  fifo_tail [DEPTH];
  logic        fifo_tlast [DEPTH];
  logic [4:0]  fifo_dest [DEPTH];
  logic [2:0]  fifo_write_ptr;
  logic [2:0]  fifo_read_ptr;
  logic [3:0]  fifo_count;
  logic        fifo_pop;
  logic        skid_valid;
  logic [3:0]  push_tail;
  logic        push_last;
  logic [DEPTH-1:0] head_select;
  logic [63:0] head_data;
  logic [3:0]  head_tail;
  logic        head_last;
  logic [4:0]  head_dest;

  assign fifo_pop = fifo_count != 4'd0 && !skid_valid;
  assign push_last = interp_payload ? words_left == 8'd1 : 1'b1;

  // Keep the lanes as a payload flag and the byte count of a short last word. A
  // descriptor of an empty packet lands as a word with no lanes.
  assign push_tail = {interp_payload, words_left == 8'd1 ? tail_bytes : 3'd0};

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_data[fifo_write_ptr] <= interp_payload ? egb_rdata : 64'd0;
      fifo_tail[fifo_write_ptr] <= push_tail;
      fifo_tlast[fifo_write_ptr] <= push_last;
      fifo_dest[fifo_write_ptr] <= interp_ep;
    end
  end

  // read the head through a one-hot select
  always_comb begin
    head_data = '0;
    head_tail = '0;
    head_last = 1'b0;
    head_dest = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head_select[index] = fifo_read_ptr == 3'(index);
      head_data = head_data | ({64{head_select[index]}} & fifo_data[index]);
      head_tail = head_tail | ({4{head_select[index]}} & fifo_tail[index]);
      head_last = head_last | (head_select[index] & fifo_tlast[index]);
      head_dest = head_dest | ({5{head_select[index]}} & fifo_dest[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      fifo_write_ptr <= '0;
      fifo_read_ptr <= '0;
      fifo_count <= '0;
      credits <= 4'(DEPTH);
      in_flight <= '0;
    end else begin
      if (push) begin
        fifo_write_ptr <= fifo_write_ptr + 3'd1;
      end
      if (fifo_pop) begin
        fifo_read_ptr <= fifo_read_ptr + 3'd1;
      end
      fifo_count <= fifo_count + 4'(push) - 4'(fifo_pop);
      credits <= credits - 4'(issue) + 4'(fifo_pop) + 4'(discard);
      in_flight <= in_flight + 4'(issue) - 4'(egb_rvalid);
    end
  end

  // output register and skid register
  logic        out_valid;
  logic        out_take;
  logic [3:0]  out_tail;
  logic [7:0]  out_keep;
  logic [63:0] skid_data;
  logic [3:0]  skid_tail;
  logic        skid_last;
  logic [4:0]  skid_dest;

  assign out_take = !out_valid || pk_out_tready;
  assign out_tail = skid_valid ? skid_tail : head_tail;

  // expand the lanes of the outgoing word
  always_comb begin
    out_keep = 8'hFF;
    if (!out_tail[3]) begin
      out_keep = 8'h00;
    end else if (out_tail[2:0] != 3'd0) begin
      out_keep = 8'hFF >> (4'd8 - {1'b0, out_tail[2:0]});
    end
  end
  assign pk_out_tvalid = out_valid && port_rst_n;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_take) begin
      out_valid <= skid_valid || fifo_pop;
      skid_valid <= 1'b0;
    end else if (fifo_pop) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      pk_out_tlast <= 1'b0;
    end else if (out_take) begin
      // Load the flag only with a word, so that it is never taken from an
      // empty FIFO entry, whose flag no reset clears.
      pk_out_tlast <= (skid_valid && skid_last) || (fifo_pop && head_last);
    end
  end

  always_ff @(posedge clk) begin
    if (out_take) begin
      pk_out_tdata <= skid_valid ? skid_data : head_data;
      pk_out_tkeep <= out_keep;
      pk_out_tdest <= skid_valid ? skid_dest : head_dest;
    end
    if (!skid_valid) begin
      skid_data <= head_data;
      skid_tail <= head_tail;
      skid_last <= head_last;
      skid_dest <= head_dest;
    end
  end

  // credits keep the FIFO from overflowing
  always_ff @(posedge clk) begin
    if (unit_rst_n) begin
      assert (!(push && fifo_count == 4'(DEPTH) && !fifo_pop));
      assert (!(egc_valid && wait_valid));
      assert (!(start && pending_valid && !interp_load));
      assert (!egc_valid || egc_count != 5'd0);
    end
  end

endmodule
