// Link transmit side
module link_tx (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_mode,
  input  logic        txf_wr,
  input  logic [34:0] txf_entry,
  output logic [6:0]  txf_free,
  output logic        txf_flush,
  output logic [7:0]  txf_taken,

  input  logic        clk_link,
  input  logic        rst_link_n,
  output logic        lnk_tx_valid,
  input  logic        lnk_tx_ready,
  output logic [31:0] lnk_tx_data,
  output logic        lnk_tx_sop,
  output logic        lnk_tx_eop,
  output logic        lnk_tx_bad
);

  import usb_ep_pkg::*;

  localparam logic [LINK_ENTRY_W-1:0] END_BAD = {1'b1, 1'b1, 1'b0, 32'd0};

  function automatic logic [7:0] binary_to_gray(input logic [7:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int index = 6; index >= 0; index--) begin
      binary[index] = binary[index+1] ^ gray[index];
    end
    return binary;
  endfunction

  logic                    link_rst_n;
  logic                    port_rst_n;
  logic                    head_valid;
  logic [LINK_ENTRY_W-1:0] head_entry;
  logic                    head_pop;
  logic                    link_flush;
  logic                    port_valid_q;
  logic [LINK_ENTRY_W-1:0] port_entry_q;
  logic                    port_load;
  logic                    end_packet;
  logic                    open_q;
  logic                    open_next;
  logic                    end_owed_q;
  logic                    port_fifo_q;
  logic                    port_taken;
  logic                    link_flush_q;
  logic                    flush_end;
  logic [7:0]              taken_count_q;
  logic [7:0]              taken_gray_q;
  logic                    core_side_rst_n;
  logic [7:0]              taken_gray_sync;
  logic [7:0]              taken_binary_q;

  // Reset copies
  rst_pipe u_rst_pipe (
    .clk        (clk_link),
    .rst_n_in   (rst_link_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (link_rst_n),
    .port_rst_n (port_rst_n)
  );

  rst_pipe u_core_rst_pipe (
    .clk        (clk_core),
    .rst_n_in   (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (core_side_rst_n),
    .port_rst_n ()
  );

  link_fifo u_fifo (
    .wr_clk      (clk_core),
    .wr_rst_n    (rst_core_n),
    .scan_mode   (scan_mode),
    .wr_en       (txf_wr),
    .wr_entry    (txf_entry),
    .wr_free     (txf_free),
    .wr_flush    (txf_flush),
    .wr_peer_flush (),
    .rd_clk      (clk_link),
    .rd_rst_n    (rst_link_n),
    .rd_valid    (head_valid),
    .rd_entry    (head_entry),
    .rd_pop      (head_pop),
    .rd_flush    (link_flush)
  );

  // Load the port register when it is empty or taken
  // A packet still open at the port when the FIFO is flushed is closed with one word marked eop and bad.
  assign port_load = !port_valid_q || lnk_tx_ready;
  assign end_packet = open_q && (link_flush || end_owed_q);
  assign head_pop = port_load && !end_packet && head_valid;

  always_comb begin
    open_next = open_q;
    if (port_load && end_packet) begin
      open_next = 1'b0;
    end else if (head_pop && head_entry[LINK_EOP]) begin
      open_next = 1'b0;
    end else if (head_pop && head_entry[LINK_SOP]) begin
      open_next = 1'b1;
    end
  end

  always_ff @(posedge clk_link) begin
    if (!link_rst_n) begin
      port_valid_q <= 1'b0;
      port_entry_q <= '0;
      port_fifo_q <= 1'b0;
      open_q <= 1'b0;
      end_owed_q <= 1'b0;
    end else begin
      if (port_load) begin
        port_valid_q <= end_packet || head_valid;
      end
      if (port_load && end_packet) begin
        port_entry_q <= END_BAD;
      end else if (head_pop) begin
        port_entry_q <= head_entry;
      end
      if (link_flush || (port_load && end_packet)) begin
        port_fifo_q <= 1'b0;
      end else if (head_pop) begin
        port_fifo_q <= 1'b1;
      end
      open_q <= open_next;
      end_owed_q <= (end_owed_q || link_flush) && open_next;
    end
  end

  // Gate valid with the synchronizer so that no word is taken once reset asserts
  assign lnk_tx_valid = port_valid_q && port_rst_n;
  assign lnk_tx_data = port_entry_q[31:0];
  assign lnk_tx_sop = port_entry_q[LINK_SOP];
  assign lnk_tx_eop = port_entry_q[LINK_EOP];
  assign lnk_tx_bad = port_entry_q[LINK_BAD];

  // Count FIFO words taken at lnk_tx
  // The count has no reset. It keeps its value through a link reset and the FIFO's handshake, so
  // that tx_engine learns which packets left before the flush, and restarts at 0 when the flush ends.
  // A word loaded before the flush, or the closing bad word, is not counted.
  assign port_taken = lnk_tx_valid && lnk_tx_ready && port_fifo_q;
  assign flush_end = link_flush_q && !link_flush;

  // Find the end of the flush
  always_ff @(posedge clk_link) begin
    if (!link_rst_n) begin
      link_flush_q <= 1'b1;
    end else begin
      link_flush_q <= link_flush;
    end
  end

  always_ff @(posedge clk_link) begin
    if (flush_end) begin
      taken_count_q <= '0;
    end else if (port_taken) begin
      taken_count_q <= taken_count_q + 8'd1;
    end
  end

  // The Gray count follows the count one link cycle later, as the FIFO's Gray
  // pointers follow theirs. Loaded in the same cycle as the count, its top
  // flop equals the count's and synthesis merged the two, so that the
  // crossing started from a register that its bound does not name.
  always_ff @(posedge clk_link) begin
    taken_gray_q <= binary_to_gray(taken_count_q);
  end

  // Bring the count to clk_core
  sync_bits #(.WIDTH(8)) u_taken_sync (
    .clk   (clk_core),
    .clear (!core_side_rst_n),
    .d     (taken_gray_q),
    .q     (taken_gray_sync)
  );

  always_ff @(posedge clk_core) begin
    if (!core_side_rst_n) begin
      taken_binary_q <= '0;
    end else begin
      taken_binary_q <= gray_to_binary(taken_gray_sync);
    end
  end

  assign txf_taken = taken_binary_q;

endmodule
