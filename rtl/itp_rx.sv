// Isochronous timestamp packet receiver
module itp_rx (
  input  logic        clk_link,
  input  logic        rst_link_n,
  input  logic        scan_mode,
  input  logic        rxw_valid,
  input  logic [34:0] rxw_entry,
  input  logic        core_flush,

  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        link_down,
  output logic        bi_valid,
  output logic [13:0] bi_number,
  output logic [15:0] bi_length,
  output logic [12:0] bi_delta
);

  import usb_ep_pkg::*;

  logic        link_rst_n;
  logic        link_port_rst_n;
  logic        core_rst_n;
  logic [31:0] word;
  logic        word_sop;
  logic        word_eop;
  logic        word_bad;
  logic        candidate_q;
  logic [1:0]  index_q;
  logic [15:0] crc_q;
  logic [26:0] stamp_q;
  logic        good_q;
  logic        measured_q;
  logic [15:0] cycle_count_q;
  logic [INTERVAL_W-1:0] number_q;
  logic [15:0] length_q;
  logic [12:0] delta_q;
  logic        toggle_q;

  logic        toggle_sync;
  logic        toggle_seen_q;
  logic        event_seen;
  logic        valid_q;
  logic [INTERVAL_W-1:0] core_number_q;
  logic [15:0] core_length_q;
  logic [12:0] core_delta_q;

  // Reset copies
  rst_pipe u_link_rst_pipe (
    .clk        (clk_link),
    .rst_n_in   (rst_link_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (link_rst_n),
    .port_rst_n (link_port_rst_n)
  );

  rst_pipe u_core_rst_pipe (
    .clk        (clk_core),
    .rst_n_in   (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (core_rst_n),
    .port_rst_n ()
  );

  assign word = rxw_entry[31:0];
  assign word_sop = rxw_entry[LINK_SOP];
  assign word_eop = rxw_entry[LINK_EOP];
  assign word_bad = rxw_entry[LINK_BAD];

  // Check the header words and their CRC-16 as they pass
  always_ff @(posedge clk_link) begin
    if (!link_rst_n) begin
      candidate_q <= 1'b0;
      index_q <= 2'd0;
      crc_q <= '0;
      stamp_q <= '0;
      good_q <= 1'b0;
    end else begin
      good_q <= 1'b0;
      if (rxw_valid && word_sop) begin
        candidate_q <= word[4:0] == TYPE_ITP && !word_eop && !word_bad;
        index_q <= 2'd1;
        crc_q <= crc16_word(CRC16_SEED, word);
        stamp_q <= word[31:5];
      end else if (rxw_valid && candidate_q) begin
        index_q <= index_q + 2'd1;
        crc_q <= crc16_word(crc_q, word);
        if (index_q == 2'd3) begin
          candidate_q <= 1'b0;
          good_q <= word_eop && !word_bad && word[15:0] == ~crc_q;
        end else if (word_eop || word_bad) begin
          candidate_q <= 1'b0;
        end
      end
    end
  end

  // Measure the interval in link cycles
  // The measurement asserts with the synchronizer, so that no ITP checked after the pin falls
  // is measured.
  always_ff @(posedge clk_link) begin
    if (!link_port_rst_n) begin
      measured_q <= 1'b0;
      cycle_count_q <= '0;
    end else if (good_q) begin
      measured_q <= 1'b1;
      cycle_count_q <= 16'd1;
    end else if (cycle_count_q != 16'hFFFF) begin
      cycle_count_q <= cycle_count_q + 16'd1;
    end
  end

  // Update the held values and the toggle on a good ITP
  // A link reset keeps them, so a toggle change is always an ITP and clk_core never has to tell
  // a cleared toggle from one. They clear only while the RX FIFO's write side sees the core's
  // flush request, which holds link_down in clk_core until well after the cleared toggle arrives.
  // No ITP checked after the link pin falls updates them.
  always_ff @(posedge clk_link) begin
    if (core_flush) begin
      number_q <= '0;
      length_q <= '0;
      delta_q <= '0;
      toggle_q <= 1'b0;
    end else if (good_q && link_port_rst_n) begin
      number_q <= stamp_q[13:0];
      length_q <= measured_q ? cycle_count_q : 16'd0;
      delta_q <= stamp_q[26:14];
      toggle_q <= !toggle_q;
    end
  end

  // Cross the toggle with three stages
  sync_bits #(.STAGES(3)) u_toggle_sync (
    .clk   (clk_core),
    .clear (!core_rst_n),
    .d     (toggle_q),
    .q     (toggle_sync)
  );

  // Take the held values on a toggle change, and follow the toggle without an event while the link is down
  assign event_seen = toggle_sync != toggle_seen_q;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      toggle_seen_q <= 1'b0;
      valid_q <= 1'b0;
      core_number_q <= '0;
      core_length_q <= '0;
      core_delta_q <= '0;
    end else begin
      toggle_seen_q <= toggle_sync;
      valid_q <= event_seen && !link_down;
      if (event_seen && !link_down) begin
        core_number_q <= number_q;
        core_length_q <= length_q;
        core_delta_q <= delta_q;
      end
    end
  end

  // The last word of a good ITP is in the port register one edge after lnk_rx, and its update
  // lands two edges later, so the interval counter moves a constant three link cycles after the
  // word is at the port, within the six allowed.
  logic itp_last;

  assign itp_last = rxw_valid && candidate_q && index_q == 2'd3 && word_eop && !word_bad && word[15:0] == ~crc_q;

  property itp_update_delay;
    @(posedge clk_link) disable iff (!link_port_rst_n)
      $past(link_port_rst_n) && $past(link_port_rst_n, 2) && !$past(core_flush) && $past(itp_last, 2)
      |-> toggle_q != $past(toggle_q) && number_q == $past(stamp_q[13:0], 2) && delta_q == $past(stamp_q[26:14], 2);
  endproperty

  property itp_update_cause;
    @(posedge clk_link) disable iff (!link_port_rst_n)
      $past(link_port_rst_n) && !$past(core_flush) && toggle_q != $past(toggle_q)
      |-> $past(itp_last, 2);
  endproperty

  assert property (itp_update_delay);
  assert property (itp_update_cause);

  assign bi_valid = valid_q;
  assign bi_number = core_number_q;
  assign bi_length = core_length_q;
  assign bi_delta = core_delta_q;

endmodule
