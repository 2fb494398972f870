// Receiving end of a four-phase request from another clock domain.
module handshake_sink (
  input  logic clk,
  input  logic rst_n,
  input  logic req,
  output logic take,
  output logic ack,
  output logic ready
);

  logic req_seen;

  // The synchronizer resets to 1, so nothing is taken before the real request level has arrived.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  assign take = ready && req_seen && !ack;

  // A request left open across a reset is never taken: ready rises only once the request line
  // has been seen low, and the requester waits for ready before it raises a new one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack   <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (!req_seen) begin
        ready <= 1'b1;
      end
      if (take) begin
        ack <= 1'b1;
      end else if (!req_seen) begin
        ack <= 1'b0;
      end
    end
  end

endmodule
