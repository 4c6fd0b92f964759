// Reset handshake across two clocks
module reset_handshake (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_request,
  input  logic peer_acknowledge,
  output logic request,
  output logic acknowledge,
  output logic flush,
  output logic peer_flush
);

  logic peer_request_sync;
  logic peer_acknowledge_sync;
  logic request_q;
  logic release_q;
  logic acknowledge_q;

  sync_bits #(.WIDTH(2)) u_peer_sync (
    .clk   (clk),
    .clear (!rst_n),
    .d     ({peer_request, peer_acknowledge}),
    .q     ({peer_request_sync, peer_acknowledge_sync})
  );

  // Request a flush from reset until the peer has acknowledged and released
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b1;
      release_q <= 1'b0;
    end else if (request_q && peer_acknowledge_sync) begin
      request_q <= 1'b0;
      release_q <= 1'b1;
    end else if (release_q && !peer_acknowledge_sync) begin
      release_q <= 1'b0;
    end
  end

  // Acknowledge the peer's request for as long as it is held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= peer_request_sync;
    end
  end

  assign request = request_q;
  assign acknowledge = acknowledge_q;
  assign flush = request_q || release_q || acknowledge_q || peer_request_sync;
  assign peer_flush = peer_request_sync;

endmodule
