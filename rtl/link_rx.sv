// Link receive side
module link_rx (
  input  logic        clk_link,
  input  logic        rst_link_n,
  input  logic        scan_mode,
  input  logic        lnk_rx_valid,
  output logic        lnk_rx_ready,
  input  logic [31:0] lnk_rx_data,
  input  logic        lnk_rx_sop,
  input  logic        lnk_rx_eop,
  input  logic        lnk_rx_bad,
  output logic        rxw_valid,
  output logic [34:0] rxw_entry,
  output logic        core_flush,

  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        rxf_valid,
  output logic [34:0] rxf_entry,
  input  logic        rxf_rd,
  output logic        rxf_flush
);

  import usb_ep_pkg::*;

  localparam logic [LINK_ENTRY_W-1:0] END_BAD = {1'b1, 1'b1, 1'b0, 32'd0};

  logic                    link_rst_n;
  logic                    port_rst_n;
  logic                    ready_q;
  logic                    port_valid_q;
  logic [LINK_ENTRY_W-1:0] port_entry_q;
  logic                    link_flush;
  logic [6:0]              free;
  logic                    space;
  logic                    word_sop;
  logic                    word_eop;
  logic                    accept;
  logic                    discard_q;
  logic                    mark_pending_q;
  logic                    open_q;
  logic                    write;
  logic [LINK_ENTRY_W-1:0] write_entry;

  // Reset copy
  rst_pipe u_rst_pipe (
    .clk        (clk_link),
    .rst_n_in   (rst_link_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (link_rst_n),
    .port_rst_n (port_rst_n)
  );

  // Hold ready low until this side and the handshake are out of reset, and
  // while fewer than eight entries are free. The eight cover the words already
  // on their way through ready_q and the port register.
  always_ff @(posedge clk_link) begin
    if (!link_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !link_flush && free >= 7'd8;
    end
  end

  assign lnk_rx_ready = ready_q && port_rst_n;

  // Register every word at the port
  // A word counts as taken only on the handshake at the port, which the synchronizer closes at
  // once. Taking it from ready_q would keep a word that the link layer offers again after reset.
  always_ff @(posedge clk_link) begin
    if (!link_rst_n) begin
      port_valid_q <= 1'b0;
      port_entry_q <= '0;
    end else begin
      port_valid_q <= lnk_rx_valid && lnk_rx_ready;
      port_entry_q <= {lnk_rx_bad, lnk_rx_eop, lnk_rx_sop, lnk_rx_data};
    end
  end

  assign rxw_valid = port_valid_q;
  assign rxw_entry = port_entry_q;

  // Write words to the FIFO, dropping up to the next start of packet after a flush or a lost word
  // A word lost to a full FIFO inside a packet leaves that packet open, so an end word marked bad is owed and written at the first free entry.
  assign space = free != 7'd0;
  assign word_sop = port_entry_q[LINK_SOP];
  assign word_eop = port_entry_q[LINK_EOP];
  assign accept = port_valid_q && (!discard_q || word_sop);
  assign write = mark_pending_q ? space : (accept && space);
  assign write_entry = mark_pending_q ? END_BAD : port_entry_q;

  always_ff @(posedge clk_link) begin
    if (!link_rst_n || link_flush) begin
      discard_q <= 1'b1;
      mark_pending_q <= 1'b0;
      open_q <= 1'b0;
    end else if (mark_pending_q) begin
      if (space) begin
        mark_pending_q <= 1'b0;
        open_q <= 1'b0;
      end
    end else if (accept && space) begin
      discard_q <= 1'b0;
      if (word_eop) begin
        open_q <= 1'b0;
      end else if (word_sop) begin
        open_q <= 1'b1;
      end
    end else if (accept) begin
      discard_q <= 1'b1;
      mark_pending_q <= open_q;
    end
  end

  link_fifo u_fifo (
    .wr_clk      (clk_link),
    .wr_rst_n    (rst_link_n),
    .scan_mode   (scan_mode),
    .wr_en       (write),
    .wr_entry    (write_entry),
    .wr_free     (free),
    .wr_flush    (link_flush),
    .wr_peer_flush (core_flush),
    .rd_clk      (clk_core),
    .rd_rst_n    (rst_core_n),
    .rd_valid    (rxf_valid),
    .rd_entry    (rxf_entry),
    .rd_pop      (rxf_rd),
    .rd_flush    (rxf_flush)
  );

endmodule
