// Two-clock link word FIFO
module link_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        scan_mode,
  input  logic        wr_en,
  input  logic [34:0] wr_entry,
  output logic [6:0]  wr_free,
  output logic        wr_flush,
  output logic        wr_peer_flush,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        rd_valid,
  output logic [34:0] rd_entry,
  input  logic        rd_pop,
  output logic        rd_flush
);

  localparam int DEPTH = 64;
  localparam int ENTRY_W = usb_ep_pkg::LINK_ENTRY_W;

  function automatic logic [6:0] binary_to_gray(input logic [6:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [6:0] gray_to_binary(input logic [6:0] gray);
    logic [6:0] binary;
    binary[6] = gray[6];
    for (int index = 5; index >= 0; index--) begin
      binary[index] = binary[index+1] ^ gray[index];
    end
    return binary;
  endfunction

  logic write_rst_n;
  logic write_port_rst_n;
  logic read_rst_n;
  logic read_port_rst_n;
  logic write_request;
  logic write_acknowledge;
  logic read_request;
  logic read_acknowledge;
  logic write_clear;
  logic read_clear;

  logic [6:0]         write_count_q;
  logic [6:0]         write_count_next;
  logic               write_valid_q;
  logic [5:0]         write_address_q;
  logic [ENTRY_W-1:0] write_entry_q;
  logic [6:0]         write_gray_q;
  logic [6:0]         read_gray_sync;
  logic [6:0]         read_binary_q;
  logic [6:0]         free_q;

  logic [6:0]              read_count_q;
  logic [6:0]              read_gray_q;
  logic [6:0]              write_gray_sync;
  logic [6:0]              write_binary_q;
  logic                    available;
  logic                    read;
  logic                    write;
  logic                    macro_valid_q;
  logic [63:0]             macro_rdata;
  logic [1:0][ENTRY_W-1:0] entry_q;
  logic [1:0]              entry_valid_q;
  logic                    head_q;
  logic                    tail_q;
  logic                    push;
  logic                    pop;

  // Reset copies of both sides
  rst_pipe u_write_rst_pipe (
    .clk        (wr_clk),
    .rst_n_in   (wr_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (write_rst_n),
    .port_rst_n (write_port_rst_n)
  );

  rst_pipe u_read_rst_pipe (
    .clk        (rd_clk),
    .rst_n_in   (rd_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (read_rst_n),
    .port_rst_n (read_port_rst_n)
  );

  // Reset handshake
  // The flush request asserts with the synchronizer, so that the peer stops as soon as the pin falls.
  reset_handshake u_write_handshake (
    .clk              (wr_clk),
    .rst_n            (write_port_rst_n),
    .peer_request     (read_request),
    .peer_acknowledge (read_acknowledge),
    .request          (write_request),
    .acknowledge      (write_acknowledge),
    .flush            (wr_flush),
    .peer_flush       (wr_peer_flush)
  );

  reset_handshake u_read_handshake (
    .clk              (rd_clk),
    .rst_n            (read_port_rst_n),
    .peer_request     (write_request),
    .peer_acknowledge (write_acknowledge),
    .request          (read_request),
    .acknowledge      (read_acknowledge),
    .flush            (rd_flush),
    .peer_flush       ()
  );

  assign write_clear = !write_rst_n || wr_flush;
  assign read_clear = !read_rst_n || rd_flush;

  // Stop writes and reads as soon as a side's synchronizer asserts, ahead of its copy
  assign write = wr_en && write_port_rst_n;

  // Write side
  sync_bits #(.WIDTH(7)) u_read_pointer_sync (
    .clk   (wr_clk),
    .clear (write_clear),
    .d     (read_gray_q),
    .q     (read_gray_sync)
  );

  assign write_count_next = write_count_q + {6'd0, write};

  always_ff @(posedge wr_clk) begin
    if (write_clear) begin
      write_count_q <= '0;
      write_valid_q <= 1'b0;
      write_address_q <= '0;
      write_entry_q <= '0;
      write_gray_q <= '0;
      read_binary_q <= '0;
      free_q <= '0;
    end else begin
      write_count_q <= write_count_next;
      write_valid_q <= write;
      if (write) begin
        write_address_q <= write_count_q[5:0];
        write_entry_q <= wr_entry;
      end
      write_gray_q <= binary_to_gray(write_count_q);
      read_binary_q <= gray_to_binary(read_gray_sync);
      free_q <= 7'(DEPTH) - (write_count_next - read_binary_q);
    end
  end

  assign wr_free = free_q;

  // Macro
  sram_64x64_2clk u_ram (
    .wclk        (wr_clk),
    .rclk        (rd_clk),
    .test_enable (1'b0),
    .wen         (write_valid_q),
    .waddr       (write_address_q),
    .wdata       ({{(64 - ENTRY_W){1'b0}}, write_entry_q}),
    .ren         (read),
    .raddr       (read_count_q[5:0]),
    .rdata       (macro_rdata)
  );

  // Read side
  sync_bits #(.WIDTH(7)) u_write_pointer_sync (
    .clk   (rd_clk),
    .clear (read_clear),
    .d     (write_gray_q),
    .q     (write_gray_sync)
  );

  // Read ahead into the macro output and a two-entry queue
  // The macro output holds its word until the next read, so it is used as one more stage and a read is issued only when that word moves on.
  assign available = write_binary_q != read_count_q;
  assign push = macro_valid_q && !entry_valid_q[tail_q];
  assign read = available && (!macro_valid_q || push) && read_port_rst_n;
  assign pop = rd_pop && entry_valid_q[head_q] && read_port_rst_n;

  always_ff @(posedge rd_clk) begin
    if (read_clear) begin
      write_binary_q <= '0;
      read_count_q <= '0;
      read_gray_q <= '0;
      macro_valid_q <= 1'b0;
      entry_q <= '0;
      entry_valid_q <= '0;
      head_q <= 1'b0;
      tail_q <= 1'b0;
    end else begin
      write_binary_q <= gray_to_binary(write_gray_sync);
      read_count_q <= read_count_q + {6'd0, read};
      read_gray_q <= binary_to_gray(read_count_q);
      macro_valid_q <= read || (macro_valid_q && !push);
      if (push) begin
        entry_q[tail_q] <= macro_rdata[ENTRY_W-1:0];
        tail_q <= !tail_q;
      end
      if (pop) begin
        head_q <= !head_q;
      end
      for (int index = 0; index < 2; index++) begin
        if (push && tail_q == index[0]) begin
          entry_valid_q[index] <= 1'b1;
        end else if (pop && head_q == index[0]) begin
          entry_valid_q[index] <= 1'b0;
        end
      end
    end
  end

  assign rd_valid = entry_valid_q[head_q] && !rd_flush;
  assign rd_entry = entry_q[head_q];

endmodule
